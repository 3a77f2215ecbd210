Run place-1: first placement at 1.0 GHz
=======================================

The synthesized netlist of commit 41f10de (FIR_TAPS = 4, 38,150 cells) was taken through the floorplan, scan swap,
global placement, scan stitching and detailed placement of commit d6d1dc5, with 5% OCV and the specification's
uncertainties at SS.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
   * - global placement
     - -22.2
     - -81.8
   * - detailed placement
     - -7.4
     - -22.1

The tools accept the L polygon as the die: a box of 195.05 by 139.32 um with a 78.03 by 69.66 um notch, 21,020.9 um2
of L core. Utilization over the L core is 52.7% at the floorplan and 54.5% after placement, taps included. 8,279
flops were swapped for scan flops and stitched into 32 chains of at most 275 flops, each of one clock and one gate
region; the 48 synchronizer flops stay out. A trial global route ended without overflow.

The three worst paths after detailed placement:

- -7.4 ps: the applied coarse delay in the shared unit through the read-address subtractor to chain 3's
  delay-memory address pins, over a long wire.
- -4.3 ps: chain 0's FIR sample history into a partial-product register.
- -3.0 ps: the modulator loop of chain 3 (one cycle by the specification).

The target of this stage (within about 50 ps of the period) is met. We tried pinning the carrier accumulator at
the notch's inner corner, as the plan proposes: the worst slack fell to -30.6 ps, because chain 1's FIR moved under
the notch, so the accumulator is left to the placer. A fence per chain kept each chain's logic out of its own
region after flat synthesis, so chains are guided by their macros, lane registers and clock gates instead.
