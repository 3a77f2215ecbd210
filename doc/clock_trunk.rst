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
through exactly three buffers, and the arms differ only in wire, which the placement of the arm buffers
evens out.

Buffer positions and routed wire of the run below:

.. list-table::
   :header-rows: 1

   * - stage
     - position (um)
     - net wire (um)
     - loads
   * - root
     - 114.37, 67.64
     - 70.6
     - north arm, south arm, lane root, ungated root
   * - north arm
     - 91.26, 78.70
     - 61.4
     - taps of u_cg_chain0 (59.29, 78.44) and u_cg_chain1 (105.41, 93.56)
   * - south arm
     - 105.03, 32.27
     - 60.4
     - taps of u_cg_chain2 (96.07, 49.55), u_cg_chain3 (118.10, 22.27) and u_cg_common (116.21, 43.88)
   * - tap
     - beside each gate
     - 0.3 to 0.5
     - one CLK pin
   * - lane root and its pads
     - 115.34, 67.64
     - under 1 between pads
     - lanes_west and lanes_south
   * - lanes_west, lanes_south
     - 114.21, 102.73 and 150.28, 67.36
     - 33.4 and 33.7
     - lane buffers 1 and 0, 2 and 3
   * - lane buffers 0 to 3
     - 114.21, 118.94; 114.53, 86.53; 134.51, 67.36; 167.02, 67.36
     - 48.4, 54.7, 40.9, 39.2
     - 32 lane registers each

Regions
-------

Each region's tree is built below its gate by the tree builder with a skew bound of 20 ps. The builder does not
balance one gated region against another, so the flow then delays each region right after its gate until its
mean register latency at SS is within half a step of the slowest region's. It inserts BUFx4 cells one by one
and sizes the last one for the smallest miss at SS and FF. The common region, whose registers are spread over
most of the die, has the deepest tree and sets the target. In the run below each chain region took two pads.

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
- The other 41 ungated registers (the gate enable flops, the strobe and state port registers, the lane
  blanking counters, the synchronizers and the reset synchronizers) share one branch from the corner. The tree
  builder builds it, and the flow pads it to the gated mean, so that every clk_tx register shares one window.

Measured figures
----------------

The figures come from run ``route-1``, the first routed run of this trunk, as its final report gives them
(``make final``, stage ``6_report``, parasitics extracted and read at each corner). Latencies are the mean of
early and late arrival at the register clock pins, derates included.

.. list-table::
   :header-rows: 1

   * - item
     - SS (ps)
     - FF (ps)
     - limit
   * - CLK of u_cg_chain0
     - 97.1
     - 56.4
     -
   * - CLK of u_cg_chain1
     - 96.7
     - 56.0
     -
   * - CLK of u_cg_chain2
     - 99.4
     - 58.4
     -
   * - CLK of u_cg_chain3
     - 98.0
     - 57.0
     -
   * - CLK of u_cg_common
     - 99.0
     - 58.0
     -
   * - spread of the five gate arrivals
     - 2.6
     - 2.3
     - 20
   * - region means, lowest to highest
     - 252.1 to 257.9
     - 153.7 to 156.4
     - 20 apart
   * - largest spread within a region
     - 13.0
     - 13.3
     -
   * - lane registers, lowest to highest
     - 257.4 to 260.6
     - 155.0 to 158.1
     - 25 apart, 290 at SS
   * - other ungated registers
     - 258.4 to 261.9
     - 156.0 to 157.9
     -
   * - clk_tx insertion, largest
     - 265.7
     - 164.0
     - 350
   * - clk_tx skew, largest minus smallest
     - 19.4
     - 16.2
     - 80
   * - clk_bb insertion and skew
     - 113.1 and 5.4
     - 67.1 and 5.1
     - 350 and 80

Within-region spread is above the plan's 10 ps share in chains 2 and 3 and the common region, whose registers
reach from the west edge to under the notch. The whole clk_tx window of 19 ps still leaves most of the
80 ps budget. Sign-off's own clock check on this layout reads a mean clk_tx arrival of 255 ps at SS, 19 ps of
skew, port registers within 9.5 ps of the mean and a clock slew of 29 ps at typical.
