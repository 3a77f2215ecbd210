diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-21 19:41:39.938125835 +0000
+++ b/model/gen_cases.py	2026-12-21 19:41:39.940809950 +0000
@@ -3,12 +3,14 @@
 import os
 import random
 import sys
+from dataclasses import dataclass
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
-from pbg_model import (ADDR_APPLIED, ADDR_BEAM, ADDR_BEAM_APPLIED, ADDR_ENABLE, ADDR_FREQ, ADDR_FREQ_APPLIED,
-                       ADDR_ID, ADDR_START_LEVEL, ADDR_STATUS, ADDR_UNDERFLOW_COUNT, CHAINS, MASK32,
-                       STATUS_RUNNING, STATUS_SUPERSEDED, STATUS_UNDERFLOW, Block, RadioState, beat_of,
-                       coef_address, coefficient_entries, run_stream, sample, state_address)
+from pbg_model import (ADDR_APPLIED, ADDR_BEAM, ADDR_BEAM_APPLIED, ADDR_ENABLE, ADDR_ERROR_INJECT, ADDR_FREQ,
+                       ADDR_FREQ_APPLIED, ADDR_ID, ADDR_START_LEVEL, ADDR_STATUS, ADDR_UNDERFLOW_COUNT, CHAINS,
+                       MASK32, STATUS_PARITY_SHIFT, STATUS_RUNNING, STATUS_SUPERSEDED, STATUS_UNDERFLOW, Block,
+                       RadioState, beat_of, coef_address, coefficient_entries, first_check, parity_checks,
+                       run_stream, sample, state_address)
 
 COMMAND = "python3 model/gen_cases.py"
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
@@ -28,6 +30,11 @@
 RESTART_EDGES = 20
 TAIL = 120
 
