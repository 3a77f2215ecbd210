Verification
============

The block is checked against a bit-exact Python model of interface.rst (model/pbg_model.py). The model checks
itself on 44 cases, and model/gen_cases.py drives it to write the stimulus and the expected lane words of every bench
run into tests/cases. The generator's ``--check`` option fails when the committed vectors differ from what the model
gives now.

The bench ``pbg_tb`` instantiates the block as it stands and replays a run's commands: register accesses, strobes,
resets and the ingress feed at full rate under ``in_ready``. The stream start depends on the pointer crossings, so
the bench finds it from the first nonzero lane word and then compares every lane word of every chain cycle by cycle.
It also checks every ``in_ready`` sample against the FIFO fill bounds, and ``cfg_ack`` and ``cfg_rdata`` on every
access.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what it covers
   * - ``test=workload``
     - all four chains streaming with three radio-state loads; prints ``FIGURE lane_gbps``
   * - ``test=resets``
     - each reset alone in mid-traffic, and a strobe, a beat and a register request in the first cycle after each
       reset ends
   * - ``test=poweron``
     - power-on with all chains disabled, lanes zero, the FIFO holding exactly 64 beats (R4)
   * - ``test=enable_late``
     - loads while chain 2 is disabled, then its enable; all four chains against the model (R5)
   * - ``test=strobes``
     - single strobes at both slot parities, pairs 1 to 12 edges apart, a train at spacing 7 and strobe triples
       near the queue boundary (R6, R12, S3)
   * - ``test=delay_raise``
     - the delay raised from 0 to 255 right after reset and right after an enable (R9)
   * - ``test=reset_access``
     - clk_tx reset 3 ns and 25 ns into a read and a write, a table write that survives, and a request in the first
       clk_cfg cycle after (R10, S5)
   * - ``test=fifo``
     - a raised start level, gaps in ``in_valid``, underflow with its count, and the resumed stream
   * - ``test=extremes``
     - coarse delay 0 and 255 with fine shift 0 and 31, START_LEVEL 0, and equal latency across chains
   * - ``test=limiter``
     - burst, long zero envelope, burst (S2); FIR clamps; fraction and fine shift together (S1)
   * - ``test=registers``
     - reset values, field widths, address bits 1:0, read-only and unmapped addresses, COEF staging, W1C, count clear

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

Each was seen to fail on a deliberately broken input: two swapped flops in a chain list, a skipped scan flop, an
undriven lane buffer, renamed SLVT cells, a multicycle on a gate enable, a turned macro with a lane pin on the
wrong edge, and a LEF with a narrowed notch, an obstruction in it and two lane pins swapped.

Known weaknesses
----------------

- A parity error cannot be injected at the ports, so the parity check and STATUS.parity are not exercised. The
  check that STATUS.parity stays clear catches a parity generator or checker that fires on good data.
- UNDERFLOW_COUNT saturation at 0xFFFF is not reached (it takes about 131 us).
- The order-free collisions of interface.rst (a table write racing a strobe, a pending-register write racing an
  apply edge) are avoided by the bench rather than exercised.
- The bench runs FIR_TAPS = 4 only, since a bench may not override parameters.

Six mutants survive the mutation check, and each was shown to change nothing that a port can see:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port shows it
   * - chain 3 gate enable stuck at 1
     - a disabled chain stays clocked, but its lane is cleared on the ungated branch and its history restarts on
       enable (power only)
   * - chain 1 gate enable held by its reset term
     - as above (power only)
   * - loader slot choice when a strobe supersedes a reading load with none queued
     - the other holding slot belongs to the load before, which has read it by its apply edge; all 144 triples of
       strobes at 0, a and a+b (a, b from 1 to 12) match the model with and without it
   * - reset value 128 of the written-pair count
     - every nonzero lane word after a clk_tx reset follows a history restart, which sets the count to 1
   * - held register access reloaded while the request is out
     - it changes only where ``cfg_req`` has fallen, after ``cfg_ack`` or at a clk_cfg reset, and the reset window in
       which clk_tx could still capture it is not fixed by the specification
   * - FIFO read address loaded at every edge
     - the memory samples the address only at slot edges, and the pointer moves only at the edge before
