Verification
============

The block is checked against a bit-exact Python model of interface.rst (model/pbg_model.py). The model checks
itself on 67 cases, and model/gen_cases.py drives it to write the stimulus and the expected lane words of every bench
run into tests/cases. The generator's ``--check`` option fails when the committed vectors differ from what the model
gives now.

The bench ``pbg_tb`` instantiates the block as it stands and replays a run's commands: register accesses, strobes,
resets, clock stops and the ingress feed at full rate under ``in_ready``. It sees only the ports, since sign-off runs
the same bench on the netlists. The stream start depends on the pointer crossings, so the bench finds it from the
first nonzero lane word and then compares every lane word of every chain cycle by cycle. It also checks every
``in_ready`` sample against the FIFO fill bounds and the reset rules, and ``cfg_ack`` and ``cfg_rdata`` on every
access.

The probe build (``make probe``) runs the same eleven runs on the RTL with tb/pbg_probe.sv bound inside the block. It
takes the reference edge from the FIFO read enables at the macros: every read must fall on the model's read edge in
the frame where the lane words matched, so every lane word leaves exactly 16 or 17 cycles plus the programmed delay
after its read. It also checks that a disabled chain's gated clock passes no edge unless the reset forcing or
``scan_en`` holds the gate open, and that the common gate passes none while the specification calls it idle.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``test=workload``
     - all four chains streaming with three radio-state loads; ``FIGURE lane_gbps`` from the lane words that matched
       over 3181 edges, and a failure below 128 Gb/s, on too few accepted beats or a nonzero UNDERFLOW_COUNT
   * - ``test=resets``
     - each reset alone in mid-traffic, and a strobe, a beat and a register request in the first cycle after each
       reset ends; clk_tx stopped for 249 ns with ``rst_tx_n`` low while beats and a register write are offered,
       and a write stopped 0 to 6 clk_tx edges after its request, so that one trial stops with the request
       synchronized but not captured, each performed once after the reset or, if acknowledged earlier, undone by
       it (R15)
   * - ``test=poweron``
     - power-on with all chains disabled, lanes zero, the FIFO holding exactly 64 beats (R4)
   * - ``test=enable_late``
     - loads while chain 2 is disabled, then its enable; all four chains against the model (R5)
   * - ``test=strobes``
     - single strobes at both slot parities, pairs 1 to 12 edges apart, a train at spacing 7 and strobe triples
       near the supersede boundary (R6, R12, S3, F4)
   * - ``test=delay_raise``
     - the delay raised from 0 to 255 right after reset and right after an enable (R9)
   * - ``test=reset_access``
     - clk_tx reset 3 ns and 25 ns into a read and a write, a table write that survives, a request in the first
       clk_cfg cycle after (R10, S5); a write and a read withdrawn by a clk_cfg reset at eight offsets while the
       port changes, each performed with its own values or dropped
   * - ``test=fifo``
     - a raised start level, gaps in ``in_valid``, underflow with its count, and the resumed stream
   * - ``test=extremes``
     - coarse delay 0 and 255 with fine shift 0 and 31, START_LEVEL 0, and equal latency across chains
   * - ``test=limiter``
     - burst, long zero envelope, burst (S2); FIR clamps; fraction and fine shift together (S1)
   * - ``test=registers``
     - reset values, field widths, address bits 1:0, read-only and unmapped addresses, COEF staging, W1C, count clear

The memory models make read data unknown after every edge that is not a read, and a changed word in a two-state
simulator (R13), so every run also checks that no path uses stale read data.

