Runs signoff-5 and release-1: release 1.0
=========================================

``make signoff`` rebuilt every stage from a fresh clone of commit 044bbea with an empty build folder (run signoff-5,
39 minutes on 8 threads), then ``make views`` found every view current, and ``signoff run signoff/pbg.toml
--release`` judged the same layout at the release bars in 23 minutes (run release-1). The flow's inputs are those of 56f8db7, so
the layout equals signoff-4's, and the committed abstracts in views/ equal the ones rebuilt here.

Sign-off
--------

.. code-block:: text

   signoff-5 (make signoff)
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  slack        39 of 39 items passed, 251 s
   PASS  crossings    10 of 10 items passed, 739 s
   PASS  bench        16 of 16 items passed, 900 s
   PASS  clocks       22 of 22 items passed, 1018 s
   PASS  gatesim      22 of 22 items passed, 1078 s
   PASS  drc          3 of 3 items passed, 1167 s
   PASS  ir           2 of 2 items passed, 1245 s
   PASS  mutants      2 of 2 items passed, 1248 s
   PASS  faults       16 of 16 items passed, 147 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_lane_gbps=128 synth_cells=38502 die_area_um2=27174 cell_area_um2=6962.9 power_mw=95.933
            setup_slack_ns=0.030595 hold_slack_ns=0.005536
   SIGNOFF PASS pbg: 31 passed; not applicable: frozen, antenna, levels

   release-1 (signoff run --release)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  slack        39 of 39 items passed, 225 s
   PASS  bench        16 of 16 items passed, 592 s
   PASS  gatesim      22 of 22 items passed, 817 s
   PASS  ir           2 of 2 items passed, 966 s
   PASS  drc          3 of 3 items passed, 983 s
   PASS  mutants      2 of 2 items passed, 1038 s
   PASS  rtl          7 of 7 items passed, 1073 s
   PASS  faults       17 of 17 items passed, 274 s    (the clock-targets fault included)
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pbg: 31 passed; not applicable: frozen, antenna, levels

Own checks of make signoff
--------------------------

.. code-block:: text

   PASS starting utilization       52.98 % over the L core (52 to 54 %)
   PASS placed utilization         54.76 % over the L core, taps included (at most 63 %), core 21020.9 um2
   PASS scan chain length          longest 275 flops (at most 400) []
   PASS scan flops stitched        8279 scan flops, 0 outside a chain []
   all checks passed                                   (floorplan-check, 22 checks)
   scan shift: PASS, 32 chains of build/flow/scan_chains.txt
   xcheck: PASS                                        (RTL, synthesized and final netlists)
   slvt share: PASS, 7.83% of 42950 cells against at most 28%
   FIGURE ss_insertion_clk_tx_ps 294.7   FIGURE ss_skew_clk_tx_ps 66.1   FIGURE ss_gate_arrival_spread_ps 14.8
   FIGURE ff_insertion_clk_tx_ps 176.8   FIGURE ff_skew_clk_tx_ps 39.1   FIGURE ff_gate_arrival_spread_ps 9.2
   FIGURE ss_lane_arrival_spread_ps 2.5  FIGURE ss_clk_tx_gated_share_pct 97.87
   clock targets: PASS at SS
   clock targets: PASS at FF
   all checks passed                                   (lef-check: L outline, empty notch, pin order)
   views compare: PASS
   place picture: runs/pbg_placement.png, 1200 x 864 px
   make signoff: PASS

Plain constraints against the sign-off constraints
--------------------------------------------------

.. code-block:: text

   Worst slack (ps), sign-off constraints (SO) against the plain ones (PL)
   mode   corner |   setup SO   setup PL     diff |    hold SO    hold PL     diff
   func   SS     |     30.595     30.595   +0.000 |     24.796     24.796   +0.000
   func   FF     |    229.979    229.979   +0.000 |      5.536      5.590   +0.054
   shift  SS     |    738.826    738.826   +0.000 |     24.796     24.796   +0.000
   shift  FF     |    880.791    880.791   +0.000 |      5.536      5.590   +0.054

Register paths agree exactly. The worst hold path at FF is an ingress input, whose budget counts from a reference
register that sign-off picks anew at each corner and the plain file names once, so it reads 0.054 ps more.

Worst paths
-----------

.. code-block:: text

   func SS setup: slack +30.6 ps, limited by logic depth, 26 cells
     from u_chain1.u_fir.history_q[2][0]   to u_chain1.u_fir.low_q[1][2][22]
     launch latency 269.7, data 909.0 (cells 905.7 in 26, wires 3.3), capture latency 230.7
     uncertainty 30.0, reconvergence pessimism 32.0, setup time 23.6
   func SS hold: slack +24.8 ps, one cell, 6.5 ps of skew against a 10.1 ps hold time
     from u_chain3.u_fir.history_q[1][7]   to u_chain3.u_fir.low_q[0][0][16] (scan input)
   func FF setup: slack +230.0 ps, limited by the 500 ps lane output delay
     from u_chain2.u_aligner.lane_q[15]    to lane2_data[15]
   func FF hold: slack +5.5 ps, limited by the ingress port budget (0 ps minimum input delay)
     from in_data[151]                     to u_ingress.data_q[151], through its port buffer (20.4 ps)
     launch latency 81.2, capture latency 93.2, uncertainty 8.0, hold time 3.4
   shift SS setup: slack +738.8 ps, limited by the 1,000 ps crossing bound
     from u_cfg.data_q[31]                 to u_common.u_regs.data_q[31]
   shift SS hold: as func SS hold, +24.8 ps
   shift FF setup: slack +880.8 ps, limited by the 1,000 ps crossing bound
   shift FF hold: as func FF hold, +5.5 ps

The setup margin at SS is the FIR's adder chain, 26 cells in one cycle behind a late launch (the launching flop's
clock arrives 39 ps after the capturing one's). The thin hold at FF is an ingress input against its 0 ps minimum
input delay, where the capture clock arrives 12 ps after the port's reference, which is what the flow's 5 ps hold
margin repairs to.

What stays open
---------------

- Hold at FF has 5.5 ps, and the gate arrival spread is 14.8 of the 20 ps allowed (doc/clock_trunk.rst).
- The placement is not guided per chain. The placement picture shows chain 1's modulator logic in the east arm,
  well away from its macros and its lane, and part of chain 2 beside the lane 0 and 1 edge. Timing is met, but
  region guides would shorten those wires.
- Power and drop are estimates, and the two gate-enable mutants survive sign-off's mutation check (the probe build
  catches them).
