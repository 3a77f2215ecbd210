#!/usr/bin/env python3
import argparse
import glob
import hashlib
import os
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
TIE = re.compile(r"^TIE(HI|LO)x\w*_ASAP7_75t_\w+$")
CONSTANT = re.compile(r"^\d+'[bh]([01])$")
# Drive strength and threshold voltage leave the function as it is, and so does the order of a symmetric
# gate's inputs.
FUNCTION = re.compile(r"(x\d+(p\d+)?f?)?_ASAP7_75t_\w+$")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d$")
BUFFER = re.compile(r"^(BUF|HB\d)")


class PatchError(Exception):
    pass


# CELL PINS
def read_directions(lef_paths):
    """Output pins of each master, from the LEF views."""
    outputs = {}
    for path in lef_paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    outputs.setdefault(macro, set())
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return outputs


# NETLIST
def register_stem(name):
    """A register's RTL name, without the mapping suffix that synthesis adds."""
    return name.split("$")[0]


class Netlist:
    def __init__(self, path, outputs):
        self.path = path
        self.outputs = outputs
        self.inputs = set()
        self.output_ports = set()
        self.cells = {}      # name: (master, {pin: net})
        self.driver = {}     # net: (cell, pin)
        self.read(path)

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output"):
                for port in self.declared(words[1]):
                    (self.inputs if words[0] == "input" else self.output_ports).add(port)
                continue
            if words[0] in ("wire", "inout"):
                continue
            if words[0] == "assign":
                raise PatchError(f"{path}: assign statements are not read: {statement[:60]}")
            self.instance(statement)
        for name, (master, pins) in self.cells.items():
            if master not in self.outputs:
                raise PatchError(f"{path}: no LEF view of {master} ({name})")
            for pin, net in pins.items():
                if pin in self.outputs[master] and net is not None:
                    if net in self.driver:
                        raise PatchError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)

    @staticmethod
    def statements(body):
        statement = []
        escaped = False
        for character in body:
            if escaped:
                statement.append(character)
                if character.isspace():
                    escaped = False
                continue
            if character == "\\":
                escaped = True
                statement.append(character)
                continue
            if character == ";":
                yield "".join(statement).strip()
                statement = []
                continue
            statement.append(character)

    @staticmethod
    def declared(text):
        match = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", text)
        names = [name.strip() for name in (match.group(3) if match else text).split(",")]
        if not match:
            return names
        high, low = int(match.group(1)), int(match.group(2))
        return [f"{name}[{bit}]" for name in names for bit in range(min(high, low), max(high, low) + 1)]

    @staticmethod
    def identifier(text):
        text = text.strip()
        if text.startswith("\\"):
            end = re.search(r"\s", text)
            name = text[1:end.start()] if end else text[1:]
            rest = text[end.start():].strip() if end else ""
            return name + rest.replace(" ", "")
        return text.replace(" ", "")

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise PatchError(f"{self.path}: unparsed statement: {statement[:80]}")
        master = match.group(1)
        name = self.identifier(match.group(2))
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s*|[^()\\])*)\)", match.group(3)):
            net = connection.group(2).strip()
            if net.startswith("{"):
                # A bus pin takes a concatenation, most significant bit first.
                bits = [self.identifier(bit) for bit in self.split_bits(net[1:net.rindex("}")])]
                for index, bit in enumerate(bits):
                    pins[f"{connection.group(1)}[{len(bits) - 1 - index}]"] = bit
                continue
            pins[connection.group(1)] = self.identifier(net) if net else None
        self.cells[name] = (master, pins)

    @staticmethod
    def split_bits(text):
        bits = []
        current = []
        escaped = False
        for character in text:
            if escaped:
                current.append(character)
                if character.isspace():
                    escaped = False
                continue
            if character == "\\":
                escaped = True
            if character == ",":
                bits.append("".join(current))
                current = []
                continue
            current.append(character)
        bits.append("".join(current))
        return bits

    def is_sequential(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master)) or not master.endswith(tuple(["_ASAP7_75t_L", "_ASAP7_75t_R",
                                                                           "_ASAP7_75t_SL"]))

    def registers(self):
        return {register_stem(name): name for name, (master, _) in self.cells.items()
                if SEQUENTIAL.match(master) and not CLOCK_GATE.match(master)}


