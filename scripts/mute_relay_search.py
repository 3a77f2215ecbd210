#!/usr/bin/env python3
"""Relay search for release 1.3's long new nets (finding V3 of the review of release 1.3).

Reads the ECO stage's records of the final layout: the net report (routed length of each changed net), the pins
of those nets with their cells' centres, and the free spares with their centres. For each net that the ECO
created (its name starts with mute_) and that routes over about 60 um (63 um), it searches every way to split
the net with one or two free relays, the other cells standing where they are: each relay within 58 um of the
cell that feeds it and each load within 58 um of the cell that drives it (the stage's reach rule), and each part
of the net at most 60 um long by an estimate. Two estimates are used: the rectilinear spanning tree of the
cells' centres (mute-4's long nets routed 0.85 to 1.6 times their spanning tree), and the half-perimeter of
their box, below which no route can go. Then it finds how many of the nets can take a split at once, each relay
used by one net, with the fewest cells.

A relay is a free BUFx2, or two free cells of one island in inverter form in series (INVx2, or NAND2 or NOR2
with both inputs joined), the stronger one second. The islands near the register file have few buffers left,
and their gates serve as well. A NAND2 or NOR2 in inverter form is slow (a pair on a net of 92 ps of slack took
it to -55 ps in a trial), so a pair with one serves only a net with at least 250 ps of setup slack at SS.

It writes the result and one summary line. With --check it fails when a net could still take a split by
the spanning tree, since the ECO stage takes every split that the free relays allow at once (run on the final
layout, it passes only when none is left). It also fails when an input is missing, a line cannot be read, or a
long net lacks its pins.
"""
import argparse
import itertools
import sys

LIMIT_UM = 60.0
LONG_UM = 63.0  # "about 60 um": a trial that split every net over 60 um spent four relays on one net of 61 um
REACH_UM = 58.0
BUFFER_KIND = "bufx2"
INVERTER_KINDS = ("invx2", "nand2x1", "nor2x1")  # strongest first
GATE_KINDS = ("nand2x1", "nor2x1")
GATE_SLACK_PS = 250.0


class Failure(Exception):
    pass


def read_report(path):
    """Each net's routed length and its setup slack at SS, the last word of its line (inf where unconstrained)."""
    lengths = {}
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) >= 4 and words[1] == "-":
                continue  # a tie net left without loads
            try:
                lengths[words[0]] = float(words[1])
                slacks[words[0]] = float("inf") if words[-1] in ("inf", "unconstrained") else float(words[-1])
                if len(words) < 3:
                    raise ValueError
            except (IndexError, ValueError):
                raise Failure(f"{path}:{number}: cannot read '{line.rstrip()}'")
    if not lengths:
        raise Failure(f"{path} lists no nets")
    return lengths, slacks


def read_pins(path):
    nets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 6 or words[3] not in ("O", "I"):
                raise Failure(f"{path}:{number}: cannot read '{line.rstrip()}'")
            try:
                point = (float(words[4]), float(words[5]))
            except ValueError:
                raise Failure(f"{path}:{number}: cannot read '{line.rstrip()}'")
            nets.setdefault(words[0], []).append((words[1], words[2], words[3], point))
    return nets


def read_free(path):
    free = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            try:
                free.append((words[0], words[1], int(words[2]), (float(words[3]), float(words[4]))))
            except (IndexError, ValueError):
                raise Failure(f"{path}:{number}: cannot read '{line.rstrip()}'")
    return free


def relays_of(free):
    """The relays that the free spares give, as (name, cells, input point, output point, whether a NAND2 or
    NOR2 is in it). A pair's name joins its cells' names with a comma, the first cell fed by the net."""
    relays = [(name, 1, point, point, False) for name, kind, island, point in free if kind == BUFFER_KIND]
    islands = {}
    for name, kind, island, point in free:
        if kind in INVERTER_KINDS:
            islands.setdefault(island, []).append((INVERTER_KINDS.index(kind), name, point))
    for island in sorted(islands):
        cells = sorted(islands[island])
        for index in range(0, len(cells) - 1, 2):
            stronger, weaker = cells[index], cells[index + 1]
            gates = INVERTER_KINDS[weaker[0]] in GATE_KINDS or INVERTER_KINDS[stronger[0]] in GATE_KINDS
            relays.append((f"{weaker[1]},{stronger[1]}", 2, weaker[2], stronger[2], gates))
    return relays


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def spanning_tree(points):
    if len(points) < 2:
        return 0.0
    inside = [points[0]]
    outside = list(points[1:])
    total = 0.0
    while outside:
        length, point = min((distance(o, i), o) for o in outside for i in inside)
        total += length
        inside.append(point)
        outside.remove(point)
    return total


