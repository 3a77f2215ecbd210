#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys
import tomllib
from collections import defaultdict, deque

# TARGETS
ASPECT = 1.4
NOTCH_WIDTH = 0.4
NOTCH_HEIGHT = 0.5
SHAPE_TOLERANCE = 0.01
START_UTILIZATION = (52.0, 54.0)
PLACED_UTILIZATION_MAX = 63.0
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
MAX_CHAINS = 32
MAX_CHAIN_LENGTH = 400
LANE_REGISTER_REACH = 15.0
MACRO_GRID_X = 0.054
MACRO_GRID_Y = 0.048
PIN_SIDES = [
    (r"in_.*|clk_bb", "west"),
    (r"lane[01]_data\[\d+\]", "notch_west_facing"),
    (r"lane[23]_data\[\d+\]", "notch_south_facing"),
    (r"clk_tx", "notch_corner"),
    (r"(cfg|radio|scan)_.*|clk_cfg|rst_.*", "south"),
]
SYNCHRONIZER = re.compile(r"(^|\.)u_rst_(tx|bb|cfg)\.|(^|\.)(meta_q|sync_q)(\\|\[|\$|$)")
REGION_START_DENSITY_MAX = 60.0
SPARE = re.compile(r"^spare(\d\d)_")
SPARE_FLOP = re.compile(r"^spare\d\d_\d\d_sdfh")
SPARE_ISLANDS = 32
SPARE_ISLAND_CELLS = 16
PAD_SIZE = 14.0
PADS_PER_RAIL = 16
NORTH_PADS_PER_RAIL = 6
PAD_FEED_OFFSETS = (-5.0, 0.0, 5.0)
PAD_LAYER = "M9"


class Failure(Exception):
    pass


# LEF
def read_lefs(paths):
    masters = {}
    site = None
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size and site is None:
                site = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT",
                                      use.group(1) if use else "SIGNAL")
            masters[match.group(1)] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    if not masters:
        raise Failure("no macros found in the LEF files")
    return masters, site


# DEF
def statements(section):
    statement = []
    for line in section.splitlines():
        line = line.strip()
        if not line:
            continue
        statement.append(line)
        if line.endswith(";"):
            yield " ".join(statement)
            statement = []


def section(text, name, required=True):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.M | re.S)
    if not match:
        if not required:
            return ""
        raise Failure("DEF has no %s section" % name)
    return match.group(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [(int(x) / units, int(y) / units)
           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                  re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    rows = [(int(x) / units, int(y) / units, int(count), int(step) / units)
            for x, y, count, step in re.findall(
                r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M)]

    components = {}
    for line in statements(section(text, "COMPONENTS")):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*);", line)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        components[match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for line in statements(section(text, "PINS")):
        name = re.match(r"-\s+(\S+)", line).group(1)
        use = re.search(r"\+\s+USE\s+(\w+)", line)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
        shapes = []
        if place and layers:
            px, py = int(place.group(2)) / units, int(place.group(3)) / units
            if place.group(4) not in ("N", "FN", "S", "FS"):
                raise Failure("pin %s has orientation %s, which this check does not read" % (name, place.group(4)))
            flip = -1 if place.group(4) in ("S", "FS") else 1
            for layer, x0, y0, x1, y1 in layers:
                xs = sorted([px + flip * int(x0) / units, px + flip * int(x1) / units])
                ys = sorted([py + flip * int(y0) / units, py + flip * int(y1) / units])
                shapes.append((layer, xs[0], ys[0], xs[1], ys[1]))
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}

    nets = {}
    port_nets = {}
    routed_layers = defaultdict(set)
    for line in statements(section(text, "NETS")):
        name = re.match(r"-\s+(\S+)", line).group(1)
        head = line.split("+", 1)[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        for inst, pin in nets[name]:
            if inst == "PIN":
                port_nets[pin] = name
        for routed in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)", line):
            routed_layers[name].add(routed.group(1))

    regions = {}
    for line in statements(section(text, "REGIONS", required=False)):
        name = re.match(r"-\s+(\S+)", line).group(1)
        points = [(int(x) / units, int(y) / units)
                  for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line.split("+", 1)[0])]
        regions[name] = [(min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))
                         for a, b in zip(points[0::2], points[1::2])]
    groups = {}
    for line in statements(section(text, "GROUPS", required=False)):
        head, _, tail = line.rstrip(";").partition("+")
        fields = head.split()
        region = re.search(r"REGION\s+(\S+)", tail)
        groups[fields[1]] = {"region": region.group(1) if region else None, "members": fields[2:]}
    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "nets": nets, "port_nets": port_nets, "routed_layers": routed_layers,
            "regions": regions, "groups": groups}


