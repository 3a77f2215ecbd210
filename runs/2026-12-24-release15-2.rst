Runs try36 and release15-2: release 1.5 with the reset paths to the register port ending at the flag's gates
=============================================================================================================

The functional constraints bounded the paths from the reset ports to ``cfg_ack`` and ``cfg_rdata`` at 6 ns to the
ports, which took in the ports' output delay of 5 ns and broke the specification's limit of 1 ns on any
set_max_delay. From commit fd9d7b2 they end at the clk_cfg running flag's input of the gate in front of each port
buffer (33 pins, found by query) with a bound of 1,000 ps and no hold check. The RTL is unchanged.

try36
-----

``signoff run --only sdc,constrained,exceptions`` on release 1.5's routed layout of run release15-1, with the new
constraints, before the flow ran again:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 1052 s
           note: timed by set_max_delay alone, with no port budget: rst_bb_n, rst_cfg_n, rst_tx_n
   PASS  exceptions   3 of 3 items passed, 1052 s
   FAIL  sdc          24 of 25 items passed, 1053 s
           fail pending/limits/func: nothing fails under the pending row pbg_compact:sdc:limits/func: remove the row
   figures: timed_endpoints=35390 exceptions=27 excepted_endpoints=514 max_delays_ns=1

The limit rows left signoff/pending. ``make compact-reset-paths`` passed on the same layout with 49 endpoints behind
the 11 flops that the reset ports clear, and failed with the gate in front of ``cfg_ack`` left out of the list
(``FAIL u_rst_cfg.running_q$_DFF_PN0_ reaches port cfg_ack``).

release15-2
-----------

The constraints are an input of synthesis, so the compact flow ran again from synthesis (39,215 cells against
39,209). Synthesis finds no gate input by the query and drops the new bound there; the flow from the floorplan on
reads the 33 pins. The routed repair held 8 reset port nets in two slew rounds and had 18.3 ps of setup and 4.9 ps
of hold before its passes. A second run of the flow on the same inputs gave the same final DEF.

The early run on the placed layout passed lock, placement, constrained, exceptions and sdc (24 of 24).

The first try, ``make signoff SIGNOFF_FLAGS=--record``, failed only the rebuilt check, since the committed
Liberty views were those of release15-1's layout, and ``make signoff`` then reported the configuration unjudged:
its recipe lost the run's status under pipefail and skipped the own checks (mended in d5593cf). The views were
committed again (bf31738) with the figures that this try recorded.

.. code-block:: text

   FAIL  rebuilt      1 of 7 items passed, 5 s
   PASS  faults       47 of 47 items passed, 829 s
   SIGNOFF FAIL pbg_compact (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, record

The second try, ``make signoff`` on the working tree at bf31738 with the layout built, in 55 minutes:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 8 s
   PASS  slack        39 of 39 items passed, 321 s
   PASS  constrained  19 of 19 items passed, 984 s
   PASS  exceptions   3 of 3 items passed, 984 s
   PASS  sdc          24 of 24 items passed, 985 s
   PASS  mutants      2 of 2 items passed, 1310 s
   PASS  faults       47 of 47 items passed, 970 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pbg_compact: 31 passed; not applicable: frozen, antenna, levels
   reset paths: PASS
   reset flag proof: PASS
   views compare: PASS
   make signoff: PASS (pbg_compact)

.. list-table::
   :header-rows: 1

   * - figure
     - release15-1
     - release15-2
   * - setup at SS (sign-off)
     - +34.5 ps
     - +22.2 ps (``lane0_data[17]``)
   * - hold at SS / FF (sign-off)
     - +19.7 / +5.4 ps
     - +22.1 / +4.7 ps
   * - shift setup at SS
     - +665.1 ps
     - +623.9 ps
   * - longest set_max_delay
     - 6 ns
     - 1 ns
   * - clk_tx insertion / skew at SS, at FF
     - 296.5 / 67.3, 176.7 / 43.1 ps
     - 287.1 / 57.7, 178.3 / 39.1 ps
   * - clk_bb insertion / skew at SS, at FF
     - 145.6 / 39.5, 88.3 / 31.4 ps
     - 197.0 / 31.6, 123.4 / 20.2 ps
   * - gate spread at SS, lane spread
     - 12.4 ps, 4.9 ps
     - 11.9 ps, 5.5 ps
   * - gate enables, setup at SS / hold at FF
     - +179 / +157 ps
     - +272 / +172 ps
   * - synthesized cells
     - 39,209
     - 39,215
   * - SLVT share
     - 11.63%
     - 9.33%
   * - power at TT, IR drop
     - 98.2 mW, 1.75%
     - 98.2 mW, 1.75%
   * - wire length
     - 426,814 um
     - 424,112 um
   * - utilization at the start / placed
     - 59.32% / 63.00%
     - 59.32% / 62.95%
   * - mutants, all / control
     - 29 of 30 / 16 of 20
     - 29 of 30 / 16 of 20, the same five survivors

Every own check passed: the floorplan check, the bump feeds, scan shift through 32 chains of 8,295 flops, xcheck,
SLVT, the clock targets at SS and FF, the reset paths, the reset flag proof, the LEF check (the LEF equals 1.4's),
the views compare and the placement picture. The pictures in runs/ are of this layout.

release15-2-clean
-----------------

``make signoff`` in a clean clone of commit 2413381, with an empty build folder, ran synthesis, the compact flow,
the views, sign-off and the own checks in 64 minutes. Every sign-off figure equals release15-2's (setup +22.2 ps
at SS, hold +4.7 ps at FF, wire length 424,112 um, 98.2 mW), and so do the own checks' (clk_tx skew 57.7 / 39.1 ps,
SLVT 9.33%).

.. code-block:: text

   PASS  faults       47 of 47 items passed, 785 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pbg_compact: 30 passed; not applicable: lock, frozen, antenna, levels
   reset paths: PASS
   reset flag proof: PASS
   views compare: PASS
   make signoff: PASS (pbg_compact)

The lock check has nothing to compare in a clone outside the project's own checkout, as in release15-clean.

Not run: ``signoff run --release``.