def half_perimeter(points):
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return max(xs) - min(xs) + max(ys) - min(ys)


def splits(driver, loads, relays, estimate):
    """Every split of one net with one or two relays whose parts all meet the limit. Loads are (name, point).
    Returns, for each set of relays, the split whose longest part is shortest, as (cost, parts), where
    parts is a list of (relay, feeder, loads) with the feeder None for the net's driver, in feeding order."""
    found = {}

    def keep(key, cost, relays):
        if key not in found or cost < found[key][0]:
            found[key] = (cost, relays)

    def reach(point, group):
        return all(distance(point, load[1]) <= REACH_UM for load in group)

    near = [r for r in relays if distance(driver, r[2]) <= 2 * REACH_UM]
    for relay in near:
        entry, point = relay[2], relay[3]
        if distance(driver, entry) > REACH_UM:
            continue
        for side in itertools.product((0, 1), repeat=len(loads)):
            kept = [loads[k] for k in range(len(loads)) if side[k] == 0]
            moved = [loads[k] for k in range(len(loads)) if side[k] == 1]
            if not moved or not reach(driver, kept) or not reach(point, moved):
                continue
            parts = [estimate([driver, entry] + [l[1] for l in kept]), estimate([point] + [l[1] for l in moved])]
            if max(parts) <= LIMIT_UM:
                keep((relay[0],), (max(parts), sum(parts)), [(relay[0], None, moved)])
    if found:
        return found
    for first, second in itertools.permutations(near, 2):
        one_in, one, two_in, two = first[2], first[3], second[2], second[3]
        if distance(driver, one_in) > REACH_UM:
            continue
        for fed_by_first in (False, True):
            if distance(one if fed_by_first else driver, two_in) > REACH_UM:
                continue
            for side in itertools.product((0, 1, 2), repeat=len(loads)):
                groups = [[loads[k] for k in range(len(loads)) if side[k] == j] for j in range(3)]
                if not groups[2] or (fed_by_first is False and not groups[1]):
                    continue
                if not reach(driver, groups[0]) or not reach(one, groups[1]) or not reach(two, groups[2]):
                    continue
                points = [[l[1] for l in group] for group in groups]
                parts = [estimate([driver, one_in] + ([] if fed_by_first else [two_in]) + points[0]),
                         estimate([one] + ([two_in] if fed_by_first else []) + points[1]),
                         estimate([two] + points[2])]
                if max(parts) <= LIMIT_UM:
                    keep(tuple(sorted((first[0], second[0]))), (max(parts), sum(parts)),
                         [(first[0], None, groups[1]), (second[0], first[0] if fed_by_first else None, groups[2])])
    return found


def cells(choice):
    return sum(len(name.split(",")) for name in choice)