The generator also checks that each case it writes would fail with the fault it targets: shifting an apply edge by
one, removing or narrowing the modulator limiter, or gating before the fine shift all change the expected lanes.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - script
     - make target
   * - scan shift through all 32 chains of a netlist, against the chain list
     - scripts/scan_shift.py, tb/pbg_scan_tb.sv
     - ``scan-shift``
   * - no output but ``scan_out`` unknown after reset, four-state, on RTL and netlists
     - tb/pbg_xcheck_tb.sv
     - ``xcheck``
   * - SLVT share of cells
     - scripts/slvt_share.py
     - ``slvt``
   * - clock insertion and skew, gate arrivals, lane window, gated share, gate enables
     - scripts/clock_targets.tcl
     - ``clock-targets``
   * - floorplan and scan targets of the placed design
     - scripts/check_floorplan.py
     - ``floorplan-check``
   * - the hand-off LEF's L outline, empty notch and pin order
     - scripts/check_lef.py
     - ``lef-check``
   * - latency from the FIFO reads, regional gates closed while disabled or idle, on the RTL
     - tb/pbg_probe.sv with the bench
     - ``probe``
   * - no memory enable active while ``scan_en`` is 1, at every macro port of a netlist
     - tb/pbg_scan_tb.sv
     - ``scan-shift``
   * - the plain constraints of each mode give sign-off's worst setup and hold slack at SS and FF
     - scripts/view_timing.tcl, scripts/views_compare.tcl
     - ``views-compare``

``make signoff`` runs every one of them on the final views after the sign-off run, except the probe build, which
runs on the RTL in CI. Sign-off plants a fault for each of them in a copy of the project (``[[fault]]`` in signoff/pbg.toml, files in
tests/faults) and fails unless the check then fails with its message. The clock-targets fault takes minutes at two
corners, so it is planted only at a release.

.. list-table::
   :header-rows: 1

   * - fault
     - caught by
   * - a flop of chain 0 bypassed in the final netlist
     - ``scan-shift``
   * - the input of a lane port buffer left open
     - ``xcheck``
   * - RVT cells renamed to SLVT up to a 30% share
     - ``slvt``
   * - a multicycle on a gate enable
     - ``clock-targets`` (release only)
   * - a delay macro turned and a lane pin on the west edge
     - ``floorplan-check``
   * - a narrowed notch, an obstruction in it and two lane pins swapped in the LEF
     - ``lef-check``
   * - a memory enable held active in shift
     - ``scan-shift``
   * - the modulator limiter removed, carrier gating before the fine shift, an apply edge one cycle late
     - the bench (S1, S2, R12)
   * - ``in_ready`` throttled, the held access reloaded while the request is out, ``in_ready`` held low by the
       synchronous clk_tx reset only, register accesses gated by the synchronous clk_tx reset only
     - the bench (``test=workload``, ``test=reset_access``, ``test=resets``)
   * - a stream one slot late, chain 3's gate enable stuck at 1, chain 1's gate enable held by its reset term
     - ``probe`` (the bench passes all three)

The plain-constraint comparison has no sign-off fault. It was seen to fail on a plain file with 7 ps of hold
uncertainty (views-1), and on the closure layout with a fixed 0.5 ps allowance for port paths (signoff-4).

Release 1.1
-----------

The parity error injection ECO has its own sign-off configuration (signoff/pbg_parity_inject.toml), whose design
description (eco/parity_inject/design.json) names the patched copy of the RTL and the bench in the build folder.
The top-level bench source needed no change: the patched model writes the vectors of every run, and the
description adds the run ``test=parity_inject``, so the ECO's bench has twelve runs. The ECO's bench patch adds
only the unit bench described below. The patched model checks itself on 53 cases.
Three runs write other vectors for 1.1 than for 1.0. ``test=registers`` writes 0xDEADBEEF to 0x0040, which now
leaves four requests waiting (P5). ``test=enable_late`` adds a phase with all four chains disabled for 200 edges
while the stream runs, and ``test=extremes`` a stream with a steady envelope that puts chain 0's FIR sum four
below a multiple of 2^15, so that a low product bit reaches the modulator. Both came from mutants of review draws
(below).

``test=parity_inject`` covers the cases of the specification's injection table that the ports can show, and checks
STATUS, the read-back of ERROR_INJECT and every lane word against the model:

- the reset value, write 1 to set, write 0 and bits 31:4 ignored, read-back of waiting requests
- a request written in the first cycle after each reset ends (``rst_tx_n``, ``rst_bb_n``, ``rst_cfg_n``), with
  no chain enabled, with all four enabled and no stream, and with a stream running
