Clock trunk
===========

clk_tx enters on the notch's south-facing edge, 0.48 um from its inner corner. A root buffer just inside
the core at that corner drives four branches: a north arm and a south arm to the five regional clock gates,
the lane branch, and the branch of the other ungated registers. The trunk is built by ``flow/clock_trunk.tcl``
before the tree builder runs. Its cells are placed from the positions of the gates and registers, fixed in
place and kept from every later repair, and its nets are routed at twice the width and spacing. The tree
builder then builds only the nets below the trunk (the five gated regions, the ungated branch, clk_bb and
clk_cfg), so the trunk is never buffered again.

Trunk stages
------------

Every trunk cell is a BUFx12f in SLVT. SLVT buffers take about 40 ps off the deepest region at SS, which
keeps every clk_tx register under 300 ps there.

.. list-table::
   :header-rows: 1

   * - stage
     - cell
     - placed at
     - drives
   * - root
     - BUFx12f
     - inside the core at the notch corner
     - both arms, the lane root and the ungated root
   * - arm
     - BUFx12f
     - the point from which its taps are equally far by wire, nearest the root
     - the taps of its gates (north: chains 0 and 1, south: chains 2 and 3 and common)
   * - tap
     - BUFx12f
     - beside its gate, 1 um to the west
     - the CLK pin of one regional gate
   * - gate
     - ICGx1
     - at the centroid of its region after global placement
     - its region's tree
   * - region pads
     - BUFx2 to BUFx8
     - right after the gate
     - the root of the region's tree

A gate belongs to the north arm when it stands north of the notch's edge. Every gate is therefore reached
through exactly three buffers, and the arms differ in wire and in load.

Buffer positions of run signoff-5, as the flow's tree step prints them:

.. list-table::
   :header-rows: 1

   * - stage
     - position (um)
     - loads
   * - root
     - 114.37, 67.64
     - north arm, south arm, lane root, ungated root
   * - north arm
     - 71.77, 67.64
     - tap of u_cg_chain0 (70.25, 99.77)
   * - south arm
     - 94.39, 64.67
     - taps of u_cg_chain1 (134.57, 67.64), u_cg_chain2 (52.92, 60.08), u_cg_chain3 (102.98, 29.57) and
       u_cg_common (109.08, 42.80)
   * - lane root
     - 115.34, 67.64
     - lanes_west and lanes_south
   * - lanes_west, lanes_south
     - 114.10, 103.00 and 150.12, 67.36
     - lane buffers 0 and 1, 2 and 3
   * - lane buffers 0 to 3
     - 113.99, 119.20; 114.21, 86.53; 133.87, 67.36; 166.37, 67.36
     - 32 lane registers each
   * - ungated root
     - 113.40, 67.64
     - the tree of the other 42 ungated registers

In this layout chain 1's registers centre just south of the notch's edge (the lane end of its pipeline lies under
the notch), so its gate joins the south arm, and the north arm drives one tap against four on the south arm. The
lighter north arm brings u_cg_chain0's clock about 12 ps ahead of the other gates at SS, which leaves the gate
spread at 14.8 ps against the 20 ps target.

Regions
-------

Each region's tree is built below its gate by the tree builder with a skew bound of 20 ps. The builder does not
balance one gated region against another, so the flow then delays each region right after its gate until its
mean register latency at SS is within half a step of the slowest region's. It inserts BUFx4 cells one by one
and sizes the last one for the smallest miss at SS and FF. The common region, whose registers are spread over
most of the die, has the deepest tree and sets the target. In run signoff-5 each chain region took two pads, the
ungated branch seven and the lane branch six.

The memory clock pins are taken off their nets before the tree is built, since the builder would give them a
tree of their own, clocked well ahead of the registers. Afterwards each memory clock pin gets its own buffer,
of the same cell as the nearest leaf buffer of its region and fed from the net that feeds that leaf, so it is
clocked with the registers around it.

