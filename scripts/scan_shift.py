#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import shutil
import subprocess
import sys

LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
THRESHOLDS = ["LVT", "RVT", "SLVT"]
CLOCK_PORTS = ["clk_tx", "clk_bb", "clk_cfg"]
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
TIE = re.compile(r"^TIE(HI|LO)\w*_ASAP7_75t_\w+$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
SPARE_FLOP = re.compile(r"^spare\d\d_\d\d_sdfh")
SIMULATION_TIMEOUT_S = 1800


class CheckError(Exception):
    pass


# CELL MODELS
def liberty_files():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    files = []
    for group in LIBERTY_GROUPS:
        for threshold in THRESHOLDS:
            found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*")))
            if len(found) != 1:
                raise CheckError(f"expected one {group} {threshold} TT library in {folder}, found {len(found)}")
            files.append(found[0])
    return files


def cell_lefs():
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    files = [os.path.join(folder, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")]
    for path in files:
        if not os.path.exists(path):
            raise CheckError(f"no cell LEF at {path}")
    return files


def unpack(source, folder):
    name = os.path.basename(source)
    if name.endswith(".gz"):
        name = name[:-3]
    target = os.path.join(folder, name)
    opener = gzip.open if source.endswith(".gz") else open
    with opener(source, "rb") as reader, open(target, "wb") as writer:
        shutil.copyfileobj(reader, writer)
    return target


def clock_gate_cells(path):
    """Integrated clock gates of a Liberty file, with their pin roles."""
    cells = {}
    cell = None
    pin = None
    with open(path) as liberty:
        for line in liberty:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                pin = None
                continue
            match = re.match(r"\s*clock_gating_integrated_cell\s*:\s*\"?(\w+)\"?", line)
            if match and cell:
                cells[cell] = {"style": match.group(1)}
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*clock_gate_(out|clock|enable|test)_pin\s*:\s*true", line)
            if match and cell in cells and pin:
                cells[cell][match.group(1)] = pin
    return cells


def clock_gate_model(name, pins):
    if pins.get("style") != "latch_posedge_precontrol":
        raise CheckError(f"{name}: clock gate style {pins.get('style')} has no model here")
    for role in ("out", "clock", "enable", "test"):
        if role not in pins:
            raise CheckError(f"{name}: no {role} pin found in the library")
    out, clock, enable, test = pins["out"], pins["clock"], pins["enable"], pins["test"]
    return (
        f"module {name} ({out}, {enable}, {test}, {clock});\n"
        f"  output {out};\n"
        f"  input {enable}, {test}, {clock};\n"
        f"  reg enable_latched;\n"
        f"  always @({clock} or {enable} or {test})\n"
        f"    if (!{clock})\n"
        f"      enable_latched = {enable} | {test};\n"
        f"  assign {out} = {clock} & enable_latched;\n"
        f"endmodule\n"
    )


def build_models(folder):
    """Cell models from the kit's Liberty functions, plus the clock gates that Liberty leaves out."""
    library_folder = os.path.join(folder, "liberty")
    os.makedirs(library_folder, exist_ok=True)
    libraries = [unpack(path, library_folder) for path in liberty_files()]
    functions = os.path.join(folder, "cells_liberty.v")
    script = "read_liberty -ignore_miss_func " + " ".join(libraries) + f"; write_verilog -noattr {functions}"
    environment = dict(os.environ, TMPDIR="/tmp")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, env=environment)
    if result.returncode != 0 or not os.path.exists(functions):
        raise CheckError("cell models from Liberty failed: " + (result.stderr or result.stdout).strip()[-400:])

    gates = {}
    for path in libraries:
        gates.update(clock_gate_cells(path))
    with open(functions) as reader:
        text = reader.read()
    modelled = set(re.findall(r"^module\s+(\w+)", text, re.M))
    listed = set()
    for path in libraries:
        with open(path) as liberty:
            listed.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", liberty.read(), re.M))
    missing = sorted(listed - modelled - set(gates))
    if missing:
        raise CheckError(f"{len(missing)} cells have no model: {' '.join(missing[:8])}")
    shutil.rmtree(library_folder)

    # Taps, fillers and decaps have no function. A netlist written from the layout still lists
    # them, so they get empty models.
    physical = set()
    for path in cell_lefs():
        with open(path) as lef:
            for name in re.findall(r"^MACRO\s+(\w+)", lef.read(), re.M):
                if name in modelled or name in gates:
                    continue
                if not PHYSICAL.match(name):
                    raise CheckError(f"{name} has a layout but no function")
                physical.add(name)

    target = os.path.join(folder, "cells.v")
    with open(target, "w") as writer:
        writer.write(text)
        for name in sorted(gates):
            writer.write(clock_gate_model(name, gates[name]))
        for name in sorted(physical):
            writer.write(f"module {name} ();\nendmodule\n")
    print(f"FIGURE cell_models {len(modelled) + len(gates) + len(physical)}")
    print(f"FIGURE cell_models_clock_gates {len(gates)}")
    return target


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def strip_escapes(name):
    return re.sub(r"\\(.)", r"\1", name)


class Netlist:
    def __init__(self, path):
        self.instances = {}  # name: (master, raw name, {pin: net})
        self.drivers = {}  # net: (instance, pin)
        self.widths = {}
        self.assigns = {}
        self.read(path)

    def read(self, path):
        with open(path) as reader:
            text = reader.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
        if modules != ["pbg"]:
            raise CheckError(f"{path}: expected the flat module pbg alone, found {modules[:4]}")
        body = text[text.index("module"):]
        for statement in body.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            head = tokens[0]
            if head in ("module", "endmodule", "wire", "supply0", "supply1"):
                if head == "endmodule" and len(tokens) > 1:
                    self.statement(tokens[1:], statement)
                continue
            if head in ("input", "output", "inout"):
                self.declaration(tokens)
                continue
            if head == "assign":
                self.assignment(tokens)
                continue
            self.statement(tokens, statement)

    def declaration(self, tokens):
        width = 1
        rest = tokens[1:]
        if rest and rest[0] == "wire":
            rest = rest[1:]
        if rest and rest[0] == "[":
            width = abs(int(rest[1]) - int(rest[3])) + 1
            rest = rest[5:]
        for name in rest:
            if name == ",":
                continue
            self.widths[strip_escapes(name)] = width

    def net(self, tokens, position):
        """One net reference from position; returns (name, next position)."""
        token = tokens[position]
        if token.startswith("\\"):
            name = token[1:]
        else:
            name = token
        position += 1
        if position + 2 < len(tokens) and tokens[position] == "[" and tokens[position + 2] == "]":
            name = f"{name}[{tokens[position + 1]}]"
            position += 3
        return name, position

    def assignment(self, tokens):
        target, position = self.net(tokens, 1)
        if tokens[position] != "=":
            raise CheckError(f"unparsed assignment: {' '.join(tokens)}")
        source, position = self.net(tokens, position + 1)
        if position != len(tokens):
            raise CheckError(f"unparsed assignment: {' '.join(tokens)}")
        self.assigns[target] = source

    def statement(self, tokens, text):
        if len(tokens) < 4 or tokens[2] != "(":
            raise CheckError(f"unparsed netlist line: {text.strip()[:120]}")
        master = tokens[0]
        raw = tokens[1]
        name = raw[1:] if raw.startswith("\\") else raw
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            if tokens[position + 2] != "(":
                raise CheckError(f"unparsed connection in {name}")
            position += 3
            if tokens[position] == ")":
                position += 1
            elif tokens[position] == "{":
                # Buses of macros are joined from single nets; scan never passes through them.
                parts = []
                position += 1
                while tokens[position] != "}":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    part, position = self.net(tokens, position)
                    parts.append(part)
                pins[pin] = parts
                position += 2
            else:
                net, position = self.net(tokens, position)
                if tokens[position] != ")":
                    raise CheckError(f"unparsed connection {pin} of {name}: {' '.join(tokens[position - 2:position + 3])}")
                pins[pin] = net
                position += 1
            if tokens[position] == ",":
                position += 1
        if tokens[position:] != [")"]:
            raise CheckError(f"unparsed connections of {name}")
        self.instances[name] = (master, raw, pins)
        for pin, net in pins.items():
            if isinstance(net, str) and pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"):
                self.drivers[net] = (name, pin)

    def driver(self, net):
        while net in self.assigns and net not in self.drivers:
            net = self.assigns[net]
        return net, self.drivers.get(net)


def trace_clock(netlist, net):
    """Clock port at the root of a clock net, and the clock gate on the way."""
    gate = "-"
    for _ in range(64):
        net, found = netlist.driver(net)
        if found is None:
            if net in CLOCK_PORTS:
                return net, gate
            raise CheckError(f"clock net {net} leads to no clock port")
        instance, pin = found
        master, _, pins = netlist.instances[instance]
        if CLOCK_GATE.match(master):
            gate = instance
            net = pins["CLK"]
        elif BUFFER.match(master) or INVERTER.match(master):
            net = pins["A"]
        else:
            raise CheckError(f"clock net {net} is driven by {instance} ({master})")
    raise CheckError(f"clock net {net} is deeper than 64 stages")


def trace_chain(netlist, port_index):
    """Scan flops from scan_in to scan_out of one port pair, and the inverters between them."""
    net = f"scan_out[{port_index}]"
    start = f"scan_in[{port_index}]"
    flops = []
    inverters = 0
    seen = set()
    while True:
        net, found = netlist.driver(net)
        if net == start:
            break
        if found is None:
            if net.startswith("scan_in["):
                raise CheckError(f"chain {port_index}: scan_out[{port_index}] leads back to {net}")
            raise CheckError(f"chain {port_index}: net {net} has no driver")
        instance, pin = found
        if instance in seen:
            raise CheckError(f"chain {port_index}: loop at {instance}")
        seen.add(instance)
        master, _, pins = netlist.instances[instance]
        if TIE.match(master):
            return None
        if SCAN_FLOP.match(master) and pin == "QN":
            flops.append(instance)
            if "SI" not in pins:
                raise CheckError(f"chain {port_index}: {instance} has no scan input connected")
            net = pins["SI"]
        elif BUFFER.match(master):
            net = pins["A"]
        elif INVERTER.match(master):
            inverters += 1
            net = pins["A"]
        else:
            raise CheckError(f"chain {port_index}: {net} is driven by {instance} ({master}) pin {pin}")
    flops.reverse()
    return flops, inverters


# CHAIN LIST
def read_chain_list(path):
    chains = {}
    current = None
    with open(path) as reader:
        for number, line in enumerate(reader, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = line.split()
            if fields[0] == "chain":
                if len(fields) != 7:
                    raise CheckError(f"{path}:{number}: unparsed chain line")
                index = int(fields[1])
                if fields[2] != f"scan_in[{index}]" or fields[3] != f"scan_out[{index}]":
                    raise CheckError(f"{path}:{number}: chain {index} is not on its own port pair")
                current = {"clock": fields[4], "gate": fields[5], "length": int(fields[6]), "flops": []}
                chains[index] = current
            elif line[0].isspace() and current is not None and len(fields) == 1:
                current["flops"].append(strip_escapes(fields[0]))
            else:
                raise CheckError(f"{path}:{number}: unparsed line")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise CheckError(f"{path}: chain {index} lists {len(chain['flops'])} flops, its header {chain['length']}")
    return chains


def compare(listed, traced):
    """Differences between the chain list and the netlist's own chains."""
    findings = []
    for index in sorted(set(listed) | set(traced)):
        if index not in traced:
            findings.append(f"chain {index}: listed, but no chain was traced from scan_out[{index}]")
            continue
        if index not in listed:
            findings.append(f"chain {index}: scan_out[{index}] carries {len(traced[index]['flops'])} flops that the list lacks")
            continue
        mine = listed[index]["flops"]
        theirs = [strip_escapes(name) for name in traced[index]["flops"]]
        if mine != theirs:
            position = next((at for at, (a, b) in enumerate(zip(mine, theirs)) if a != b), min(len(mine), len(theirs)))
            left = mine[position] if position < len(mine) else "the end"
            right = theirs[position] if position < len(theirs) else "the end"
            findings.append(f"chain {index}: position {position + 1} is {left} in the list, {right} in the netlist")
        if listed[index]["clock"] != traced[index]["clock"]:
            findings.append(f"chain {index}: listed on {listed[index]['clock']}, clocked by {traced[index]['clock']}")
    return findings


# TESTBENCH INPUT
def write_includes(folder, chains, port_count, netlist):
    longest = max(chain["length"] for chain in chains.values())
    with open(os.path.join(folder, "pbg_scan_sizes.svh"), "w") as writer:
        writer.write(f"localparam int CHAIN_PORTS = {port_count};\nlocalparam int MAX_LENGTH = {longest};\n")
    lines = ["task automatic describe_chains();"]
    for index in sorted(chains):
        chain = chains[index]
        lines.append(f"  chain_length[{index}] = {chain['length']};")
        lines.append(f"  chain_clock[{index}] = {CLOCK_PORTS.index(chain['clock'])};")
    lines += ["endtask", "", "task automatic check_flops(input int clock_index, input int cycles);"]
    for clock_index, clock in enumerate(CLOCK_PORTS):
        lines.append(f"  if (clock_index == {clock_index}) begin")
        for index in sorted(chains):
            if chains[index]["clock"] != clock:
                continue
            for position, name in enumerate(chains[index]["netlist_flops"], 1):
                raw = netlist.instances[name][1]
                reference = f"{raw} " if raw.startswith("\\") else raw
                lines.append(f"    check_flop({index}, {position}, cycles, dut.{reference}.QN);")
        lines.append("  end")
    lines += ["endtask", ""]
    with open(os.path.join(folder, "pbg_scan_chains.svh"), "w") as writer:
        writer.write("\n".join(lines))


# RESULTS
def judge(log_path, return_code, chains):
    if not os.path.exists(log_path):
        raise CheckError(f"no simulation log at {log_path}")
    with open(log_path, errors="replace") as reader:
        lines = reader.read().splitlines()
    results = {}
    cycles = None
    verdict = None
    for line in lines:
        match = re.match(r"SCAN chain (\d+): (ok|FAIL)\b(.*)", line)
        if match:
            results[int(match.group(1))] = (match.group(2), match.group(3).strip())
            continue
        match = re.match(r"SCAN shift cycles (\d+)", line)
        if match:
            cycles = int(match.group(1))
            continue
        match = re.search(r"SCAN (PASS|FAIL)\b", line)
        if match and verdict != "FAIL":
            verdict = match.group(1)
    failures = []
    for index in sorted(chains):
        if index not in results:
            failures.append(f"chain {index}: no result in the simulation log")
        elif results[index][0] != "ok":
            failures.append(f"chain {index}: {results[index][1]}")
    if verdict is None:
        failures.append("the simulation printed no verdict")
    elif verdict != "PASS":
        failures.append("the testbench reported a failure")
    if return_code != 0:
        failures.append(f"the simulator exited with {return_code}")
    return failures, cycles


def run(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    if not os.path.exists(arguments.netlist):
        raise CheckError(f"no netlist at {arguments.netlist}")
    netlist = Netlist(arguments.netlist)
    port_count = netlist.widths.get("scan_out")
    if not port_count or netlist.widths.get("scan_in") != port_count:
        raise CheckError("the netlist has no matching scan_in and scan_out buses")

    # A chain that cannot be traced is a finding, and the simulation still runs on the list.
    traced = {}
    findings = []
    for index in range(port_count):
        try:
            found = trace_chain(netlist, index)
            if found is None:
                continue
            flops, inverters = found
            if not flops:
                raise CheckError(f"chain {index}: scan_in[{index}] reaches scan_out[{index}] through no flop")
            clock_ports = {trace_clock(netlist, netlist.instances[flop][2]["CLK"])[0] for flop in flops}
            if len(clock_ports) != 1:
                raise CheckError(f"chain {index}: mixes clocks {' '.join(sorted(clock_ports))}")
        except CheckError as error:
            message = str(error)
            findings.append(message if message.startswith("chain ") else f"chain {index}: {message}")
            continue
        traced[index] = {"flops": flops, "inverters": inverters, "clock": clock_ports.pop()}
    if arguments.chains and os.path.exists(arguments.chains):
        listed = read_chain_list(arguments.chains)
        findings += compare(listed, traced)
        source = arguments.chains
    else:
        if findings:
            raise CheckError(f"no chain list, and the netlist's chains cannot be traced: {findings[0]}")
        print(f"NOTE no chain list at {arguments.chains}: the chains are taken from the netlist")
        listed = {index: {"clock": chain["clock"], "length": len(chain["flops"]),
                          "flops": [strip_escapes(flop) for flop in chain["flops"]]}
                  for index, chain in traced.items()}
        source = arguments.netlist
    if not listed:
        raise CheckError(f"no scan chain in {source}")

    chained = {flop for chain in traced.values() for flop in chain["flops"]}
    loose = sorted(name for name, (master, _, _) in netlist.instances.items()
                   if SCAN_FLOP.match(master) and name not in chained)
    # Spare flops have every input tied low and belong to no chain.
    spare_flops = [name for name in loose if SPARE_FLOP.match(strip_escapes(name))]
    loose = [name for name in loose if name not in spare_flops]
    if loose:
        findings.append(f"{len(loose)} scan flops lie on no chain, first {loose[0]}")
    for index, chain in traced.items():
        if chain["inverters"] % 2:
            findings.append(f"chain {index}: {chain['inverters']} inverters on the way, "
                            "so it does not invert by its flop count")

    # The testbench follows the list. Flops are peeked at under their netlist names, which the
    # list gives without escapes.
    names = {strip_escapes(name): name for name in netlist.instances}
    chains = {}
    for index, chain in listed.items():
        missing = [flop for flop in chain["flops"] if flop not in names]
        if missing:
            findings.append(f"chain {index}: {len(missing)} listed flops are not in the netlist, first {missing[0]}")
            continue
        chains[index] = dict(chain, netlist_flops=[names[flop] for flop in chain["flops"]])

    if not chains:
        raise CheckError("no listed chain can be simulated")
    write_includes(arguments.out, chains, port_count, netlist)
    log_path = os.path.join(arguments.out, "scan_shift.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(arguments.simulate, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=SIMULATION_TIMEOUT_S)
            return_code = result.returncode
        except subprocess.TimeoutExpired:
            findings.append(f"the simulation ran past {SIMULATION_TIMEOUT_S} s")
            return_code = -1
    failures, cycles = judge(log_path, return_code, listed)
    findings += failures

    lengths = [chain["length"] for chain in listed.values()]
    print(f"FIGURE scan_chains {len(listed)}")
    print(f"FIGURE scan_flops {sum(lengths)}")
    print(f"FIGURE scan_longest_chain {max(lengths)}")
    print(f"FIGURE scan_shortest_chain {min(lengths)}")
    print(f"FIGURE scan_inverters {sum(chain['inverters'] for chain in traced.values())}")
    if cycles is not None:
        print(f"FIGURE scan_shift_cycles {cycles}")
    failing = {int(match.group(1)) for match in (re.match(r"chain (\d+)\b", line) for line in findings) if match}
    print(f"FIGURE scan_failing_chains {len(failing)}")
    if spare_flops:
        print(f"NOTE spare flops off the chains: {' '.join(spare_flops)}")
    for finding in findings:
        print(f"FAIL {finding}")
    if findings:
        print(f"scan shift: FAIL ({len(findings)} findings, log {log_path})")
        return 1
    print(f"scan shift: PASS, {len(listed)} chains of {source}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a netlist.")
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models", help="cell models from the kit's Liberty, for gate-level simulation")
    models.add_argument("--out", required=True)
    shift = commands.add_parser("run", help="trace the chains and shift a pattern through each")
    shift.add_argument("--netlist", required=True)
    shift.add_argument("--chains", help="chain list of the flow; the netlist's own chains where it is missing")
    shift.add_argument("--out", required=True)
    shift.add_argument("--simulate", required=True, help="command that runs the testbench, with its output to stdout")
    arguments = parser.parse_args()
    try:
        if arguments.command == "models":
            os.makedirs(arguments.out, exist_ok=True)
            build_models(arguments.out)
            return 0
        return run(arguments)
    except CheckError as error:
        print(f"FAIL {error}")
        print("scan shift: FAIL, the check could not run")
        return 1


if __name__ == "__main__":
    sys.exit(main())
