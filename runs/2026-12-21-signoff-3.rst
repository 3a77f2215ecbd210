Run signoff-3: SIGNOFF PASS
===========================

The whole sign-off command ran again on the layout that signoff-2 rebuilt from a clean checkout, now with the record
of runs/signoff.csv committed and no pending row (commit 052e889; the flow's inputs are those of 868f506). The
locked limits were compared with the lock. It took 19 minutes on 8 threads.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 277 s
   PASS  crossings    10 of 10 items passed, 320 s
   PASS  clocks       22 of 22 items passed, 824 s
   PASS  ir           2 of 2 items passed, 949 s
   PASS  routing      6 of 6 items passed, 963 s
   PASS  gatesim      22 of 22 items passed, 978 s
   PASS  rtl          7 of 7 items passed, 1031 s
   PASS  drc          3 of 3 items passed, 1107 s
   PASS  mutants      2 of 2 items passed, 1154 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS pbg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks of signoff-2 ran on the same views and passed, and ``make lef-check`` passed on the hand-off LEF
written from this layout. What stays thin: hold at FF (+5.1 ps) and setup at SS (+19.8 ps). The rtl check rests
1,320 of its 26,298 compare points (the FIFO write-data pins) on random simulation, and power and drop are estimates
because the memories have only their Liberty power and the specification's fixed figures.
