#!/usr/bin/env python3
"""Relay search for release 1.3's long new nets (finding V3 of the review of release 1.3).

Reads the ECO stage's records of the final layout: the net report (routed length of each changed net), the
pins of those nets with their cells' centres, and the free spares with their centres. For each net that the
ECO created (its name starts with mute_) and that routes over 60 um, it searches every way to split the net with
one or two free BUFx2 relays, the other cells standing where they are: each relay within 58 um of the cell that
feeds it and each load within 58 um of the cell that drives it (the stage's reach rule), and each part of the
net at most 60 um long by an estimate. Two estimates are used: the rectilinear spanning tree of the cells'
centres (mute-4's long nets routed 0.85 to 1.6 times their spanning tree), and the half-perimeter of
their box, below which no route can go. Then it finds how many of the nets can take a split at once, each
buffer serving one net.

It writes the result and one summary line. With --check it fails when a net could still take such a split by
the spanning tree, since the ECO stage takes every split that the free buffers allow at once (run on the final
layout, it passes only when none is left). It also fails when an input is missing, a line cannot be read, or a
long net lacks its pins.
"""
import argparse
import itertools
import sys

LIMIT_UM = 60.0
REACH_UM = 58.0
RELAY_KIND = "bufx2"


class Failure(Exception):
    pass


def read_report(path):
    lengths = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) >= 4 and words[1] == "-":
                continue  # a tie net left without loads
            try:
                lengths[words[0]] = float(words[1])
            except (IndexError, ValueError):
                raise Failure(f"{path}:{number}: cannot read '{line.rstrip()}'")
    if not lengths:
        raise Failure(f"{path} lists no nets")
    return lengths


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


def splits(driver, loads, buffers, estimate):
    """Every split of one net with one or two relays whose parts all meet the limit. Loads are (name, point).
    Returns, for each set of buffers, the split whose longest part is shortest, as (cost, relays), where
    relays is a list of (buffer, feeder, loads) with the feeder None for the net's driver, in feeding order."""
    found = {}

    def keep(key, cost, relays):
        if key not in found or cost < found[key][0]:
            found[key] = (cost, relays)

    def reach(point, group):
        return all(distance(point, load[1]) <= REACH_UM for load in group)

    near = [b for b in buffers if distance(driver, b[3]) <= 2 * REACH_UM]
    for buffer in near:
        point = buffer[3]
        if distance(driver, point) > REACH_UM:
            continue
        for side in itertools.product((0, 1), repeat=len(loads)):
            kept = [loads[k] for k in range(len(loads)) if side[k] == 0]
            moved = [loads[k] for k in range(len(loads)) if side[k] == 1]
            if not moved or not reach(driver, kept) or not reach(point, moved):
                continue
            parts = [estimate([driver, point] + [l[1] for l in kept]), estimate([point] + [l[1] for l in moved])]
            if max(parts) <= LIMIT_UM:
                keep((buffer[0],), (max(parts), sum(parts)), [(buffer[0], None, moved)])
    if found:
        return found
    for first, second in itertools.permutations(near, 2):
        one, two = first[3], second[3]
        if distance(driver, one) > REACH_UM:
            continue
        for fed_by_first in (False, True):
            if distance(one if fed_by_first else driver, two) > REACH_UM:
                continue
            for side in itertools.product((0, 1, 2), repeat=len(loads)):
                groups = [[loads[k] for k in range(len(loads)) if side[k] == j] for j in range(3)]
                if not groups[2] or (fed_by_first is False and not groups[1]):
                    continue
                if not reach(driver, groups[0]) or not reach(one, groups[1]) or not reach(two, groups[2]):
                    continue
                points = [[l[1] for l in group] for group in groups]
                parts = [estimate([driver, one] + ([] if fed_by_first else [two]) + points[0]),
                         estimate([one] + ([two] if fed_by_first else []) + points[1]),
                         estimate([two] + points[2])]
                if max(parts) <= LIMIT_UM:
                    keep(tuple(sorted((first[0], second[0]))), (max(parts), sum(parts)),
                         [(first[0], None, groups[1]), (second[0], first[0] if fed_by_first else None, groups[2])])
    return found


