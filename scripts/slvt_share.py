#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

LIMIT_PCT = 28.0
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")

# Physical cells without logic are left out of the count, as are the memories, which are no
# standard cells. Any other master fails the check.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
MACRO = re.compile(r"^fake(ram|regfile)\w+$")

# Spare cells have no function, so they are counted apart from the rest.
SPARE = re.compile(r"^spare\d\d_")


def verilog_masters(path):
    """Master of every instance in a flat Verilog netlist, functional cells and spares apart."""
    with open(path) as reader:
        text = reader.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    masters = Counter()
    spares = Counter()
    for statement in text.split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        if SPARE.match(match.group(2).lstrip("\\")):
            spares[match.group(1)] += 1
        else:
            masters[match.group(1)] += 1
    return masters, spares


def def_masters(path):
    """Master of every component in a DEF, functional cells and spares apart."""
    masters = Counter()
    spares = Counter()
    inside = False
    expected = None
    with open(path) as reader:
        for line in reader:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "COMPONENTS":
                inside = True
                expected = int(fields[1])
                continue
            if fields[:2] == ["END", "COMPONENTS"]:
                break
            if inside and fields[0] == "-":
                if SPARE.match(fields[1].lstrip("\\")):
                    spares[fields[2]] += 1
                else:
                    masters[fields[2]] += 1
    if expected is None:
        raise ValueError(f"{path} has no COMPONENTS section")
    read = sum(masters.values()) + sum(spares.values())
    if read != expected:
        raise ValueError(f"{path}: {read} components read, the section gives {expected}")
    return masters, spares


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a netlist or DEF.")
    parser.add_argument("design", help="flat Verilog netlist, or a DEF")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    parser.add_argument("--spares", type=int, metavar="N", help="number of spare cells that the design must hold")
    arguments = parser.parse_args()

    try:
        masters, spares = def_masters(arguments.design) if arguments.design.endswith(".def") \
            else verilog_masters(arguments.design)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        print("slvt share: FAIL, the check could not run")
        return 1

    standard = Counter()
    excluded = Counter()
    unknown = Counter()
    for master, count in masters.items():
        if PHYSICAL.match(master):
            excluded["physical"] += count
        elif CELL.match(master):
            standard[CELL.match(master).group(1)] += count
        elif MACRO.match(master):
            excluded["macro"] += count
        else:
            unknown[master] += count
    spare_slvt = 0
    for master, count in spares.items():
        flavour = CELL.match(master)
        if flavour is None:
            unknown[master] += count
        elif flavour.group(1) == "SL":
            spare_slvt += count
    total = sum(standard.values())
    if unknown:
        print(f"FAIL {sum(unknown.values())} instances of unknown masters, such as {', '.join(sorted(unknown)[:4])}")
        print("slvt share: FAIL, the check could not run")
        return 1
    if total == 0:
        print(f"FAIL no standard cell found in {arguments.design}")
        print("slvt share: FAIL, the check could not run")
        return 1

    share = 100.0 * standard["SL"] / total
    print(f"FIGURE slvt_cells {standard['SL']}")
    print(f"FIGURE lvt_cells {standard['L']}")
    print(f"FIGURE rvt_cells {standard['R']}")
    print(f"FIGURE standard_cells {total}")
    print(f"FIGURE excluded_physical_cells {excluded['physical']}")
    print(f"FIGURE excluded_macros {excluded['macro']}")
    print(f"FIGURE slvt_share_pct {share:.2f}")
    if standard["SRAM"]:
        print(f"NOTE {standard['SRAM']} cells of the SRAM threshold flavour are counted as not SLVT")
    spare_count = sum(spares.values())
    if spare_count or arguments.spares is not None:
        print(f"NOTE spare cells {spare_count}, of which SLVT {spare_slvt}, are left out of the share")
    if arguments.spares is not None and spare_count != arguments.spares:
        print(f"FAIL {spare_count} spare cells recognized by their names, {arguments.spares} expected")
    if share > arguments.limit:
        print(f"slvt share: FAIL, {share:.2f}% of {total} cells against at most {arguments.limit:g}%")
        return 1
    if arguments.spares is not None and spare_count != arguments.spares:
        print(f"slvt share: FAIL, {spare_count} spare cells against {arguments.spares} expected")
        return 1
    print(f"slvt share: PASS, {share:.2f}% of {total} cells against at most {arguments.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
