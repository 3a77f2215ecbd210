#!/usr/bin/env python3
"""Own check of release 1.3's metal-only ECO, from release 1.2's final DEF and the ECO's final DEF.

Fails when a cell was added, removed, resized or moved; when a net that holds a used spare cell has a pin
beyond the reach of its driver and of every pin that the net had in release 1.2 (so that a relay is
missing); when a used spare keeps inputs on its island's tie cells other than the low inputs of the ECO's
forms (AOI21 B as NAND2, OAI21 A2 as NAND2, AO22 B1 and B2 as AND2); when a used spare flop is missing from the scan chain file; or when a chain
passes 400 flops; or when a net whose pins did not change has other wires than in release 1.2. Every line
that it cannot read is a failure.
"""
import argparse
import re
import sys

SPARE = re.compile(r"^spare(\d\d)_(\d\d)_([a-z0-9]+)$")
SPARE_TIE = re.compile(r"^spare\d\d_tie")
SPARE_FLOP_KIND = "sdfhx1"
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
TIED_FORMS = {"aoi21x1": [{"B"}], "oai21x1": [{"A2"}], "ao22x1": [{"B1", "B2"}]}
MAX_CHAIN_LENGTH = 400


class Failure(Exception):
    pass


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    if not match:
        raise Failure(f"{path} has no {name} section")
    return match.group(1)


