Runs signoff-6 and release-2: release 1.1 from a clean checkout
===============================================================

``make signoff SIGNOFF_CORES=8`` ran in a fresh clone of commit 2825c71 with an empty build folder. It synthesized
and laid out release 1.0, ran the ECO stage on 1.0's final database, built the hand-off views from the ECO layout,
and then ran the sign-off command and every own check on each layout (run signoff-6, 75 min). ``make views`` then
found every view current, and ``signoff run --release`` ran on both configurations (run release-2).

.. code-block:: text

   SIGNOFF PASS pbg: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   scan shift: PASS, 32 chains of .../build/flow/scan_chains.txt
   xcheck: PASS
   slvt share: PASS, 7.83% of 42950 cells against at most 28%
   clock targets: PASS at SS
   clock targets: PASS at FF
   SIGNOFF PASS pbg_parity_inject: 32 passed; not applicable: antenna, levels
   scan shift: PASS, 32 chains of build/eco/parity_inject/scan_chains.txt
   xcheck: PASS
   slvt share: PASS, 7.93% of 43033 cells against at most 28%
   clock targets: PASS at SS
   clock targets: PASS at FF
   views compare: PASS
   make signoff: PASS

Both floorplan checks and the LEF check passed as well. Release 1.0's layout came out bit for bit as in signoff-5
(the same figures to the last digit), and the ECO layout as in eco-3. The LEF written from the ECO layout equals
release 1.0's committed LEF, so the pins and the outline did not move.

.. code-block:: text

   signoff run signoff/pbg.toml --release
   PASS  faults       17 of 17 items passed, 383 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pbg: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   signoff run signoff/pbg_parity_inject.toml --release
   PASS  frozen       7 of 7 items passed, 273 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       6 of 6 items passed, 114 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pbg_parity_inject: 32 passed; not applicable: antenna, levels

The two release runs took 29 and 22 minutes at eight threads. Release 1.0's configuration no longer holds the
views' rebuilt check, which moved to the ECO's configuration with the views of 1.1.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (signoff-6)
     - 1.1 (signoff-6)
   * - setup at SS, TT, FF (functional)
     - +30.6, +160.8, +230.0 ps
     - +30.6, +160.8, +230.0 ps
   * - hold at SS, TT, FF (functional)
     - +24.8, +12.2, +5.5 ps
     - +24.8, +12.2, +5.5 ps
   * - shift setup at SS, hold at FF
     - +738.8, +5.5 ps
     - +724.3, +5.5 ps
   * - synthesized cells, placed cells
     - 38,502, 42,950
     - 38,677, 43,033
   * - cell area
     - 6,962.9 um2
     - 6,971.9 um2
   * - power at the workload, IR drop
     - 95.9 mW, 2.57%
     - 96.0 mW, 2.57%
   * - clk_tx insertion and skew at SS
     - 294.7, 66.1 ps
     - 295.0, 66.6 ps
   * - gate enables, setup at SS and hold at FF
     - +321.1, +198.9 ps
     - +235.8, +199.9 ps
   * - SLVT share
     - 7.83%
     - 7.93%
   * - cells added, removed, resized, moved; nets rerouted
     -
     - 303, 220, 0, 0; 1,120

Worst paths of the ECO layout (``make worst-paths``); the functional ones are 1.0's paths with 1.0's slack:

.. code-block:: text

   func SS setup: slack +30.6 ps, limited by logic depth, 26 cells
   func SS hold: slack +24.8 ps, limited by short path, 1 cell and 6.5 ps of skew against a 10.1 ps hold time
   func FF setup: slack +230.0 ps, limited by port budget, output delay 500.0 ps
   func FF hold: slack +5.5 ps, limited by port budget, input delay 0.0 ps
   shift SS setup: slack +724.3 ps, limited by crossing bound of 1000 ps
     from u_rst_tx.running_q   to u_ingress.u_sync_tx_running.meta_q
   shift FF setup: slack +881.3 ps, limited by crossing bound of 1000 ps

Not run in signoff-6 and release-2: the ECO's unit bench and its four faults, and the probe build of the patched
copy, which came after commit 2825c71. They were run in the work tree on the same RTL: ``make eco-unit`` and
``make eco-probe`` pass, and ``signoff run signoff/pbg_parity_inject.toml --only faults`` planted all ten faults of
the ECO's configuration and passed.
