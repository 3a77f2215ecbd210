Run release14-3: release 1.4 signed off
=======================================

The layout of run release14-2 with its routing repaired again: the routed repair stage now pads every end with
less than 3 ps of hold slack on the extracted wires after its slew rounds (commit 0e2ca78). ``make signoff
SIGNOFF_FLAGS=--record`` ran on the working tree at eight sign-off cores and judged the layout and its own checks.

.. code-block:: text

   Route repair: slew misses after round 4: 0 pins at the corners loaded
   Route repair: worst hold slack before the hold pass: 2.0 ps
   Route repair: round hold: 1 cells added, 10 sized, 0 moved, 2 nets routed again
   Route repair: worst hold slack after the hold pass: 5.6 ps, slew misses 0
   PASS  faults       41 of 41 items passed, 673 s
   PASS  mutants      2 of 2 items passed, 1303 s
   SIGNOFF PASS pbg_compact: 30 passed; not applicable: frozen, antenna, levels, record
   make signoff: PASS (pbg_compact)

.. list-table::
   :header-rows: 1

   * - figure
     - release14-1
     - release14-2
     - release14-3
   * - setup at SS (sign-off)
     - +28.2 ps
     - +25.5 ps
     - +25.5 ps
   * - hold at FF (sign-off)
     - +1.4 ps
     - -0.8 ps
     - +5.0 ps
   * - slew over 320 ps at SS
     - 3 pins
     - none
     - none
   * - clk_tx skew at SS / FF (own script)
     - 80.9 / 44.7 ps
     - 74.7 / 45.5 ps
     - 74.7 / 45.5 ps
   * - faults
     - 35 of 43
     - 41 of 41
     - 41 of 41
   * - power, IR drop
     -
     - 96.9 mW, 1.76%
     - 96.9 mW, 1.76%

Hold at SS is +19.6 ps, shift setup at SS +557.4 ps, wire length 419,152 um. Every own check passed: the
floorplan check on the final DEF (59.29% at the start, 63.23% placed), the bump feeds, scan shift through 32
chains, xcheck on the synthesized and final netlists, SLVT 15.38%, the clock targets at SS and FF, the reset paths
(11 flops take a reset port, their outputs reach 16 endpoints, all bounded), the LEF check, the views compare and
the placement picture. The probe build and the unit bench pass on the copy.

Not run: ``signoff run --release`` on this layout, and ``make signoff`` from a clean clone. The layout was built in
three steps on the working tree (the first layout, clock tree and routing again, routing again); a clean build
runs the same stages once from the committed scripts.