def most_at_once(options):
    """The largest set of nets that can take a split at once, each buffer used by one net; among those, the
    one with the fewest buffers, then the shortest longest parts. Returns {net: buffers}."""
    names = sorted(options, key=lambda name: (len(options[name]), name))
    best = [(0, 0, 0.0), {}]

    def search(index, taken, chosen, score):
        if len(chosen) + (len(names) - index) < best[0][0]:
            return
        if index == len(names):
            if (len(chosen), -score[0], -score[1]) > (best[0][0], -best[0][1], -best[0][2]):
                best[0] = (len(chosen), score[0], score[1])
                best[1] = dict(chosen)
            return
        name = names[index]
        for choice in sorted(options[name], key=lambda c: (len(c), options[name][c][0], c)):
            if not taken.intersection(choice):
                chosen[name] = choice
                search(index + 1, taken | set(choice), chosen,
                       (score[0] + len(choice), score[1] + options[name][choice][0][0]))
                del chosen[name]
        search(index + 1, taken, chosen, score)

    search(0, set(), {}, (0, 0.0))
    return best[1]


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
        lengths = read_report(args.report)
        nets = read_pins(args.pins)
        buffers = [spare for spare in read_free(args.free) if spare[1] == RELAY_KIND]
        long_nets = sorted((name for name, length in lengths.items()
                            if name.startswith("mute_") and length > LIMIT_UM), key=lambda n: (-lengths[n], n))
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
                found = splits(driver, loads, buffers, estimate)
                if found:
                    options[key][name] = found
                fewest = min((len(choice) for choice in found), default=0)
                listed = sorted(found, key=lambda c: (len(c), found[c][0], c))
                row.append("none" if not found else f"{fewest}: " + " ".join("+".join(c) for c in listed[:3]) +
                           (f" (+{len(found) - 3})" if len(found) > 3 else ""))
            rows.append(row)
        chosen = {key: most_at_once(options[key]) for key in options}
        summary = (f"{len(long_nets)} new nets routed over {LIMIT_UM:.0f} um, {len(options['tree'])} with a split by the "
                   f"spanning tree ({len(chosen['tree'])} at once with {sum(map(len, chosen['tree'].values()))} "
                   f"buffers), {len(options['box'])} by the half-perimeter ({len(chosen['box'])} at once), "
                   f"{len(buffers)} BUFx2 free")
        with open(args.out, "w") as out:
            out.write("# Generated by scripts/mute_relay_search.py from the ECO stage's records.\n")
            out.write(f"# New nets routed over {LIMIT_UM:.0f} um; splits with one or two free BUFx2 relays, each part at "
                      f"most {LIMIT_UM:.0f} um by the cells' spanning tree (tree) or by the half-perimeter (box),\n"
                      f"# relays and loads within {REACH_UM:.0f} um of the cell that feeds them. {len(buffers)} BUFx2 "
                      f"free.\n")
            out.write("# net routed_um tree_um box_um loads | splits by tree (fewest relays: buffers) | splits by box\n")
            for row in rows:
                out.write(" ".join(row[:5]) + " | " + row[5] + " | " + row[6] + "\n")
            out.write("# Largest set at once by the spanning tree: " +
                      (", ".join(f"{n} ({'+'.join(c)})" for n, c in sorted(chosen["tree"].items())) or "none") + "\n")
            out.write(f"# {summary}\n")
        if args.plan:
            with open(args.plan, "w") as plan:
                plan.write("# Relays for the ECO stage: net, buffer, feeding buffer or - for the driver, load pins\n")
                for name in long_nets:
                    if name not in chosen["tree"]:
                        continue
                    cost, relays = options["tree"][name][chosen["tree"][name]]
                    for buffer, feeder, group in relays:
                        plan.write(" ".join([name, buffer, feeder or "-"] +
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