# GEOMETRY
def l_outline(die):
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    if len(die) != 6 or len(xs) != 3 or len(ys) != 3:
        raise Failure("die is not an L polygon: %s" % die)
    width, height = xs[2] - xs[0], ys[2] - ys[0]
    corner = [(x, y) for x, y in die if xs[0] < x < xs[2] and ys[0] < y < ys[2]]
    if xs[0] != 0 or ys[0] != 0 or len(corner) != 1 or (xs[2], ys[2]) in die:
        raise Failure("die is not an L with its notch at the northeast: %s" % die)
    return width, height, corner[0][0], corner[0][1]


def inside_l(outline, x0, y0, x1, y1, margin=0.0):
    width, height, notch_x, notch_y = outline
    eps = 1e-6
    if x0 < margin - eps or y0 < margin - eps or x1 > width - margin + eps or y1 > height - margin + eps:
        return False
    return not (x1 > notch_x - margin + eps and y1 > notch_y - margin + eps)


def footprint(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def on_grid(value, grid):
    return abs(value / grid - round(value / grid)) < 1e-4


# FLOW SETTINGS
# A variant's config.mk includes 1.0's, whose settings it then overrides, so an include is read in
# its place and the last assignment of a variable counts.
def read_config(path):
    with open(path) as handle:
        text = handle.read()
    flow_dir = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow")
    return re.sub(r"^\s*-?include\s+(\S+)\s*$",
                  lambda match: read_config(match.group(1).replace("$(FLOW_DIR)", flow_dir)), text, flags=re.M)


def setting(config, name):
    values = re.findall(r"^\s*export\s+%s\s*\??=\s*(\S+)" % name, config, re.M)
    return values[-1] if values else None


# CHECKS
class Checker:
    def __init__(self):
        self.failures = 0

    def report(self, name, ok, detail):
        print("%-4s %-26s %s" % ("PASS" if ok else "FAIL", name, detail))
        if not ok:
            self.failures += 1


def core_margin(layout):
    if not layout["rows"]:
        raise Failure("DEF has no rows")
    return min(min(x for x, _, _, _ in layout["rows"]), min(y for _, y, _, _ in layout["rows"]))


def l_core_area(outline, margin):
    width, height, notch_x, notch_y = outline
    return (width - 2 * margin) * (height - 2 * margin) - (width - notch_x) * (height - notch_y)


def utilization(layout, masters, outline, margin, with_physical):
    area = 0.0
    for component in layout["components"].values():
        master = masters[component["master"]]
        if master["class"].startswith("CORE SPACER") or component["master"].startswith(("FILLER", "DECAP")):
            continue
        if not with_physical and (master["class"].startswith(("CORE WELLTAP", "ENDCAP"))
                                  or component["master"].startswith("TAPCELL")):
            continue
        area += master["width"] * master["height"]
    return 100.0 * area / l_core_area(outline, margin)


def check_outline(checker, outline):
    width, height, notch_x, notch_y = outline
    aspect = width / height
    notch_w = (width - notch_x) / width
    notch_h = (height - notch_y) / height
    checker.report("outline", abs(aspect / ASPECT - 1) <= SHAPE_TOLERANCE
                   and abs(notch_w / NOTCH_WIDTH - 1) <= SHAPE_TOLERANCE
                   and abs(notch_h / NOTCH_HEIGHT - 1) <= SHAPE_TOLERANCE,
                   "box %.2f x %.2f um (W/H %.3f), notch %.3f W x %.3f H" % (width, height, aspect, notch_w, notch_h))


def check_cells(checker, layout, masters, outline, margin, halo):
    unplaced, outside, in_halo, overlaps, turned, off_grid = [], [], [], [], [], []
    macros = []
    for name, component in layout["components"].items():
        if component["master"] not in masters:
            raise Failure("no LEF for master %s of %s" % (component["master"], name))
        if component["status"] == "UNPLACED":
            unplaced.append(name)
            continue
        box = footprint(component, masters)
        if masters[component["master"]]["class"].startswith("BLOCK"):
            macros.append((name, box))
            if component["orient"] not in ("N", "FN", "S", "FS"):
                turned.append("%s %s" % (name, component["orient"]))
            if not (on_grid(component["x"], MACRO_GRID_X) and on_grid(component["y"], MACRO_GRID_Y)):
                off_grid.append("%s (%.3f, %.3f)" % (name, component["x"], component["y"]))
            if not inside_l(outline, *box, margin=margin):
                outside.append(name)
        elif not inside_l(outline, *box, margin=margin):
            outside.append(name)
    for index, (name, box) in enumerate(macros):
        for other, other_box in macros[index + 1:]:
            if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                overlaps.append("%s/%s" % (name, other))
    keep_outs = [(box[0] - halo[0], box[1] - halo[1], box[2] + halo[0], box[3] + halo[1]) for _, box in macros]
    for name, component in layout["components"].items():
        if component["status"] == "UNPLACED" or masters[component["master"]]["class"].startswith("BLOCK"):
            continue
        x0, y0, x1, y1 = footprint(component, masters)
        for k0, k1, k2, k3 in keep_outs:
            if x0 < k2 - 1e-6 and k0 < x1 - 1e-6 and y0 < k3 - 1e-6 and k1 < y1 - 1e-6:
                in_halo.append(name)
                break
    checker.report("placed", not unplaced, "%d components, %d unplaced %s" % (
        len(layout["components"]), len(unplaced), unplaced[:5]))
    checker.report("inside the L core", not outside, "%d outside %s" % (len(outside), outside[:5]))
    checker.report("macro orientation", not turned and len(macros) > 0,
                   "%d macros, turned by 90 degrees: %s" % (len(macros), turned or "none"))
    checker.report("macro grid", not off_grid, "x on %.3f um, y on %.3f um: %s" % (
        MACRO_GRID_X, MACRO_GRID_Y, off_grid[:5] or "all on grid"))
    checker.report("macro overlap", not overlaps, overlaps[:5] or "none")
    checker.report("macro keep-outs", not in_halo, "halo %.2f x %.2f um, %d cells inside %s" % (
        halo[0], halo[1], len(in_halo), in_halo[:5]))


def pin_side(outline, shapes):
    width, height, notch_x, notch_y = outline
    eps = 1e-3
    x0 = min(s[1] for s in shapes)
    y0 = min(s[2] for s in shapes)
    x1 = max(s[3] for s in shapes)
    y1 = max(s[4] for s in shapes)
    sides = set()
    if abs(x0) < eps:
        sides.add("west")
    if abs(y0) < eps:
        sides.add("south")
    if abs(x1 - notch_x) < eps and y0 >= notch_y - eps:
        sides.add("notch_west_facing")
    if abs(y1 - notch_y) < eps and x0 >= notch_x - eps:
        sides.add("notch_south_facing")
    if sides & {"notch_west_facing", "notch_south_facing"} and math.hypot(
            (x0 + x1) / 2 - notch_x, (y0 + y1) / 2 - notch_y) <= 2.0:
        sides.add("notch_corner")
    return sides


def check_pins(checker, layout, outline):
    wrong_side, wrong_layer, unknown, unplaced = [], [], [], []
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            unplaced.append(name)
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        if not layers <= SIGNAL_LAYERS or layers & {"M1"}:
            wrong_layer.append("%s %s" % (name, sorted(layers)))
        rule = next((side for pattern, side in PIN_SIDES if re.fullmatch(pattern, name)), None)
        if rule is None:
            unknown.append(name)
        elif rule not in pin_side(outline, pin["shapes"]):
            wrong_side.append("%s not %s" % (name, rule))
    checker.report("pins placed", not unplaced, "%d unplaced %s" % (len(unplaced), unplaced[:5]))
    checker.report("pin sides", not wrong_side and not unknown, "%s%s" % (
        wrong_side[:5] or "every port on its edge", "; no rule for %s" % unknown[:5] if unknown else ""))
    checker.report("pin layers", not wrong_layer, wrong_layer[:5] or "signals on M2 to M7")


def check_routing(checker, layout, config):
    layers = {}
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"):
        layers[name] = setting(config, name)
    settings_ok = layers["MAX_ROUTING_LAYER"] == "M7" and all(
        value in SIGNAL_LAYERS for value in layers.values())
    checker.report("routing layer settings", settings_ok, " ".join("%s=%s" % item for item in layers.items()))
    above = sorted(name for name, used in layout["routed_layers"].items() if used - SIGNAL_LAYERS)
    checker.report("signal routing layers", not above, "%d routed nets, above M7: %s" % (
        len(layout["routed_layers"]), above[:5] or "none"))


# SCAN
def connectivity(layout):
    pin_net = {}
    for net, terms in layout["nets"].items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
    return pin_net


def pin_direction(layout, masters, inst, pin):
    return masters[layout["components"][inst]["master"]]["pins"].get(pin, ("INPUT", "SIGNAL"))[0]


def single_path_cell(layout, masters, inst):
    """Input and output pin of a buffer or inverter, or None."""
    master = masters[layout["components"][inst]["master"]]
    if master["class"].startswith("BLOCK"):
        return None
    inputs = [p for p, (d, u) in master["pins"].items() if d == "INPUT" and u not in ("POWER", "GROUND")]
    outputs = [p for p, (d, u) in master["pins"].items() if d == "OUTPUT" and u not in ("POWER", "GROUND")]
    if len(inputs) == 1 and len(outputs) == 1 and re.match(r"(BUF|INV|HB|CKINV)", layout["components"][inst]["master"]):
        return inputs[0], outputs[0], layout["components"][inst]["master"].startswith(("INV", "CKINV"))
    return None


def clock_root(layout, masters, pin_net, net, cache):
    if net in cache:
        return cache[net]
    gate = None
    start = net
    for _ in range(40):
        terms = layout["nets"].get(net, [])
        ports = [pin for inst, pin in terms if inst == "PIN"]
        if ports:
            cache[start] = (ports[0], gate)
            return cache[start]
        drivers = [(inst, pin) for inst, pin in terms
                   if inst != "PIN" and pin_direction(layout, masters, inst, pin) == "OUTPUT"]
        if len(drivers) != 1:
            break
        inst = drivers[0][0]
        master = layout["components"][inst]["master"]
        if master.startswith("ICG"):
            gate = inst
            net = pin_net.get((inst, "CLK"))
            continue
        path = single_path_cell(layout, masters, inst)
        if path is None:
            break
        net = pin_net.get((inst, path[0]))
    cache[start] = (None, gate)
    return cache[start]


def check_scan(checker, layout, masters):
    pin_net = connectivity(layout)
    flops = {name for name, c in layout["components"].items() if re.match(r"SDF[HL]x\d", c["master"])}
    chains = {}
    broken = []
    seen = set()
    for port in sorted(layout["pins"]):
        match = re.fullmatch(r"scan_in\[(\d+)\]", port)
        if not match:
            continue
        index = int(match.group(1))
        net = layout["port_nets"].get(port)
        order, inversions, end = [], 0, None
        while net is not None:
            found, nets = [], deque([(net, 0)])
            visited = set()
            while nets:
                current, inverted = nets.popleft()
                if current in visited:
                    continue
                visited.add(current)
                for inst, pin in layout["nets"].get(current, []):
                    if inst == "PIN" and re.fullmatch(r"scan_out\[\d+\]", pin):
                        found.append(("out", pin, inverted))
                    elif inst in flops and pin == "SI":
                        found.append(("flop", inst, inverted))
                    elif inst != "PIN" and len(visited) < 64:
                        path = single_path_cell(layout, masters, inst)
                        if path and pin == path[0]:
                            following = pin_net.get((inst, path[1]))
                            if following:
                                nets.append((following, inverted + path[2]))
            if len(found) != 1:
                if order or found:
                    broken.append("scan_in[%d] after %d flops: %d successors" % (index, len(order), len(found)))
                break
            kind, name, inverted = found[0]
            inversions += inverted
            if kind == "out":
                end = name
                break
            if name in seen:
                broken.append("%s reached twice" % name)
                break
            seen.add(name)
            order.append(name)
            net = pin_net.get((name, "QN"))
        if order:
            chains[index] = (order, end, inversions)
            if end != "scan_out[%d]" % index:
                broken.append("scan_in[%d] ends at %s" % (index, end))

    cache = {}
    long_chains, mixed_clocks, synchronizers, several_gates = [], [], [], []
    for index, (order, end, _) in sorted(chains.items()):
        if len(order) > MAX_CHAIN_LENGTH:
            long_chains.append("%d: %d flops" % (index, len(order)))
        roots = {clock_root(layout, masters, pin_net, pin_net.get((flop, "CLK")), cache) for flop in order}
        clocks = {root for root, _ in roots}
        gates = {gate for _, gate in roots}
        if len(clocks) != 1 or None in clocks:
            mixed_clocks.append("%d: %s" % (index, sorted(str(clock) for clock in clocks)))
        if len(gates) > 1:
            several_gates.append(index)
        synchronizers.extend(flop for flop in order if SYNCHRONIZER.search(flop))
    spare_flops = sorted(flop for flop in flops - seen if SPARE_FLOP.match(flop))
    unchained = sorted(flops - seen - set(spare_flops))
    lengths = [len(order) for order, _, _ in chains.values()]
    checker.report("scan chains", bool(chains) and len(chains) <= MAX_CHAINS and not broken,
                   "%d chains (at most %d), %s" % (len(chains), MAX_CHAINS, broken[:3] or "each from scan_in[n] to scan_out[n]"))
    checker.report("scan chain length", bool(chains) and not long_chains, "longest %d flops (at most %d) %s" % (
        max(lengths, default=0), MAX_CHAIN_LENGTH, long_chains[:3]))
    checker.report("scan chain clocks", bool(chains) and not mixed_clocks,
                   mixed_clocks[:3] or "one clock in every chain; %d chains span several gate regions" % len(several_gates))
    checker.report("scan flops stitched", bool(flops) and not unchained, "%d scan flops, %d outside a chain %s%s" % (
        len(flops), len(unchained), unchained[:3],
        ", %d spare flops off the chains" % len(spare_flops) if spare_flops else ""))
    checker.report("synchronizers unscanned", not synchronizers, synchronizers[:3] or "none in a chain")


def check_lane_registers(checker, layout, masters):
    pin_net = connectivity(layout)
    far = []
    count = 0
    for name, pin in layout["pins"].items():
        if not re.fullmatch(r"lane[0-3]_data\[\d+\]", name) or not pin["shapes"]:
            continue
        _, x0, y0, x1, y1 = pin["shapes"][0]
        net = layout["port_nets"].get(name)
        register = None
        for _ in range(6):
            if net is None:
                break
            drivers = [inst for inst, p in layout["nets"][net]
                       if inst != "PIN" and pin_direction(layout, masters, inst, p) == "OUTPUT"]
            if len(drivers) != 1:
                break
            component = layout["components"][drivers[0]]
            if re.match(r"(SDF|DFF)", component["master"]):
                register = drivers[0]
                break
            path = single_path_cell(layout, masters, drivers[0])
            if path is None:
                break
            net = pin_net.get((drivers[0], path[0]))
        if register is None:
            far.append("%s: no register" % name)
            continue
        count += 1
        box = footprint(layout["components"][register], masters)
        distance = abs((box[0] + box[2]) / 2 - (x0 + x1) / 2) + abs((box[1] + box[3]) / 2 - (y0 + y1) / 2)
        if distance > LANE_REGISTER_REACH:
            far.append("%s %.1f um" % (name, distance))
    checker.report("lane registers", count == 128 and not far, "%d found, %d beyond %.0f um of their pin %s" % (
        count, len(far), LANE_REGISTER_REACH, far[:3]))


# REGIONS
def box_overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def in_boxes(boxes, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes)


def centre(component, masters):
    x0, y0, x1, y1 = footprint(component, masters)
    return (x0 + x1) / 2, (y0 + y1) / 2


def cell_area(component, masters):
    master = masters[component["master"]]
    return master["width"] * master["height"]


def logic_cell(component, masters):
    master = masters[component["master"]]
    return not (master["class"].startswith(("BLOCK", "CORE SPACER", "CORE WELLTAP", "ENDCAP"))
                or component["master"].startswith(("FILLER", "DECAP", "TAPCELL")))


def macro_overlap(layout, masters, boxes):
    area = 0.0
    for component in layout["components"].values():
        if component["status"] != "UNPLACED" and masters[component["master"]]["class"].startswith("BLOCK"):
            macro = footprint(component, masters)
            area += sum(box_overlap(macro, box) for box in boxes)
    return area


def check_regions(checker, start, layout, masters):
    if not start["regions"] or not start["groups"]:
        raise Failure("the floorplan DEF has no regions or no groups")
    if not layout["regions"]:
        raise Failure("the placed DEF has no regions")
    spares = [c for name, c in layout["components"].items() if SPARE.match(name) and c["status"] != "UNPLACED"]

    # Density at the start: the group's cells, the macros on the boxes and the spares that placement added
    for name, boxes in sorted(start["regions"].items()):
        area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes)
        members = [member for group in start["groups"].values() if group["region"] == name
                   for member in group["members"]]
        missing = [member for member in members if member not in start["components"]]
        if missing:
            raise Failure("group of region %s names %d cells that the floorplan DEF lacks, first %s" % (
                name, len(missing), missing[0]))
        cells = sum(cell_area(start["components"][member], masters) for member in members if not SPARE.match(member))
        macros = macro_overlap(start, masters, boxes)
        spare_area = sum(cell_area(c, masters) for c in spares if in_boxes(boxes, *centre(c, masters)))
        density = 100.0 * (cells + macros + spare_area) / area if area > 0 else float("inf")

        placed_boxes = layout["regions"].get(name, [])
        placed_area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in placed_boxes)
        placed = macro_overlap(layout, masters, placed_boxes) + sum(
            cell_area(c, masters) for c in layout["components"].values()
            if c["status"] != "UNPLACED" and logic_cell(c, masters) and in_boxes(placed_boxes, *centre(c, masters)))
        placed_density = "%.2f %% placed" % (100.0 * placed / placed_area) if placed_area > 0 \
            else "no such region in the placed DEF"
        checker.report("region %s" % name, density <= REGION_START_DENSITY_MAX and placed_area > 0,
                       "%.1f um2, %.2f %% at the start (at most %g %%) of %d cells, %.1f um2 macros, %d spares; %s" % (
                           area, density, REGION_START_DENSITY_MAX, len(members), macros,
                           sum(1 for c in spares if in_boxes(boxes, *centre(c, masters))), placed_density))

    # Cells of each unit inside its own region, by the unit's name prefix
    for name, boxes in sorted(layout["regions"].items()):
        prefix = "u_%s." % name
        own = [(cell, c) for cell, c in layout["components"].items()
               if cell.startswith(prefix) and not masters[c["master"]]["class"].startswith("BLOCK")]
        outside = []
        for cell, component in own:
            if component["status"] == "UNPLACED":
                outside.append("%s unplaced" % cell)
                continue
            x, y = centre(component, masters)
            if not in_boxes(boxes, x, y):
                outside.append("%s at (%.2f, %.2f)" % (cell, x, y))
        share = 100.0 * (len(own) - len(outside)) / len(own) if own else 0.0
        checker.report("cells in region %s" % name, bool(own) and not outside,
                       "%d of %d %s cells inside (%.2f %%, 100 %% needed)%s" % (
                           len(own) - len(outside), len(own), prefix.rstrip("."), share,
                           ", outside: %s" % ", ".join(outside[:3]) if outside else ""))


