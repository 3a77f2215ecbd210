Run mute-3: the ECO layout with the per-load reach rule
=======================================================

Run mute-2's stage judged a relay by the nearest other cell of the net, so a slew-repair buffer placed beside
its driver could drive loads in two places, 62 to 87 um away (review finding T8). The stage now holds every
pin that a net of a used spare gains within 58 um of the net's driver or of its pins of release 1.2. Far pins
get chains of spare BUFx2 relays, and the slew repair takes a pair of spare INVx2 that keeps only the loads
within 55 um of it, then the relay pass runs again (doc/plan.rst, Revision after the trial layouts). The first
trials with a buffer for the slew repair ran out of buffers next to the register file: islands 19, 20 and 29
had none left, and a relay from island 30 to island 19 (61 um) found no step. Inverter pairs left the buffers
to the relays.

``make mute-layout`` ran the stage at commit 1fd5a77 on release 1.2's rebuilt database, ``make mute-views
mute-views-commit`` wrote its Liberty, and ``signoff run signoff/pbg_compact_mute.toml -j 8`` judged it, with
a second run with ``--record`` for runs/signoff.csv. The own checks ran one by one as ``make signoff`` runs them.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        8 of 8 items passed
   PASS  faults       14 of 14 items passed
   SIGNOFF PASS pbg_compact_mute: 32 passed; not applicable: antenna, levels

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (signoff-7)
     - mute-2
     - mute-3
   * - setup at SS, functional / shift
     - +52.4 / +599.5 ps
     - +52.1 / +599.3 ps
     - +52.4 / +599.4 ps
   * - hold at SS / FF
     - +23.6 / +5.0 ps
     - +23.6 / +5.0 ps
     - +23.6 / +5.0 ps
   * - clk_tx insertion / skew at SS (own clock targets)
     - 305.8 / 76.5 ps
     - 306.2 / 76.7 ps
     - 306.3 / 76.8 ps
   * - clk_tx insertion / skew at FF
     - 182.7 / 47.6 ps
     - 182.7 / 47.6 ps
     - 182.9 / 47.7 ps
   * - gate arrival spread, flops behind the gates, lane register spread (SS)
     - 3.6 ps, 97.87%, 5.1 ps
     - 3.7 ps, 97.87%, 5.2 ps
     - 3.7 ps, 97.87%, 5.1 ps
   * - gate enables, setup at SS / hold at FF
     - +239.9 / +155.1 ps
     - +226.4 / +155.1 ps
     - +225.9 / +155.1 ps
   * - cells added / removed / resized / moved
     -
     - 0 / 0 / 0 / 0
     - 0 / 0 / 0 / 0
   * - nets rerouted (bound 330)
     -
     - 262
     - 259
   * - spares used / left; BUFx2 and INVx2 used
     - 0 / 448
     - 80 / 368; 16 and 9
     - 80 / 368; 12 and 13
   * - farthest new pin from its driver or its net of 1.2
     -
     - 87.3 um (a slew buffer's load)
     - 57.3 um
   * - power at the workload, static IR drop, die area
     - 96.7 mW, 1.76%, 24,305 um2
     - 96.7 mW, 1.76%, 24,305 um2
     - 96.7 mW, 1.76%, 24,305 um2

Every own check of 1.3 passed: ``mute-eco-check`` (now with the per-load rule and the tie rule), the floorplan
check on the final DEF, scan shift with the new chain file, xcheck, SLVT, ``mute-clock-sinks`` (clock targets
on both layouts and the sink-by-sink comparison), ``mute-lef-equal`` and ``mute-views-compare``. The two new
faults of the ECO check were seen to fail it by hand before they went into the configuration:

.. code-block:: text

   FAIL reach: spare31_09_ao22x1 pin A2 on net mute_pending_n0, 84.2 um from its driver and the pins of release 1.2, over 60 um
   FAIL tie: spare20_05_nand2x1 has inputs A still on its tie cells

The stage's net report, routed layout, slack from the flow's report at SS:

.. code-block:: text

   # 145 nets, farthest load 145.7 um from its driver, 3 nets with a load over 60 um
   u_common._0161_     59.0 um  7 loads  data_q[0]/QN (SDFHx1)    299.5 ps  +664.7 ps
   mute_pending_n3     88.7 um  3 loads  spare21_12_sdfhx1/QN     297.4 ps  +457.7 ps
   mute_applied_n1     75.6 um  4 loads  spare20_12_sdfhx1/QN     286.4 ps  +544.9 ps
   mute_pending_load3   least setup slack through a changed net, +39.7 ps

The three nets over 60 um are inject-bit nets of 1.2 whose own driver stands 88 to 146 um from its loads; the
ECO's pin on each lies next to another of their cells. Three outputs of SDFHx1 or of a 1.2 register bit reach
286 to 300 ps of slew at SS against the 320 ps limit. The slew repair works on the placement estimate with a
threshold of 250 ps, and these nets came out of it under that estimate; they are the closest items to a limit
in this layout. The clock stubs of the eight new flops are 4 to 11 um for six and 31 and 33 um for the flops in
islands 31 and 18, as in mute-2.

Clock sinks (``make mute-clock-sinks``), 1.2's layout against mute-3's:

.. code-block:: text

   == SS
   sinks: 7981 before, 7989 after, 7981 in both
   largest change of late arrival: +10.1 ps at u_common.u_loader.coarse_q[12]$_SDFFE_PP0P_
   sinks whose hold slack fell by more than 1.0 ps: 45 (least after: coarse_q[8], 103.4 -> 89.4 ps)
   compare sinks: PASS
   == FF
   largest change of late arrival: +5.1 ps at u_common.u_loader.coarse_q[12]$_SDFFE_PP0P_
   sinks whose hold slack fell by more than 1.0 ps: 27 (least after: coarse_q[8], 44.0 -> 38.3 ps)
   new sinks: the eight spare flops, hold slack 77.1 ps or more
   compare sinks: PASS

The eight registers with negative hold in both layouts (-118 ps at FF) are fed from the radio-state ports, whose
input budgets come from sign-off's helper, which this session does not load, as in mute-2.
