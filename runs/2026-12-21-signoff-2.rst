Run signoff-2: clean checkout, make signoff
===========================================

A fresh clone of commit 868f506, with an empty build folder, was rebuilt by ``make signoff`` (synthesis, the flow
to GDS, equivalence of the placed netlist, the whole sign-off run with ``--record``, then every own check on the
final views). It took 66 minutes on 4 sign-off threads. The layout came out the same as route-1: the flow's final
report and every sign-off figure equal those of signoff-1 to the last digit.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       22 of 22 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row pbg:record: remove the row
   SIGNOFF FAIL pbg (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   scan shift: PASS, 32 chains
   xcheck: PASS
   slvt share: PASS, 9.04% of 42344 cells against at most 28%
   clock targets: PASS at SS
   clock targets: PASS at FF

The record was written to runs/signoff.csv, so its pending row now covers nothing and was removed. The lock
check had nothing to compare in the clone's folder. The own clock script counts the 5% derate on both ends and gives
no credit for the shared trunk, so its skew reads higher than the sign-off clock check's:

.. list-table::
   :header-rows: 1

   * - own clock figure
     - SS (ps)
     - FF (ps)
     - limit (ps)
   * - clk_tx insertion / skew
     - 287.4 / 59.3
     - 176.0 / 38.4
     - 350 / 80
   * - clk_bb insertion / skew
     - 122.0 / 22.4
     - 71.9 / 14.2
     - 350 / 80
   * - spread of the five gate arrivals
     - 3.0
     - 2.6
     - 20
   * - lane register arrival spread (latest)
     - 3.5 (277.9)
     - 3.3 (168.0)
     - 25
   * - gate enable setup / hold slack
     - 291.3 / 345.8
     - 598.9 / 173.9
     - >= 0

97.88% of the 7,972 clk_tx registers sit behind the five gates. The scan shift moved patterns through all 32 chains
(81 to 275 flops, 813 cycles), and no output but ``scan_out`` was unknown after reset in the RTL, the synthesized
netlist or the final netlist.