# SPARE CELLS
def check_spares(checker, layout, masters, outline, margin, halo, reach):
    islands = defaultdict(list)
    for name, component in layout["components"].items():
        match = SPARE.match(name)
        if match:
            islands[match.group(1)].append(component)
    count = sum(len(cells) for cells in islands.values())
    expected = SPARE_ISLANDS * SPARE_ISLAND_CELLS
    uneven = ["spare%s (%d)" % (island, len(cells)) for island, cells in sorted(islands.items())
              if len(cells) != SPARE_ISLAND_CELLS]
    checker.report("spare cells", count == expected and len(islands) == SPARE_ISLANDS and not uneven,
                   "%d by name in %d islands (%d x %d = %d)%s" % (
                       count, len(islands), SPARE_ISLANDS, SPARE_ISLAND_CELLS, expected,
                       ", islands of another size: %s" % ", ".join(uneven[:5]) if uneven else ""))

    centres = {}
    for island, cells in sorted(islands.items()):
        points = [centre(c, masters) for c in cells if c["status"] != "UNPLACED"]
        if points:
            centres[island] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Points of the L core on a 1 um grid, off the macros and their halos
    keep_outs = []
    for component in layout["components"].values():
        if component["status"] != "UNPLACED" and masters[component["master"]]["class"].startswith("BLOCK"):
            x0, y0, x1, y1 = footprint(component, masters)
            keep_outs.append((x0 - halo[0], y0 - halo[1], x1 + halo[0], y1 + halo[1]))
    width, height = outline[0], outline[1]
    worst = (-1.0, None, None)
    points = 0
    for column in range(int(math.floor(width - 2 * margin)) + 1):
        x = margin + column
        for row in range(int(math.floor(height - 2 * margin)) + 1):
            y = margin + row
            if not inside_l(outline, x, y, x, y, margin=margin):
                continue
            if any(k0 <= x <= k2 and k1 <= y <= k3 for k0, k1, k2, k3 in keep_outs):
                continue
            points += 1
            distance, island = min(((math.hypot(x - cx, y - cy), name) for name, (cx, cy) in centres.items()),
                                   default=(float("inf"), None))
            if distance > worst[0]:
                worst = (distance, (x, y), island)
    distance, point, island = worst
    checker.report("spare reach", bool(centres) and point is not None and distance <= reach,
                   "worst %.2f um at (%.2f, %.2f), nearest spare%s (at most %g um), %d core points off the macros" % (
                       distance, point[0] if point else 0, point[1] if point else 0, island, reach, points))
    for island, (x, y) in sorted(centres.items()):
        print("%-4s %-26s centre (%.2f, %.2f), %d cells" % ("", "spare%s" % island, x, y, len(islands[island])))