- each chain alone and all four at once, with the error cleared by a STATUS write and a STATUS write of other bits
  leaving it
- a request written while a load reads, which the load does not hold
- a request that waits while its chain is disabled, through a second write, a STATUS clear and a ``rst_cfg_n``, and
  is taken once after the enable
- ``rst_bb_n`` while a request waits, with and without a chain disabled; ``rst_tx_n`` dropping a waiting request
- a request for a chain that was disabled with a beat in its read register and is enabled again after the FIFO
  has run dry, which that held beat must take

The model works out the window of edges in which each access can be performed (at least ten clk_tx edges after
the one before) and refuses a plan whose outcome would depend on the order of an access and the check that takes
a request, since the bench cannot see that order.

Each kind of check of the run was seen to fail on a wrong version of the patched RTL. These are sign-off faults of
the ECO's configuration (eco/parity_inject/faults):

.. list-table::
   :header-rows: 1

   * - fault
     - first failure in ``test=parity_inject``
   * - chain 2 never sees its request
     - STATUS read 0x100 where 0x110 is expected
   * - the error does not clear the request
     - ERROR_INJECT read 0x2 where 0 is expected
   * - the injected beat is corrupted instead of flagged, so its lane words change
     - a lane 1 word after the stream start
   * - a request dropped while its chain is disabled
     - ERROR_INJECT read 0 where 0x5 is expected (``test=registers`` fails as well)
   * - a zero pair takes a request
     - ERROR_INJECT read 0 where 0x2 is expected (``test=registers`` fails as well)
   * - ERROR_INJECT without reset
     - an unknown read-back after power-on, and a request that ``rst_tx_n`` does not drop

The unit bench ``pbg_inject_unit_tb`` (added by the ECO's patch as tb/pbg_inject_unit_tb.sv, ``make eco-unit``)
drives the patched register file and four beat checks directly, on gated chain clocks of its own, and places every
access on a chosen edge, checking that the access is performed there. It checks the collisions that the ports
cannot show: a STATUS clear at the edge where an injected or a real error sets the bit, an ERROR_INJECT write at the
edge where a request clears and at the edge of the check that takes it, writes of 0, two checks at consecutive
edges after a re-enable, a flag held high while a chain's clock is stopped, and a reset mid-traffic. Four faults of
the ECO's configuration show it failing (the clear winning over the error, the request clear winning over a new
write, a second consecutive check taking the request, and the held flag counted at every edge as in 1.0). It runs
in CI and in ``make signoff``. The reset of ``chain_clocked_q`` cannot be seen there either, since the chain's flags
reset with it.

The probe build of 1.0 runs the twelve runs of 1.1 on the patched RTL (``make eco-probe``, in CI).

``make signoff`` runs every own check of 1.0 on the ECO layout as well: the floorplan check on the routed DEF, scan
shift through all 32 chains with the new flops, the four-state reset check on the patched RTL and both netlists,
the SLVT share, the clock targets, and, on the views of 1.1, the LEF check and the plain-constraint comparison.

Sign-off's mutation check on the patched RTL catches 29 of 30 mutants over all modules and 17 of 20 in control
logic. Its survivors are those of 1.0 (the two gate enables, the loader slot choice and the FIFO address load
below); none lies in the parity or injection path, where the draw placed one mutant (the check flag's reset
value, caught). Two more draws were run for review (``--seed 2`` and ``--seed 3``). The first missed the bar over all modules (25
of 30). Their survivors were worked through, and three of them now fail the bench with the new cases, after which
the seed 2 draw catches 27 of 30 and 19 of 20:

