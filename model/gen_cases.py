#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pbg_model import (ADDR_APPLIED, ADDR_BEAM, ADDR_BEAM_APPLIED, ADDR_ENABLE, ADDR_FREQ, ADDR_FREQ_APPLIED,
                       ADDR_ID, ADDR_START_LEVEL, ADDR_STATUS, ADDR_UNDERFLOW_COUNT, CHAINS, MASK32,
                       STATUS_RUNNING, STATUS_SUPERSEDED, STATUS_UNDERFLOW, Block, RadioState, beat_of,
                       coef_address, coefficient_entries, run_stream, sample, state_address)

COMMAND = "python3 model/gen_cases.py"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# Bench limits, equal to the array sizes in tb/pbg_tb.sv
MAX_COMMANDS = 2048
MAX_BEATS = 8192
MAX_LINES = 16384

# A register access takes about 80 ns at the port. Plan with 120 edges so that the
# bench never arrives late at a scheduled edge.
ACCESS_EDGES = 120
SETTLE_EDGES = 20
LOOSE_BB = 24
LOOSE_TX = 4
RESTART_EDGES = 20
TAIL = 120

OPS = {
    "END": 0x00, "WRITE": 0x01, "READ": 0x02, "READ2": 0x03, "READ_UFC": 0x04, "WAIT_NS": 0x05,
    "WAIT_TX": 0x06, "AT": 0x07, "STROBE": 0x08, "STROBE_NOW": 0x09, "TRAIN": 0x0A, "SEGMENT": 0x0B,
    "FEED": 0x0C, "RELOCK": 0x0D, "RESET": 0x0E, "STROBE_RST": 0x0F, "ZERO": 0x10, "ARM_RESET": 0x11,
    "START_CHECK": 0x12, "WINDOW": 0x13, "TX_STOP": 0x14, "HELD": 0x15, "STOP_ACCESS": 0x16,
}
DOMAINS = {"tx": 1, "bb": 2, "cfg": 4}
NO_FEED = 0xFFFFFFFF


class Command:
    def __init__(self, op, a0=0, a1=0, a2=0, a3=0):
        self.op, self.a0, self.a1, self.a2, self.a3 = op, a0, a1, a2, a3

    def hex(self):
        value = OPS[self.op] << 120 | (self.a0 & 0xFFFFFF) << 96 | (self.a1 & MASK32) << 64
        value |= (self.a2 & MASK32) << 32 | (self.a3 & MASK32)
        return "%032x" % value


class Segment:
    def __init__(self, command):
        self.command = command
        self.slots = []
        self.first = None
        self.relocks = []