+# An access is performed at least this many clk_tx edges after the one before it, because the
+# handshake between them crosses to clk_cfg and back.
+PERFORM_GAP = 10
+EARLIEST = -10 ** 9
+
 OPS = {
     "END": 0x00, "WRITE": 0x01, "READ": 0x02, "READ2": 0x03, "READ_UFC": 0x04, "WAIT_NS": 0x05,
     "WAIT_TX": 0x06, "AT": 0x07, "STROBE": 0x08, "STROBE_NOW": 0x09, "TRAIN": 0x0A, "SEGMENT": 0x0B,
@@ -48,6 +55,18 @@
         return "%032x" % value
 
 
+@dataclass
+class Request:
+    """A parity error request, with the edges within which its write was performed. last is None for a
+    write before the stream was found, and either is set when an ended stream may have taken it."""
+    first: int
+    last: int = None
+    either: bool = False
+
+    def edges(self):
+        return range(max(self.first, -1), max(self.last, -1) + 1)
+
+
 class Segment:
     def __init__(self, command):
         self.command = command
@@ -73,6 +92,10 @@
         self.pre_edge = -10 ** 6
         self.closed = None
         self.last_feed = None
+        self.requests = {}
+        self.carried = [None] * CHAINS
+        self.floor = EARLIEST
+        self.last_first = EARLIEST
 
     def cmd(self, op, a0=0, a1=0, a2=0, a3=0):
         command = Command(op, a0, a1, a2, a3)
@@ -89,11 +112,13 @@
         assert line >= self.cursor, "%s: edge %d is behind the plan (%d)" % (self.name, line, self.cursor)
         self.cmd("AT", a1=line)
         self.cursor = line
+        self.floor = max(self.floor, line)
 
     def wait_tx(self, edges):
         self.cmd("WAIT_TX", a1=edges)
         if self.locked:
             self.cursor += edges
+            self.floor += edges
         else:
             self.pre_edge += edges
 
@@ -101,6 +126,7 @@
         self.cmd("WAIT_NS", a1=ns)
         if self.locked:
             self.cursor += ns
+            self.floor += ns
         else:
             self.pre_edge += ns
 
@@ -114,6 +140,14 @@
                 self.wait_tx(pending + 1 - self.pre_edge)
         self.block.settle(self.now())
 
+    def _window(self):
+        """Edges within which the access issued now is performed, or None before the stream is found."""
+        if not self.locked:
+            return None
+        first = max(self.floor, self.last_first + PERFORM_GAP)
+        self.last_first = first
+        return first, self.cursor + ACCESS_EDGES
+
     def _access(self):
         if self.locked:
             self.cursor += ACCESS_EDGES
@@ -122,14 +156,31 @@
 
     # REGISTER PORT
 
-    def write(self, address, data):
-        self.quiet()
+    def write(self, address, data, wait=True):
+        """wait=False issues the write while loads are outstanding. It is meant for ERROR_INJECT and
+        STATUS, which no load holds, under loads that leave the enables as they are."""
+        if wait:
+            self.quiet()
+        else:
+            assert address & 0xFFFC in (ADDR_ERROR_INJECT, ADDR_STATUS)
+            assert self.block.registers.enable == self.block.registers.applied_enables
+        window = self._window()
+        if address & 0xFFFC == ADDR_STATUS:
+            self.take_requests(chains_of(data >> STATUS_PARITY_SHIFT), window, True, "STATUS write")
+        if address & 0xFFFC == ADDR_ERROR_INJECT:
+            # a write at the edge where the last request clears makes a new request
+            self.take_requests(chains_of(data), window, False, "ERROR_INJECT write")
+            for chain in chains_of(data):
+                if chain not in self.requests:
+                    self.requests[chain] = Request(*window) if window else Request(EARLIEST)
         self.cmd("WRITE", address, data)
         self.block.registers.write(address, data)
         self._access()
 
-    def expected(self, address):
+    def expected(self, address, window=None):
         self.quiet()
+        if address & 0xFFFC in (ADDR_STATUS, ADDR_ERROR_INJECT):
+            self.take_requests(set(range(CHAINS)), window, True, "read of %04x" % address)
         value = self.block.registers.read(address)
         if address & 0xFFFC == ADDR_STATUS:
             value = (value & ~STATUS_RUNNING) | (STATUS_RUNNING if self.running else 0)
@@ -137,7 +188,10 @@
 
     def read(self, address, mask=MASK32, value=None):
         if value is None:
-            value = self.expected(address)
+            self.quiet()
+            value = self.expected(address, self._window())
+        else:
+            self._window()
         self.cmd("READ", address, value, mask)
         self._access()
         return value
@@ -150,6 +204,73 @@
         self.cmd("READ_UFC", ADDR_UNDERFLOW_COUNT, 1 if since_clear else 0)
         self._access()
 
+    # PARITY ERROR REQUESTS
+
+    def checks(self, length):
+        if length // 2 + 1 > len(self.segment.slots):
+            raise ValueError("%s: parity checks up to edge %d need more beats" % (self.name, length))
+        return parity_checks(self.block.history, self.segment.slots, length, self.carried)
+
+    def taken(self, request, edges, carried, event, strict):
+        """True when the check that takes the request surely comes before an event, False when it surely
+        does not, else None. event gives the first and last edge at which the event can fall. It follows
+        the write, and sees the error when the status bit is set before its edge (strict) or at it."""
+        outcomes = set()
+        for write in request.edges():
+            sure = first_check(edges, write + 1)
+            early = EARLIEST if request.either else first_check(sorted(edges + carried), write + 1)
+            start = max(event[0], write + PERFORM_GAP)
+            if sure is not None and sure + 1 + strict <= start:
+                outcomes.add(True)
+            elif early is None or early + 1 + strict > event[1]:
+                outcomes.add(False)
+            else:
+                outcomes.add(None)
+        return outcomes.pop() if len(outcomes) == 1 else None
+
+    def take_requests(self, chains, window, strict, what):
+        """Apply the errors that the requests of chains have surely given before an access within
+        window. The plan must fix the order, since the bench cannot see it."""
+        registers = self.block.registers
+        for chain in list(self.requests):
+            if not (registers.inject >> chain) & 1:
+                del self.requests[chain]
+        chains = sorted(set(chains) & set(self.requests))
+        if not chains:
+            return
+        if window is None:
+            enables = registers.applied_enables
+            streaming = self.segment is not None and self.segment.slots
+            for chain in chains:
+                request = self.requests[chain]
+                if request.either or ((enables >> chain) & 1 and (streaming or self.block.held[chain] is not None)):
+                    raise ValueError("%s: %s races the check that takes chain %d's request" % (self.name, what, chain))
+            return
+        checks = self.checks(window[1] + 8)
+        for chain in chains:
+            outcome = self.taken(self.requests[chain], checks.edges[chain], checks.carried[chain], window, strict)
+            if outcome is None:
+                raise ValueError("%s: %s at edges %d to %d races the check that takes chain %d's request"
+                                 % (self.name, what, window[0], window[1], chain))
+            if outcome:
+                registers.parity_error(chain)
+                del self.requests[chain]
+
+    def stream_ends(self, edge, loose, length):
+        """A clk_bb reset at edge ends the stream within loose edges. A request waits for the next
+        stream unless a check has surely taken it, or may have."""
+        checks = self.checks(length)
+        for chain, request in list(self.requests.items()):
+            if request.last is None:
+                request.last = edge
+            outcome = self.taken(request, checks.edges[chain], checks.carried[chain], (edge, edge + loose), False)
+            if outcome:
+                self.block.registers.parity_error(chain)
+                del self.requests[chain]
+            else:
+                self.requests[chain] = Request(EARLIEST, EARLIEST, request.either or outcome is None)
+        self.block.held = checks.held
+
     def state(self, index, states):
         for chain, entry in enumerate(states):
             self.write(state_address(chain, index), entry.word())
@@ -192,6 +313,7 @@
         self.cmd("STROBE", a1=line, a2=index)
         self.block.strobe(line, index)
         self.cursor = line - 1
+        self.floor = max(self.floor, line - 1)
         return line
 
     def train(self, line, spacing, count, first, step, mask):
@@ -233,8 +355,9 @@
         assert self.segment is None
         self.segment = Segment(self.cmd("SEGMENT"))
 
-    def lock(self, provisional=800):
-        """The bench finds r0 here. Everything applied so far counts as applied before the stream."""
+    def lock(self, provisional=800, late=0):
+        """The bench finds r0 here and waits for the edge late edges after the first lane word. Everything
+        applied so far counts as applied before the stream."""
         self.quiet()
         self.block.collapse(-1000)
         segment = self.segment
@@ -243,8 +366,15 @@
         segment.first = first
         self.locked = True
         self.running = True
-        self.cursor = first + 2
+        self.cursor = first + 2 + late
         self.cmd("AT", a1=self.cursor)
+        self.floor = self.cursor
+        self.last_first = EARLIEST
+        self.carried = list(self.block.held)
+        self.block.held = [None] * CHAINS
+        for request in self.requests.values():
+            if request.last is None:
+                request.last = self.cursor
 
     def _slots(self, length):
         count = (length + 1) // 2 + 1
@@ -292,6 +422,8 @@
         if self.segment is not None and domain != "cfg":
             self.quiet()
             self.at(self.cursor)
+            if domain == "bb":
+                self.stream_ends(self.cursor, loose, self.cursor + loose + 8)
             self.end_stream(self.cursor + loose + 8)
         start, end = self.add_beats(beats) if beats else (NO_FEED, 0)
         command = self.cmd("RESET", DOMAINS[domain], width, start, end)
@@ -299,8 +431,10 @@
             self.last_feed = (command, "a3")
         if domain == "tx":
             self.block.reset_tx(self.pre_edge)
+            self.requests = {}
         if self.locked:
             self.cursor += width
+            self.floor += width
         else:
             self.pre_edge += width
 
@@ -375,6 +509,10 @@
         return {self.name + ".cmd.hex": commands, self.name + ".beats.hex": beats, self.name + ".lanes.hex": lanes}
 
 
+def chains_of(mask):
+    return {chain for chain in range(CHAINS) if (mask >> chain) & 1}
+
+
 # DATA
 
 IDENTITY = ([32767, 0, 0, 0], [16384, 16384, 0, 0])
@@ -428,6 +566,11 @@
     return beats
 
 
+def level_beats(rng, level, count):
+    return [beat_of([(sample(level, rng.getrandbits(17)), sample(level, rng.getrandbits(17)))] * CHAINS)
+            for _ in range(count)]
+
+
 def zero_beats(count, phase=0):
     return [beat_of([(sample(0, phase), sample(0, phase))] * CHAINS) for _ in range(count)]
 
@@ -614,7 +757,7 @@
     s.pending(0xF, 0x06000000, beams(rng))
     s.strobe_now(3)
     s.begin_stream()
-    s.feed(random_beats(rng, 1400))
+    s.feed(random_beats(rng, 1800))
     s.lock()
 
     s.write(ADDR_ENABLE, 0xB)
@@ -632,6 +775,16 @@
     s.at(s.cursor + 300)
     s.strobe(3)
     s.at(s.cursor + 300)
+
+    # every chain disabled while the stream runs, whose slots go on reading beats
+    s.write(ADDR_ENABLE, 0x0)
+    s.strobe(7)
+    s.quiet()
+    s.read(ADDR_APPLIED)
+    s.at(s.cursor + 200)
+    s.write(ADDR_ENABLE, 0xF)
+    s.strobe(3)
+    s.at(s.cursor + 300)
     s.finish()
     return s
 
@@ -880,6 +1033,18 @@
     s.strobe(21)
     s.at(s.cursor + 500)
 
+    # tap sum just below an output step
+    # With a steady envelope of 6007 the phase 0 sum is 4 below a multiple of 2^15 and bit 2 of the
+    # low half of tap 0's product is clear, so a sum raised by that bit shows within four lane words.
+    s.reset("bb", 20)
+    s.fraction(6, [10886, -3860, 0, 0], [16384, 16384, 0, 0])
+    s.state(24, [RadioState(0, 6, 0)] * CHAINS)
+    s.strobe_now(24)
+    s.begin_stream()
+    s.feed(level_beats(rng, 6007, 420))
+    s.lock()
+    s.at(s.cursor + 300)
+
     # equal settings from the start of a stream give equal lanes, and one beat starts it
     s.reset("bb", 20)
     s.read(ADDR_STATUS, mask=STATUS_RUNNING)
@@ -1018,8 +1183,166 @@
     return s
 
 
+def run_parity_inject():
+    s = Scenario("parity_inject", 12)
+    rng = s.rng
+    fractions = [1, 2]
+    states = {1: states_for(rng, fractions, (0, 12)), 2: states_for(rng, fractions, (0, 12))}
+    freq = 0x0B000000
+    s.cmd("ZERO", a1=1)
+
+    # requests wait while no chain is enabled, and zeros leave them
+    s.read(ADDR_ERROR_INJECT)
+    s.write(ADDR_ERROR_INJECT, 0x5)
+    s.read(ADDR_ERROR_INJECT)
+    s.write(ADDR_ERROR_INJECT, 0xFFFFFFF0)
+    s.read(ADDR_ERROR_INJECT)
+    s.read(ADDR_STATUS)
+
+    # a clk_tx reset drops them, and a request in the first cycle after it waits for a stream
+    s.reset("tx", 30)
+    s.write(ADDR_ERROR_INJECT, 0x2)
+    s.read(ADDR_ERROR_INJECT)
+    setup(s, fractions, states)
+    s.pending(0xF, freq, beams(rng))
+    s.strobe_now(1)
+    s.read(ADDR_ERROR_INJECT)
+    s.read(ADDR_STATUS)
+
+    # the first beats of the stream take it, and a STATUS write of other bits leaves the error
+    s.begin_stream()
+    s.feed(random_beats(rng, 3400))
+    s.lock()
+    s.read(ADDR_STATUS)
+    s.read(ADDR_ERROR_INJECT)
+    s.write(ADDR_STATUS, STATUS_SUPERSEDED | STATUS_UNDERFLOW)
+    s.read(ADDR_STATUS)
+    s.write(ADDR_STATUS, 0x2 << STATUS_PARITY_SHIFT)
+    s.read(ADDR_STATUS)
+
+    # each chain alone, then all four
+    for mask in (0x1, 0x2, 0x4, 0x8, 0xF):
+        s.write(ADDR_ERROR_INJECT, mask)
+        s.read(ADDR_STATUS)
+        s.read(ADDR_ERROR_INJECT)
+        s.write(ADDR_STATUS, mask << STATUS_PARITY_SHIFT)
+        s.read(ADDR_STATUS)
+
+    # a request while a load reads, which the load does not hold
+    s.strobe(2)
+    s.write(ADDR_ERROR_INJECT, 0x6, wait=False)
+    s.read(ADDR_STATUS)
+    s.read(ADDR_ERROR_INJECT)
+    s.write(ADDR_STATUS, 0x6 << STATUS_PARITY_SHIFT)
+
+    # chain 2 disabled: its request waits through a second write, a STATUS clear and a clk_cfg reset,
+    # and a request of chain 3 in the first cycle after that reset is taken at once
+    s.write(ADDR_ENABLE, 0xB)
+    s.strobe(1)
+    s.write(ADDR_ERROR_INJECT, 0x4)
+    s.read(ADDR_ERROR_INJECT)
+    s.write(ADDR_ERROR_INJECT, 0x4)
+    s.write(ADDR_STATUS, 0x4 << STATUS_PARITY_SHIFT)
+    s.read(ADDR_STATUS)
+    s.reset("cfg", 30)
+    s.write(ADDR_ERROR_INJECT, 0x8)
+    s.read(ADDR_ERROR_INJECT)
+    s.read(ADDR_STATUS)
+    s.write(ADDR_STATUS, 0x8 << STATUS_PARITY_SHIFT)
+
+    # the enable lets chain 2 check the beat it read before its clock stopped, which takes the request.
+    # The reads wait a few edges after the load so that they cannot meet that check.
+    s.write(ADDR_ENABLE, 0xF)
+    s.strobe(1)
+    s.quiet()
+    s.at(s.cursor + 10)
+    s.read(ADDR_STATUS)
+    s.read(ADDR_ERROR_INJECT)
+    s.write(ADDR_STATUS, 0x4 << STATUS_PARITY_SHIFT)
+    s.at(s.cursor + 100)
+    s.read(ADDR_STATUS)
+
+    # chain 3 disabled with its request waiting when a clk_bb reset ends the stream
+    s.write(ADDR_ENABLE, 0x7)
+    s.strobe(1)
+    s.write(ADDR_ERROR_INJECT, 0x8)
+    s.reset("bb", 20)
+
+    # no stream: a request of chain 0 waits too, also through a second clk_bb reset
+    s.write(ADDR_ERROR_INJECT, 0x1)
+    s.read(ADDR_ERROR_INJECT)
+    s.reset("bb", 20)
+    s.read(ADDR_ERROR_INJECT)
+    s.read(ADDR_STATUS)
+
+    # a request of chain 1 in the first cycle after a clk_bb reset; the new stream takes chains 0 and 1
+    beats = random_beats(rng, 900)
+    s.reset("bb", 20, beats)
+    s.begin_stream()
+    s.segment.slots.extend(beats)
+    s.write(ADDR_ERROR_INJECT, 0x2)
+    s.lock(late=ACCESS_EDGES)
+    s.read(ADDR_STATUS)
+    s.read(ADDR_ERROR_INJECT)
+
+    # chain 3 enabled again takes its request, with a beat of either stream
+    s.write(ADDR_ENABLE, 0xF)
+    s.strobe(1)
+    s.quiet()
+    s.at(s.cursor + 10)
+    s.read(ADDR_STATUS)
+    s.read(ADDR_ERROR_INJECT)
+    s.write(ADDR_STATUS, 0xB << STATUS_PARITY_SHIFT)
+    s.read(ADDR_STATUS)
+
+    # a clk_tx reset drops the waiting request of a disabled chain, and no error follows
+    s.write(ADDR_ENABLE, 0xE)
+    s.strobe(1)
+    s.write(ADDR_ERROR_INJECT, 0x1)
+    s.read(ADDR_ERROR_INJECT)
+    beats = random_beats(rng, 500)
+    s.reset("tx", 30, beats)
+    s.read(ADDR_ERROR_INJECT)
+    s.pending(0xF, freq, beams(rng))
+    s.begin_stream()
+    s.segment.slots.extend(beats)
+    s.strobe_now(2)
+    s.lock()
+    s.at(s.cursor + 100)
+    s.read(ADDR_STATUS)
+    s.read(ADDR_ERROR_INJECT)
+    s.at(s.cursor + 100)
+
+    # chain 2 disabled, then the FIFO runs dry; with no beat to read, the enable checks the beat held
+    # over the disable, which takes a request written in between
+    s.write(ADDR_ENABLE, 0xB)
+    s.strobe(1)
+    s.quiet()
+    s.at(max(s.cursor, 2 * len(s.segment.slots) + 60))
+    s.write(ADDR_ERROR_INJECT, 0x4)
+    dry_slots(s)
+    s.read(ADDR_ERROR_INJECT)
+    s.write(ADDR_ENABLE, 0xF)
+    s.strobe(1)
+    s.quiet()
+    s.at(s.cursor + 10)
+    dry_slots(s)
+    s.read(ADDR_STATUS, mask=0xF << STATUS_PARITY_SHIFT)
+    dry_slots(s)
+    s.read(ADDR_ERROR_INJECT)
+    dry_slots(s, TAIL - ACCESS_EDGES - 8)
+    s.finish()
+    return s
+
+
+def dry_slots(s, edges=0):
+    """Empty slots after the last beat, up to the checks of an access issued now."""
+    needed = (s.cursor + ACCESS_EDGES + 8 + edges) // 2 + 1
+    s.segment.slots.extend([None] * max(0, needed - len(s.segment.slots)))
+
+
 RUNS = [run_workload, run_resets, run_poweron, run_enable_late, run_strobes, run_delay_raise, run_reset_access,
-        run_fifo, run_extremes, run_limiter, run_registers]
+        run_fifo, run_extremes, run_limiter, run_registers, run_parity_inject]
 
 
 def main():