.. list-table::
   :header-rows: 1

   * - survivor (draw)
     - status
   * - a low product bit of chain 0's FIR stuck at 1 (seed 2)
     - caught by ``test=extremes`` (lane 0 word 19 after the stream start)
   * - the read control's busy term left out of the shared clock's enable (seed 2)
     - caught by ``test=enable_late`` (``in_ready`` low with at most 63 beats in the FIFO)
   * - chain 2's gate enable with the reset term inverted (seed 2)
     - caught by ``test=parity_inject``: the chain's clock ran while it was disabled, so the beat that it held is
       gone and the request waits
   * - a bit of chain 3's phase read register inverted (seed 2)
     - the inversion applies on the hold path as well, so the bit is right again before the sample is used, and a
       history restart blanks what is left after a clock stop
   * - the read control's decision ignoring the clk_tx reset (seed 2, two mutants)
     - it acts only at the first edge of a reset, where every flop it feeds is reset except the FIFO read address,
       which is loaded again before any read
   * - chain 0's FIFO read enable stuck at 1 (seed 2)
     - the extra reads refill the read register only at edges whose data nothing uses
   * - the FIFO address loaded on the opposite edges (seed 3)
     - the read pointer moves only at the decision edges, so every read edge sees the same address
   * - the clk_cfg reset not reaching the port flops (seed 3)
     - visible only with ``cfg_req`` held high into ``rst_cfg_n``, which would raise ``cfg_ack`` in reset; the
       bench lowers ``cfg_req`` with the reset, and catching it needs a bench change. The bench is locked, so it
       stays a listed miss in 1.1 and 1.2

Not covered for 1.1:

- A real parity error still cannot be made at the ports, so the two rows of the injection table that pair an
  injected error with a real one are not exercised.
- Collisions at one edge (a STATUS clear at the edge where the error sets the bit, an ERROR_INJECT write at the edge
  where a request clears) cannot be seen at the ports, since the edge at which an access is performed is not
  visible there. A design where the clear wins behaves at the ports exactly as a correct one whose write lands one
  edge earlier, so such a fault passes the bench. The unit bench below covers them, but only on the two changed
  modules with their inputs driven directly, not in the block.
- Whether a waiting request was taken by a beat held over a disable or by the next beat, and the exact edge of the
  error, are not checked, since reads come tens of edges later. Both paths run.
- The bench does no scan shift, so scan clearing ERROR_INJECT is not covered by a run; the scan shift check moves
  data through the new flops.

Release 1.2
-----------

The compact derivative has the RTL, bench and vectors of 1.1. Its design description (design_compact.json) names
the same patched copy and the same twelve runs, so its bench, coverage and mutants in sign-off are those of the
patched copy, run again on the derivative's own synthesized and final netlists (run signoff-7):

- twelve bench runs on the RTL, and each of them on the synthesized and the final netlist from four starting
  states (gatesim), all passing
- line and branch coverage 100% (524 lines, 220 branches)
- 29 of 30 mutants caught over all modules and 17 of 20 in control logic, with the survivors of 1.1's draw (the
  two gate enables that the probe build catches, the loader slot choice and the FIFO read address)
- the final netlist equal to the synthesized one in sign-off, and the placed netlist proved equal to the patched
  RTL by the equivalence checker (``make compact-equivalence``, also in CI)

The own checks that are special to the derivative were each seen to fail once on a planted bad input, as
sign-off faults of signoff/pbg_compact.toml:

.. list-table::
   :header-rows: 1

   * - fault
     - what it plants
     - what fails
   * - compact_region_dense
     - chain 0's region boxes halved in height
     - the floorplan check's density of region chain0 (100.88% at the start)
   * - compact_chain_cell_outside
     - one chain 0 inverter moved onto a chain 1 cell's place
     - the floorplan check's share of chain 0 cells inside their region
   * - compact_pad_missing
     - one north-arm VSS pad left out of the pad table
     - the floorplan check's pad count per rail and arm, and its match with the sign-off's sources
   * - compact_island_moved
     - the northwest spare island moved 30 um south
     - the floorplan check's spare reach (27.5 um)
   * - compact_slvt_spares
     - the spare cells renamed so that they no longer read as spares
     - the SLVT script's spare count

``make compact-bumps-check`` was seen to fail once by hand on a committed feed point moved by 10 nm. The routed
repair stage is no check, and its report gives the slew misses before and after each round.

Release 1.3
-----------

