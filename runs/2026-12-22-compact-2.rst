Run compact-2: power grid and bump pads of the derivative
==========================================================

The derivative's M9 pattern is mirrored about the box's centre line (first VDD strap at 5.992 um, ten pairs),
and both rails share four pad rows at y = 13.38 + 35 j. The floorplan log reads::

  Grid: 10 VDD and 10 VSS straps on M9, mirrored about x = 92.232 um
  Bumps: VDD 16 pads, 6 in the north arm, 10 in the south arm
  Bumps: VSS 16 pads, 6 in the north arm, 10 in the south arm

The drop was read from the routed layout of the run that sign-off then passed (signoff-7), at the listed pads,
three feed points on the strap under each:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (signoff-6)
     - 1.2
   * - flow estimate, VDD / VSS
     - 1.75% / 3.00%
     - 1.82% / 1.90%
   * - sign-off at the workload, VDD / VSS
     - 2.57% on the worse rail
     - 1.76% (12.3 mV) / 1.26% (8.8 mV)
   * - power at TT
     - 96.0 mW
     - 96.7 mW

The two rails' flow estimates now differ by 0.08 points, where 1.0's differed by 1.25, so the cause named in the
plan (the pattern's place against the outline) was the one. Sign-off finds the worst nodes of both rails at the
state tables under the notch. The floorplan check counts 16 pads a rail with 6 north against sign-off's power
sources, and fails once on a table with one VSS pad removed (fault compact_pad_missing).