# CONE SIGNATURES
# A net's signature is the structure of the logic that drives it, down to registers, macros, clock gates, ports
# and constants, with every instance and net name left out. Equal signatures mean equal functions.
class Signatures:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}
        self.inverted = {}

    def boundary(self, net):
        if net is None:
            return "open"
        constant = CONSTANT.match(net)
        if constant:
            return "const:" + constant.group(1)
        if net not in self.netlist.driver:
            if net in self.netlist.inputs:
                return "port:" + net
            raise PatchError(f"{self.netlist.path}: net {net} has no driver")
        cell, pin = self.netlist.driver[net]
        master = self.netlist.cells[cell][0]
        if self.netlist.is_sequential(cell):
            return f"cell:{register_stem(cell)}:{pin}"
        if TIE.match(master):
            return "const:" + ("1" if "HI" in master else "0")
        return None

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            found = self.boundary(current)
            if found is not None:
                self.memo[current] = found
                stack.pop()
                continue
            cell, pin = self.netlist.driver[current]
            master, pins = self.netlist.cells[cell]
            inputs = [(name, value) for name, value in sorted(pins.items())
                      if name not in self.netlist.outputs[master]]
            waiting = [value for _, value in inputs if value not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            function = FUNCTION.sub("", master)
            values = [(name, self.memo[value]) for name, value in inputs]
            stack.pop()
            # Buffers and inverter pairs that the layout's repair added leave the function as it is.
            if BUFFER.match(function):
                self.memo[current] = values[0][1]
                continue
            if function == "INV" and values[0][1] in self.inverted:
                self.memo[current] = self.inverted[values[0][1]]
                continue
            if SYMMETRIC.match(function):
                values = sorted(value for _, value in values)
            signature = hashlib.sha1(repr((function, pin, tuple(values))).encode()).hexdigest()
            if function == "INV":
                self.inverted[signature] = values[0][1]
            self.memo[current] = signature
        return self.memo[net]


# ENDPOINTS
def endpoints(netlist):
    """Every input pin of a register, macro or clock gate, and every output port, by a name that both netlists
    share."""
    points = {}
    for name, (master, pins) in netlist.cells.items():
        if not netlist.is_sequential(name):
            continue
        for pin, net in pins.items():
            if pin not in netlist.outputs[master]:
                points[(register_stem(name), pin)] = net
    for port in netlist.output_ports:
        points[("port", port)] = port
    return points


# PATCH
def cone(netlist, nets, reused):
    """Combinational cells that drive the nets, down to the boundary or to a net that the layout already has."""
    cells = []
    seen = set()
    roots = set(nets)
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net is None or CONSTANT.match(net) or net not in netlist.driver:
            continue
        if net in reused and net not in roots:
            continue
        cell, _ = netlist.driver[net]
        if cell in seen or netlist.is_sequential(cell):
            continue
        seen.add(cell)
        cells.append(cell)
        if TIE.match(netlist.cells[cell][0]):
            continue
        master, pins = netlist.cells[cell]
        stack.extend(value for name, value in pins.items() if name not in netlist.outputs[master])
    return sorted(cells)


def reference(netlist, net, inside, reused):
    """How the layout finds a net of the new netlist: a net of the copied cells, a net that the layout has, or a
    pin of a register, macro or clock gate, or a port."""
    if net is None:
        return "open"
    constant = CONSTANT.match(net)
    if constant:
        return "const " + constant.group(1)
    if net in netlist.driver:
        cell, pin = netlist.driver[net]
        if cell in inside:
            return "net " + tcl_word(net)
        if net in reused:
            return "layout " + tcl_word(reused[net])
        return f"pin {tcl_word(register_stem(cell))} {pin}"
    if net in netlist.inputs:
        return "port " + tcl_word(net)
    raise PatchError(f"net {net} has no driver")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="write the netlist patch of a functional ECO")
    parser.add_argument("--released", required=True, help="synthesized netlist of the released layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of every master")
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--changed", required=True, help="registers whose function the change alters")
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    parser.add_argument("--report", required=True, help="text list of what changed")
    arguments = parser.parse_args()

    lefs = [path for pattern in arguments.lef for path in sorted(glob.glob(pattern))]
    outputs = read_directions(lefs)
    released = Netlist(arguments.released, outputs)
    new = Netlist(arguments.new, outputs)

    # CHANGED ENDPOINTS
    # Synthesis restructures far beyond a change, so the registers whose function changed are listed with the
    # patch, and the sign-off equivalence check proves the result against the new netlist.
    patterns = [line.split("#")[0].strip() for line in open(arguments.changed)]
    patterns = [pattern for pattern in patterns if pattern]
    old_registers = released.registers()
    new_registers = new.registers()
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    if removed:
        raise PatchError(f"registers removed by the change are not handled: {' '.join(removed[:5])}")
    new_points = endpoints(new)
    changed = []
    for pattern in patterns:
        expression = re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")
        matched = [point for point in new_points
                   if point[0] != "port" and point[1] != "CLK" and expression.match(point[0])]
        if not matched:
            raise PatchError(f"{arguments.changed}: {pattern} matches no register")
        changed.extend(point for point in matched if point[0] not in added)
    changed = sorted(set(changed))

    # CELLS TO COPY
    roots = [new_points[point] for point in changed]
    for stem in added:
        name = new_registers[stem]
        master, pins = new.cells[name]
        roots.extend(net for pin, net in pins.items() if pin not in outputs[master] and pin != "CLK")
    # LOGIC THE LAYOUT HAS
    # A net of the new netlist whose logic equals that of a net of the layout's netlist is taken from the
    # layout, and the cone stops there. The two are matched by structure alone, since the layout's repair
    # renames, buffers and rewires.
    layout = Netlist(arguments.layout, outputs)
    layout_signatures = Signatures(layout)
    new_signatures = Signatures(new)
    by_signature = {}
    for net, (cell, _) in sorted(layout.driver.items()):
        if not layout.is_sequential(cell):
            by_signature.setdefault(layout_signatures.of(net), net)
    reused = {}
    for net, (cell, _) in new.driver.items():
        if new.is_sequential(cell):
            continue
        found = by_signature.get(new_signatures.of(net))
        if found is not None:
            reused[net] = found
    cells = cone(new, roots, reused)

    # The layout's cells that the sweep can remove at most: the fan-in cones of the changed pins
    layout_points = endpoints(layout)
    replaced = cone(layout, [layout_points[point] for point in changed], {})
    inside = set(cells)

    with open(arguments.out, "w") as out:
        out.write("# Netlist patch written by scripts/eco_patch.py from\n")
        out.write(f"#   {arguments.released}\n#   {arguments.new}\n")
        out.write("set eco_registers {\n")
        for stem in added:
            name = new_registers[stem]
            master, pins = new.cells[name]
            connections = []
            for pin, net in sorted(pins.items()):
                if pin in outputs[master]:
                    continue
                if pin == "CLK":
                    cell, gate_pin = new.driver[net]
                    if not CLOCK_GATE.match(new.cells[cell][0]):
                        raise PatchError(f"{name} is clocked by {cell}, not by a clock gate")
                    connections.append(f"{pin} {{gate {tcl_word(register_stem(cell))}}}")
                else:
                    connections.append(f"{pin} {{{reference(new, net, inside, reused)}}}")
            out.write(f"  {{{tcl_word(name)} {master} {{{' '.join(connections)}}}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for cell in cells:
            master, pins = new.cells[cell]
            connections = []
            for pin, net in sorted(pins.items()):
                if pin in outputs[master]:
                    connections.append(f"{pin} {{out {tcl_word(net)}}}" if net else f"{pin} {{open}}")
                else:
                    connections.append(f"{pin} {{{reference(new, net, inside, reused)}}}")
            out.write(f"  {{{tcl_word(cell)} {master} {{{' '.join(connections)}}}}}\n")
        out.write("}\n")
        out.write("set eco_endpoints {\n")
        for owner, pin in changed:
            out.write(f"  {{{tcl_word(owner)} {pin} {{{reference(new, new_points[(owner, pin)], inside, reused)}}}}}\n")
        out.write("}\n")

    with open(arguments.report, "w") as report:
        report.write(f"registers added: {len(added)}\n")
        for stem in added:
            report.write(f"  {new_registers[stem]}\n")
        report.write(f"endpoints changed: {len(changed)}\n")
        for owner, pin in changed:
            report.write(f"  {owner} {pin}\n")
        report.write(f"cells copied: {len(cells)}\n")
        report.write(f"cells in the layout's cones of the changed pins: {len(replaced)}\n")
    print(f"ECO patch: {len(added)} registers added, {len(changed)} endpoints changed, {len(cells)} cells copied")


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        print(f"ECO patch: FAIL {error}")
        sys.exit(1)