# BUMP PADS
def read_pads(path):
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[0] != ["rail", "x_um", "y_um"]:
        raise Failure("%s does not begin with the header 'rail x_um y_um'" % path)
    pads = []
    for fields in lines[1:]:
        if len(fields) != 3:
            raise Failure("%s: unparsed line %s" % (path, " ".join(fields)))
        pads.append((fields[0], float(fields[1]), float(fields[2])))
    return pads


def read_power_sources(path):
    """Power sources of a sign-off configuration and the files it includes, by rail."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    includes = config.get("include", [])
    sources = {}
    for included in [includes] if isinstance(includes, str) else includes:
        for rail, points in read_power_sources(included).items():
            if rail in sources:
                raise Failure("sources.%s is given twice in %s and its includes" % (rail, path))
            sources[rail] = points
    for rail, points in config.get("power", {}).get("sources", {}).items():
        if rail in sources:
            raise Failure("sources.%s is given twice in %s and its includes" % (rail, path))
        sources[rail] = [(layer, float(x), float(y)) for layer, x, y in points]
    return sources


def check_pads(checker, outline, pads_path, power_path):
    notch_y = outline[3]
    try:
        pads = read_pads(pads_path)
    except (OSError, ValueError, Failure) as error:
        checker.report("bump pads", False, "the pad table could not be read: %s" % error)
        return

    # Count by rail and arm, and the sign-off sources against the pads
    findings = []
    counts = []
    rails = sorted({rail for rail, _, _ in pads} | {"VDD", "VSS"})
    for rail in rails:
        rail_pads = [(x, y) for name, x, y in pads if name == rail]
        north = sum(1 for _, y in rail_pads if y > notch_y)
        counts.append("%s %d (%d north)" % (rail, len(rail_pads), north))
        if rail not in ("VDD", "VSS"):
            findings.append("%s is no rail" % rail)
        elif len(rail_pads) != PADS_PER_RAIL or north != NORTH_PADS_PER_RAIL:
            findings.append("%s has %d pads with %d north, %d with %d needed" % (
                rail, len(rail_pads), north, PADS_PER_RAIL, NORTH_PADS_PER_RAIL))
    try:
        sources = read_power_sources(power_path)
    except (OSError, ValueError, TypeError, Failure) as error:
        findings.append("no power sources read from %s: %s" % (power_path, error))
        sources = None
    if sources is not None:
        for rail in sorted(set(rails) | set(sources)):
            expected = [(x, y + offset) for name, x, y in pads if name == rail for offset in PAD_FEED_OFFSETS]
            given = [(x, y) for layer, x, y in sources.get(rail, []) if layer == PAD_LAYER]
            other_layers = [layer for layer, _, _ in sources.get(rail, []) if layer != PAD_LAYER]
            lacking = [p for p in expected if not any(abs(p[0] - q[0]) < 0.005 and abs(p[1] - q[1]) < 0.005
                                                      for q in given)]
            padless = [q for q in given if not any(abs(p[0] - q[0]) < 0.005 and abs(p[1] - q[1]) < 0.005
                                                   for p in expected)]
            if lacking:
                findings.append("%d %s feed points of the pads are no source, first (%.3f, %.3f)" % (
                    len(lacking), rail, *lacking[0]))
            if padless:
                findings.append("%d %s sources lack a pad, first (%.3f, %.3f)" % (len(padless), rail, *padless[0]))
            if other_layers:
                findings.append("%d %s sources on %s, not %s" % (
                    len(other_layers), rail, "/".join(sorted(set(other_layers))), PAD_LAYER))
    total = sum(len(points) for points in sources.values()) if sources else 0
    checker.report("bump pads", not findings, "%s; %s" % (", ".join(counts), "; ".join(findings) or
                   "%d a rail with %d north, %d sources of %s on the pads" % (
                       PADS_PER_RAIL, NORTH_PADS_PER_RAIL, total, power_path)))

    # Footprints against each other and the outline
    half = PAD_SIZE / 2
    overlaps = []
    for index, (rail, x, y) in enumerate(pads):
        for other, ox, oy in pads[index + 1:]:
            if abs(x - ox) < PAD_SIZE - 1e-6 and abs(y - oy) < PAD_SIZE - 1e-6:
                overlaps.append("%s (%.2f, %.2f)/%s (%.2f, %.2f)" % (rail, x, y, other, ox, oy))
    outside = ["%s (%.2f, %.2f)" % (rail, x, y) for rail, x, y in pads
               if not inside_l(outline, x - half, y - half, x + half, y + half)]
    checker.report("pad footprints", bool(pads) and not overlaps and not outside,
                   "%d pads of %g um, overlapping: %s, outside the L or in the notch: %s" % (
                       len(pads), PAD_SIZE, ", ".join(overlaps[:3]) or "none", ", ".join(outside[:3]) or "none"))


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan checks of a placed layout")
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--floorplan", help="DEF of the floorplan, for the starting utilization")
    parser.add_argument("--lef-dir", required=True, help="folder with the technology, cell and macro LEFs")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--start-utilization", nargs=2, type=float, metavar=("LOW", "HIGH"),
                        default=START_UTILIZATION, help="range of the starting utilization in %%")
    parser.add_argument("--placed-utilization-max", type=float, default=PLACED_UTILIZATION_MAX, metavar="PCT")
    parser.add_argument("--regions", action="store_true",
                        help="density of each placement region, and its unit's cells inside it")
    parser.add_argument("--pads", help="bump pad table of the flow (rail x_um y_um)")
    parser.add_argument("--power-config", help="sign-off configuration that lists the pads' power sources")
    parser.add_argument("--spare-reach", type=float, metavar="UM",
                        help="farthest a point of the core may lie from a spare island's centre")
    args = parser.parse_args()
    if args.regions and not args.floorplan:
        parser.error("--regions needs --floorplan")
    if args.pads and not args.power_config:
        parser.error("--pads needs --power-config")

    checker = Checker()
    try:
        lefs = sorted(glob.glob(os.path.join(args.lef_dir, "*.lef")))
        masters, _ = read_lefs(lefs)
        config = read_config(args.config)
        halo = []
        for name in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
            value = setting(config, name)
            if value is None:
                raise Failure("%s is not set in %s" % (name, args.config))
            halo.append(float(value))
        layout = read_def(args.def_file)
        outline = l_outline(layout["die"])
        margin = core_margin(layout)

        check_outline(checker, outline)
        if args.floorplan:
            start = read_def(args.floorplan)
            start_util = utilization(start, masters, l_outline(start["die"]), core_margin(start), False)
            low, high = args.start_utilization
            checker.report("starting utilization", low <= start_util <= high,
                           "%.2f %% over the L core (%g to %g %%)" % (start_util, low, high))
        placed_util = utilization(layout, masters, outline, margin, True)
        checker.report("placed utilization", placed_util <= args.placed_utilization_max,
                       "%.2f %% over the L core, taps included (at most %g %%), core %.1f um2" % (
                           placed_util, args.placed_utilization_max, l_core_area(outline, margin)))
        check_cells(checker, layout, masters, outline, margin, halo)
        check_pins(checker, layout, outline)
        check_lane_registers(checker, layout, masters)
        check_routing(checker, layout, config)
        check_scan(checker, layout, masters)
        if args.regions:
            check_regions(checker, start, layout, masters)
        if args.spare_reach is not None:
            check_spares(checker, layout, masters, outline, margin, halo, args.spare_reach)
        if args.pads:
            check_pads(checker, outline, args.pads, args.power_config)
    except (Failure, OSError, AttributeError, KeyError, ValueError) as error:
        print("FAIL could not run the check: %s: %s" % (type(error).__name__, error))
        return 2
    print("%d checks failed" % checker.failures if checker.failures else "all checks passed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