The transmit mute has its own design description (eco/tx_mute/design.json), which names the copy patched with
both ECOs and twelve runs: those of 1.1, with ``test=reset_access`` following ``test=registers`` in one run, and
``test=mute``. The model patch writes that run's vectors, and the bench patch
adds two checks to the lane comparison. A mute or unmute written during a train of loads may take effect at any
apply edge up to the last one that can carry it, so the lane must change over once and stay. The first word
after each unmute must equal the word that the chain would have sent with no mute, which the model gives from a
second, unmuted pass. The run covers:

- MUTE's field width and read-back, 0x0044 where it read zero before, and APPLIED[14:11] before and after loads
- a mute applied by a load with every chain disabled, and a stream with chains 1 and 3 muted from its start
- each chain muted and unmuted alone, and all four at one load, with APPLIED read after each
- mute and enable changes at one load, a chain enabled while muted, and a muted chain disabled and enabled again
- a parity error request to a muted chain
- a superseded load, which applies no mute, and a pair 8 apart whose reads meet, each applying the pending value
- MUTE written during trains of loads 8 and 9 edges apart, so that consecutive loads apply different mutes
- each reset alone in mid-traffic with a mute applied (clk_tx twice, clk_cfg, clk_bb), with a MUTE write and read
  in the first cycles after it ends, and requests held high into a clk_cfg reset

In release 1.3, before its pair and train moved to the new load rule, the run checked 40,896 lane words (26,659
nonzero), 123 register accesses and 21 first words after an unmute.
The generator asserts that the stream before the clk_bb reset would differ under a mute one edge early or late
and under a restart at the unmute, so the run can see each of them.
Each kind of check was seen to fail on a wrong version of the patched RTL, as sign-off faults of
signoff/pbg_compact_mute.toml (eco/tx_mute/faults): a mute ignored on chain 2, a mute taken at the write, a
restart at the unmute, a mute kept through the clk_tx reset, MUTE reading the applied value, APPLIED reading the
pending one, a mute applied by a superseded load, a mute one edge late, and the register port without its reset.

In runs mute-3 to mute-6 sign-off gave line and branch coverage of 100%, and caught 29 of 30 mutants over all
modules and 17 of 20 in control logic. The survivors are those of 1.1's draw: the chain 3 gate enable stuck at 1 and the
chain 1 gate enable held by its reset term, which the probe build catches, the loader slot choice and the FIFO
read address.

The probe build of 1.3 (``make mute-probe``, in CI) runs the twelve runs with the probe patched to read the
applied enables from their own bits of the model's lines, since a muted chain keeps reading its FIFO while its
lane sends zero. A lane one edge late fails it (fault ``probe_lane_one_edge_late``). The ECO's own checks and
their faults are listed in doc/plan.rst (Release 1.3, Checks).

Release 1.4
-----------

From release 1.4, ``make signoff`` and CI judge the compact release alone, on the copy of rtl/, tb/ and model/
with the patches of 1.1 and 1.3 and the bench's reset cases of tests/bench (design_compact.json). The checks of 1.0 to 1.3 named above
ran in CI and ``make signoff`` up to commit 70c2ba5. CI still runs the base RTL against the locked bench and
vectors (signoff/pbg.toml, lock, design, bench, coverage and mutants). Sign-off takes at most twelve bench runs, so
the four new tests follow existing runs through ``+then``, which the patch lets name several tests:

