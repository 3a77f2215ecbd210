Serializer pin order
====================

The serializer sits in the notch of the L and takes the four lanes from the notch's two inner edges. Lanes 0 and
1 leave through the west-facing edge, lanes 2 and 3 through the south-facing edge, and clk_tx enters beside the
inner corner where the two edges meet. Bit 0 of every lane is the first in time.

On each edge the pins are counted from the inner corner outwards. The lane nearer the corner comes first, its bit
0 nearest the corner, and the second lane follows after a gap of 1.92 um. Pins are 0.96 um apart, so the 64 pins
of one edge span 62.40 um from 1.92 um to 64.32 um. Each pin is centred on the routing track nearest to its
offset, so an offset can differ from the table by up to half a track (24 nm).

.. list-table::
   :header-rows: 1

   * - edge
     - order from the corner
     - port
     - offset of bit k from the corner (um)
     - layer
   * - south-facing
     - before all lanes
     - ``clk_tx``
     - 0.48
     - M5
   * - west-facing
     - 0 to 31
     - ``lane1_data[k]``
     - 1.92 + 0.96 k
     - M4
   * - west-facing
     - 32 to 63
     - ``lane0_data[k]``
     - 34.56 + 0.96 k
     - M4
   * - south-facing
     - 0 to 31
     - ``lane2_data[k]``
     - 1.92 + 0.96 k
     - M5
   * - south-facing
     - 32 to 63
     - ``lane3_data[k]``
     - 34.56 + 0.96 k
     - M5

Offsets on the west-facing edge run north from the corner, and those on the south-facing edge run east from it.
Every pin is 24 nm wide and 0.24 um long and reaches from the notch's edge into the block, on a horizontal layer
(M4) on the west-facing edge and a vertical one (M5) on the south-facing edge.

The order needs 66.24 um of each notch edge plus the core margin of 1.08 um. Both edges are longer at the present
outline (69.66 and 78.03 um). Should the frozen outline give a shorter edge, the pitch drops to the widest multiple
of the 48 nm track pitch that fits, and the order stays as above.

Each lane register sits within 15 um of its pin, just inside the notch edge, so the serializer sees the
clock-to-output of the register and one port buffer.

Release 1.2: compact derivative
-------------------------------

The derivative keeps the order above on its shorter notch edges: the west-facing edge is 65.88 um and the
south-facing edge 73.76 um long. The order at 0.96 um would need 66.24 um plus the core margin on the shorter
edge, so the pitch drops to 0.912 um, the widest multiple of the 48 nm track pitch that fits 64 pins, the two
gaps and the margin. Both edges take the same pitch, so that lanes 0 and 1 and lanes 2 and 3 keep equal offsets
from the corner. The 64 pins of one edge span 59.38 um, from 1.92 um to 61.296 um.

.. list-table::
   :header-rows: 1

   * - edge
     - order from the corner
     - port
     - offset of bit k from the corner (um)
     - layer
   * - south-facing
     - before all lanes
     - ``clk_tx``
     - 0.48
     - M5
   * - west-facing
     - 0 to 31
     - ``lane1_data[k]``
     - 1.92 + 0.912 k
     - M4
   * - west-facing
     - 32 to 63
     - ``lane0_data[k]``
     - 33.024 + 0.912 k
     - M4
   * - south-facing
     - 0 to 31
     - ``lane2_data[k]``
     - 1.92 + 0.912 k
     - M5
   * - south-facing
     - 32 to 63
     - ``lane3_data[k]``
     - 33.024 + 0.912 k
     - M5

make compact-lef-check reads this table against the derivative's hand-off LEF.
