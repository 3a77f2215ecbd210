Run eco-3: whole sign-off of the ECO layout in the work tree
============================================================

With both faults of eco-2 fixed, the ECO's configuration ran whole on the work tree's layout, twice. The first
run failed only where the configuration itself was wrong:

.. code-block:: text

   ERROR power        0 of 1 items passed, 141 s
           error run: power.workload is plusargs, or one of the bench's runs: test=workload,cases=cases, ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pbg_parity_inject: run once with --record, and commit it

The shared part of the two configurations had named the workload run as 1.0 names it, while the ECO's runs carry
the vectors' folder in their names. Each configuration now names its own workload run. The second run, with
``--record``, passed:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 306 s
   PASS  equiv        6 of 6 items passed, 336 s
   PASS  rtl          7 of 7 items passed, 1095 s
   PASS  drc          3 of 3 items passed, 1206 s
   PASS  mutants      2 of 2 items passed, 1228 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       6 of 6 items passed, 144 s
   SIGNOFF PASS pbg_parity_inject: 31 passed; not applicable: antenna, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (signoff-5)
     - 1.1 (eco-3)
   * - setup at SS / hold at FF
     - +30.6 / +5.5 ps
     - +30.6 / +5.5 ps
   * - power at the workload, IR drop
     - 95.9 mW, 2.57%
     - 96.0 mW, 2.57%
   * - synthesized cells, final cell area
     - 38,502, 6,962.9 um2
     - 38,677, 6,971.9 um2
   * - cells added / removed / resized / moved, nets rerouted
     -
     - 303 / 220 / 0 / 0, 1,120
   * - mutants, all modules and control logic
     - 29 of 30, 16 of 20
     - 29 of 30, 17 of 20
   * - shift setup at SS, worst path
     - +738.8 ps, ``u_cfg.data_q[31]`` to ``u_common.u_regs.data_q[31]``
     - +724.3 ps, ``u_rst_tx.running_q`` to ``u_ingress.u_sync_tx_running.meta_q``

In the functional mode the worst setup and hold paths of every corner are those of 1.0 with the same slack
(``make worst-paths``), since no path through the ECO's cells comes near them. In shift mode the worst setup path
at SS moved to the running flag's crossing into clk_bb: the copied register-file cone takes the flag as an input,
and its extra load slows the flag's output by about 15 ps. The bound of that crossing is 1,000 ps, so 724 ps are
left. Mutants of
two further draws of the patched RTL were worked through after this run (doc/verification.rst), and three bench
cases were added, which changed only the vectors of three runs; the bench, coverage and mutant checks were run
again on them and passed.
