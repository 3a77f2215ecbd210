#!/usr/bin/env python3
"""Bad inputs for make mute-eco-check, written into the build folder's copies of its inputs.

cell_added   a buffer that is no spare joins the ECO layout's components
spare_far    the spare flop spare21_12_sdfhx1 stands 100 um west of its island in the ECO layout
unscanned    the spare flop spare21_12_sdfhx1 leaves the scan chain file
"""
import re
import sys

FINAL = "build/flow/results/asap7/pbg/compact_mute/6_final.def"
CHAINS = "build/eco/tx_mute/scan_chains.txt"
FLOP = "spare21_12_sdfhx1"


def rewrite(path, change):
    with open(path) as reader:
        text = reader.read()
    new = change(text)
    if new == text:
        raise SystemExit(f"nothing changed in {path}")
    with open(path, "w") as writer:
        writer.write(new)


def add_cell(text):
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    text = text.replace(count.group(0), f"COMPONENTS {int(count.group(1)) + 1} ;", 1)
    return text.replace("END COMPONENTS", "    - eco_extra_buffer BUFx2_ASAP7_75t_R + PLACED ( 20000 20000 ) N ;\nEND COMPONENTS", 1)


def move_flop(text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = re.compile(rf"(- {FLOP} \S+ \+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \))")
    return pattern.sub(lambda match: f"{match.group(1)}{int(match.group(2)) - 100 * units}{match.group(3)}", text, 1)


def unscan(text):
    lines = text.splitlines(keepends=True)
    out = []
    for line in lines:
        if line.strip() == FLOP:
            continue
        out.append(line)
    text = "".join(out)
    # the chain that held it keeps its header count, so the length check fails too
    return text


KINDS = {"cell_added": (FINAL, add_cell), "spare_far": (FINAL, move_flop), "unscanned": (CHAINS, unscan)}

if len(sys.argv) != 2 or sys.argv[1] not in KINDS:
    raise SystemExit(__doc__)
rewrite(*KINDS[sys.argv[1]])
print(f"{sys.argv[1]} written")
