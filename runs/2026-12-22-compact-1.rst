Run compact-1: first placement of the derivative, region densities and congestion
=================================================================================

The hierarchical synthesis of the patched copy (39,963 cells, 6,034.7 um2, estimate -90.6 ps) was floorplanned
at 60% over the L core and placed in flow variant compact (work tree of commit 07e6cac, 8 threads). The outline
of the first floorplan is 184.464 x 131.76 um (24,305.0 um2), frozen from then on.

Two earlier tries of the same session (26 and then 30 spare islands, the shared unit's area sized at 65%)
left chain 2's region at 61.7% at the start and the farthest core point 21.5 um from an island. The region
content was then counted from the unit groups, and the shared unit's area sized at 70%, which gave:

.. list-table::
   :header-rows: 1

   * - region
     - area (um2)
     - at the start
     - after placement
   * - chain 0
     - 4,069.9
     - 59.87%
     - 61.53%
   * - chain 1
     - 4,069.1
     - 59.94%
     - 61.14%
   * - chain 2
     - 4,063.7
     - 59.96%
     - 61.40%
   * - chain 3
     - 4,455.7
     - 55.55%
     - 57.86%

Every chain's cells lay inside its region. The floorplan check failed once, on the spare reach::

  FAIL spare reach  worst 21.01 um at (131.08, 1.08), nearest spare18 (at most 20 um)

Island points on a macro moved to the nearest free edge. Beside the coefficient memory and the state tables the
two neighbouring islands were pushed apart, and the strip under the memories was left 21 um from either. The
spare hook now takes, of the free edges of a macro, the one that leaves the farthest core point nearest an
island, in passes until none moves. The planned reach became 19.07 um, and the placed check passed (19.58 um
after the routed repair's moves).

The first global route overflowed by 116 tracks on 115 gcell edges, at two places: over chain 2's phase memory
along its east edge, and beside the four state tables under the notch. Repair and rerouting left 9 tracks, and
detailed routing closed (sign-off routing and drc pass in run signoff-7), so the channels kept 1.0's widths.
