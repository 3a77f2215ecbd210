diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-24 00:30:16.852693272 +0000
+++ b/model/gen_cases.py	2026-12-24 00:30:16.887757260 +0000
@@ -3,12 +3,12 @@
 import os
 import random
 import sys
-from dataclasses import dataclass
+from dataclasses import dataclass, replace
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
 from pbg_model import (ADDR_APPLIED, ADDR_BEAM, ADDR_BEAM_APPLIED, ADDR_ENABLE, ADDR_ERROR_INJECT, ADDR_FREQ,
-                       ADDR_FREQ_APPLIED, ADDR_ID, ADDR_START_LEVEL, ADDR_STATUS, ADDR_UNDERFLOW_COUNT, CHAINS,
-                       MASK32, STATUS_PARITY_SHIFT, STATUS_RUNNING, STATUS_SUPERSEDED, STATUS_UNDERFLOW, Block,
+                       ADDR_FREQ_APPLIED, ADDR_ID, ADDR_MUTE, ADDR_START_LEVEL, ADDR_STATUS, ADDR_UNDERFLOW_COUNT,
+                       CHAINS, MASK32, STATUS_PARITY_SHIFT, STATUS_RUNNING, STATUS_SUPERSEDED, STATUS_UNDERFLOW, Block,
                        RadioState, beat_of, coef_address, coefficient_entries, first_check, parity_checks,
                        run_stream, sample, state_address)
 
@@ -40,6 +40,7 @@
     "WAIT_TX": 0x06, "AT": 0x07, "STROBE": 0x08, "STROBE_NOW": 0x09, "TRAIN": 0x0A, "SEGMENT": 0x0B,
     "FEED": 0x0C, "RELOCK": 0x0D, "RESET": 0x0E, "STROBE_RST": 0x0F, "ZERO": 0x10, "ARM_RESET": 0x11,
     "START_CHECK": 0x12, "WINDOW": 0x13, "TX_STOP": 0x14, "HELD": 0x15, "STOP_ACCESS": 0x16,
+    "UNMUTED": 0x17, "MUTE_SWITCH": 0x18, "CFG_HOLD": 0x19,
 }
 DOMAINS = {"tx": 1, "bb": 2, "cfg": 4}
 NO_FEED = 0xFFFFFFFF
@@ -73,6 +74,9 @@
         self.slots = []
         self.first = None
         self.relocks = []
+        self.unmutes = []     # (command, chain, load) of each first word after an unmute
+        self.switches = []    # (chains, first line, last line) of a mute written during loads
+        self.marks = set()    # lines at which such a mute may take effect
 
 
 class Scenario:
@@ -96,6 +100,7 @@
         self.carried = [None] * CHAINS
         self.floor = EARLIEST
         self.last_first = EARLIEST
+        self.marks = set()
 
     def cmd(self, op, a0=0, a1=0, a2=0, a3=0):
         command = Command(op, a0, a1, a2, a3)
@@ -396,6 +401,8 @@
         assert first == segment.first, "%s: first word moved from %d to %d" % (self.name, segment.first, first)
         for line, after in segment.relocks:
             assert not any(any(item.lanes) for item in lines[line:after]), "%s: lanes not quiet before relock" % self.name
+        lines = self.unmuted(lines, slots, length)
+        self.marks.update(len(self.lines) + line for line in segment.marks)
         segment.command.a0 = len(self.lines)
         segment.command.a1 = length
         segment.command.a2 = first
@@ -407,6 +414,28 @@
         self.pre_edge = -10 ** 6
         return lines
 