class Scenario:
    """One bench run: the bench's commands and, through the model, everything the bench expects."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.block = Block()
        self.commands = []
        self.beats = []
        self.lines = []
        self.segment = None
        self.cursor = 0
        self.locked = False
        self.running = False
        self.pre_edge = -10 ** 6
        self.closed = None
        self.last_feed = None

    def cmd(self, op, a0=0, a1=0, a2=0, a3=0):
        command = Command(op, a0, a1, a2, a3)
        self.commands.append(command)
        return command

    # TIME

    def now(self):
        return self.cursor if self.locked else self.pre_edge

    def at(self, line):
        assert self.locked, "scheduled edge before the stream is found"
        assert line >= self.cursor, "%s: edge %d is behind the plan (%d)" % (self.name, line, self.cursor)
        self.cmd("AT", a1=line)
        self.cursor = line

    def wait_tx(self, edges):
        self.cmd("WAIT_TX", a1=edges)
        if self.locked:
            self.cursor += edges
        else:
            self.pre_edge += edges

    def wait_ns(self, ns):
        self.cmd("WAIT_NS", a1=ns)
        if self.locked:
            self.cursor += ns
        else:
            self.pre_edge += ns

    def quiet(self):
        """Wait until every load has applied its coefficients."""
        pending = self.block.pending_edge()
        if pending is not None and pending >= self.now():
            if self.locked:
                self.at(pending + 1)
            else:
                self.wait_tx(pending + 1 - self.pre_edge)
        self.block.settle(self.now())

    def _access(self):
        if self.locked:
            self.cursor += ACCESS_EDGES
        else:
            self.pre_edge += ACCESS_EDGES

    # REGISTER PORT

    def write(self, address, data):
        self.quiet()
        self.cmd("WRITE", address, data)
        self.block.registers.write(address, data)
        self._access()

    def expected(self, address):
        self.quiet()
        value = self.block.registers.read(address)
        if address & 0xFFFC == ADDR_STATUS:
            value = (value & ~STATUS_RUNNING) | (STATUS_RUNNING if self.running else 0)
        return value

    def read(self, address, mask=MASK32, value=None):
        if value is None:
            value = self.expected(address)
        self.cmd("READ", address, value, mask)
        self._access()
        return value

    def read_either(self, address, first, second):
        self.cmd("READ2", address, first, second)
        self._access()

    def read_underflow(self, since_clear):
        self.cmd("READ_UFC", ADDR_UNDERFLOW_COUNT, 1 if since_clear else 0)
        self._access()

    def state(self, index, states):
        for chain, entry in enumerate(states):
            self.write(state_address(chain, index), entry.word())

    def fraction(self, fraction, phase0, phase1):
        low_first = coefficient_entries(phase0, phase1)
        for offset, word in enumerate(low_first):
            entry = 2 * fraction + offset
            self.write(coef_address(entry, 0), word & MASK32)
            self.write(coef_address(entry, 1), word >> 32)

    def pending(self, enables=None, freq=None, beams=None):
        if enables is not None:
            self.write(ADDR_ENABLE, enables)
        if freq is not None:
            self.write(ADDR_FREQ, freq)
        if beams is not None:
            for chain, beam in enumerate(beams):
                self.write(ADDR_BEAM + 4 * chain, beam)

    def check_applied(self):
        self.read(ADDR_APPLIED)
        self.read(ADDR_FREQ_APPLIED)
        for chain in range(CHAINS):
            self.read(ADDR_BEAM_APPLIED + 4 * chain)

    # RADIO STATE

    def strobe_now(self, index):
        assert not self.locked
        self.quiet()
        self.cmd("STROBE_NOW", a2=index)
        self.block.strobe(self.pre_edge + 1, index)
        self.wait_tx(SETTLE_EDGES)
        self.block.settle(self.pre_edge)

    def strobe(self, index, line=None):
        line = self.cursor + 2 if line is None else line
        assert line >= self.cursor + 2, "%s: strobe at %d is behind the plan (%d)" % (self.name, line, self.cursor)
        self.cmd("STROBE", a1=line, a2=index)
        self.block.strobe(line, index)
        self.cursor = line - 1
        return line

    def train(self, line, spacing, count, first, step, mask):
        """Strobes every spacing edges, index (first + n * step) & mask, issued by the bench on its own."""
        assert line >= self.cursor + 2
        self.cmd("TRAIN", a1=line, a2=count << 16 | spacing, a3=mask << 16 | step << 8 | first)
        indices = [(first + number * step) & mask for number in range(count)]
        for number, index in enumerate(indices):
            self.block.strobe(line + number * spacing, index)
        return line + (count - 1) * spacing, indices

    # INGRESS AND STREAMS

    def add_beats(self, beats, gaps=None):
        start = len(self.beats)
        for number, beat in enumerate(beats):
            self.beats.append(((gaps or {}).get(number, 0), beat))
        return start, len(self.beats)

    def feed(self, beats, gaps=None, stream=True):
        start, end = self.add_beats(beats, gaps)
        self.last_feed = (self.cmd("FEED", a1=start, a2=end), "a2")
        if self.segment is not None and stream:
            self.segment.slots.extend(beats)
        return start, end

    def trim_feed(self, needed):
        """Drop the beats that the stream never reads from the end of the last feed."""
        surplus = len(self.segment.slots) - needed - 16
        command, field = self.last_feed
        if surplus <= 0 or getattr(command, field) != len(self.beats):
            return
        surplus = min(surplus, len(self.beats) - (command.a1 if field == "a2" else command.a2))
        del self.beats[-surplus:]
        del self.segment.slots[-surplus:]
        setattr(command, field, len(self.beats))

    def begin_stream(self):
        assert self.segment is None
        self.segment = Segment(self.cmd("SEGMENT"))

    def lock(self, provisional=800):
        """The bench finds r0 here. Everything applied so far counts as applied before the stream."""
        self.quiet()
        self.block.collapse(-1000)
        segment = self.segment
        lines = run_stream(self.block.history, self._slots(provisional), provisional)
        first = next(n for n, line in enumerate(lines) if any(line.lanes))
        segment.first = first
        self.locked = True
        self.running = True
        self.cursor = first + 2
        self.cmd("AT", a1=self.cursor)

    def _slots(self, length):
        count = (length + 1) // 2 + 1
        slots = list(self.segment.slots[:count])
        if len(slots) < count:
            raise ValueError("%s: stream needs %d beats, has %d" % (self.name, count, len(slots)))
        return slots

    def end_stream(self, length=None):
        """Close the stream: compute its lane words and fill in its SEGMENT command."""
        segment = self.segment
        self.quiet()
        length = length or self.cursor + TAIL
        slots = self._slots(length)
        self.trim_feed(len(slots))
        lines = run_stream(self.block.history, slots, length)
        self.closed = (list(self.block.history), slots, lines)
        first = next(n for n, line in enumerate(lines) if any(line.lanes))
        assert first == segment.first, "%s: first word moved from %d to %d" % (self.name, segment.first, first)
        for line, after in segment.relocks:
            assert not any(any(item.lanes) for item in lines[line:after]), "%s: lanes not quiet before relock" % self.name
        segment.command.a0 = len(self.lines)
        segment.command.a1 = length
        segment.command.a2 = first
        self.lines.extend(lines)
        self.block.collapse(-10 ** 9)
        self.segment = None
        self.locked = False
        self.running = False
        self.pre_edge = -10 ** 6
        return lines

    def sensitive(self, variant, what):
        """The last stream must tell the model apart from one with the given change."""
        history, slots, lines = self.closed
        other = run_stream(history, slots, len(lines), variant=variant)
        assert any(a.lanes != b.lanes for a, b in zip(lines, other)), "%s: lanes blind to %s" % (self.name, what)

    def reset(self, domain, width=30, beats=None):
        """Assert one domain's reset; a running stream ends at the current planned edge.

        beats are offered from the first clk_bb edge after the reset ends.
        """
        loose = {"tx": LOOSE_TX, "bb": LOOSE_BB, "cfg": 0}[domain]
        if self.segment is not None and domain != "cfg":
            self.quiet()
            self.at(self.cursor)
            self.end_stream(self.cursor + loose + 8)
        start, end = self.add_beats(beats) if beats else (NO_FEED, 0)
        command = self.cmd("RESET", DOMAINS[domain], width, start, end)
        if beats:
            self.last_feed = (command, "a3")
        if domain == "tx":
            self.block.reset_tx(self.pre_edge)
        if self.locked:
            self.cursor += width
        else:
            self.pre_edge += width

    def stop_tx(self, width, address, data, beats):
        """Stop clk_tx, assert its reset in the stop and raise a write there; a stream ends at the
        current planned edge.

        beats are offered from the stop on, and the write is performed once the clk_tx side is out
        of reset.
        """
        if self.segment is not None:
            self.quiet()
            self.at(self.cursor)
            self.end_stream(self.cursor + LOOSE_TX + 8)
        start, end = self.add_beats(beats)
        command = self.cmd("TX_STOP", address | (width // 10) << 16, data, start, end)
        self.last_feed = (command, "a3")
        self.block.reset_tx(self.pre_edge)
        self.block.registers.write(address, data)
        self.pre_edge += RESTART_EDGES + ACCESS_EDGES

    def stop_access(self, edges, address, data, width=60):
        """Raise a write, stop clk_tx the given count of its edges after the clk_cfg edge that takes the
        request, and pulse rst_tx_n low during the stop; a stream ends at the current planned edge.

        The bench reads the register back itself. Whether the reset undid the write depends on when the
        acknowledge came, so the model's value of the register is unknown afterwards.
        """
        assert address == ADDR_FREQ
        if self.segment is not None:
            self.quiet()
            self.at(self.cursor)
            self.end_stream(self.cursor + LOOSE_TX + 8)
        self.block.reset_tx(self.pre_edge)
        self.cmd("STOP_ACCESS", address | edges << 16, data, width, self.block.registers.freq)
        self.block.registers.freq = None
        self.pre_edge += RESTART_EDGES + 2 * ACCESS_EDGES

    def held_request(self, offset, request, other):
        """A request waits in the port during a clk_tx reset and is withdrawn by a clk_cfg reset while
        the port changes to other; clk_tx leaves reset offset half nanoseconds from the withdrawal.

        request and other are (write, address, data).
        """
        write, address, data = request
        other_write, other_address, other_data = other
        self.cmd("HELD", address | (offset & 0xFF) << 16, data, other_data,
                 other_address | other_write << 16 | write << 17)
        self.block.reset_tx(self.pre_edge)
        self.pre_edge += 100

    def finish(self):
        if self.segment is not None:
            self.end_stream()
        self.cmd("END")

    # OUTPUT

    def files(self):
        assert len(self.commands) <= MAX_COMMANDS and len(self.beats) <= MAX_BEATS and len(self.lines) <= MAX_LINES
        header = "// generated by %s\n" % COMMAND
        commands = header + "".join(command.hex() + "\n" for command in self.commands)
        beats = header + "".join("%02x%062x\n" % (gap, beat) for gap, beat in (self.beats or [(0, 0)]))
        lanes = header
        for line in self.lines or []:
            value = line.underflows << 152 | line.consumed << 136 | line.enabled << 128
            for chain in range(CHAINS):
                value |= line.lanes[chain] << (32 * chain)
            lanes += "%042x\n" % value
        if not self.lines:
            lanes += "%042x\n" % 0
        return {self.name + ".cmd.hex": commands, self.name + ".beats.hex": beats, self.name + ".lanes.hex": lanes}


# DATA

IDENTITY = ([32767, 0, 0, 0], [16384, 16384, 0, 0])
FRACTIONS = {
    0: IDENTITY,
    1: ([-1200, 29000, 5800, -800], [-2000, 18000, 18000, -2000]),
    2: ([21000, 19000, -2500, 900], [26000, 22000, -4000, 0]),
    3: ([-9000, 30000, -9000, 3000], [4000, -12000, 30000, 8000]),
    4: ([12000, 12000, 6000, 2767], [8192, 8192, 8192, 8191]),
    5: ([32767, -32768, 32767, 0], [0, 32767, 0, -16384]),
}


def random_samples(rng, envelope=(0, 16383)):
    return sample(rng.randint(*envelope), rng.getrandbits(17))


def random_beats(rng, count, envelope=(0, 16383), same=False, strong_start=4):
    beats = []
    for number in range(count):
        low = (14000, 16383) if number < strong_start else envelope
        pairs = []
        for chain in range(CHAINS):
            if same and chain:
                pairs.append(pairs[0])
            else:
                pairs.append((random_samples(rng, low), random_samples(rng, low)))
        beats.append(beat_of(pairs))
    return beats


def smooth_beats(rng, count, same=False, strong_start=4):
    """Envelope that wanders like a modulated signal, with random phase steps."""
    beats = []
    levels = [rng.randint(4000, 14000) for _ in range(CHAINS)]
    phases = [rng.getrandbits(17) for _ in range(CHAINS)]
    for number in range(count):
        pairs = []
        for chain in range(CHAINS):
            if same and chain:
                pairs.append(pairs[0])
                continue
            pair = []
            for _ in range(2):
                levels[chain] = min(max(levels[chain] + rng.randint(-900, 900), 0), 16383)
                phases[chain] = (phases[chain] + rng.randint(-4000, 4000)) & 0x1FFFF
                level = max(levels[chain], 14000) if number < strong_start else levels[chain]
                pair.append(sample(level, phases[chain]))
            pairs.append(tuple(pair))
        beats.append(beat_of(pairs))
    return beats


def zero_beats(count, phase=0):
    return [beat_of([(sample(0, phase), sample(0, phase))] * CHAINS) for _ in range(count)]


def states_for(rng, fractions, delays=(0, 40), fines=(0, 31)):
    return [RadioState(rng.randint(*delays), rng.choice(fractions), rng.randint(*fines), rng.getrandbits(9))
            for _ in range(CHAINS)]


def beams(rng):
    return [rng.getrandbits(17) for _ in range(CHAINS)]


def setup(s, fractions, states):
    for fraction in fractions:
        s.fraction(fraction, *FRACTIONS[fraction])
    for index, entries in states.items():
        s.state(index, entries)


# RUNS

def run_workload():
    s = Scenario("workload", 1)
    rng = s.rng
    fractions = [0, 1, 2, 4]
    states = {5: [RadioState(3, 0, 0), RadioState(10, 1, 9), RadioState(0, 2, 20), RadioState(7, 4, 31)],
              12: [RadioState(4, 1, 3), RadioState(11, 2, 12), RadioState(1, 4, 17), RadioState(6, 0, 30)],
              33: states_for(rng, fractions, (0, 30))}
    setup(s, fractions, states)
    s.pending(0xF, 0x0A3D70A3, [0x00000, 0x04000, 0x09000, 0x1F000])
    s.strobe_now(5)
    s.check_applied()
    s.begin_stream()
    s.feed(smooth_beats(rng, 1800))
    s.lock()
    s.cmd("WINDOW", a1=1)
    s.read(ADDR_STATUS)
    s.pending(freq=0x0B851EB8, beams=[0x1A000, 0x00400, 0x0F0F0, 0x12345])
    s.strobe(12)
    s.at(s.cursor + 600)
    s.strobe(33)
    s.quiet()
    s.check_applied()
    s.pending(freq=0x09999999)
    s.at(s.cursor + 500)
    s.strobe(5)
    s.read(ADDR_STATUS)
    s.at(3200)

    # the window closes with a read of UNDERFLOW_COUNT, which the model has at zero
    s.quiet()
    s.cmd("WINDOW", a1=0)
    assert s.block.registers.underflow_count == 0
    s._access()
    s.finish()
    return s


def run_resets():
    s = Scenario("resets", 2)
    rng = s.rng
    fractions = [1, 3]
    states = {4: states_for(rng, fractions, (0, 20)), 9: states_for(rng, fractions, (0, 20)),
              10: states_for(rng, fractions, (0, 20)), 11: states_for(rng, fractions, (0, 20))}
    states[4][0] = RadioState(0, 1, 4)
    setup(s, fractions, states)
    s.pending(0xF, 0x0C000000, beams(rng))

    # clk_cfg reset in mid-access while streaming
    s.strobe_now(4)
    s.begin_stream()
    s.feed(random_beats(rng, 1000))
    s.lock()
    s.strobe(9)
    s.quiet()
    s.cmd("ARM_RESET", DOMAINS["cfg"], 12, 30)
    s.cmd("WRITE", ADDR_FREQ, 0x55AA33CC)
    s._access()
    s.read_either(ADDR_FREQ, 0x0C000000, 0x55AA33CC)
    s.write(ADDR_FREQ, 0x0C000000)
    s.read(ADDR_FREQ)
    s.read(ADDR_STATUS)
    for chain in range(CHAINS):
        s.read(state_address(chain, 10))

    # clk_cfg reset while a table write waits for loads; the loads keep the applied state
    s.write(state_address(3, 40), 0x01234567)
    start = s.cursor + 20
    last, _ = s.train(start, 7, 30, 9, 0, 0x3F)
    s.at(start + 20)
    s.cmd("ARM_RESET", DOMAINS["cfg"], 15, 30)
    s.cmd("WRITE", state_address(3, 40), 0x07654321)
    s._access()
    s.read_either(state_address(3, 40), 0x01234567, 0x07654321)
    s.cursor = max(s.cursor, last + 13 + ACCESS_EDGES)
    s.write(state_address(3, 40), 0x07654321)
    s.read(state_address(3, 40))
    s.read(ADDR_APPLIED)

    # clk_bb reset ends the stream, a beat waits in the first cycle after it
    beats = random_beats(rng, 520)
    s.reset("bb", 20, beats)
    s.begin_stream()
    s.segment.slots.extend(beats)
    s.lock()
    s.read(ADDR_APPLIED)
    s.strobe(10)

    # clk_tx reset; strobes at the first and fourth edge after it are ignored, one at the fifth is not
    beats = random_beats(rng, 450)
    s.at(s.cursor + 60)
    s.reset("tx", 30, beats)
    s.cmd("STROBE_RST", a1=1, a2=11)
    s.cmd("STROBE_RST", a1=4, a2=9)
    s.cmd("STROBE_RST", a1=5, a2=10)
    s.block.strobe(s.pre_edge + 5, 10)
    s.wait_tx(SETTLE_EDGES)
    for address in (ADDR_APPLIED, ADDR_ENABLE, ADDR_FREQ, ADDR_START_LEVEL, ADDR_STATUS, ADDR_UNDERFLOW_COUNT,
                    ADDR_FREQ_APPLIED, ADDR_BEAM + 8, ADDR_BEAM_APPLIED + 4):
        s.read(address)
    s.pending(0xF, 0x0C000000, beams(rng))
    s.begin_stream()
    s.segment.slots.extend(beats)
    s.strobe_now(4)
    s.lock()
    s.strobe(11)
    s.at(s.cursor + 200)

    # clk_tx stopped in reset for 250 ns while beats are offered and a write is raised; traffic resumes
    beats = random_beats(rng, 450)
    s.stop_tx(250, ADDR_FREQ, 0x0D555555, beats)
    for address in (ADDR_FREQ, ADDR_APPLIED, ADDR_ENABLE, ADDR_STATUS, ADDR_UNDERFLOW_COUNT):
        s.read(address)
    s.pending(0xF, beams=beams(rng))
    s.begin_stream()
    s.segment.slots.extend(beats)
    s.strobe_now(9)
    s.lock()
    s.strobe(10)
    s.at(s.cursor + 200 + TAIL)

    # write met by a stopped clk_tx reset, the stop swept over the request's crossing and capture
    s.reset("tx", 30)
    for edges in range(7):
        s.stop_access(edges, ADDR_FREQ, 0x0A5C3000 + 0x01010101 * edges)
    s.finish()
    return s


def run_poweron():
    s = Scenario("poweron", 3)
    rng = s.rng
    s.cmd("ZERO", a1=1)
    beats = random_beats(rng, 500)
    s.feed(beats)
    s.wait_ns(300)
    s.read(ADDR_STATUS)
    s.read(ADDR_APPLIED)
    setup(s, [2], {3: [RadioState(0, 2, 0), RadioState(5, 2, 7), RadioState(2, 2, 16), RadioState(9, 2, 25)]})
    s.pending(0x0, 0x07000000, beams(rng))
    s.strobe_now(3)
    s.read(ADDR_APPLIED)
    s.read(ADDR_STATUS)
    s.write(ADDR_ENABLE, 0x5)
    s.begin_stream()
    s.segment.slots.extend(beats)
    s.strobe_now(3)
    s.lock()
    s.read(ADDR_STATUS)
    s.at(700)
    s.finish()
    return s


def run_enable_late():
    s = Scenario("enable_late", 4)
    rng = s.rng
    fractions = [1, 2, 3, 5]
    states = {3: states_for(rng, fractions, (0, 25)), 7: states_for(rng, fractions, (0, 25)),
              9: states_for(rng, fractions, (0, 25))}
    states[3][0] = RadioState(1, 1, 2)
    setup(s, fractions, states)
    s.pending(0xF, 0x06000000, beams(rng))
    s.strobe_now(3)
    s.begin_stream()
    s.feed(random_beats(rng, 1400))
    s.lock()

    s.write(ADDR_ENABLE, 0xB)
    s.strobe(7)
    s.quiet()
    s.read(ADDR_APPLIED)
    s.pending(freq=0x0D000000, beams=beams(rng))
    s.strobe(9)
    s.quiet()
    s.check_applied()
    s.write(ADDR_ENABLE, 0xF)
    s.strobe(9)
    s.quiet()
    s.read(ADDR_APPLIED)
    s.at(s.cursor + 300)
    s.strobe(3)
    s.at(s.cursor + 300)
    s.finish()
    return s


def run_strobes():
    s = Scenario("strobes", 5)
    rng = s.rng
    fractions = [0, 1, 2]
    states = {}
    for index in range(0, 16):
        states[index] = [RadioState(rng.randint(0, 20), rng.choice(fractions), rng.randint(0, 31)) for _ in range(CHAINS)]
    states[1][0] = RadioState(0, 0, 1)
    setup(s, fractions, states)
    s.pending(0xF, 0x05555555, beams(rng))
    s.strobe_now(1)
    s.begin_stream()
    s.feed(random_beats(rng, 4800))
    s.lock()

    # lone strobes at both slot parities
    for index, parity in ((2, 0), (3, 1), (4, 0), (5, 1)):
        if index == 3:
            s.write(ADDR_FREQ, 0x0AAAAAAA)
        if index == 5:
            s.write(ADDR_BEAM + 4, 0x18000)
        line = s.cursor + 40
        s.strobe(index, line + (line + parity) % 2)
        s.at(s.cursor + 60)

    # pairs 1 to 12 edges apart
    for gap in range(1, 13):
        first = 6 + gap % 5
        second = first + 1 + gap % 3
        line = s.strobe(first, s.cursor + 20 + gap % 2)
        s.strobe(second, line + gap)
        s.quiet()
        status = s.read(ADDR_STATUS)
        assert bool(status & STATUS_SUPERSEDED) == (gap < 8)
        if status & STATUS_SUPERSEDED:
            s.write(ADDR_STATUS, STATUS_SUPERSEDED)
        s.read(ADDR_APPLIED)

    # three strobes near the supersede boundary, and each load's apply edge after the first (None when superseded)
    triples = {(8, 15): (10, None, 25), (8, 16): (10, 18, 26), (7, 14): (None, None, 24), (7, 15): (None, 17, 25),
               (8, 9): (10, None, 19), (6, 13): (None, None, 23), (6, 14): (None, 16, 24), (1, 2): (None, None, 12)}
    for number, (offsets, applies) in enumerate(triples.items()):
        line = s.cursor + 20 + number % 2
        indices = (10 + number % 6, 11 + number % 5, 12 + number % 4)
        loads = []
        for offset, index in zip((0,) + offsets, indices):
            s.strobe(index, line + offset)
            loads.append(s.block.loads[-1])
        assert tuple(None if load.superseded else load.apply_edge - line for load in loads) == applies
        s.quiet()
        status = s.read(ADDR_STATUS)
        assert bool(status & STATUS_SUPERSEDED) == (None in applies)
        if status & STATUS_SUPERSEDED:
            s.write(ADDR_STATUS, STATUS_SUPERSEDED)
        s.read(ADDR_APPLIED)

    # steady spacing of 7 while a read sees a load outstanding
    start = s.cursor + 20
    last, indices = s.train(start, 7, 40, 1, 5, 0xF)
    assert set(indices) <= set(states)
    s.at(start + 30)
    s.read(ADDR_APPLIED, mask=1 << 10, value=1 << 10)
    s.at(last + 20)
    s.read(ADDR_STATUS)
    s.write(ADDR_STATUS, STATUS_SUPERSEDED)
    s.read(ADDR_APPLIED)
    s.at(s.cursor + 200)
    s.end_stream()
    s.sensitive({"fine_lead": 1}, "fine shift one edge early")
    s.sensitive({"fine_lead": 3}, "fine shift one edge late")
    s.sensitive({"delay_lead": 2}, "coarse delay one edge late")
    s.sensitive({"delay_lead": 4}, "coarse delay one edge early")
    s.sensitive({"carrier_lead": 7}, "frequency and beam one edge early")
    s.sensitive({"carrier_lead": 9}, "frequency and beam one edge late")
    s.sensitive({"coef_lead": 9}, "coefficients one edge early")
    s.sensitive({"coef_lead": 11}, "coefficients one edge late")
    s.cmd("END")
    return s


def run_delay_raise():
    s = Scenario("delay_raise", 6)
    rng = s.rng
    fractions = [1, 4]
    quick = [RadioState(0, 1, 0), RadioState(0, 4, 6), RadioState(0, 1, 13), RadioState(0, 4, 31)]
    longest = [RadioState(255, 1, 0), RadioState(255, 4, 6), RadioState(255, 1, 13), RadioState(255, 4, 31)]
    rejoin = [RadioState(255, 1, 0), RadioState(0, 4, 6), RadioState(255, 1, 13), RadioState(255, 4, 31)]
    setup(s, fractions, {1: quick, 2: longest, 3: rejoin})

    # fill every delay memory with old samples
    s.pending(0xF, 0x08000000, beams(rng))
    s.strobe_now(1)
    s.begin_stream()
    s.feed(random_beats(rng, 450))
    s.lock()
    s.at(700)

    # raise the delay right after a clk_tx reset
    beats = random_beats(rng, 1000)
    s.reset("tx", 30, beats)
    s.pending(0xF, 0x08000000, beams(rng))
    s.begin_stream()
    s.segment.slots.extend(beats)
    s.strobe_now(1)
    s.lock()
    s.strobe(2)

    # and right after chain 1 is enabled again
    s.write(ADDR_ENABLE, 0xD)
    s.strobe(2)
    s.at(s.cursor + 300)
    s.write(ADDR_ENABLE, 0xF)
    line = s.strobe(3)
    s.strobe(2, line + 8)
    s.at(s.cursor + 700)
    s.finish()
    return s


def run_reset_access():
    s = Scenario("reset_access", 7)
    s.cmd("ZERO", a1=1)
    old = 0xA5A55A5A
    new = 0x3C3CC3C3
    for delay in (3, 25):
        # read
        s.write(ADDR_FREQ, old)
        s.cmd("ARM_RESET", DOMAINS["tx"], delay, 30)
        s.read_either(ADDR_FREQ, old, 0)
        s.block.reset_tx(s.pre_edge)
        s.read(ADDR_FREQ)
        s.read(ADDR_START_LEVEL)
        # write
        s.write(ADDR_START_LEVEL, 0x2A)
        s.cmd("ARM_RESET", DOMAINS["tx"], delay, 30)
        s.cmd("WRITE", ADDR_FREQ, new)
        s._access()
        s.block.reset_tx(s.pre_edge)
        s.read_either(ADDR_FREQ, 0, new)
        s.read(ADDR_START_LEVEL)
    # a table write survives the reset either way
    s.cmd("ARM_RESET", DOMAINS["tx"], 15, 30)
    s.write(state_address(2, 17), 0x0ABCDEF1)
    s.block.reset_tx(s.pre_edge)
    s.read(state_address(2, 17))
    # a request in the first cycle after the reset ends
    s.reset("tx", 25)
    s.read(ADDR_ID)
    s.write(ADDR_FREQ, new)
    s.read(ADDR_FREQ)

    # requests withdrawn by a clk_cfg reset while they wait for clk_tx, which leaves its reset at eight
    # offsets 1 ns apart, from 7.5 to 0.5 ns ahead of the withdrawal; the port then shows other values
    for offset in range(-16, 0, 2):
        s.held_request(offset, (1, ADDR_FREQ, old), (1, ADDR_BEAM + 4, 0x0001ACE5))
        s.read_either(ADDR_FREQ, 0, old)
        s.read(ADDR_BEAM + 4)
        s.held_request(offset, (0, ADDR_ID, 0), (1, ADDR_FREQ, new))
        s.read(ADDR_FREQ)
    s.read(ADDR_ID)
    s.finish()
    return s


def run_fifo():
    s = Scenario("fifo", 8)
    rng = s.rng
    fractions = [0, 2]
    setup(s, fractions, {6: [RadioState(0, 0, 3), RadioState(5, 2, 11), RadioState(12, 0, 22), RadioState(1, 2, 30)]})
    freq = 3 << 27
    s.pending(0xF, freq, beams(rng))
    s.write(ADDR_START_LEVEL, 40)
    s.strobe_now(6)

    data = random_beats(rng, 520)
    gaps = {number: 3 for number in range(300, 400, 10)}
    s.begin_stream()
    s.cmd("START_CHECK", a1=40)
    s.feed(data, gaps)
    stopped = len(data)
    s.lock()
    s.read(ADDR_STATUS)

    # underflow: the FIFO runs dry after the last beat
    s.at(2 * stopped + 60)
    s.block.registers.status |= STATUS_UNDERFLOW
    s.read(ADDR_STATUS)
    s.read_underflow(False)
    s.read_underflow(False)
    quiet_from = s.cursor + 10
    s.at(quiet_from)

    # resume: leading zero beats let the FIFO refill before the data returns
    lead = 32
    resumed = zero_beats(lead) + random_beats(rng, 520, strong_start=0)
    resume_line = quiet_from + 20
    s.at(resume_line)
    s.feed(resumed, stream=False)
    resume_slot = resume_line // 2 + 6
    slots = s.segment.slots[:stopped] + [None] * (resume_slot - stopped) + resumed
    s.segment.slots = slots
    span = resume_line + 700
    probe = run_stream(s.block.history, slots[:span // 2 + 2], span)
    after = next(n for n in range(resume_line, span) if any(probe[n].lanes))
    shifted = slots[:stopped] + [None] * (resume_slot + 3 - stopped) + resumed
    check = run_stream(s.block.history, shifted[:span // 2 + 2], span)
    assert all(probe[n].lanes == check[n + 6].lanes for n in range(after, span - 6)), "resumed stream depends on the gap"
    s.cmd("RELOCK", a1=after, a2=stopped)
    s.segment.relocks.append((quiet_from, after))
    s.cursor = after + 2
    s.cmd("AT", a1=s.cursor)

    # the count stops once the FIFO has refilled, so it reads exactly now
    s.read_underflow(False)
    s.write(ADDR_STATUS, STATUS_UNDERFLOW)
    s.block.registers.status &= ~STATUS_UNDERFLOW
    s.read(ADDR_STATUS)
    s.write(ADDR_UNDERFLOW_COUNT, 0)
    s.read_underflow(True)
    s.read(ADDR_UNDERFLOW_COUNT)
    s.at(s.cursor + 100)
    s.finish()
    return s


def run_extremes():
    s = Scenario("extremes", 9)
    rng = s.rng
    fractions = [3]
    setup(s, fractions, {
        20: [RadioState(0, 3, 0), RadioState(255, 3, 31), RadioState(0, 3, 31), RadioState(255, 3, 0)],
        21: [RadioState(128, 3, 16)] * CHAINS,
        22: [RadioState(255, 3, 31)] * CHAINS,
        23: [RadioState(0, 3, 0)] * CHAINS,
    })
    s.pending(0xF, 0x0E38E38E, [0x5555] * CHAINS)
    s.strobe_now(20)
    s.begin_stream()
    s.feed(smooth_beats(rng, 700, same=True))
    s.lock()
    s.at(500)
    s.strobe(21)
    s.at(s.cursor + 500)

    # equal settings from the start of a stream give equal lanes, and one beat starts it
    s.reset("bb", 20)
    s.read(ADDR_STATUS, mask=STATUS_RUNNING)
    s.write(ADDR_START_LEVEL, 0)
    s.strobe_now(22)
    s.begin_stream()
    s.cmd("START_CHECK", a1=1)
    s.feed(smooth_beats(rng, 800, same=True))
    s.lock()
    s.read(ADDR_STATUS, mask=STATUS_RUNNING)
    s.at(s.cursor + 400)
    s.strobe(23)
    s.at(s.cursor + 500)
    lines = s.end_stream()
    assert all(len(set(line.lanes)) == 1 for line in lines), "chains with equal settings differ"
    s.cmd("END")
    return s


def burst_beats(rng, count, low=11000):
    return random_beats(rng, count, envelope=(low, 16383), strong_start=0)


def run_limiter():
    s = Scenario("limiter", 10)
    rng = s.rng
    fractions = [2, 3]
    setup(s, fractions, {
        14: [RadioState(0, 2, 0), RadioState(3, 3, 9), RadioState(2, 2, 13), RadioState(5, 3, 27)],
        15: [RadioState(0, 2, 0), RadioState(3, 3, 9), RadioState(2, 2, 29), RadioState(5, 3, 4)],
    })
    s.pending(0xF, 0x0F5C28F5, beams(rng))
    s.strobe_now(14)
    s.begin_stream()
    beats = burst_beats(rng, 150) + zero_beats(180, phase=0x0C000) + burst_beats(rng, 180) + zero_beats(60) \
        + burst_beats(rng, 250, low=3000)
    s.feed(beats)
    s.lock()
    s.at(1100)
    s.strobe(15)
    s.at(1450)
    s.end_stream()
    s.sensitive({"limit": None}, "an unlimited modulator")
    s.sensitive({"limit": (-8192, 8191)}, "a narrower modulator limit")
    s.sensitive({"gate_first": True}, "the fine shift applied after gating")
    s.cmd("END")
    return s


def run_registers():
    s = Scenario("registers", 11)
    rng = s.rng
    s.cmd("ZERO", a1=1)
    for address in (ADDR_ID, ADDR_ENABLE, ADDR_FREQ, ADDR_START_LEVEL, ADDR_APPLIED, ADDR_FREQ_APPLIED, ADDR_STATUS,
                    ADDR_UNDERFLOW_COUNT):
        s.read(address)
    for chain in range(CHAINS):
        s.read(ADDR_BEAM + 4 * chain)
        s.read(ADDR_BEAM_APPLIED + 4 * chain)

    # read and write, field widths
    for address in (ADDR_ENABLE, ADDR_FREQ, ADDR_START_LEVEL, ADDR_BEAM, ADDR_BEAM + 12):
        s.write(address, MASK32)
        s.read(address)
        s.write(address, 0)
        s.read(address)
    s.write(ADDR_ENABLE, 0x5)
    s.write(ADDR_FREQ, 0x13579BDF)
    s.write(ADDR_START_LEVEL, 0x15)
    for chain in range(CHAINS):
        s.write(ADDR_BEAM + 4 * chain, 0x0A5A5 + 0x4321 * chain)
    s.read(ADDR_ENABLE | 3)
    s.write(ADDR_FREQ | 2, 0x2468ACE0)
    s.read(ADDR_FREQ)
    for chain in range(CHAINS):
        s.read(ADDR_BEAM + 4 * chain)

    # read-only registers ignore writes
    for address in (ADDR_ID, ADDR_APPLIED, ADDR_FREQ_APPLIED, ADDR_BEAM_APPLIED + 8):
        s.write(address, MASK32)
        s.read(address)

    # unmapped addresses
    for address in (0x0040, 0x0FFC, 0x1400, 0x2400, 0x4000, 0xFFFC):
        s.write(address, 0xDEADBEEF)
        s.read(address)
    s.read(ADDR_ENABLE)
    s.read(ADDR_FREQ)

    # radio-state tables
    for chain, index in ((0, 0), (1, 63), (2, 31), (3, 1)):
        s.write(state_address(chain, index), MASK32)
        s.read(state_address(chain, index))
        s.write(state_address(chain, index), 0x05A5A5A5 ^ (chain << 20 | index))
        s.read(state_address(chain, index))

    # coefficient staging
    s.write(coef_address(5, 0), 0x11112222)
    s.write(coef_address(5, 1), 0x33334444)
    s.read(coef_address(5, 0))
    s.read(coef_address(5, 1))
    s.write(coef_address(5, 0), 0x55556666)
    s.read(coef_address(5, 0))
    s.write(coef_address(127, 1), 0x77778888)
    s.read(coef_address(127, 0))
    s.read(coef_address(127, 1))
    s.read(coef_address(5, 0))
    s.write(coef_address(0, 0), 0x99990000)
    s.write(coef_address(0, 1), 0xAAAABBBB)
    s.read(coef_address(0, 0))
    s.read(coef_address(0, 1))

    # applied values and the superseded flag, with no stream
    setup(s, [4], {40: [RadioState(1, 4, 2)] * CHAINS, 41: [RadioState(2, 4, 3)] * CHAINS})
    s.pending(0xA, 0xFEDCBA98, [0x10001, 0x0FFFF, 0x1F00F, 0x00F0F])
    s.cmd("STROBE_NOW", a2=40)
    s.block.strobe(s.pre_edge + 1, 40)
    s.cmd("STROBE_NOW", a2=41)
    s.block.strobe(s.pre_edge + 5, 41)
    s.pre_edge += 5
    s.wait_tx(SETTLE_EDGES)
    s.block.settle(s.pre_edge)
    s.read(ADDR_STATUS)
    s.check_applied()
    s.write(ADDR_STATUS, 0)
    s.read(ADDR_STATUS)
    s.write(ADDR_STATUS, 0xFFFFFFFE)
    s.read(ADDR_STATUS)
    s.write(ADDR_STATUS, STATUS_SUPERSEDED)
    s.read(ADDR_STATUS)
    s.write(ADDR_UNDERFLOW_COUNT, MASK32)
    s.read(ADDR_UNDERFLOW_COUNT)
    s.pending(0x3, 0x01020304, [0x00001, 0x00002, 0x00003, 0x00004])
    s.check_applied()
    s.finish()
    return s


RUNS = [run_workload, run_resets, run_poweron, run_enable_late, run_strobes, run_delay_raise, run_reset_access,
        run_fifo, run_extremes, run_limiter, run_registers]


def main():
    parser = argparse.ArgumentParser(description="write the testbench vectors from the reference model")
    parser.add_argument("--check", action="store_true", help="compare with the files in tests/cases instead of writing")
    parser.add_argument("--only", help="one run by name")
    args = parser.parse_args()
    stale = []
    for run in RUNS:
        if args.only and run.__name__ != "run_" + args.only:
            continue
        scenario = run()
        for name, text in scenario.files().items():
            path = os.path.join(CASES, name)
            if args.check:
                if not os.path.exists(path) or open(path).read() != text:
                    stale.append(name)
            else:
                os.makedirs(CASES, exist_ok=True)
                with open(path, "w") as handle:
                    handle.write(text)
        print("%-12s %4d commands %5d beats %6d lane words" % (scenario.name, len(scenario.commands),
                                                               len(scenario.beats), len(scenario.lines)))
    if stale:
        print("out of date:", " ".join(stale))
        sys.exit(1)


if __name__ == "__main__":
    main()
