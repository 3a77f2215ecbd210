Run mute-2: sign-off of the release 1.3 ECO layout
==================================================

``make mute-layout`` rebuilt release 1.2's routed database and ran flow/mute/eco.tcl on it (commit 5627a82: the
stage with its slew repair, and the Liberty of that layout), then ``signoff run
signoff/pbg_compact_mute.toml -j 8`` judged it, and a second run with ``--record`` wrote its figures to
runs/signoff.csv (commit dab1895). The stage used 80 spares, changed 145 nets and took about a minute.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        8 of 8 items passed
   PASS  faults       12 of 12 items passed
   SIGNOFF PASS pbg_compact_mute: 31 passed; not applicable: antenna, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (signoff-7)
     - release 1.3 (mute-2)
   * - setup at SS, functional / shift
     - +52.4 / +599.5 ps
     - +52.1 / +599.3 ps
   * - hold at SS / FF
     - +23.6 / +5.0 ps
     - +23.6 / +5.0 ps
   * - clk_tx insertion / skew at SS (own clock targets, before and after)
     - 305.8 / 76.5 ps
     - 306.2 / 76.7 ps
   * - clk_tx insertion / skew at FF
     - 182.7 / 47.6 ps
     - 182.7 / 47.6 ps
   * - gate arrival spread at SS, flops behind the gates, lane register spread
     - 3.6 ps, 97.9%, 5.1 ps
     - 3.7 ps, 97.87%, 5.2 ps
   * - gate enables, setup at SS / hold at FF
     - +239.9 / +155.1 ps
     - +226.4 / +155.1 ps
   * - cells added / removed / resized / moved
     -
     - 0 / 0 / 0 / 0
   * - nets rerouted (bound 330)
     -
     - 262
   * - spares used / left (gates and flops)
     - 0 / 448
     - 80 / 368
   * - power at the workload, static IR drop
     - 96.7 mW, 1.76%
     - 96.7 mW, 1.76%
   * - SLVT share, spares apart
     - 11.00%
     - 11.00%
   * - die area
     - 24,305 um2
     - 24,305 um2

The new flops add four sinks to each of four leaves of the shared gate's tree; the clk_tx skew at SS grows by
0.2 ps and keeps 3.3 ps of its 80 ps limit. Hold at FF is 1.2's, set by paths that the ECO does not touch.

Own checks of 1.3, run one by one as ``make signoff`` runs them (``mute-eco-check``, the floorplan check on the
final DEF, scan shift with the new chain file, xcheck, SLVT, clock targets on 1.2's and 1.3's layouts,
``mute-lef-equal``, ``mute-views-compare``): all PASS. The first pass found two faults of the make rules, not of
the layout: the floorplan check needs the derivative's DEFs (``make compact-defs``, which ``make signoff`` makes
before it), and ``make mute-views`` ran the ECO stage again, since its inner make's variables changed the stage's
hash; that was also why mute-1's GDS vanished under its run. The inner make may no longer remake the layout
(commit 96381a8); the stage, run again, gave the same figures.

ECO stage
~~~~~~~~~

The stage's records (build/eco/tx_mute/records) list each used spare with its island, kind and function, the
spares left by kind, the clock joins and the changed nets, and ``nets_report.txt`` gives each changed net's
routed length, farthest load, driver, worst slew and setup slack on the final layout:

.. code-block:: text

   # 145 nets, farthest load 145.7 um from its driver, 7 nets with a load over 60 um
   worst slew at a load 298 ps (u_common._0161_, data bit 0, which gained a load), limit 320 ps
   least setup slack through a changed net +41.5 ps (mute_pending_hold3), flow's report

Of the seven nets with a load over 60 um from its driver, three are inject-bit nets of 1.2 that gained a load
next to another of their cells, and four are outputs of the slew repair's BUFx2 (62 to 87 um, 206 ps at most);
no x1 spare drives a load over 55 um from it. The clock stubs are 4 to 11 um for six flops and 31 to 33 um for the
two in islands 31 and 18.

Trials before this run
~~~~~~~~~~~~~~~~~~~~~~

The layout after mute-1 missed setup by 36 ps, and the plan's forms did not fit the four islands that reach the
register file (doc/plan.rst, Release 1.3, Revision after the trial layouts). Each trial was judged on the flow's
report and its worst paths: the write strobe arrives at 782 ps at SS and the address decode at 670 ps, so any
spare beyond those islands put a 40 to 60 um detour on their paths (-126, -111, -103 ps); a read gate 40 um from
its AO221 cost bit 12 about 280 ps of its 288. The stage now takes the read gates by their slack, then the shared
select, the decode and the write terms, and gives the pending mute an XOR2 next state, which frees the OAI21 for the
MUTE read. The last trials read -62.8, -50.6, -20.4 and then +41.7 ps; the slew repair then cleared the five
pending and applied outputs over 250 ps, at +41.5 ps.

Clock sinks before and after
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make mute-clock-sinks`` (added after the release runs, on the same layouts) writes each clk_tx sink's arrival
and the hold slack at its data input at SS and FF, one corner a session, for release 1.2's layout and for the ECO
layout, and compares them sink by sink (scripts/compare_sinks.py):

.. code-block:: text

   == SS
   sinks: 7981 before, 7989 after, 7981 in both
   largest change of late arrival: +9.4 ps at u_common.u_loader.coarse_q[12]$_SDFFE_PP0P_
   sinks whose hold slack fell by more than 1.0 ps: 44 (least after: coarse_q[8], 103.4 -> 90.1 ps)
   negative hold slack in both layouts, unchanged: 8 (common_en_q$_DFF_P_ u_common.state_q[0]$_DFF_P_ ...)
   compare sinks: PASS
   == FF
   largest change of late arrival: +4.8 ps at u_common.u_loader.coarse_q[12]$_SDFFE_PP0P_
   sinks whose hold slack fell by more than 1.0 ps: 25 (least after: coarse_q[8], 44.0 -> 38.6 ps)
   new sinks: the eight spare flops, hold slack 44.6 ps or more
   compare sinks: PASS

The sinks that lose slack share the leaves that took the new flops. The eight registers with negative hold in
both layouts are fed from the radio-state ports, whose input budgets come from sign-off's helper, which this
session does not load; sign-off's hold is +5.0 ps at FF in both. The comparison was seen to fail on two bad
inputs: a copy of the FF list without one sink ("1 sinks of the first layout are missing") and one with a sink's
hold slack set to -3.0 ps ("1 sinks with negative hold slack that the first layout did not have").
