Run signoff-1: first whole sign-off run
=======================================

The whole sign-off command ran on the routed layout of route-1 (flow of commit c9ffb70, RTL of 41f10de), in both
modes and at SS, TT and FF, with the drop analysis fed at the 48 bump points per rail of the integration notes. It
took 23 minutes on 8 threads.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 268 s
   PASS  corners      11 of 11 items passed, 304 s
   PASS  slack        39 of 39 items passed, 306 s
   PASS  crossings    10 of 10 items passed, 359 s
   PASS  lvs          7 of 7 items passed, 401 s
   PASS  clocks       22 of 22 items passed, 977 s
   PASS  routing      6 of 6 items passed, 1011 s
   PASS  ir           2 of 2 items passed, 1071 s
   PASS  gatesim      22 of 22 items passed, 1087 s
   PASS  rtl          7 of 7 items passed, 1116 s
   PASS  drc          3 of 3 items passed, 1388 s
   PASS  mutants      2 of 2 items passed, 1417 s
   OPEN  record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pbg: run once with --record, and commit it
   SIGNOFF OPEN pbg (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, SS / TT / FF (func)
     - 19.8 / 174.6 / 235.5 ps
   * - hold slack, SS / TT / FF (func)
     - 22.5 / 13.3 / 5.1 ps
   * - setup slack at SS in shift
     - 645.3 ps
   * - mean clk_tx arrival at SS, clock skew, port register skew
     - 254.9 ps, 18.9 ps, 9.5 ps
   * - power at the workload (macros 77.0 mW)
     - 94.6 mW
   * - static IR drop
     - 2.57% (18.0 mV)
   * - DRC (markers of rules that stock blocks do not break) / router violations
     - 0 / 0
   * - mutants caught, all / control
     - 96.7% / 75.0%
   * - coverage, lines / branches
     - 100% / 100%

The router's markers at the notch pins (route-1) do not appear in sign-off's routing check, which reruns the
router's checker with the technology rules and found none. The rtl check proved 24,978 of 26,298 compare points and
rests the other 1,320, the FIFO write-data pins, on 20,000 random cycles. The drop and power figures are estimates,
since the memories have no power model beyond their Liberty and the specification's fixed figures.

Only the record stayed open. These results called for no RTL change, so the RTL was frozen at 41f10de and the
outline with it. The next run rebuilds everything from a clean checkout with ``make signoff`` and records the
figures.