+    def unmuted(self, lines, slots, length):
+        """Fill in the first word after each unmute from the words that the chains would send with no mute,
+        and give the chains of a mute written during loads those words up to its last possible edge."""
+        segment = self.segment
+        if not segment.unmutes and not segment.switches:
+            return lines
+        plain = run_stream(self.block.history, slots, length, muted=False)
+        for command, chain, load in segment.unmutes:
+            line = load.apply_edge + 1
+            assert not load.superseded and line < length, "%s: unmute at %d is not in the stream" % (self.name, line)
+            word = plain[line].lanes[chain]
+            assert lines[line].lanes[chain] == word, "%s: chain %d restarts at its unmute" % (self.name, chain)
+            assert word, "%s: chain %d sends a zero word after its unmute at %d" % (self.name, chain, line)
+            command.a0, command.a1, command.a2 = chain, line, word
+        lines = list(lines)
+        for chains, first, last in segment.switches:
+            for line in range(first, last + 1):
+                lanes = [plain[line].lanes[chain] if chain in chains else lines[line].lanes[chain]
+                         for chain in range(CHAINS)]
+                lines[line] = replace(lines[line], lanes=lanes)
+        return lines
+
     def sensitive(self, variant, what):
         """The last stream must tell the model apart from one with the given change."""
         history, slots, lines = self.closed
@@ -438,6 +467,53 @@
         else:
             self.pre_edge += width
 
