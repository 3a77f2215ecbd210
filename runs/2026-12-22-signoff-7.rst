Run signoff-7: sign-off of release 1.2 on the working tree
==========================================================

signoff/pbg_compact.toml was run on the derivative's routed layout (flow variant compact, work tree of commit
07e6cac, 8 cores, 10 min), with ``--record``. The first whole run of this layout passed every check but the record
(no row for pbg_compact in runs/signoff.csv); the recorded run gave::

  PASS  slack        39 of 39 items passed
  PASS  electrical   13 of 13 items passed
  PASS  ir           2 of 2 items passed
  PASS  goals        3 of 3 items passed
  PASS  faults       5 of 5 items passed
  SIGNOFF PASS pbg_compact: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - limit or goal
   * - setup at SS (lane2_data[30] output)
     - +52.4 ps
     - >= 0
   * - hold at SS / FF
     - +23.6 / +5.0 ps
     - >= 0
   * - shift setup at SS / hold at FF
     - +599.5 / +5.0 ps
     - >= 0
   * - static drop, VDD / VSS
     - 1.76% (12.3 mV) / 1.26% (8.8 mV)
     - <= 3%
   * - power at TT, bench workload
     - 96.7 mW
     -
   * - die area
     - 24,305.0 um2
     - <= 24,305 um2 (own goal), <= 27,175 um2
   * - lane throughput
     - 128.0 Gb/s
     - >= 128 Gb/s

The own checks on the same layout (``make compact-checks``) all passed: the floorplan check (59.64% at the
start, 63.40% placed, regions at most 59.94% at the start, every chain cell inside its region, 16 pads a rail,
spare reach 19.58 um), the bump table against the sign-off's sources, scan shift through 32 chains with the 64
spare flops listed, the four-state reset check on RTL, synthesized and final netlists, SLVT (11.00% of 45,063
cells, 512 spares apart), the clock targets at SS and FF, the LEF check against the derivative's pin table, the
views comparison at both corners and modes, and the placement picture. The equivalence checker proved the placed netlist equal to
the patched RTL (``make compact-equivalence``), and the early sign-off on the placed DEF passed its five checks.
Not run here: the release bars and the clean-checkout rebuild, which are the release run's.