def statements(body):
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if statement:
            yield statement


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as reader:
        text = reader.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise Failure(f"{path} has no units")
    units = int(units.group(1))
    cells = {}
    for statement in statements(section(text, "COMPONENTS", path)):
        match = re.match(r"- (\S+) (\S+)(.*)$", statement)
        if not match:
            raise Failure(f"{path}: unread component: {statement[:80]}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place:
            raise Failure(f"{path}: component {name} has no place")
        cells[unescape(name)] = (master, int(place.group(2)), int(place.group(3)), place.group(4))
    nets = {}
    wires = {}
    for statement in statements(section(text, "NETS", path)):
        match = re.match(r"- (\S+)(.*)$", statement)
        if not match:
            raise Failure(f"{path}: unread net: {statement[:80]}")
        name, rest = match.groups()
        rest, _, wiring = rest.partition(" + ")
        pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", rest)]
        nets[unescape(name)] = pins
        wires[unescape(name)] = wiring
    return units, cells, nets, wires


def read_chains(path):
    chains = []
    with open(path) as reader:
        for number, line in enumerate(reader, 1):
            if line.startswith("#") or not line.strip():
                continue
            if line.startswith("chain "):
                fields = line.split()
                if len(fields) != 7:
                    raise Failure(f"{path}:{number}: unread chain line")
                chains.append((fields[1], int(fields[6]), []))
            elif line.startswith("  ") and chains:
                chains[-1][2].append(unescape(line.strip()))
            else:
                raise Failure(f"{path}:{number}: unread line")
    if not chains:
        raise Failure(f"{path} has no chains")
    return chains


def check(args):
    failures = []
    lines = []
    units, start, start_nets, start_wires = read_def(args.start)
    final_units, final, nets, wires = read_def(args.final)
    if final_units != units:
        raise Failure("the two DEFs have different units")

    # CELLS
    added = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    resized = sorted(name for name in set(start) & set(final) if start[name][0] != final[name][0])
    moved = sorted(name for name in set(start) & set(final) if start[name][1:] != final[name][1:])
    lines.append(f"cells: start {len(start)}, final {len(final)}, added {len(added)}, removed {len(removed)}, "
                 f"resized {len(resized)}, moved {len(moved)}")
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        if names:
            failures.append(f"FAIL cells {label}: {' '.join(names[:10])}")

    # USED SPARES
    cell_nets = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            cell_nets.setdefault(inst, []).append((net, pin))
    used = []
    for name in sorted(final):
        match = SPARE.match(name)
        if not match or SPARE_TIE.match(name):
            continue
        outputs = [net for net, pin in cell_nets.get(name, []) if pin in OUTPUT_PINS and len(nets[net]) > 1]
        if outputs:
            used.append((name, match.group(3)))
    lines.append(f"spares used: {len(used)}")

    # REACH
    # The driver and the pins that the net had in release 1.2 are the reference. Every other pin must lie
    # within the reach of one of them.
    reach = args.reach * units
    spare_nets = sorted({net for name, _ in used for net, _ in cell_nets[name]})
    tie_nets = {net for net, pins in nets.items() if any(SPARE_TIE.match(inst) for inst, _ in pins)}
    start_pins = {net: set(pins) for net, pins in start_nets.items()}
    farthest = 0
    for net in spare_nets:
        if net in tie_nets:
            continue
        pins = nets[net]
        for inst, pin in pins:
            if inst == "PIN" or inst not in final:
                raise Failure(f"net {net} has pin {inst} {pin}, which has no place")
        before = start_pins.get(net, set())
        reference = [(inst, pin) for inst, pin in pins if pin in OUTPUT_PINS or (inst, pin) in before]
        if not any(pin in OUTPUT_PINS for _, pin in reference):
            failures.append(f"FAIL net {net}: no driver")
            continue
        for inst, pin in pins:
            if (inst, pin) in reference:
                continue
            _, x, y, _ = final[inst]
            nearest = min(abs(final[other][1] - x) + abs(final[other][2] - y) for other, _ in reference)
            farthest = max(farthest, nearest)
            if nearest > reach:
                failures.append(f"FAIL reach: {inst} pin {pin} on net {net}, {nearest / units:.1f} um from its "
                                f"driver and the pins of release 1.2, over {args.reach:.0f} um")
    lines.append(f"nets of used spares: {len(spare_nets)}, farthest new pin {farthest / units:.1f} um from its "
                 f"driver or the net of release 1.2")

    # TIES
    tied_count = 0
    for name, kind in used:
        tied = {pin for net, pin in cell_nets[name] if net in tie_nets and pin not in OUTPUT_PINS}
        tied_count += bool(tied)
        if tied and tied not in TIED_FORMS.get(kind, []):
            failures.append(f"FAIL tie: {name} has inputs {' '.join(sorted(tied))} still on its tie cells")
    lines.append(f"used spares with inputs tied low as their form has it: {tied_count}")

    # HELD WIRES
    # A net whose pins are those of release 1.2 keeps its wires and their properties as they were.
    kept = [net for net in nets if net in start_nets and sorted(nets[net]) == sorted(start_nets[net])]
    rerouted = sorted(net for net in kept if wires[net] != start_wires[net])
    lines.append(f"nets with the pins of release 1.2: {len(kept)}, of them with other wires: {len(rerouted)}; "
                 f"nets with new pins: {len(nets) - len(kept)}")
    for net in rerouted[:20]:
        failures.append(f"FAIL wires: net {net} kept its pins and was routed again")

    # SCAN
    chains = read_chains(args.chains)
    scanned = set()
    for index, length, flops in chains:
        if length != len(flops):
            failures.append(f"FAIL chain {index}: header says {length}, lists {len(flops)}")
        if len(flops) > MAX_CHAIN_LENGTH:
            failures.append(f"FAIL chain {index}: {len(flops)} flops, over {MAX_CHAIN_LENGTH}")
        scanned.update(flops)
    for name, kind in used:
        if kind == SPARE_FLOP_KIND and name not in scanned:
            failures.append(f"FAIL unscanned used flop {name}")
    lines.append(f"scan chains: {len(chains)}, longest {max(len(flops) for _, _, flops in chains)}")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--reach", type=float, required=True, help="um")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        lines, failures = check(args)
    except (Failure, OSError) as error:
        print(f"mute eco check: FAIL, {error}")
        return 1
    with open(args.report, "w") as writer:
        writer.write("\n".join(lines + failures) + "\n")
    for line in lines + failures:
        print(line)
    if failures:
        print("mute eco check: FAIL")
        return 1
    print("mute eco check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
