#!/usr/bin/env python3
import argparse
import sys
from dataclasses import dataclass

MASK32 = 0xFFFFFFFF
CHAINS = 4
ENVELOPE_MAX = 16383
PHASE_MASK = 0x1FFFF
FIR_TAPS = 4

# REGISTER MAP
ID_VALUE = 0x50424701
ADDR_ID = 0x0000
ADDR_ENABLE = 0x0004
ADDR_FREQ = 0x0008
ADDR_START_LEVEL = 0x000C
ADDR_BEAM = 0x0010
ADDR_APPLIED = 0x0020
ADDR_FREQ_APPLIED = 0x0024
ADDR_STATUS = 0x0028
ADDR_UNDERFLOW_COUNT = 0x002C
ADDR_BEAM_APPLIED = 0x0030
ADDR_STATE = 0x1000
ADDR_COEF = 0x2000

STATUS_SUPERSEDED = 1 << 0
STATUS_UNDERFLOW = 1 << 1
STATUS_PARITY = 0xF << 2
STATUS_RUNNING = 1 << 8

# LOAD TIMING
LOAD_READ_DELAY = 2       # first coefficient read after the strobe edge
APPLY_BEFORE_DELAY_READ = 3
FINE_LEAD = 2
CARRIER_LEAD = 8
COEF_LEAD = 10
LANE_LATENCY = 16


def entries_per_fraction(taps):
    return (taps + 1) // 2


def reads_per_load(taps):
    return CHAINS * entries_per_fraction(taps)


def state_address(chain, index):
    return ADDR_STATE + 0x100 * chain + 4 * index


def coef_address(entry, high):
    return ADDR_COEF + 8 * entry + 4 * high


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def sample(envelope, phase):
    return ((phase & PHASE_MASK) << 14) | (envelope & 0x3FFF)


def envelope_of(value):
    return value & 0x3FFF


def phase_of(value):
    return (value >> 14) & PHASE_MASK


@dataclass
class RadioState:
    delay: int
    fraction: int
    fine: int
    spare: int = 0

    def word(self):
        return (self.delay & 0xFF) | (self.fraction & 0x3F) << 8 | (self.fine & 0x1F) << 14 | (self.spare & 0x1FF) << 19

    @staticmethod
    def from_word(word):
        return RadioState(word & 0xFF, (word >> 8) & 0x3F, (word >> 14) & 0x1F, (word >> 19) & 0x1FF)


