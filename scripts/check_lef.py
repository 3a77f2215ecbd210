#!/usr/bin/env python3
import argparse
import re
import sys

# TARGETS
NOTCH_WIDTH = 0.4
NOTCH_HEIGHT = 0.5
GRID = 0.054  # site width, the step of the outline and the notch
HALF_TRACK = 0.024  # a notch pin is centred on the track nearest its offset
PIN_SIDES = [
    (r"in_.*|clk_bb", "west"),
    (r"(cfg|radio|scan)_.*|clk_cfg|rst_.*", "south"),
]
NOTCH_PORT = re.compile(r"lane\d+_data\[\d+\]|clk_tx")
OVERLAP = "OVERLAP"


class Failure(Exception):
    pass


class Checker:
    def __init__(self):
        self.failures = 0

    def report(self, name, ok, detail):
        print("%-4s %-20s %s" % ("PASS" if ok else "FAIL", name, detail))
        if not ok:
            self.failures += 1


# LEF
def tokens(text):
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        for token in re.findall(r'"[^"]*"|;|[^\s;]+', line):
            yield token


def statement(stream, first):
    words = [first]
    for token in stream:
        if token == ";":
            return words
        words.append(token)
    raise Failure("LEF ends inside the statement %s" % " ".join(words))


def number(word, where):
    try:
        return float(word)
    except ValueError:
        raise Failure("%s: %r is not a number" % (where, word))


