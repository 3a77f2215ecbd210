Synthesis count per FIR_TAPS
============================

The planned size is about 50,000 instances, and FIR_TAPS is set within 2 to 4 to come nearest to it (the
radio-state load rules out 5 and 6 taps). We synthesized the full-size RTL of commit 41f10de at each usable tap count,
at the SS corner and 1.0 GHz, with registers kept.

.. list-table::
   :header-rows: 1

   * - FIR_TAPS
     - cells
     - cells without buffers
     - cell area (um2)
     - flops
     - worst setup slack, synthesis estimate (ps)
   * - 2
     - 27,037
     - 20,734
     - 4,188.8
     - 6,479
     - -76.7
   * - 3
     - 32,788
     - 25,430
     - 5,069.5
     - 7,407
     - -73.1
   * - 4
     - 38,150
     - 29,575
     - 5,926.3
     - 8,327
     - -72.0

Each tap adds about 5,400 cells over the four chains, against the plan's estimate of 4,000. We set FIR_TAPS = 4,
the largest usable value. It stays below 50,000 synthesized cells, so the planned size is corrected in the plan:
the synthesized netlist holds 38,150 cells, and scan, clock trees, hold buffers and taps add to it in layout. Nothing
was added to reach a size.

The synthesis estimate of slack is pessimistic against placement: the same netlist placed at -7.4 ps (place-1).
SLVT is 3.5% of cells.