+    def unmute_checks(self, before, load):
+        """The bench compares the first word of every enabled chain that the load unmutes with the
+        unmuted stream. Chains that the load enables are left out, since they restart."""
+        registers = self.block.registers
+        for chain in chains_of(before[1] & ~registers.mute & before[0] & registers.enable):
+            self.segment.unmutes.append((self.cmd("UNMUTED"), chain, load))
+
+    def racing_mute(self, data):
+        """Write MUTE while the loads of a train apply. The write is performed somewhere in its window,
+        and the mute takes effect after the apply edge of the first load that is not superseded at or
+        after the write. The bench accepts it after any such edge, and the lanes hold the unmuted words
+        up to the last."""
+        registers = self.block.registers
+        assert self.locked and registers.enable == registers.applied_enables
+        first, last = self._window()
+        self.block.settle(first - 1)
+        applying = sorted(l.apply_edge for l in self.block.loads if not l.superseded and l.apply_edge >= first)
+        sure = next(edge for edge in applying if edge >= last)
+        edges = [edge for edge in applying if edge <= sure]
+        changed = (registers.applied_mute ^ data) & registers.applied_enables & 0xF
+        self.segment.switches.append((chains_of(changed), edges[0] + 1, sure + 1))
+        self.segment.marks.update(edge + 1 for edge in edges)
+        self.cmd("MUTE_SWITCH", changed | (data & 0xF) << 4, edges[0] + 1, sure + 1)
+        self.cmd("WRITE", ADDR_MUTE, data)
+        registers.write(ADDR_MUTE, data)
+        self._access()
+        return len(edges)
+
+    def cfg_hold(self, address, data, after_ack, width=60):
+        """Hold cfg_req high into a clk_cfg reset, raised ahead of it or acknowledged before it, and out
+        of it. The block performs the access again after the reset; a read returns the register as it is
+        then, given in the command."""
+        self.quiet()
+        write = data is not None
+        if write:
+            self.block.registers.write(address, data)
+        self.cmd("CFG_HOLD", address | write << 16 | after_ack << 17, data or 0,
+                 0 if write else self.block.registers.read(address), width)
+        self._window()
+        self._access()
+        self._access()
+        if self.locked:
+            self.cursor += width
+            self.floor += width
+        else:
+            self.pre_edge += width
+
     def stop_tx(self, width, address, data, beats):
         """Stop clk_tx, assert its reset in the stop and raise a write there; a stream ends at the
         current planned edge.
@@ -499,13 +575,16 @@
         commands = header + "".join(command.hex() + "\n" for command in self.commands)
         beats = header + "".join("%02x%062x\n" % (gap, beat) for gap, beat in (self.beats or [(0, 0)]))
         lanes = header
-        for line in self.lines or []:
-            value = line.underflows << 152 | line.consumed << 136 | line.enabled << 128
+        for number, line in enumerate(self.lines or []):
+            # Bits 131:128 are the chains that send, which a mute clears while the chain goes on reading its
+            # FIFO. The applied enables therefore go in bits 171:168, above the underflow count.
+            value = (line.enabled << 168 | line.underflows << 152 | line.consumed << 136 | (number in self.marks) << 132
+                     | line.sending << 128)
             for chain in range(CHAINS):
                 value |= line.lanes[chain] << (32 * chain)
-            lanes += "%042x\n" % value
+            lanes += "%043x\n" % value
         if not self.lines:
-            lanes += "%042x\n" % 0
+            lanes += "%043x\n" % 0
         return {self.name + ".cmd.hex": commands, self.name + ".beats.hex": beats, self.name + ".lanes.hex": lanes}
 
 
@@ -1341,8 +1420,183 @@
     s.segment.slots.extend([None] * max(0, needed - len(s.segment.slots)))
 
 
+def apply_mute(s, mute, enables=None, index=1):
+    if enables is not None:
+        s.write(ADDR_ENABLE, enables)
+    s.write(ADDR_MUTE, mute)
+    before = (s.block.registers.applied_enables, s.block.registers.applied_mute)
+    s.strobe(index)
+    s.unmute_checks(before, s.block.loads[-1])
+
+
+def strong_beats(rng, count):
+    return random_beats(rng, count, envelope=(9000, 16383))
+
+
+def run_mute():
+    s = Scenario("mute", 13)
+    rng = s.rng
+    fractions = [1, 2]
+    states = {1: states_for(rng, fractions, (0, 12)), 2: states_for(rng, fractions, (0, 12))}
+    freq = 0x0C4EC4EC
+    s.cmd("ZERO", a1=1)
+
+    # register, field width, no effect before a load
+    s.read(ADDR_MUTE)
+    s.read(ADDR_APPLIED)
+    for value in (MASK32, 0xFFFFFFF0, 0x5):
+        s.write(ADDR_MUTE, value)
+        s.read(ADDR_MUTE)
+    s.read(ADDR_MUTE | 2)
+    s.read(ADDR_APPLIED)
+
+    # applied by a load with every chain disabled
+    setup(s, fractions, states)
+    s.pending(0x0, freq, beams(rng))
+    s.strobe_now(2)
+    s.read(ADDR_APPLIED)
+    s.read(ADDR_MUTE)
+
+    # clk_tx reset clears both; read, write and read in the first cycles after it
+    s.reset("tx", 30)
+    s.read(ADDR_MUTE)
+    s.write(ADDR_MUTE, 0xA)
+    s.read(ADDR_MUTE)
+    s.read(ADDR_APPLIED)
+
+    # stream with chains 1 and 3 muted from its start
+    s.pending(0xF, freq, beams(rng))
+    s.strobe_now(1)
+    s.begin_stream()
+    s.feed(strong_beats(rng, 5200))
+    s.lock()
+    s.read(ADDR_APPLIED)
+    apply_mute(s, 0x0)
+
+    # each chain alone, then all four at one load
+    for mask in (0x1, 0x2, 0x4, 0x8, 0xF):
+        apply_mute(s, mask)
+        s.read(ADDR_APPLIED)
+        apply_mute(s, 0x0)
+
+    # mute and enable changes at one load; chain 0 enabled while muted
+    apply_mute(s, 0x3, enables=0x6)
+    s.read(ADDR_APPLIED)
+    apply_mute(s, 0x9, enables=0xF)
+    s.read(ADDR_APPLIED)
+    apply_mute(s, 0x0)
+
+    # chain 3 disabled and muted, then enabled and unmuted at one load, which restarts it
+    apply_mute(s, 0x8, enables=0x7)
+    apply_mute(s, 0x0, enables=0xF)
+    s.read(ADDR_APPLIED)
+
+    # muted chain disabled and enabled again keeps its mute
+    apply_mute(s, 0x4)
+    s.write(ADDR_ENABLE, 0xB)
+    s.strobe(1)
+    s.read(ADDR_APPLIED)
+    s.write(ADDR_ENABLE, 0xF)
+    s.strobe(1)
+    s.read(ADDR_APPLIED)
+    apply_mute(s, 0x0)
+
+    # a muted chain still takes a parity error request
+    apply_mute(s, 0x2)
+    s.write(ADDR_ERROR_INJECT, 0x2)
+    s.read(ADDR_STATUS)
+    s.read(ADDR_ERROR_INJECT)
+    s.write(ADDR_STATUS, 0x2 << STATUS_PARITY_SHIFT)
+
+    # superseded load applies no mute, and the load that supersedes it applies the pending one
+    s.write(ADDR_MUTE, 0x8)
+    before = (s.block.registers.applied_enables, s.block.registers.applied_mute)
+    line = s.strobe(2)
+    s.strobe(1, line + 5)
+    s.unmute_checks(before, s.block.loads[-1])
+    assert s.block.loads[-2].superseded
+    s.quiet()
+    s.read(ADDR_STATUS)
+    s.write(ADDR_STATUS, STATUS_SUPERSEDED)
+    s.read(ADDR_APPLIED)
+
+    # pair 8 apart whose reads meet, both applying the pending mute
+    s.write(ADDR_MUTE, 0x1)
+    before = (s.block.registers.applied_enables, s.block.registers.applied_mute)
+    line = s.strobe(1)
+    s.unmute_checks(before, s.block.loads[-1])
+    s.strobe(2, line + 8)
+    assert s.block.loads[-1].first_read == line + 10 and not s.block.loads[-2].superseded
+    s.quiet()
+    s.read(ADDR_APPLIED)
+
+    # MUTE written during a train of loads 8 edges apart, whose reads meet, and during one 9 apart, so
+    # that consecutive loads apply different mutes
+    for spacing, count, mute, write in ((8, 30, 0x6, 43), (9, 40, 0x9, 47)):
+        start = s.cursor + 20
+        s.train(start, spacing, count, 1, 0, 0x3F)
+        s.at(start + write)
+        assert s.racing_mute(mute) >= 8
+        s.quiet()
+        s.read(ADDR_APPLIED)
+    s.read(ADDR_STATUS)
+    s.write(ADDR_STATUS, STATUS_SUPERSEDED)
+
+    # clk_cfg reset with chains 0 and 3 muted; write and read in the first cycles after it
+    s.reset("cfg", 30)
+    s.write(ADDR_MUTE, 0x6)
+    s.read(ADDR_MUTE)
+    s.read(ADDR_APPLIED)
+    apply_mute(s, 0x6)
+
+    # requests held high into a clk_cfg reset, acknowledged before it and raised just ahead of it
+    s.cfg_hold(ADDR_MUTE, 0x4, after_ack=1)
+    s.read(ADDR_MUTE)
+    s.cfg_hold(ADDR_MUTE, 0x5, after_ack=0)
+    s.read(ADDR_MUTE)
+    s.cfg_hold(ADDR_MUTE, None, after_ack=1)
+    s.cfg_hold(ADDR_APPLIED, None, after_ack=0)
+    s.at(s.cursor + 20)
+
+    # clk_bb reset with chains 1 and 2 muted; the new stream restarts the others and keeps the mute
+    apply_mute(s, 0x6)
+    s.quiet()
+    s.at(s.cursor + 60)
+    beats = strong_beats(rng, 900)
+    s.reset("bb", 20, beats)
+    s.sensitive({"mute_restarts": True}, "a restart at the unmute")
+    s.sensitive({"mute_lead": 0}, "the mute one edge early")
+    s.sensitive({"mute_lead": 2}, "the mute one edge late")
+    s.begin_stream()
+    s.segment.slots.extend(beats)
+    s.write(ADDR_MUTE, 0x9)
+    s.read(ADDR_MUTE)
+    s.lock(late=2 * ACCESS_EDGES)
+    s.read(ADDR_APPLIED)
+    apply_mute(s, 0x9)
+    s.read(ADDR_APPLIED)
+    s.at(s.cursor + 60)
+
+    # clk_tx reset with chains 0 and 3 muted clears both; write and read in the first cycles after it
+    beats = strong_beats(rng, 600)
+    s.reset("tx", 30, beats)
+    s.write(ADDR_MUTE, 0x8)
+    s.read(ADDR_MUTE)
+    s.read(ADDR_APPLIED)
+    s.pending(0xF, freq, beams(rng))
+    s.begin_stream()
+    s.segment.slots.extend(beats)
+    s.strobe_now(2)
+    s.lock()
+    s.read(ADDR_APPLIED)
+    apply_mute(s, 0x0)
+    s.at(s.cursor + 100)
+    s.finish()
+    return s
+
+
 RUNS = [run_workload, run_resets, run_poweron, run_enable_late, run_strobes, run_delay_raise, run_reset_access,
-        run_fifo, run_extremes, run_limiter, run_registers, run_parity_inject]
+        run_fifo, run_extremes, run_limiter, run_registers, run_parity_inject, run_mute]
 
 
 def main():
diff -ruN a/model/pbg_model.py b/model/pbg_model.py
--- a/model/pbg_model.py	2026-12-24 00:30:16.853507499 +0000
+++ b/model/pbg_model.py	2026-12-24 00:30:16.871368856 +0000
@@ -2,7 +2,7 @@
 import argparse
 import bisect
 import sys
-from dataclasses import dataclass
+from dataclasses import dataclass, replace
 
 MASK32 = 0xFFFFFFFF
 CHAINS = 4
@@ -23,6 +23,7 @@
 ADDR_UNDERFLOW_COUNT = 0x002C
 ADDR_BEAM_APPLIED = 0x0030
 ADDR_ERROR_INJECT = 0x0040
+ADDR_MUTE = 0x0044
 ADDR_STATE = 0x1000
 ADDR_COEF = 0x2000
 
@@ -31,6 +32,7 @@
 STATUS_PARITY = 0xF << 2
 STATUS_PARITY_SHIFT = 2
 STATUS_RUNNING = 1 << 8
+APPLIED_MUTE_SHIFT = 11
 
 # LOAD TIMING
 LOAD_READ_DELAY = 2       # first coefficient read after the strobe edge
@@ -122,6 +124,7 @@
     freq: int
     index: int
     coefficients: list
+    mute: int = 0
 
 
 def reset_apply(edge):
@@ -170,6 +173,8 @@
         self.running = 0
         self.underflow_count = 0
         self.inject = 0
+        self.mute = 0
+        self.applied_mute = 0
 
     def parity_error(self, chain):
         """A chain's check flags a bad beat: the status bit sets and the chain's request clears."""
@@ -189,7 +194,8 @@
         if ADDR_BEAM <= address < ADDR_BEAM + 16:
             return self.beam[(address - ADDR_BEAM) // 4]
         if address == ADDR_APPLIED:
-            return self.applied_enables | self.applied_index << 4 | self.outstanding << 10
+            return (self.applied_enables | self.applied_index << 4 | self.outstanding << 10
+                    | self.applied_mute << APPLIED_MUTE_SHIFT)
         if address == ADDR_FREQ_APPLIED:
             return self.freq_applied
         if address == ADDR_STATUS:
@@ -200,6 +206,8 @@
             return self.beam_applied[(address - ADDR_BEAM_APPLIED) // 4]
         if address == ADDR_ERROR_INJECT:
             return self.inject
+        if address == ADDR_MUTE:
+            return self.mute
         if ADDR_STATE <= address < ADDR_STATE + 0x400:
             value = self.tables[(address - ADDR_STATE) >> 8][(address & 0xFF) >> 2]
             if value is None:
@@ -229,6 +237,8 @@
             self.underflow_count = 0
         elif address == ADDR_ERROR_INJECT:
             self.inject |= data & 0xF
+        elif address == ADDR_MUTE:
+            self.mute = data & 0xF
         elif ADDR_STATE <= address < ADDR_STATE + 0x400:
             self.tables[(address - ADDR_STATE) >> 8][(address & 0xFF) >> 2] = data & 0x0FFFFFFF
         elif ADDR_COEF <= address < ADDR_COEF + 0x400:
@@ -280,9 +290,10 @@
             coefficients = [coefficient_set(registers.coef, state.fraction, self.taps) for state in states]
             load.apply = Apply(load.apply_edge, registers.enable, [s.delay for s in states],
                                [s.fraction for s in states], [s.fine for s in states], list(registers.beam),
-                               registers.freq, load.index, coefficients)
+                               registers.freq, load.index, coefficients, registers.mute)
             self.history.append(load.apply)
             registers.applied_enables = registers.enable
+            registers.applied_mute = registers.mute
             registers.applied_index = load.index
             registers.freq_applied = registers.freq
             registers.beam_applied = list(registers.beam)
@@ -304,7 +315,7 @@
         """Fold every applied value into one record before edge, for a new stream."""
         last = self.history[-1]
         folded = Apply(edge, last.enables, list(last.delay), list(last.fraction), list(last.fine), list(last.beam),
-                       last.freq, last.index, list(last.coefficients))
+                       last.freq, last.index, list(last.coefficients), last.mute)
         if any(not l.superseded and l.apply is None for l in self.loads):
             raise ValueError("a load is still outstanding at the start of a stream")
         self.history = [folded]
@@ -344,18 +355,20 @@
 @dataclass
 class Line:
     lanes: list
+    sending: int
     enabled: int
     consumed: int
     underflows: int
 
 
-def run_stream(history, slots, length, taps=FIR_TAPS, variant=None):
+def run_stream(history, slots, length, taps=FIR_TAPS, variant=None, muted=True):
     """Lane words of one stream, edge 0 being its first slot r0.
 
     history: Apply records; the first stands for everything applied before the stream.
     slots: per read slot q (edge 2q) a beat, or None for a slot that finds the FIFO empty.
     Returns one Line per edge 0 .. length-1.
     variant: changed timing or limits, used only to prove that a test can tell them apart.