def geometry(stream, where):
    """Shapes of a PORT or OBS block: a list of (layer, kind, points)."""
    shapes = []
    layer = None
    for token in stream:
        if token == "END":
            return shapes
        words = statement(stream, token)
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            values = words[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if layer is None:
                raise Failure("%s: %s before any LAYER" % (where, words[0]))
            coords = [number(value, where) for value in values]
            if len(coords) % 2 or (words[0] == "RECT" and len(coords) != 4) or len(coords) < 4:
                raise Failure("%s: malformed %s" % (where, " ".join(words)))
            points = list(zip(coords[0::2], coords[1::2]))
            shapes.append((layer, words[0], points))
        elif words[0] in ("WIDTH", "CLASS"):
            continue
        else:
            raise Failure("%s: can't read %s" % (where, " ".join(words)))
    raise Failure("%s: LEF ends inside the block" % where)


def read_lef(path):
    with open(path) as handle:
        stream = tokens(handle.read())
    macros = {}
    for token in stream:
        if token == "MACRO":
            name = next(stream)
            macros[name] = read_macro(stream, name)
        elif token == "UNITS":
            for word in stream:
                if word == "END":
                    next(stream)
                    break
        elif token == "END":
            if next(stream) != "LIBRARY":
                raise Failure("unexpected END at the top level of %s" % path)
        elif token in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            statement(stream, token)
        else:
            raise Failure("%s: can't read the statement %s" % (path, token))
    if len(macros) != 1:
        raise Failure("%s holds %d macros, expected exactly one" % (path, len(macros)))
    return next(iter(macros.items()))


def read_macro(stream, name):
    macro = {"name": name, "origin": (0.0, 0.0), "size": None, "pins": {}, "obs": []}
    for token in stream:
        if token == "END":
            if next(stream) != name:
                raise Failure("macro %s ends with the wrong name" % name)
            if macro["size"] is None:
                raise Failure("macro %s has no SIZE" % name)
            return macro
        if token == "PIN":
            pin = next(stream)
            macro["pins"][pin] = read_pin(stream, pin)
        elif token == "OBS":
            macro["obs"].extend(geometry(stream, "OBS of %s" % name))
        else:
            words = statement(stream, token)
            if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (number(words[1], "SIZE"), number(words[3], "SIZE"))
            elif words[0] == "ORIGIN" and len(words) == 3:
                macro["origin"] = (number(words[1], "ORIGIN"), number(words[2], "ORIGIN"))
            elif words[0] not in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
                raise Failure("macro %s: can't read %s" % (name, " ".join(words)))
    raise Failure("LEF ends inside macro %s" % name)


def read_pin(stream, name):
    pin = {"use": "SIGNAL", "direction": None, "shapes": []}
    for token in stream:
        if token == "END":
            if next(stream) != name:
                raise Failure("pin %s ends with the wrong name" % name)
            return pin
        if token == "PORT":
            pin["shapes"].extend(geometry(stream, "pin %s" % name))
            continue
        words = statement(stream, token)
        if words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif not (words[0] in ("SHAPE", "MUSTJOIN", "TAPERRULE") or words[0].startswith("ANTENNA")):
            raise Failure("pin %s: can't read %s" % (name, " ".join(words)))
    raise Failure("LEF ends inside pin %s" % name)


# GEOMETRY
# Shapes are compared on the grid of all their own coordinates, so that any
# rectilinear shape is judged exactly, a cell at a time.
def bounds(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def inside(kind, points, x, y):
    if kind == "RECT":
        x0, y0, x1, y1 = bounds(points)
        return x0 < x < x1 and y0 < y < y1
    crossings = 0
    for (ax, ay), (bx, by) in zip(points, points[1:] + points[:1]):
        if (ay > y) != (by > y) and x < ax + (y - ay) * (bx - ax) / (by - ay):
            crossings += 1
    return crossings % 2 == 1


def covered_cells(shapes, xs, ys):
    cells = set()
    for kind, points in shapes:
        x0, y0, x1, y1 = bounds(points)
        for i in range(len(xs) - 1):
            if xs[i + 1] <= x0 or xs[i] >= x1:
                continue
            for j in range(len(ys) - 1):
                if ys[j + 1] <= y0 or ys[j] >= y1:
                    continue
                if inside(kind, points, (xs[i] + xs[i + 1]) / 2, (ys[j] + ys[j + 1]) / 2):
                    cells.add((i, j))
    return cells


def grid(shapes, extra_x=(), extra_y=()):
    xs = set(extra_x)
    ys = set(extra_y)
    for _, points in shapes:
        xs.update(round(x, 4) for x, _ in points)
        ys.update(round(y, 4) for _, y in points)
    return sorted(xs), sorted(ys)


def overlaps_box(kind, points, box):
    """True where a shape covers some area of box (x0, y0, x1, y1)."""
    x0, y0, x1, y1 = bounds(points)
    if x1 <= box[0] or x0 >= box[2] or y1 <= box[1] or y0 >= box[3]:
        return False
    if kind == "RECT":
        return True
    xs, ys = grid([(kind, points)], (box[0], box[2]), (box[1], box[3]))
    for i, j in covered_cells([(kind, points)], xs, ys):
        if box[0] <= xs[i] and xs[i + 1] <= box[2] and box[1] <= ys[j] and ys[j + 1] <= box[3]:
            return True
    return False


def near(a, b, tolerance=0.0005):
    return abs(a - b) <= tolerance


# OUTLINE
def check_outline(checker, macro):
    width, height = macro["size"]
    planned = (round(NOTCH_WIDTH * width / GRID) * GRID, NOTCH_HEIGHT * height)
    if macro["origin"] != (0.0, 0.0):
        checker.report("outline", False, "ORIGIN is %s, expected 0 0" % (macro["origin"],))
        return planned
    shapes = [(kind, points) for layer, kind, points in macro["obs"] if layer == OVERLAP]
    if not shapes:
        checker.report("outline", False, "no %s layer: the abstract claims the whole %.3f x %.3f um box" % (
            OVERLAP, width, height))
        return planned
    # A reader whose technology lacks the layer can drop whatever follows it.
    if macro["obs"][-1][0] != OVERLAP:
        checker.report("outline", False, "the %s layer is not the last one of the obstructions" % OVERLAP)
        return planned
    xs, ys = grid(shapes, (0.0, width), (0.0, height))
    cells = covered_cells(shapes, xs, ys)
    outside = [cell for cell in cells if xs[cell[0]] >= width or ys[cell[1]] >= height
               or xs[cell[0] + 1] <= 0 or ys[cell[1] + 1] <= 0]
    box = {(i, j) for i in range(len(xs) - 1) for j in range(len(ys) - 1)
           if 0 <= xs[i] and xs[i + 1] <= width and 0 <= ys[j] and ys[j + 1] <= height}
    open_cells = box - cells
    if outside:
        checker.report("outline", False, "the %s shapes reach outside the %.3f x %.3f um SIZE" % (
            OVERLAP, width, height))
        return planned
    if not open_cells:
        checker.report("outline", False, "the %s shapes cover the whole box: no notch" % OVERLAP)
        return planned
    notch_x = min(xs[i] for i, _ in open_cells)
    notch_y = min(ys[j] for _, j in open_cells)
    notch = {cell for cell in box if xs[cell[0]] >= notch_x and ys[cell[1]] >= notch_y}
    if open_cells != notch:
        checker.report("outline", False, "the %s outline is not a box with one northeast notch" % OVERLAP)
        return planned
    notch_width = width - notch_x
    notch_height = height - notch_y
    ok = abs(notch_width - NOTCH_WIDTH * width) <= GRID and abs(notch_height - NOTCH_HEIGHT * height) <= GRID
    checker.report("outline", ok, "L of %.3f x %.3f um with a %.3f x %.3f um northeast notch "
                   "(0.4 W = %.3f, 0.5 H = %.3f, grid %.3f)" % (
                       width, height, notch_width, notch_height, NOTCH_WIDTH * width,
                       NOTCH_HEIGHT * height, GRID))
    return (notch_width, notch_height) if ok else planned


# NOTCH
def check_notch(checker, macro, notch_box):
    shapes = [(layer, kind, points) for layer, kind, points in macro["obs"] if layer != OVERLAP]
    width, height = macro["size"]
    inside_notch = sorted({layer for layer, kind, points in shapes if overlaps_box(kind, points, notch_box)})
    beyond = sorted({layer for layer, kind, points in shapes
                     if not all(-0.0005 <= x <= width + 0.0005 and -0.0005 <= y <= height + 0.0005
                                for x, y in points)})
    pins_inside = sorted(name for name, pin in macro["pins"].items()
                         if any(overlaps_box(kind, points, notch_box) for _, kind, points in pin["shapes"]))
    layers = len({layer for layer, _, _ in shapes})
    detail = "%d obstruction shapes on %d layers, notch %.3f..%.3f x %.3f..%.3f um" % (
        len(shapes), layers, notch_box[0], notch_box[2], notch_box[1], notch_box[3])
    if inside_notch:
        detail += "; obstructions inside the notch on %s" % " ".join(inside_notch)
    if beyond:
        detail += "; obstructions outside the SIZE on %s" % " ".join(beyond)
    if pins_inside:
        detail += "; pin shapes inside the notch: %s" % " ".join(pins_inside[:8])
    checker.report("notch", not (inside_notch or beyond or pins_inside), detail)


# PIN ORDER
def list_tables(text):
    tables = []
    lines = text.splitlines()
    for index, line in enumerate(lines):
        if line.strip() != ".. list-table::":
            continue
        rows = []
        for row_line in lines[index + 1:]:
            if row_line.strip() and not row_line.startswith(" "):
                break
            match = re.match(r"^\s*(\*)?\s*- (.*)$", row_line)
            if match:
                if match.group(1):
                    rows.append([])
                if not rows:
                    raise Failure("a list-table row starts without '*'")
                rows[-1].append(match.group(2).strip())
            elif row_line.strip() and not row_line.strip().startswith(":") and rows:
                rows[-1][-1] += " " + row_line.strip()
        tables.append(rows)
    return tables


def read_pin_order(path, section=None):
    """{port: (edge, offset, layer)} from the serializer's pin order, or from its first table under a
    section of that title."""
    with open(path) as handle:
        text = handle.read()
    if section is not None:
        heading = re.search(r"^%s\n([=\-~^\"'`#*+]{3,})$" % re.escape(section), text, re.M)
        if not heading:
            raise Failure("%s has no section %r" % (path, section))
        text = text[heading.end():]
    for rows in list_tables(text):
        header = [cell.lower() for cell in rows[0]] if rows else []
        if "edge" in header and "port" in header and "layer" in header:
            break
    else:
        raise Failure("%s has no table with edge, port and layer columns" % path)
    columns = {name: header.index(name) for name in ("edge", "port", "layer")}
    columns["order"] = next(i for i, name in enumerate(header) if name.startswith("order"))
    columns["offset"] = next(i for i, name in enumerate(header) if name.startswith("offset"))
    expected = {}
    for row in rows[1:]:
        edge = row[columns["edge"]]
        if edge not in ("west-facing", "south-facing"):
            raise Failure("%s: unknown edge %r" % (path, edge))
        port = row[columns["port"]].strip("`")
        layer = row[columns["layer"]]
        offset = re.fullmatch(r"([\d.]+)(?:\s*\+\s*([\d.]+)\s*k)?", row[columns["offset"]])
        if not offset:
            raise Failure("%s: can't read the offset %r" % (path, row[columns["offset"]]))
        start, step = float(offset.group(1)), float(offset.group(2) or 0)
        span = re.fullmatch(r"(\d+) to (\d+)", row[columns["order"]])
        if port.endswith("[k]"):
            if not span:
                raise Failure("%s: bus %s needs an order 'A to B'" % (path, port))
            for bit in range(int(span.group(2)) - int(span.group(1)) + 1):
                expected["%s[%d]" % (port[:-3], bit)] = (edge, start + step * bit, layer)
        else:
            expected[port] = (edge, start, layer)
    if not expected:
        raise Failure("%s lists no pins" % path)
    return expected


def edge_offset(shape, edge, notch_x, notch_y, width, height):
    """Offset from the inner corner of a shape that touches the notch edge, else None."""
    x0, y0, x1, y1 = bounds(shape)
    if edge == "west-facing" and near(x1, notch_x) and notch_y <= y0 and y1 <= height:
        return (y0 + y1) / 2 - notch_y
    if edge == "south-facing" and near(y1, notch_y) and notch_x <= x0 and x1 <= width:
        return (x0 + x1) / 2 - notch_x
    return None


def check_notch_pins(checker, macro, expected, notch_x, notch_y):
    width, height = macro["size"]
    problems = []
    worst = 0.0
    placed = {"west-facing": [], "south-facing": []}
    for port, (edge, offset, layer) in expected.items():
        pin = macro["pins"].get(port)
        if pin is None:
            problems.append("%s missing" % port)
            continue
        found = [edge_offset(points, edge, notch_x, notch_y, width, height)
                 for pin_layer, kind, points in pin["shapes"] if pin_layer == layer and kind == "RECT"]
        found = [value for value in found if value is not None]
        if len(found) != 1:
            problems.append("%s has %d shapes on %s at the %s edge" % (port, len(found), layer, edge))
            continue
        error = abs(found[0] - offset)
        worst = max(worst, error)
        if error > HALF_TRACK + 0.0005:
            problems.append("%s at %.3f um, expected %.3f" % (port, found[0], offset))
        placed[edge].append((found[0], port))
    extra = sorted(name for name in macro["pins"] if NOTCH_PORT.fullmatch(name) and name not in expected)
    if extra:
        problems.append("not in the pin order: %s" % " ".join(extra[:8]))
    for edge, pins in placed.items():
        order = [port for _, port in sorted(pins)]
        wanted = [port for port, _ in sorted(
            ((port, value[1]) for port, value in expected.items() if value[0] == edge and port in order),
            key=lambda item: item[1])]
        if order != wanted:
            first = next(i for i, (a, b) in enumerate(zip(order, wanted)) if a != b)
            problems.append("%s edge out of order from %s (expected %s)" % (edge, order[first], wanted[first]))
    detail = "%d on the west-facing and %d on the south-facing edge in the serializer's order, " \
             "worst offset error %.3f um" % (len(placed["west-facing"]), len(placed["south-facing"]), worst)
    if problems:
        detail = "%d problems: %s" % (len(problems), "; ".join(problems[:6]))
    checker.report("notch pins", not problems, detail)


def check_pin_access(checker, macro, expected):
    obstructions = {}
    for layer, kind, points in macro["obs"]:
        obstructions.setdefault(layer, []).append((kind, points))
    covered = []
    for name, pin in sorted(macro["pins"].items()):
        for layer, kind, points in pin["shapes"]:
            box = bounds(points)
            if any(overlaps_box(obs_kind, obs_points, box) for obs_kind, obs_points in obstructions.get(layer, [])):
                covered.append(name)
                break
    notch_covered = [name for name in covered if name in expected]
    detail = "no obstruction over any pin shape on its own layer (%d pins, %d of them in the notch)" % (
        len(macro["pins"]), len(expected))
    if covered:
        detail = "%d pins under obstructions, %d of them notch pins: %s" % (
            len(covered), len(notch_covered), " ".join((notch_covered or covered)[:8]))
    checker.report("pin access", not covered, detail)


# OUTER EDGES
def check_edge_pins(checker, macro, expected, notch_x, notch_y):
    width, height = macro["size"]
    counts = {"west": 0, "south": 0}
    problems = []
    for name, pin in sorted(macro["pins"].items()):
        if name in expected or pin["use"] in ("POWER", "GROUND"):
            continue
        side = next((side for pattern, side in PIN_SIDES if re.fullmatch(pattern, name)), None)
        if side is None:
            problems.append("%s has no planned edge" % name)
            continue
        on_edge = False
        for _, kind, points in pin["shapes"]:
            x0, y0, x1, y1 = bounds(points)
            if side == "west":
                on_edge |= near(x0, 0.0) and 0 <= y0 and y1 <= height
            else:
                on_edge |= near(y0, 0.0) and 0 <= x0 and x1 <= width
        if not on_edge:
            problems.append("%s is not on the %s edge" % (name, side))
        counts[side] += 1
    detail = "%d pins on the west edge, %d on the south edge" % (counts["west"], counts["south"])
    if problems:
        detail = "%d problems: %s" % (len(problems), "; ".join(problems[:6]))
    checker.report("edge pins", not problems, detail)


def main():
    parser = argparse.ArgumentParser(description="Outline, notch and pin check of the block's abstract")
    parser.add_argument("lef", help="the hand-off LEF")
    parser.add_argument("--pin-order", required=True, help="the serializer's pin order (reStructuredText)")
    parser.add_argument("--section", help="title of the section whose table gives the pin order")
    args = parser.parse_args()

    checker = Checker()
    try:
        name, macro = read_lef(args.lef)
        expected = read_pin_order(args.pin_order, args.section)
        print("Macro %s, SIZE %.3f x %.3f um, %d pins, %d obstruction shapes" % (
            name, macro["size"][0], macro["size"][1], len(macro["pins"]), len(macro["obs"])))
        notch_width, notch_height = check_outline(checker, macro)
        width, height = macro["size"]
        notch_x, notch_y = width - notch_width, height - notch_height
        check_notch(checker, macro, (notch_x, notch_y, width, height))
        check_notch_pins(checker, macro, expected, notch_x, notch_y)
        check_pin_access(checker, macro, expected)
        check_edge_pins(checker, macro, expected, notch_x, notch_y)
    except (Failure, OSError, StopIteration, ValueError, IndexError) as error:
        print("FAIL could not run the check: %s: %s" % (type(error).__name__, error))
        return 1
    print("%d checks failed" % checker.failures if checker.failures else "all checks passed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
