Integration notes
=================

Supply bumps
------------

PBG draws about 65 mW in about 0.02 mm2, so its grid must be fed at bump pads right above it, never along the
whole length of its top straps. The block's supply pins are its M9 straps (vertical, 2 um wide, VDD and VSS
pairs every 18.72 um). The SoC must place a bump pad over the block at each position below, on the net given.
The static drop inside the block is analysed from these pads, so a pad that is missing or moved invalidates
that analysis.

Each rail has a pad on every second one of its M9 straps, 37.44 um apart in x, in rows 17.5 um apart that
alternate VDD and VSS. Each rail therefore has a pad every 37.44 by 35 um. Every pad is a 14 um square
centred on its strap. Pads whose square would leave the block's outline or enter the notch are left out,
which leaves 16 pads on each rail. Positions are in um from the block's lower left corner.

.. list-table::
   :header-rows: 1

   * - row y
     - net
     - pad centres x
   * - 8.40
     - VDD
     - 22.80, 60.24, 97.68, 135.12, 172.56
   * - 25.90
     - VSS
     - 8.08, 45.52, 82.96, 120.40, 157.84
   * - 43.40
     - VDD
     - 22.80, 60.24, 97.68, 135.12, 172.56
   * - 60.90
     - VSS
     - 8.08, 45.52, 82.96, 120.40, 157.84
   * - 78.40
     - VDD
     - 22.80, 60.24, 97.68
   * - 95.90
     - VSS
     - 8.08, 45.52, 82.96
   * - 113.40
     - VDD
     - 22.80, 60.24, 97.68
   * - 130.90
     - VSS
     - 8.08, 45.52, 82.96

The rule is written out in ``flow/bumps.tcl``, which takes the strap positions from the layout. The final
report writes from it the feed points of the drop analysis, three on the strap under each pad, 5 um apart
(``bumps/VDD.vsrc`` and ``bumps/VSS.vsrc`` beside the results), and the same points as the ``sources`` lines
of the sign-off configuration's power table (``bumps/bumps.toml``).

The flow's own analysis at SS, with the tools' default switching activity (125 mW, about 45 mW of it in the
memories), reads a worst drop of 1.5% on VDD and 2.1% on VSS (run route-1). The drop that counts against the
specification's 3% is the one that sign-off computes at the workload's power from these pads: 2.57% (18.0 mV) at
94.6 mW in run signoff-1. Both are estimates, since the memories have only their Liberty power and the
specification's fixed figures. The SoC's own drop down to the pads adds to the block's, so the SoC must keep its
share within the 0.43% that is left of the 3%.

Radio-state strobes
-------------------

A strobe 7 or more cycles after the previous load is queued and applies within 12 cycles; one that comes sooner
supersedes the load in progress, which then never applies (interface.rst). While strobes keep coming 6 cycles apart
or closer, a load is always outstanding, and register accesses to the state tables and the coefficient memory
wait until the strobes stop. The timing controller should therefore leave a gap of at least 12 cycles after a burst
of strobes before the SoC reprograms the tables.

Hand-off views
--------------

``make views`` writes the views of the final layout into build/views: the GDS, the abstract LEF, a timing model for
each of SS, TT and FF, the netlist without fill, taps and decaps, the SPEF, and the SDC of both modes.

- The LEF's outline is an L. It carries an OVERLAP polygon of the L, written after the obstructions, and no
  obstruction inside the notch, so the serializer can be placed there and reach the lane and clk_tx pins from the
  notch. A top that should honour the L needs a technology LEF with an OVERLAP layer; the kit's has none, and the
  polygon is then read as one more obstruction shape. Pins are cleared by the wide-metal spacing, and nothing is
  drawn on the Pad layer, so bump pads can sit over the block.
- The timing models are written one corner per session from an SDC without driving cells. They carry no derates,
  so the top applies its own 5% to the block. They leave out the crossing bounds between the block's clocks, which
  lie inside it. ``scan_en`` is free in them, so the top holds it at 0 by case analysis in functional mode.
- The SDC files source the sign-off command's helper for the port budgets (``at_mean_arrival``).

``make lef-check`` holds the LEF to the plan: the L outline and notch size, no obstruction in the notch, the lane and
clk_tx pins on the notch's inner edges in the serializer's order of pin_order.rst, and the other pins on their edges.