.. list-table::
   :header-rows: 1

   * - test
     - what it covers
   * - ``bb_reset_ready``, after ``test=resets``
     - 15 clk_bb resets about 200 edges into a stream with the FIFO not full, falling 30 to 1430 ps after a clk_bb
       edge in 100 ps steps, with ``in_valid`` held high; ``in_ready`` is sampled 50 ps before every clk_bb edge
       of each reset and must be low (F1)
   * - ``tx_pause``, after it
     - eight clk_tx stops of 300 to 600 ns with ``rst_tx_n`` high and the FIFO full, six between a decide edge and
       its slot edge; at the end of each stop exactly 64 beats must be accepted and unread, and every lane word
       after it must match (F3)
   * - ``cfg_reset_request``, after ``test=registers`` and ``test=reset_access``
     - a write to ENABLE raised after one and after two clk_cfg edges of ``rst_cfg_n`` and right after its fall,
       with a strobe at the third edge; APPLIED must show the old enables, the write one ``cfg_ack`` after the
       reset (F2)
   * - ``cold_request``, after it
     - 18 trials: a table read stopped 2 to 7 clk_tx edges after the clk_cfg edge that takes it, all resets low
       with clk_tx stopped, then a write of 0x2A to START_LEVEL (or a read of ID) held while clk_tx starts in reset
       and ``rst_tx_n`` rises 5 to 34 edges later; no ``cfg_ack`` before the clk_tx side is out of reset, and
       START_LEVEL reads 0x2A (F5)

The stop 5 edges after the read leaves exactly the state of the failing case (request synchronizer 1,
``readback_q`` 1, ``orphan_q`` 0, ``acknowledge_q`` 0, hold stages 0), which the bench reaches through the ports.
Before the mends the four tests failed with 45 ``in_ready`` errors, APPLIED 0x198 for 0x190, a 65th beat
accepted, and START_LEVEL 8 after an early ``cfg_ack``. Each mend has a sign-off fault that undoes it
(tests/faults/mend_*.patch), and each is caught by its own test. The strobes vectors were written again by the
model with the new rule (F4); every other vector file is unchanged. F6 cannot be seen in a zero-delay simulation:
``make compact-reset-paths`` judges it on the layout (implementation plan, Release 1.4, Resets).

Release 1.5
-----------

Release 1.5 adds checks of the register port to every run of the patched bench, and two tests after
``test=poweron``:

- ``cfg_ack`` never falls while ``cfg_req`` is high, outside ``rst_cfg_n``, and rises once for each request.
- ``cfg_ack`` and ``cfg_rdata`` are low 0.1 ns after ``rst_cfg_n`` falls, and stay low through the reset.

.. list-table::
   :header-rows: 1

   * - test
     - what it covers
   * - ``tx_reset_ack``, after ``test=poweron``
     - nine accesses (a write to FREQ or a read of APPLIED) raised 1 ns after a clk_cfg edge, with ``rst_tx_n``
       falling 12.5 to 26.5 ns later and released after 4 to 16 clk_tx edges, clk_tx running or stopped at the
       fall, and in four cases paused for 30 to 40 ns a few edges after the release with ``rst_tx_n`` high. The
       requester holds ``cfg_req`` 0 to 3 edges after ``cfg_ack`` and reads ID as soon as ``cfg_ack`` is low. An
       access acknowledged by the second clk_cfg edge after the fall must give the value from before the reset,
       one acknowledged from the fourth the value from after it, and the third may give either (F7)
   * - ``cfg_reset_ack``, after it
     - six requests (reads of FREQ, writes to START_LEVEL) held through ``rst_cfg_n``, which falls 19.5 to 33 ns
       after the request, while the acknowledge crosses to the port side (F8)

Before the mends the two tests failed with 30 errors, among them ``cfg_ack`` falling with ``cfg_req`` high, a
second ``cfg_ack`` for one request, the follow-up read of ID returning 0, and ``cfg_ack`` rising in the clk_cfg
reset. Each part of the mends has a sign-off fault (tests/faults/mend_*.patch), and each is caught by
``tx_reset_ack`` or ``cfg_reset_ack``. A request sent again before the acknowledge synchronizer has shown low
(fault ``resend_before_ack_low``) shows at the ports only when clk_tx pauses just after the reset, which keeps
the first acknowledge high. In a sweep of about 6,400 timings without a pause it never showed, and with a pause 678
of 9,856 cases failed, hence the four pause cases. The failing case with FIR_TAPS 2 is not run, since the bench runs
FIR_TAPS 4 only. With a requester that lowers ``cfg_req`` at once, the second acknowledge after ``cfg_req`` had
fallen did not show in the bench's clock phases; the same fault is caught with ``cfg_req`` held one edge and in
the pause cases. The 1.4 faults ``ack_in_tx_reset`` and ``request_in_cfg_reset`` were rewritten for the new port
and are still caught by ``cold_request`` and ``cfg_reset_request``.