def coefficient_entries(phase0, phase1, taps=FIR_TAPS):
    """Memory entries of one fraction, in entry order."""
    assert len(phase0) == taps and len(phase1) == taps
    words = [0] * entries_per_fraction(taps)
    for j, value in enumerate(list(phase0) + list(phase1)):
        words[j // 4] |= (value & 0xFFFF) << (16 * (j % 4))
    return words


def coefficient_set(memory, fraction, taps=FIR_TAPS):
    """Both phases' taps of a fraction, read from the coefficient memory."""
    base = entries_per_fraction(taps) * fraction
    phases = ([], [])
    for j in range(2 * taps):
        word = memory[base + j // 4]
        if word is None:
            raise ValueError("fraction %d reads coefficient entry %d, which was never written" % (fraction, base + j // 4))
        phases[j // taps].append(signed16(word >> (16 * (j % 4))))
    return phases


@dataclass
class Apply:
    """Values that one load applies, at edge (settings) and edge + 1 (coefficients)."""
    edge: int
    enables: int
    delay: list
    fraction: list
    fine: list
    beam: list
    freq: int
    index: int
    coefficients: list


def reset_apply(edge):
    return Apply(edge, 0, [0] * CHAINS, [0] * CHAINS, [0] * CHAINS, [0] * CHAINS, 0, 0, [None] * CHAINS)


@dataclass
class Load:
    strobe: int
    index: int
    first_read: int
    last_read: int
    superseded: bool = False
    apply: Apply = None

    @property
    def apply_edge(self):
        return self.last_read + 1

    @property
    def coef_edge(self):
        return self.last_read + 2


class Registers:
    """Register port view. Tables and the coefficient memory survive every reset."""

    def __init__(self, taps=FIR_TAPS):
        self.taps = taps
        self.tables = [[None] * 64 for _ in range(CHAINS)]
        self.coef = [None] * 128
        self.staging = None
        self.reset_tx()

    def reset_tx(self):
        self.enable = 0
        self.freq = 0
        self.start_level = 8
        self.beam = [0] * CHAINS
        self.applied_enables = 0
        self.applied_index = 0
        self.outstanding = 0
        self.freq_applied = 0
        self.beam_applied = [0] * CHAINS
        self.status = 0
        self.running = 0
        self.underflow_count = 0

    def read(self, address):
        address &= 0xFFFC
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_ENABLE:
            return self.enable
        if address == ADDR_FREQ:
            return self.freq
        if address == ADDR_START_LEVEL:
            return self.start_level
        if ADDR_BEAM <= address < ADDR_BEAM + 16:
            return self.beam[(address - ADDR_BEAM) // 4]
        if address == ADDR_APPLIED:
            return self.applied_enables | self.applied_index << 4 | self.outstanding << 10
        if address == ADDR_FREQ_APPLIED:
            return self.freq_applied
        if address == ADDR_STATUS:
            return self.status | (STATUS_RUNNING if self.running else 0)
        if address == ADDR_UNDERFLOW_COUNT:
            return self.underflow_count
        if ADDR_BEAM_APPLIED <= address < ADDR_BEAM_APPLIED + 16:
            return self.beam_applied[(address - ADDR_BEAM_APPLIED) // 4]
        if ADDR_STATE <= address < ADDR_STATE + 0x400:
            value = self.tables[(address - ADDR_STATE) >> 8][(address & 0xFF) >> 2]
            if value is None:
                raise ValueError("read of an unwritten table entry at 0x%04x" % address)
            return value
        if ADDR_COEF <= address < ADDR_COEF + 0x400:
            value = self.coef[(address - ADDR_COEF) >> 3]
            if value is None:
                raise ValueError("read of an unwritten coefficient entry at 0x%04x" % address)
            return (value >> 32) & MASK32 if address & 4 else value & MASK32
        return 0

    def write(self, address, data):
        address &= 0xFFFC
        data &= MASK32
        if address == ADDR_ENABLE:
            self.enable = data & 0xF
        elif address == ADDR_FREQ:
            self.freq = data
        elif address == ADDR_START_LEVEL:
            self.start_level = data & 0x3F
        elif ADDR_BEAM <= address < ADDR_BEAM + 16:
            self.beam[(address - ADDR_BEAM) // 4] = data & PHASE_MASK
        elif address == ADDR_STATUS:
            self.status &= ~data & (STATUS_SUPERSEDED | STATUS_UNDERFLOW | STATUS_PARITY)
        elif address == ADDR_UNDERFLOW_COUNT:
            self.underflow_count = 0
        elif ADDR_STATE <= address < ADDR_STATE + 0x400:
            self.tables[(address - ADDR_STATE) >> 8][(address & 0xFF) >> 2] = data & 0x0FFFFFFF
        elif ADDR_COEF <= address < ADDR_COEF + 0x400:
            entry = (address - ADDR_COEF) >> 3
            if address & 4:
                if self.staging is None:
                    raise ValueError("COEF_HI write with no staged low word")
                self.coef[entry] = data << 32 | self.staging
            else:
                self.staging = data


class Block:
    """Registers, radio-state loads and the applied settings, on one clk_tx edge count."""

    def __init__(self, taps=FIR_TAPS):
        self.taps = taps
        self.registers = Registers(taps)
        self.loads = []
        self.history = [reset_apply(-10 ** 9)]
        self.settled = -10 ** 9

    def reset_tx(self, edge):
        self.registers.reset_tx()
        self.loads = []
        self.history = [reset_apply(edge)]
        self.settled = edge

    def strobe(self, edge, index):
        first = edge + LOAD_READ_DELAY
        busy = [load for load in self.loads if not load.superseded and load.last_read >= first]
        if busy:
            busy[-1].superseded = True
            self.registers.status |= STATUS_SUPERSEDED
        load = Load(edge, index, first, first + reads_per_load(self.taps) - 1)
        self.loads.append(load)
        return load

    def settle(self, edge):
        """Apply every load whose apply edge is at or before edge. Pending values are taken as they are now."""
        registers = self.registers
        self.settled = max(self.settled, edge)
        for load in self.loads:
            if load.superseded or load.apply is not None or load.apply_edge > edge:
                continue
            states = [RadioState.from_word(self._table(chain, load.index)) for chain in range(CHAINS)]
            coefficients = [coefficient_set(registers.coef, state.fraction, self.taps) for state in states]
            load.apply = Apply(load.apply_edge, registers.enable, [s.delay for s in states],
                               [s.fraction for s in states], [s.fine for s in states], list(registers.beam),
                               registers.freq, load.index, coefficients)
            self.history.append(load.apply)
            registers.applied_enables = registers.enable
            registers.applied_index = load.index
            registers.freq_applied = registers.freq
            registers.beam_applied = list(registers.beam)
        self.history.sort(key=lambda item: item.edge)
        registers.outstanding = int(any(not l.superseded and l.strobe <= edge < l.coef_edge for l in self.loads))

    def pending_edge(self):
        """Last edge at which a load still changes anything, or None."""
        edges = [l.coef_edge for l in self.loads if not l.superseded and l.coef_edge > self.settled]
        return max(edges) if edges else None

    def _table(self, chain, index):
        value = self.registers.tables[chain][index]
        if value is None:
            raise ValueError("load reads table %d entry %d, which was never written" % (chain, index))
        return value

    def collapse(self, edge):
        """Fold every applied value into one record before edge, for a new stream."""
        last = self.history[-1]
        folded = Apply(edge, last.enables, list(last.delay), list(last.fraction), list(last.fine), list(last.beam),
                       last.freq, last.index, list(last.coefficients))
        if any(not l.superseded and l.apply is None for l in self.loads):
            raise ValueError("a load is still outstanding at the start of a stream")
        self.history = [folded]
        self.loads = []
        self.settled = edge


class Timeline:
    """Applied values looked up by edge."""

    def __init__(self, history):
        self.history = sorted(history, key=lambda item: item.edge)

    def at_or_before(self, edge):
        chosen = self.history[0]
        for item in self.history:
            if item.edge <= edge:
                chosen = item
            else:
                break
        return chosen


def pair_of(beat, chain):
    word = (beat >> (62 * chain)) & ((1 << 62) - 1)
    return word & 0x7FFFFFFF, word >> 31


def beat_of(pairs):
    """pairs: four (earlier, later) samples, chain 0 first."""
    beat = 0
    for chain, (first, second) in enumerate(pairs):
        beat |= ((second & 0x7FFFFFFF) << 31 | (first & 0x7FFFFFFF)) << (62 * chain)
    return beat


@dataclass
class Line:
    lanes: list
    enabled: int
    consumed: int
    underflows: int


def run_stream(history, slots, length, taps=FIR_TAPS, variant=None):
    """Lane words of one stream, edge 0 being its first slot r0.

    history: Apply records; the first stands for everything applied before the stream.
    slots: per read slot q (edge 2q) a beat, or None for a slot that finds the FIFO empty.
    Returns one Line per edge 0 .. length-1.
    variant: changed timing or limits, used only to prove that a test can tell them apart.
    """
    variant = variant or {}
    delay_lead = variant.get("delay_lead", APPLY_BEFORE_DELAY_READ)
    fine_lead = variant.get("fine_lead", FINE_LEAD)
    carrier_lead = variant.get("carrier_lead", CARRIER_LEAD)
    coef_lead = variant.get("coef_lead", COEF_LEAD)
    limit = variant.get("limit", (-16384, 16383))
    gate_first = variant.get("gate_first", False)
    timeline = Timeline(history)
    slot_count = (length + 1) // 2 + 1
    if len(slots) < slot_count:
        raise ValueError("stream needs %d slots, has %d" % (slot_count, len(slots)))

    # RESTARTS AND ZERO INTERVALS
    restarts = [[0] for _ in range(CHAINS)]
    zero_from = [[(1, LANE_LATENCY)] for _ in range(CHAINS)]
    previous = timeline.at_or_before(-1)
    for item in timeline.history:
        if item.edge < 0:
            continue
        for chain in range(CHAINS):
            was = (previous.enables >> chain) & 1
            now = (item.enables >> chain) & 1
            if now and not was:
                slot = item.edge // 2 + 1
                restarts[chain].append(slot)
                zero_from[chain].append((item.edge + 1, 2 * slot + LANE_LATENCY))
        previous = item

    def enabled(chain, edge):
        return (timeline.at_or_before(edge - 1).enables >> chain) & 1

    def zeroed(chain, edge):
        if edge < LANE_LATENCY:
            return True
        return any(start <= edge < end for start, end in zero_from[chain])

    # COARSE DELAY
    delayed = []
    history_start = []
    for chain in range(CHAINS):
        samples = {}
        starts = {}
        held = 0
        first_slot = 0
        for q in range(slot_count):
            edge = 2 * q
            if q in restarts[chain]:
                first_slot = q
                held = 0
                starts[edge + LANE_LATENCY] = True
            delay = timeline.at_or_before(edge + delay_lead - 1).delay[chain]
            back = q - delay // 2
            if back >= first_slot and slots[back] is not None:
                a, b = pair_of(slots[back], chain)
            else:
                a, b = 0, 0
            pair = (a, b) if delay % 2 == 0 else (held, a)
            held = b
            samples[edge + LANE_LATENCY] = pair[0]
            samples[edge + LANE_LATENCY + 1] = pair[1]
        delayed.append(samples)
        history_start.append(starts)

    # PHASE BASE
    base = {}
    value = 0
    for edge in range(LANE_LATENCY, length + 1):
        base[edge] = value
        value = (value + 32 * timeline.at_or_before(edge - carrier_lead).freq) & MASK32

    # ENVELOPE, MODULATOR, CARRIER AND ALIGNER
    words = [[0] * length for _ in range(CHAINS)]
    for chain in range(CHAINS):
        samples = delayed[chain]
        first_time = None
        e1 = e2 = 0
        carrier_prev = 0
        for edge in range(LANE_LATENCY, length):
            if edge in history_start[chain]:
                first_time = edge
                e1 = e2 = 0
                carrier_prev = 0
            coefficients = timeline.at_or_before(edge - coef_lead - 1).coefficients[chain]
            bits = []
            for phase in range(2):
                total = 0
                for tap in range(taps):
                    when = edge - tap
                    if when >= first_time:
                        if coefficients is None:
                            raise ValueError("chain %d uses coefficients before any load" % chain)
                        total += coefficients[phase][tap] * envelope_of(samples[when])
                x = min(max(total >> 15, 0), ENVELOPE_MAX)
                v = x + 2 * e1 - e2
                bit = 1 if v >= 8192 else 0
                e = v - 16384 * bit
                if limit:
                    e = min(max(e, limit[0]), limit[1])
                e2, e1 = e1, e
                bits.append(bit)
            settings = timeline.at_or_before(edge - carrier_lead)
            freq = settings.freq
            theta = ((base[edge] >> 15) + settings.beam[chain] + phase_of(samples[edge])) & PHASE_MASK
            step = freq >> 15
            carrier = 0
            for k in range(32):
                carrier |= (((theta + k * step) & PHASE_MASK) >> 16) << k
            fine = timeline.at_or_before(edge - fine_lead).fine[chain]
            gate = (0xFFFF if bits[0] else 0) | (0xFFFF0000 if bits[1] else 0)
            if gate_first:
                carrier &= gate
            window = ((carrier << fine) | (carrier_prev >> (32 - fine))) & MASK32 if fine else carrier
            carrier_prev = carrier
            if not gate_first:
                window &= gate
            if enabled(chain, edge) and not zeroed(chain, edge):
                words[chain][edge] = window

    # COUNTS
    lines = []
    consumed = underflows = 0
    for edge in range(length):
        if edge % 2 == 0:
            if slots[edge // 2] is None:
                underflows += 1
            else:
                consumed += 1
        mask = sum(enabled(chain, edge) << chain for chain in range(CHAINS))
        lines.append(Line([words[chain][edge] for chain in range(CHAINS)], mask, consumed, underflows))
    return lines


def modulator_state(samples_x):
    """Run the modulator alone over a list of (x0, x1); returns bits and the final state."""
    e1 = e2 = 0
    bits = []
    for pair in samples_x:
        for x in pair:
            v = x + 2 * e1 - e2
            bit = 1 if v >= 8192 else 0
            e = min(max(v - 16384 * bit, -16384), 16383)
            e2, e1 = e1, e
            bits.append(bit)
    return bits, (e1, e2)


# SELF-CHECK

def _identity_history(enables=0xF, delay=0, fine=0, freq=0, beam=None, coefficients=None):
    coefficients = coefficients or ([0x7FFF, 0, 0, 0], [0x7FFF, 0, 0, 0])
    beam = beam or [0] * CHAINS
    return [Apply(-1000, enables, [delay] * CHAINS if isinstance(delay, int) else list(delay), [0] * CHAINS,
                  [fine] * CHAINS if isinstance(fine, int) else list(fine), list(beam), freq, 0,
                  [coefficients] * CHAINS)]


def _impulse_slots(count, at, envelope=16000, phase=0x10000):
    slots = [beat_of([(0, 0)] * CHAINS) for _ in range(count)]
    word = sample(envelope, phase)
    slots[at // 2] = beat_of([(word, 0) if at % 2 == 0 else (0, word)] * CHAINS)
    return slots


def self_check():
    results = []

    def check(name, condition):
        results.append((name, bool(condition)))
        if not condition:
            print("FAIL", name)

    # load timeline of a lone strobe, a load behind it and supersede
    block = Block()
    lone = block.strobe(0, 1)
    check("lone strobe applies at edge 10", lone.apply_edge == 10 and lone.coef_edge == 11)
    behind = block.strobe(8, 2)
    check("strobe 8 after a lone one reads behind it", not lone.superseded and behind.first_read == 10 and behind.apply_edge == 18)
    block = Block()
    first = block.strobe(0, 1)
    second = block.strobe(7, 2)
    check("strobe 7 after supersedes", first.superseded and second.first_read == 9 and second.apply_edge == 17)
    for spacing, superseded in ((7, [True] * 5 + [False]), (8, [False] * 6)):
        block = Block()
        train = [block.strobe(spacing * n, n) for n in range(6)]
        check("steady spacing of %d" % spacing, [l.superseded for l in train] == superseded)
    for taps in (2, 3, 4):
        for gap in range(1, 13):
            block = Block(taps)
            a = block.strobe(100, 1)
            b = block.strobe(100 + gap, 2)
            check("pair %d apart with %d taps applies within 12" % (gap, taps),
                  b.apply_edge - b.strobe <= 10 and a.superseded == (gap < reads_per_load(taps)))

    # coefficient layout
    entries = coefficient_entries([1, 2, 3, 4], [-1, -2, -3, -4])
    memory = [None] * 128
    memory[10], memory[11] = entries
    check("coefficient layout with 4 taps", coefficient_set(memory, 5) == ([1, 2, 3, 4], [-1, -2, -3, -4]))
    entries = coefficient_entries([5, 6, 7], [-5, -6, -7], taps=3)
    memory[2], memory[3] = entries
    check("coefficient layout with 3 taps", coefficient_set(memory, 1, taps=3) == ([5, 6, 7], [-5, -6, -7]))
    check("reads per load", [reads_per_load(t) for t in (2, 3, 4)] == [4, 8, 8])

    # register map
    registers = Registers()
    check("ID", registers.read(0x0003) == ID_VALUE)
    registers.write(ADDR_ENABLE, MASK32)
    registers.write(ADDR_START_LEVEL, MASK32)
    registers.write(ADDR_BEAM + 8, MASK32)
    check("field widths", registers.read(ADDR_ENABLE) == 0xF and registers.read(ADDR_START_LEVEL) == 0x3F
          and registers.read(ADDR_BEAM + 8) == 0x1FFFF)
    registers.write(coef_address(3, 0), 0x11111111)
    registers.write(coef_address(9, 1), 0x22222222)
    check("COEF_HI writes the staged word", registers.read(coef_address(9, 0)) == 0x11111111
          and registers.read(coef_address(9, 1)) == 0x22222222 and registers.coef[3] is None)
    check("unmapped reads zero", registers.read(0x0040) == 0 and registers.read(0x3000) == 0)

    # latency: an impulse read at edge r leaves at r + 16 + D
    for delay in (0, 1, 2, 7, 254, 255):
        for at in (40, 41):
            slots = _impulse_slots(400, at)
            lines = run_stream(_identity_history(delay=delay), slots, 560)
            hits = [n for n, line in enumerate(lines) if any(line.lanes)]
            check("impulse at %d with delay %d arrives at %d" % (at, delay, at + 16 + delay),
                  hits and hits[0] == at + LANE_LATENCY + delay)

    # equal latency and identical chains
    slots = [beat_of([(sample(9000 + 37 * q % 5000, 0x8000 + 911 * q), sample(12000 - 53 * q % 4000, 0x3000 + 77 * q))] * CHAINS)
             for q in range(300)]
    lines = run_stream(_identity_history(freq=0x0B000000), slots, 520)
    check("identical chains give identical lanes", all(len(set(line.lanes)) == 1 for line in lines))
    check("lanes zero before r0 + 16", all(not any(line.lanes) for line in lines[:LANE_LATENCY]))

    # first lane word of a history shifts in zeros from C(t - 1)
    slots = [beat_of([(sample(16383, 0x10000), sample(16383, 0x10000))] * CHAINS) for _ in range(100)]
    fines = [0, 5, 17, 31]
    lines = run_stream(_identity_history(fine=fines), slots, 120)
    check("first word after a restart is shifted in from zero",
          lines[LANE_LATENCY].lanes == [(MASK32 << fine) & MASK32 for fine in fines])
    check("steady full envelope keeps every carrier bit", lines[LANE_LATENCY + 1].lanes == [MASK32] * CHAINS)

    # modulator: bounded state, recovery after a zero envelope
    _, state = modulator_state([(16383, 16383)] * 50 + [(0, 0)] * 2000)
    check("modulator state bounded after a long zero envelope", all(-16384 <= e <= 16383 for e in state))
    bits, _ = modulator_state([(8192, 8192)] * 400)
    check("half-scale envelope gives half ones", abs(sum(bits[100:]) - 350) <= 2)

    # underflow slots
    slots = [beat_of([(sample(12000, 0x10000), sample(12000, 0x10000))] * CHAINS)] * 50 + [None] * 100
    lines = run_stream(_identity_history(), slots, 280)
    check("underflow counted per empty slot", lines[-1].underflows == 140 - 50 and lines[-1].consumed == 50)

    passed = sum(ok for _, ok in results)
    print("%d passed, %d failed" % (passed, len(results) - passed))
    return passed == len(results)


def main():
    parser = argparse.ArgumentParser(description="PBG reference model")
    parser.add_argument("--self-check", action="store_true", help="run the model's own checks")
    args = parser.parse_args()
    if args.self_check or len(sys.argv) == 1:
        sys.exit(0 if self_check() else 1)


if __name__ == "__main__":
    main()
