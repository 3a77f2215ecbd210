Run route-1: clock trunk, trees and routing
===========================================

The placed design of place-1 was taken through the hand-planned clk_tx trunk, the regional trees, timing repair
at both corners, global and detailed routing and the GDS (flow of commit c9ffb70). The whole flow from the floorplan
takes 3 min 40 s on 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold at SS (ps)
     - hold at FF (ps)
   * - clock tree and repair
     - +22.7
     - +19.2
     - +5.0
   * - global route (no overflow, 19% of capacity)
     - +9.8
     - +24.3
     - +5.4
   * - detailed route, extracted
     - +13.1
     - +23.2
     - +4.6
   * - sign-off timer (slack, electrical, clocks only)
     - +19.8
     - +22.5
     - +5.1

.. list-table::
   :header-rows: 1

   * - clock figure
     - SS (ps)
     - FF (ps)
     - limit (ps)
   * - spread of the five gate CLK arrivals
     - 2.6
     - 2.3
     - 20
   * - lane register arrivals
     - 257.4 to 260.6
     - 155.0 to 158.1
     - within 25
   * - clk_tx insertion / skew
     - 265.7 / 19.4
     - 164.0 / 16.2
     - 350 / 80
   * - clk_bb insertion / skew
     - 113.1 / 5.4
     - 67.1 / 5.1
     - 350 / 80

The design holds 42,344 standard cells (no fill or taps), 55.2% of the L core with the macros, and 9.0% SLVT.
The gate enables have at least 291 ps of setup and 174 ps of hold slack on propagated clocks, with no exception.

Two faults were found and fixed on the way. The stacked state tables stood 0.048 um apart, which broke the wide-metal
spacing rule in three places, so they now stand 0.096 um apart. With the first grid the flow's drop estimate was
4.0% on VDD and 5.35% on VSS, so the M5 to M8 straps were made twice as dense, which brought it to 1.5% and 2.1%
(estimates at the tools' default activity, not the sign-off figure). The ``rst_tx_n`` port had lost its buffer in
placement, which the electrical check would fail, so the flow now buffers every bare signal port before repair.

Open after this run: the router leaves 258 markers, two at each of the 129 pins on the notch's inner edges, where the
pins touch the notch outline; OpenROAD's own checker shows no marker there. Hold at FF is only the 5 ps margin
that the flow repairs to. Skew within the regions of chains 2 and 3 and of the common region is 12 to 13 ps, over the
plan's 10 ps share, inside the 80 ps total.