The constraints end the paths from the reset ports at the clk_cfg running flag's inputs of the gates in front of
``cfg_ack`` and ``cfg_rdata`` (implementation plan, Release 1.5). Two own checks go with them, and each was seen
to fail once on a planted bad input, as a sign-off fault of signoff/pbg_compact.toml:

.. list-table::
   :header-rows: 1

   * - check
     - what it shows
     - fault and what fails
   * - ``make compact-reset-paths``
     - every endpoint behind a flop that a reset port clears is a listed synchronizer, ``in_ready`` or one of
       the 33 gate inputs, and each gate input has a set_max_delay from the reset ports
     - ``reset_gate_pin_unbounded``: the constraints leave the gate in front of ``cfg_ack`` out, and the flag
       reaches port ``cfg_ack``
   * - ``make compact-reset-flag-proof``
     - a proof by k-induction (tests/cases/reset_flag_rise.sv) on the patched RTL of the clk_cfg reset
       synchronizer and the register port: at every clk_cfg edge where the running flag rises, ``cfg_ack`` and
       ``cfg_rdata`` are low after it, so the flag's clocked path, which the timer ends at the gate inputs, carries
       no change to the ports. ``rst_cfg_n`` is low at power-on and otherwise free, also between clock edges;
       every other input is free.
     - ``proof_ack_kept_in_reset``: the synchronous reset leaves ``acknowledge_q`` as it is, and the proof fails
       with a trace of ten steps

Known weaknesses
----------------

- In release 1.0 a parity error cannot be injected at the ports, so the parity check and STATUS.parity are not
  exercised there. The check that STATUS.parity stays clear catches a parity generator or checker that fires on
  good data. Release 1.1 exercises them through ERROR_INJECT.
- UNDERFLOW_COUNT saturation at 0xFFFF is not reached (it takes about 131 us).
- The order-free collisions of interface.rst (a table write racing a strobe, a pending-register write racing an
  apply edge) are avoided by the bench rather than exercised.
- The bench runs FIR_TAPS = 4 only, since a bench may not override parameters.

In runs release15-1 and release15-2 the same five mutants survive sign-off's mutation check on release 1.5 (29 of 30 caught over all
modules, 16 of 20 in control logic). Two of them are caught by the probe
build, which the bench may not include, since it reaches inside the block. For the others no port shows a difference, for the
reasons given:

.. list-table::
   :header-rows: 1

   * - mutant
     - status
   * - chain 3 gate enable stuck at 1
     - caught by ``make compact-probe`` (sign-off fault); at the ports a disabled chain sends zero words from the
       ungated branch and restarts its history on enable, so only power differs
   * - chain 1 gate enable held by its reset term
     - as above
   * - FIFO read address loaded at every edge
     - the memory samples the address only at read edges, and the pointer moves only at the edge before
   * - the load's outstanding flag without its coefficient-edge term
     - APPLIED[10] falls one edge early, and a table or coefficient access waiting for the load may be performed
       at the coefficient edge, when the load no longer reads; a read of APPLIED would have to be performed at that
       one clk_tx edge, which the bench cannot place from clk_cfg
   * - access registers loaded while the request is out
     - the requester holds the port while ``cfg_req`` is high, and the request level falls as soon as
       ``rst_cfg_n`` falls, so port values changed after a withdrawal never reach a capture; the fault
       ``held_access_reloaded``, which makes the same change, is left out of the faults from release 1.4 on

The mute fault ``cfg_port_without_reset`` of release 1.3 is left out of the faults from release 1.4 on for a like reason:
with the request level falling at once, the port side's synchronous reset changes nothing at the ports while
``cfg_req`` is held into ``rst_cfg_n``.

Further weaknesses of the probe build: it runs in the simulator on the RTL only, and it allows 24 edges after a
reset and 12 after a strobe before it requires the common gate to be closed, so a gate left open a few edges longer
is not seen.
