Run compact-3: clock trunk of the derivative
============================================

The first routed layout of this session met timing, but the clock check failed at SS::

  FAIL clk_tx insertion 357.4 ps over 350.0 ps
  FAIL clk_tx skew 112.4 ps over 80.0 ps

The trunk report showed the shared unit's branch 40 ps later than the chains (mean 319.6 ps against 268 to 277 ps).
At the tree stage its pad buffer had been inserted at the gate and the branch measured at 279.8 ps, on target. The
gate stands between the shared memories, in rows that the loader fills, and the following detailed placement
moved the pad buffer 17 um up, to (147.5, 30.0). The derivative now legalizes each pad buffer before it measures
the branch (``::clock_pad_legalize``). Release 1.0 leaves it unset.

.. list-table::
   :header-rows: 1

   * - figure at SS
     - before
     - after (signoff-7)
     - limit
   * - clk_tx insertion / skew
     - 357.4 / 112.4 ps
     - 305.8 / 76.5 ps
     - 350 / 80 ps
   * - spread of the five gate arrivals
     - 3.0 ps
     - 3.6 ps
     - 20 ps
   * - lane register arrivals
     - 5.2 ps
     - 5.1 ps
     - 25 ps

The gate spread is 3.6 ps against 1.0's 14.8 ps, since each arm now carries gates at alike distances. The skew
keeps only 3.5 ps of margin: the shared branch still ends 8 to 15 ps later than the chains once routed, which the
estimates of the tree stage do not show.