+    muted: False gives the words that the chains would send with no mute applied.
     """
     variant = variant or {}
     delay_lead = variant.get("delay_lead", APPLY_BEFORE_DELAY_READ)
@@ -364,6 +377,8 @@
     coef_lead = variant.get("coef_lead", COEF_LEAD)
     limit = variant.get("limit", (-16384, 16383))
     gate_first = variant.get("gate_first", False)
+    mute_lead = variant.get("mute_lead", 1)
+    mute_restarts = variant.get("mute_restarts", False)
     timeline = Timeline(history)
     slot_count = (length + 1) // 2 + 1
     if len(slots) < slot_count:
@@ -373,12 +388,13 @@
     restarts = [[0] for _ in range(CHAINS)]
     zero_from = [[(1, LANE_LATENCY)] for _ in range(CHAINS)]
     previous = timeline.at_or_before(-1)
+    running = (lambda item: item.enables & ~item.mute) if mute_restarts else (lambda item: item.enables)
     for item in timeline.history:
         if item.edge < 0:
             continue
         for chain in range(CHAINS):
-            was = (previous.enables >> chain) & 1
-            now = (item.enables >> chain) & 1
+            was = (running(previous) >> chain) & 1
+            now = (running(item) >> chain) & 1
             if now and not was:
                 slot = item.edge // 2 + 1
                 restarts[chain].append(slot)
@@ -388,6 +404,11 @@
     def enabled(chain, edge):
         return (timeline.at_or_before(edge - 1).enables >> chain) & 1
 
+    def sending(chain, edge):
+        if muted and (timeline.at_or_before(edge - mute_lead).mute >> chain) & 1:
+            return 0
+        return enabled(chain, edge)
+
     def zeroed(chain, edge):
         if edge < LANE_LATENCY:
             return True
@@ -472,7 +493,7 @@
             carrier_prev = carrier
             if not gate_first:
                 window &= gate
-            if enabled(chain, edge) and not zeroed(chain, edge):
+            if sending(chain, edge) and not zeroed(chain, edge):
                 words[chain][edge] = window
 
     # COUNTS
@@ -484,8 +505,9 @@
                 underflows += 1
             else:
                 consumed += 1
-        mask = sum(enabled(chain, edge) << chain for chain in range(CHAINS))
-        lines.append(Line([words[chain][edge] for chain in range(CHAINS)], mask, consumed, underflows))
+        sends = sum(sending(chain, edge) << chain for chain in range(CHAINS))
+        enables = sum(enabled(chain, edge) << chain for chain in range(CHAINS))
+        lines.append(Line([words[chain][edge] for chain in range(CHAINS)], sends, enables, consumed, underflows))
     return lines
 
 
@@ -624,7 +646,7 @@
     registers.write(coef_address(9, 1), 0x22222222)
     check("COEF_HI writes the staged word", registers.read(coef_address(9, 0)) == 0x11111111
           and registers.read(coef_address(9, 1)) == 0x22222222 and registers.coef[3] is None)
-    check("unmapped reads zero", registers.read(0x0044) == 0 and registers.read(0x3000) == 0)
+    check("unmapped reads zero", registers.read(0x0048) == 0 and registers.read(0x3000) == 0)
 
     # parity error injection: write 1 to set, read back while waiting, cleared by the error and by reset
     registers = Registers()
@@ -640,6 +662,36 @@
     registers.reset_tx()
     check("clk_tx reset drops the request", registers.read(ADDR_ERROR_INJECT) == 0 and registers.read(ADDR_STATUS) == 0)
 
+    # mute: pending until a load applies it, superseded loads apply nothing, clk_tx reset clears both
+    block = Block()
+    block.registers.write(ADDR_MUTE, 0xFFFFFFF6)
+    check("MUTE reads back its four bits", block.registers.read(ADDR_MUTE) == 0x6)
+    first = block.strobe(0, 1)
+    block.strobe(5, 1)
+    block.registers.tables = [[0] * 64 for _ in range(CHAINS)]
+    block.registers.coef = [0] * 128
+    block.settle(14)
+    check("superseded load applies no mute", block.registers.read(ADDR_APPLIED) >> APPLIED_MUTE_SHIFT == 0)
+    block.settle(16)
+    check("mute applied at the apply edge", first.superseded and block.registers.read(ADDR_APPLIED) == 0x6 << 11 | 1 << 4)
+    block.reset_tx(20)
+    check("clk_tx reset clears the mute", block.registers.read(ADDR_MUTE) == 0 and block.registers.read(ADDR_APPLIED) == 0)
+
+    # muted lanes are zero from the edge after the apply edge, and the unmute resumes the unmuted stream
+    slots = [beat_of([(sample(9000 + 311 * q % 7000, 0x2000 + 1733 * q), sample(15000 - 97 * q % 6000, 0x9000 + 59 * q))]
+                     * CHAINS) for q in range(200)]
+    history = _identity_history(freq=0x0B000000)
+    history += [replace(history[0], edge=101, mute=0x5), replace(history[0], edge=150, mute=0)]
+    lines = run_stream(history, slots, 300)
+    plain = run_stream(history, slots, 300, muted=False)
+    check("mute zeroes lanes 0 and 2 from the edge after it applies",
+          all(line.lanes[0] == line.lanes[2] == 0 for line in lines[102:151]) and lines[101].lanes == plain[101].lanes
+          and lines[102].lanes[1] == plain[102].lanes[1] and lines[102].sending == 0xA
+          and lines[102].enabled == 0xF)
+    check("unmute resumes the unmuted stream at once", lines[151:] == plain[151:] and plain[151].lanes[0] != 0)
+    other = run_stream(history, slots, 300, variant={"mute_restarts": True})
+    check("a restart at the unmute differs", other[151].lanes[0] == 0 and other[151].lanes[1] == lines[151].lanes[1])
+
     # latency: an impulse read at edge r leaves at r + 16 + D
     for delay in (0, 1, 2, 7, 254, 255):
         for at in (40, 41):
