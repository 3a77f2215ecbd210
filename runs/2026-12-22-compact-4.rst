Run compact-4: routing and the routed repair of the derivative
==============================================================

With the trunk fixed, sign-off's electrical check failed at SS and TT in both modes::

  fail slew/func/SS: 114 pins over; worst load_slew7095/A 0.4552 ns (at most 0.32)

The flow's own repair had seen none of them. Two causes were found. The shared unit's loader nets run from under
the notch to every chain, up to 136 um, and their wires read far slower extracted than estimated. And the repair
after the tree holds scan enable low, so the scan-enable tree is constant to it; sign-off judges its slew all the
same. One inverter of that tree had been joined to a chain region by its loads and dragged 82 um, so that an
INVx1 drove 106 um of wire (0.52 ns).

A slew margin of 30% for the repairs before routing (SLEW_MARGIN) moved the misses around without ending them
(178 pins). The route stage of the derivative now ends with an ECO on the routed database: extraction, scan enable
freed, repair_design on the extracted wires, legalization of the new and sized cells alone, and detailed routing
of the nets that changed, in rounds.

.. list-table::
   :header-rows: 1

   * - repair in each round
     - slew misses after the rounds
     - setup at SS
   * - repair_design, 10% margin
     - 218, 37, 9, 5, 2, 4, 9 (no convergence)
     - +47.2 ps
   * - repair_design, 20% margin
     - 218, 67, 45, 60, 37, 29, 26
     - -230.7 ps
   * - repair_design with a 60 um wire limit
     - 4,480 cells added in the first round, stopped
     - not reached
   * - repair_design, 10% margin, weak drivers upsized
     - 218, 24, 1, 0
     - +47.2 ps (sign-off +52.4 ps)

In the first row repair_design buffered the far end of each long net and left an INVx1 driving the rest, round
after round. The last row upsizes every inverter or buffer that drives a pin over the limit to three times its
drive: 33 cells added and 55 sized (48 of them upsized drivers) in three rounds, with 101 nets routed again. Sign-off's electrical check then
passed on all 13 items (run signoff-7).