@@ -1041,7 +1364,7 @@
                 os.makedirs(CASES, exist_ok=True)
                 with open(path, "w") as handle:
                     handle.write(text)
-        print("%-12s %4d commands %5d beats %6d lane words" % (scenario.name, len(scenario.commands),
+        print("%-13s %4d commands %5d beats %6d lane words" % (scenario.name, len(scenario.commands),
                                                                len(scenario.beats), len(scenario.lines)))
     if stale:
         print("out of date:", " ".join(stale))
diff -ruN a/model/pbg_model.py b/model/pbg_model.py
--- a/model/pbg_model.py	2026-12-21 19:41:39.938214257 +0000
+++ b/model/pbg_model.py	2026-12-21 19:41:39.940732651 +0000
@@ -1,5 +1,6 @@
 #!/usr/bin/env python3
 import argparse
+import bisect
 import sys
 from dataclasses import dataclass
 
@@ -21,12 +22,14 @@
 ADDR_STATUS = 0x0028
 ADDR_UNDERFLOW_COUNT = 0x002C
 ADDR_BEAM_APPLIED = 0x0030
+ADDR_ERROR_INJECT = 0x0040
 ADDR_STATE = 0x1000
 ADDR_COEF = 0x2000
 
 STATUS_SUPERSEDED = 1 << 0
 STATUS_UNDERFLOW = 1 << 1
 STATUS_PARITY = 0xF << 2
+STATUS_PARITY_SHIFT = 2
 STATUS_RUNNING = 1 << 8
 
 # LOAD TIMING
@@ -167,6 +170,12 @@
         self.status = 0
         self.running = 0
         self.underflow_count = 0
+        self.inject = 0
+
+    def parity_error(self, chain):
+        """A chain's check flags a bad beat: the status bit sets and the chain's request clears."""
+        self.status |= 1 << (STATUS_PARITY_SHIFT + chain)
+        self.inject &= ~(1 << chain)
 
     def read(self, address):
         address &= 0xFFFC
@@ -190,6 +199,8 @@
             return self.underflow_count
         if ADDR_BEAM_APPLIED <= address < ADDR_BEAM_APPLIED + 16:
             return self.beam_applied[(address - ADDR_BEAM_APPLIED) // 4]
+        if address == ADDR_ERROR_INJECT:
+            return self.inject
         if ADDR_STATE <= address < ADDR_STATE + 0x400:
             value = self.tables[(address - ADDR_STATE) >> 8][(address & 0xFF) >> 2]
             if value is None:
@@ -217,6 +228,8 @@
             self.status &= ~data & (STATUS_SUPERSEDED | STATUS_UNDERFLOW | STATUS_PARITY)
         elif address == ADDR_UNDERFLOW_COUNT:
             self.underflow_count = 0
+        elif address == ADDR_ERROR_INJECT:
+            self.inject |= data & 0xF
         elif ADDR_STATE <= address < ADDR_STATE + 0x400:
             self.tables[(address - ADDR_STATE) >> 8][(address & 0xFF) >> 2] = data & 0x0FFFFFFF
         elif ADDR_COEF <= address < ADDR_COEF + 0x400:
@@ -238,12 +251,14 @@
         self.loads = []
         self.history = [reset_apply(-10 ** 9)]
         self.settled = -10 ** 9
+        self.held = [None] * CHAINS   # per chain, clock edges seen by an unchecked beat of an ended stream
 
     def reset_tx(self, edge):
         self.registers.reset_tx()
         self.loads = []
         self.history = [reset_apply(edge)]
         self.settled = edge
+        self.held = [None] * CHAINS
 
     def strobe(self, edge, index):
         busy = [load for load in self.loads if not load.superseded and load.last_read >= edge]
@@ -479,6 +494,53 @@
     return lines
 
 
+@dataclass
+class Checks:
+    """Parity checks of one stream, per chain, as edges from r0."""
+    edges: list
+    carried: list
+    held: list
+
+
+def parity_checks(history, slots, length, held=None):
+    """Edges at which each chain checks a FIFO beat, edge 0 being r0 of the stream.
+
+    A chain reads a beat at a slot edge where its clock runs and checks it at the second edge of its
+    clock after that, so a beat read just before the clock stops is checked just after it starts again.
+    held gives, per chain, the clock edges already seen by a beat of the last stream that was still
+    unchecked when that stream ended with the chain disabled. Whether such a beat is checked after the
+    flush is left open, so its check goes to carried and not to edges. Checks.held gives the same for
+    the end of this stream.
+    """
+    timeline = Timeline(history)
+    held = held or [None] * CHAINS
+    masks = []
+    for edge in range(length):
+        masks.append(timeline.at_or_before(edge - 1).enables)
+    checks = Checks([[] for _ in range(CHAINS)], [[] for _ in range(CHAINS)], [None] * CHAINS)
+    for chain in range(CHAINS):
+        waiting = [[None, held[chain]]] if held[chain] is not None else []
+        for edge in range(length):
+            if not (masks[edge] >> chain) & 1:
+                continue
+            for beat in waiting:
+                beat[1] += 1
+            while waiting and waiting[0][1] == 2:
+                read = waiting.pop(0)[0]
+                (checks.carried if read is None else checks.edges)[chain].append(edge)
+            if edge % 2 == 0 and edge // 2 < len(slots) and slots[edge // 2] is not None:
+                waiting.append([edge, 0])
+        if waiting and length and not (masks[-1] >> chain) & 1:
+            checks.held[chain] = waiting[0][1]
+    return checks
+
+
+def first_check(edges, edge):
+    """First of the sorted edges at or after edge, or None."""
+    index = bisect.bisect_left(edges, edge)
+    return edges[index] if index < len(edges) else None
+
+
 def modulator_state(samples_x):
     """Run the modulator alone over a list of (x0, x1); returns bits and the final state."""
     e1 = e2 = 0
@@ -503,6 +565,11 @@
                   [coefficients] * CHAINS)]
 
 
+def _enables_at(edge, enables):
+    first = _identity_history()[0]
+    return Apply(edge, enables, first.delay, first.fraction, first.fine, first.beam, first.freq, 0, first.coefficients)
+
+
 def _impulse_slots(count, at, envelope=16000, phase=0x10000):
     slots = [beat_of([(0, 0)] * CHAINS) for _ in range(count)]
     word = sample(envelope, phase)
@@ -563,7 +630,21 @@
     registers.write(coef_address(9, 1), 0x22222222)
     check("COEF_HI writes the staged word", registers.read(coef_address(9, 0)) == 0x11111111
           and registers.read(coef_address(9, 1)) == 0x22222222 and registers.coef[3] is None)
-    check("unmapped reads zero", registers.read(0x0040) == 0 and registers.read(0x3000) == 0)
+    check("unmapped reads zero", registers.read(0x0044) == 0 and registers.read(0x3000) == 0)
+
+    # parity error injection: write 1 to set, read back while waiting, cleared by the error and by reset
+    registers = Registers()
+    registers.write(ADDR_ERROR_INJECT, 0x5)
+    registers.write(ADDR_ERROR_INJECT, 0xFFFFFFF0)
+    check("ERROR_INJECT sets on 1 and keeps on 0", registers.read(ADDR_ERROR_INJECT) == 0x5)
+    registers.parity_error(2)
+    check("error clears the request and sets STATUS.parity",
+          registers.read(ADDR_ERROR_INJECT) == 0x1 and registers.read(ADDR_STATUS) == 1 << 4)
+    registers.write(ADDR_STATUS, 0x3)
+    check("other STATUS bits leave the parity bit", registers.read(ADDR_STATUS) == 1 << 4)
+    registers.write(ADDR_STATUS, 1 << 4)
+    registers.reset_tx()
+    check("clk_tx reset drops the request", registers.read(ADDR_ERROR_INJECT) == 0 and registers.read(ADDR_STATUS) == 0)
 
     # latency: an impulse read at edge r leaves at r + 16 + D
     for delay in (0, 1, 2, 7, 254, 255):
@@ -600,6 +681,29 @@
     lines = run_stream(_identity_history(), slots, 280)
     check("underflow counted per empty slot", lines[-1].underflows == 140 - 50 and lines[-1].consumed == 50)
 
+    # parity checks: two edges after the read while enabled, zero pairs never
+    slots = [beat_of([(1, 2)] * CHAINS)] * 40
+    slots[5] = None
+    checks = parity_checks(_identity_history(), slots, 60)
+    check("beats checked two edges after their read", checks.edges[0] == [2 * q + 2 for q in range(29) if q != 5])
+
+    # chain 1 stopped right after the read at edge 20 (apply edge 20) and one edge after that at 24 (apply 25)
+    for off, taken in ((20, 33), (25, 32)):
+        history = _identity_history() + [_enables_at(off, 0xD), _enables_at(31, 0xF)]
+        edges = parity_checks(history, slots, 60).edges[1]
+        before = [edge for edge in edges if edge <= off]
+        after = [edge for edge in edges if edge > off]
+        check("beat read before the stop at %d is checked at %d" % (off, taken),
+              before[-1] == off - off % 2 and after[:2] == [taken, 34])
+
+    # a beat left unchecked by an ended stream is only possibly checked in the next
+    checks = parity_checks(_identity_history() + [_enables_at(25, 0xD)], slots, 40)
+    check("stream ends with an unchecked beat of a disabled chain", checks.held == [None, 1, None, None])
+    history = _identity_history(enables=0xD) + [_enables_at(11, 0xF)]
+    carried = parity_checks(history, slots, 40, held=checks.held)
+    check("beat of the last stream is checked apart after the enable",
+          carried.carried[1] == [12] and carried.edges[1][0] == 14 and carried.held == [None] * CHAINS)
+
     passed = sum(ok for _, ok in results)
     print("%d passed, %d failed" % (passed, len(results) - passed))
     return passed == len(results)
