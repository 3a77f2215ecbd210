#!/usr/bin/env python3
"""Bad inputs for make mute-eco-check, written into the build folder's copies of its inputs.

cell_added   a buffer that is no spare joins the ECO layout's components
spare_far    the spare flop spare21_12_sdfhx1 stands 100 um west of its island in the ECO layout
unscanned    the spare flop spare21_12_sdfhx1 leaves the scan chain file
no_relay     the relay spare21_03_bufx2 is bypassed, its loads joined to its input net
tied_input   input A of the used spare20_05_nand2x1 goes back to its island's tie cell
sink_lost    a clk_tx sink leaves the ECO layout's sink list at FF
wire_moved   the first point of the clock net clknet_1_0__f_clk_tx_free4709, whose pins did not change,
             moves one M2 pitch east in the ECO layout
relay_missed the records that make mute-relay-check reads (routed lengths, pins, free spares) are replaced
             by the stage's records from before its relay pass on long nets, so that splits are left
"""
import re
import sys

FINAL = "build/flow/results/asap7/pbg/compact_mute/6_final.def"
CHAINS = "build/eco/tx_mute/scan_chains.txt"
SINKS = "build/checks/mute_clock/FF.txt"
SINK = "u_common.u_loader.coarse_q[12]$_SDFFE_PP0P_"
FLOP = "spare21_12_sdfhx1"
RELAY = "spare21_03_bufx2"
GATE, GATE_PIN, GATE_TIE = "spare20_05_nand2x1", "A", "spare20_low0"
HELD = "clknet_1_0__f_clk_tx_free4709"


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


def net_lines(text):
    """The NETS section's statements as (start, end, name, pins) of each net"""
    begin = text.index("\nNETS ")
    end = text.index("\nEND NETS", begin)
    nets = []
    for match in re.finditer(r"^    - (\S+)((?: \( \S+ \S+ \))*)", text[begin:end], re.M):
        nets.append((begin + match.start(), begin + match.end(), match.group(1), match.group(2)))
    return nets


def rewrite_pins(text, changes):
    for start, end, name, pins in sorted(changes, reverse=True):
        text = text[:start] + f"    - {name}{pins}" + text[end:]
    return text


def skip_relay(text):
    nets = net_lines(text)
    source = next(net for net in nets if f"( {RELAY} A )" in net[3])
    sink = next(net for net in nets if f"( {RELAY} Y )" in net[3])
    loads = sink[3].replace(f" ( {RELAY} Y )", "")
    return rewrite_pins(text, [(source[0], source[1], source[2], source[3].replace(f" ( {RELAY} A )", "") + loads),
                               (sink[0], sink[1], sink[2], f" ( {RELAY} Y )")])


def tie_input(text):
    nets = net_lines(text)
    pin = f" ( {GATE} {GATE_PIN} )"
    source = next(net for net in nets if pin in net[3])
    tie = next(net for net in nets if net[2] == GATE_TIE)
    return rewrite_pins(text, [(source[0], source[1], source[2], source[3].replace(pin, "")),
                               (tie[0], tie[1], tie[2], tie[3] + pin)])


def drop_sink(text):
    return "".join(line for line in text.splitlines(keepends=True) if not line.startswith(SINK + " "))


def move_wire(text):
    start = text.index(f"\n    - {HELD} ", text.index("\nNETS "))
    end = text.index(";", start)
    first_point = re.compile(r"(\+ ROUTED \S+ (?:TAPER )?\( )(-?\d+)")
    statement = first_point.sub(lambda match: f"{match.group(1)}{int(match.group(2)) + 36}", text[start:end], 1)
    return text[:start] + statement + text[end:]


RECORDS = "build/eco/tx_mute/records"
BEFORE_RELAYS = [("long/1/lengths.txt", "nets_report.txt"), ("long/1/pins.txt", "nets_pins.txt"),
                 ("long/1/free.txt", "spares_free.txt")]


def records_before_relays():
    for source, target in BEFORE_RELAYS:
        with open(f"{RECORDS}/{source}") as reader:
            text = reader.read()
        rewrite(f"{RECORDS}/{target}", lambda old: text)


KINDS = {"cell_added": (FINAL, add_cell), "spare_far": (FINAL, move_flop), "unscanned": (CHAINS, unscan),
         "no_relay": (FINAL, skip_relay), "tied_input": (FINAL, tie_input), "sink_lost": (SINKS, drop_sink),
         "wire_moved": (FINAL, move_wire), "relay_missed": (None, records_before_relays)}

if len(sys.argv) != 2 or sys.argv[1] not in KINDS:
    raise SystemExit(__doc__)
path, change = KINDS[sys.argv[1]]
if path is None:
    change()
else:
    rewrite(path, change)
print(f"{sys.argv[1]} written")