def most_at_once(options):
    """The largest set of nets that can take a split at once, each relay used by one net; among those, the
    one with the fewest cells, then the shortest longest parts. Returns {net: relays}. A choice that holds
    another choice of its net is never better, so it is left out. The best choice for the nets from one on
    depends only on which of their relays are taken, so each such case is solved once."""
    choices = {}
    for name, found in options.items():
        kept = [c for c in found if not any(set(o) < set(c) for o in found)]
        choices[name] = sorted(kept, key=lambda c: (cells(c), found[c][0], c))
    names = sorted(choices, key=lambda name: (len(choices[name]), name))
    later = [set() for _ in range(len(names) + 1)]
    for index in range(len(names) - 1, -1, -1):
        later[index] = later[index + 1].union(*[set(c) for c in choices[names[index]]])
    solved = {}

    def better(one, two):
        return (one[0], -one[1], -one[2]) > (two[0], -two[1], -two[2])

    def search(index, taken):
        if index == len(names):
            return (0, 0, 0.0, ())
        key = (index, frozenset(taken & later[index]))
        if key in solved:
            return solved[key]
        best = search(index + 1, taken)
        name = names[index]
        for choice in choices[name]:
            if taken.intersection(choice):
                continue
            rest = search(index + 1, taken | set(choice))
            option = (rest[0] + 1, rest[1] + cells(choice), rest[2] + options[name][choice][0][0],
                      ((name, choice),) + rest[3])
            if better(option, best):
                best = option
        solved[key] = best
        return best

    return dict(search(0, frozenset())[3])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="routed lengths: the net report, or lines of net and um")
    parser.add_argument("--pins", required=True, help="the changed nets' pins with cell centres")
    parser.add_argument("--free", required=True, help="the free spares with their centres")
    parser.add_argument("--out", required=True, help="the search's result")
    parser.add_argument("--plan", help="also write the splits of the largest set at once by the spanning tree")
    parser.add_argument("--check", action="store_true", help="fail when a net could still take a split")
    args = parser.parse_args()
    try:
        lengths, slacks = read_report(args.report)
        nets = read_pins(args.pins)
        relays = relays_of(read_free(args.free))
        buffers = sum(1 for relay in relays if relay[1] == 1)
        long_nets = sorted((name for name, length in lengths.items()
                            if name.startswith("mute_") and length > LONG_UM), key=lambda n: (-lengths[n], n))
        rows = []
        options = {"tree": {}, "box": {}}
        for name in long_nets:
            if name not in nets:
                raise Failure(f"no pins for {name} in {args.pins}")
            drivers = [pin[3] for pin in nets[name] if pin[2] == "O"]
            loads = [((pin[0], pin[1]), pin[3]) for pin in nets[name] if pin[2] == "I" and "_tie" not in pin[0]]
            if len(drivers) != 1 or not loads:
                raise Failure(f"{name} has {len(drivers)} drivers and {len(loads)} loads in {args.pins}")
            driver = drivers[0]
            points = [driver] + [load[1] for load in loads]
            row = [name, f"{lengths[name]:.1f}", f"{spanning_tree(points):.1f}", f"{half_perimeter(points):.1f}",
                   str(len(loads))]
            for key, estimate in (("tree", spanning_tree), ("box", half_perimeter)):
                usable = [relay for relay in relays if not relay[4] or slacks[name] >= GATE_SLACK_PS]
                found = splits(driver, loads, usable, estimate)
                if found:
                    options[key][name] = found
                fewest = min((cells(choice) for choice in found), default=0)
                listed = sorted(found, key=lambda c: (cells(c), found[c][0], c))
                row.append("none" if not found else f"{fewest}: " + " ".join("+".join(c) for c in listed[:3]) +
                           (f" (+{len(found) - 3})" if len(found) > 3 else ""))
            rows.append(row)
        chosen = {key: most_at_once(options[key]) for key in options}
        summary = (f"{len(long_nets)} new nets routed over {LONG_UM:.0f} um, {len(options['tree'])} with a split by the "
                   f"spanning tree ({len(chosen['tree'])} at once with {sum(map(cells, chosen['tree'].values()))} "
                   f"cells), {len(options['box'])} by the half-perimeter ({len(chosen['box'])} at once), "
                   f"{buffers} BUFx2 and {len(relays) - buffers} inverter pairs free")
        with open(args.out, "w") as out:
            out.write("# Generated by scripts/mute_relay_search.py from the ECO stage's records.\n")
            out.write(f"# New nets routed over {LONG_UM:.0f} um; splits with one or two free relays (a BUFx2 or an "
                      f"inverter pair), each part at "
                      f"most {LIMIT_UM:.0f} um by the cells' spanning tree (tree) or by the half-perimeter (box),\n"
                      f"# relays and loads within {REACH_UM:.0f} um of the cell that feeds them. {buffers} BUFx2 and "
                      f"{len(relays) - buffers} inverter pairs free.\n")
            out.write("# net routed_um tree_um box_um loads | splits by tree (fewest cells: relays) | splits by box\n")
            for row in rows:
                out.write(" ".join(row[:5]) + " | " + row[5] + " | " + row[6] + "\n")
            out.write("# Largest set at once by the spanning tree: " +
                      (", ".join(f"{n} ({'+'.join(c)})" for n, c in sorted(chosen["tree"].items())) or "none") + "\n")
            out.write(f"# {summary}\n")
        if args.plan:
            with open(args.plan, "w") as plan:
                plan.write("# Relays for the ECO stage: net, relay, feeding relay or - for the driver, load pins\n")
                for name in long_nets:
                    if name not in chosen["tree"]:
                        continue
                    cost, parts = options["tree"][name][chosen["tree"][name]]
                    for relay, feeder, group in parts:
                        plan.write(" ".join([name, relay, feeder or "-"] +
                                            [f"{inst} {pin}" for (inst, pin), _ in group]) + "\n")
        print(f"MUTE RELAY SEARCH: {summary}")
        if args.check:
            for name in long_nets:
                if name in options["tree"]:
                    print(f"FAIL relay: {name} ({lengths[name]:.1f} um routed) could take "
                          + " or ".join("+".join(c) for c in sorted(options["tree"][name])))
            if options["tree"]:
                print("mute relay check: FAIL")
                return 1
            print("mute relay check: PASS")
    except (Failure, OSError) as error:
        print(f"MUTE RELAY SEARCH: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