Ungated branches
----------------

- The 128 lane registers hang on one branch that leaves the root at the corner. After its pads it splits
  once for each notch edge, at the midpoint of the two lanes there, and once for each lane, at the centroid of
  its 32 registers. Each lane buffer drives its registers directly, so all four lanes see the same stages and
  nearly the same wire. The branch is padded to the gated mean, but to no more than 285 ps at SS.
- The other 42 ungated registers (the gate enable flops, the strobe and state port registers, the lane
  blanking counters, the synchronizers, the reset synchronizers and the clk_tx running flag) share one branch from the corner. The tree
  builder builds it, and the flow pads it to the gated mean, so that every clk_tx register shares one window.

Measured figures
----------------

Insertion delay is the latest clock arrival at a register clock pin, from the clock port, at the late derate.
Skew is that latest arrival less the earliest arrival at the early derate, so it carries the on-chip variation
that the budget allows for. The specification's limits are judged by these two (scripts/clock_targets.tcl,
``make clock-targets``, on the final layout with its parasitics). The flow's trunk report takes the mean of
early and late arrival at each pin instead, which gives about 20 ps less insertion and less than half the skew,
and it is used for the region and lane figures below, where the derate is the same on both sides.

The figures are from run signoff-5, in which ``make signoff`` rebuilt the layout from a clean checkout.

.. list-table::
   :header-rows: 1

   * - item
     - SS (ps)
     - FF (ps)
     - limit
   * - clk_tx insertion, late arrival
     - 294.7
     - 176.8
     - 350
   * - clk_tx skew, late against early
     - 66.1
     - 39.1
     - 80
   * - clk_tx insertion and skew, mean of early and late
     - 275.2 and 27.3
     - 165.5 and 17.2
     -
   * - clk_bb insertion and skew, late against early
     - 160.0 and 27.7
     - 95.1 and 16.9
     - 350 and 80
   * - clk_bb insertion and skew, mean of early and late
     - 149.9 and 8.4
     - 89.3 and 5.9
     -
   * - CLK of u_cg_chain0, late arrival
     - 98.9
     - 58.1
     -
   * - CLK of u_cg_chain1
     - 111.4
     - 64.8
     -
   * - CLK of u_cg_chain2
     - 110.5
     - 63.9
     -
   * - CLK of u_cg_chain3
     - 113.7
     - 67.3
     -
   * - CLK of u_cg_common
     - 112.7
     - 66.1
     -
   * - spread of the five gate arrivals
     - 14.8
     - 9.2
     - 20
   * - region means (trunk report), lowest to highest
     - 251.9 to 261.1
     - 151.8 to 157.7
     - 20 apart
   * - largest spread within a region (trunk report)
     - 12.9
     - 13.4
     -
   * - lane registers, late arrival, spread and latest
     - 2.5 and 271.0
     - 2.5 and 164.1
     - 25 apart
   * - other ungated registers (trunk report), lowest to highest
     - 260.6 to 267.0
     - 157.8 to 161.2
     -
   * - clk_tx registers behind the five gates
     - 97.87%
     - 97.87%
     - 95%
   * - gate enables, worst setup and hold slack
     - 321.1 and 398.4
     - 618.4 and 198.9
     - 0

Sign-off's own clock check on this layout reads a mean clk_tx arrival of 255 ps at SS and 19 ps of skew.

Release 1.1 left the trunk, the gates and the regional trees as they were and added its eight flops to two leaf
nets of the shared region. Its figures (run signoff-6) are the same, gate arrivals included, but for clk_tx
insertion of 295.0 and 176.9 ps, skew of 66.6 and 38.9 ps, and the gate enables' worst setup and hold slack of
235.8 and 401.1 ps at SS and 566.0 and 199.9 ps at FF. The setup slack fell since the new registers in the shared
region load the applied enables, whose flops stand beside their gates on the trunk.
