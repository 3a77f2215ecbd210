#!/usr/bin/env python3
"""Compares the clk_tx sinks of two layouts at one corner, from the lists that scripts/clock_targets.tcl
writes with CLOCK_SINKS set: each register's late and early clock arrival and the hold slack at its data
input. Prints the sinks that both have, the largest change of arrival, the worst hold slack before and after,
the sinks whose hold slack fell, and the sinks that only the second layout has.

Fails on a missing or unread file, on a line it cannot read, on a sink of the first layout that the second
lacks, and on a negative hold slack in the second layout that the first did not have, or had less of.
"""
import argparse
import sys


def read(path):
    sinks = {}
    with open(path) as reader:
        for number, line in enumerate(reader, 1):
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4:
                raise ValueError(f"{path}:{number}: unread line")
            name, late, early, hold = fields
            sinks[name] = (float(late), float(early), None if hold == "NA" else float(hold))
    if not sinks:
        raise ValueError(f"{path} lists no sink")
    return sinks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--fell", type=float, default=1.0, help="ps of hold slack lost that a sink is listed for")
    args = parser.parse_args()
    try:
        before = read(args.before)
        after = read(args.after)
    except (OSError, ValueError) as error:
        print(f"compare sinks: FAIL, {error}")
        return 1
    failures = []
    lost = sorted(set(before) - set(after))
    if lost:
        failures.append(f"{len(lost)} sinks of the first layout are missing: {' '.join(lost[:5])}")
    common = sorted(set(before) & set(after))
    moved = max(common, key=lambda name: abs(after[name][0] - before[name][0]))
    print(f"sinks: {len(before)} before, {len(after)} after, {len(common)} in both")
    print(f"largest change of late arrival: {after[moved][0] - before[moved][0]:+.1f} ps at {moved}")
    moved = max(common, key=lambda name: abs(after[name][1] - before[name][1]))
    print(f"largest change of early arrival: {after[moved][1] - before[moved][1]:+.1f} ps at {moved}")
    holds_before = [before[name][2] for name in common if before[name][2] is not None]
    holds_after = [after[name][2] for name in after if after[name][2] is not None]
    print(f"worst hold slack: {min(holds_before):.1f} ps before, {min(holds_after):.1f} ps after")
    fell = [name for name in common if before[name][2] is not None and after[name][2] is not None
            and after[name][2] < before[name][2] - args.fell]
    print(f"sinks whose hold slack fell by more than {args.fell:.1f} ps: {len(fell)}")
    for name in sorted(fell, key=lambda name: after[name][2])[:10]:
        print(f"  {name}: {before[name][2]:.1f} -> {after[name][2]:.1f} ps")
    for name in sorted(set(after) - set(before)):
        late, early, hold = after[name]
        print(f"new sink {name}: late {late:.1f} ps, early {early:.1f} ps, hold slack "
              f"{'none' if hold is None else f'{hold:.1f} ps'}")
    # A sink whose hold slack is negative in both, within 1 ps, is listed: this session has no input budgets from
    # sign-off's helper, so registers fed from the ports can show negative hold here in either layout.
    negative = [name for name in after if after[name][2] is not None and after[name][2] < 0]
    both = [name for name in negative if name in before and before[name][2] is not None
            and after[name][2] >= before[name][2] - 1.0]
    if both:
        print(f"negative hold slack in both layouts, unchanged: {len(both)} ({' '.join(sorted(both)[:4])} ...)")
    new_negative = sorted(set(negative) - set(both))
    if new_negative:
        failures.append(f"{len(new_negative)} sinks with negative hold slack that the first layout did not have "
                        f"or had less of: {' '.join(new_negative[:5])}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("compare sinks: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
