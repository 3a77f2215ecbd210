Runs signoff-12 and release-7: releases 1.0 to 1.3 from a clean clone, with mute-5's stage
==========================================================================================

``make signoff`` ran in a fresh clone of commit fcd215f (the stage of run mute-5, with relays on the long new
nets, its relay check and fault) with an empty build folder and an empty HOME, at the default four sign-off
cores, two configurations side by side. It rebuilt release 1.0, ran the ECO of 1.1, built the derivative of 1.2,
ran the metal-only ECO of 1.3 on the derivative's database, and judged all four layouts with the sign-off command
and the own checks (run signoff-12, 49 min).

.. code-block:: text

   SIGNOFF PASS pbg: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS pbg_compact: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS pbg_parity_inject: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS pbg_compact_mute: 31 passed; not applicable: lock, antenna, levels
   make signoff: PASS (pbg pbg_parity_inject pbg_compact pbg_compact_mute)

Every own check passed on the four layouts, the relay check of 1.3 among them. The stage's records in the clone
(used spares, spares left and free, changed nets, net report and pins, clock joins, the relay search and its
plan) and the final DEF of 1.3 are byte for byte those of mute-5 on the working tree; of sign-off's figures of
1.3 only the bench's simulation time differs. The clone was left clean: no committed file changed under the
run. ``signoff run --release`` then ran in the same clone at fcd215f on each configuration at four cores, two at
a time (run release-7, 40 min, at most 8.0 GB for one run):

.. code-block:: text

   signoff run signoff/pbg.toml --release
   PASS  faults       17 of 17 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS pbg: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   signoff run signoff/pbg_parity_inject.toml --release
   PASS  faults       10 of 10 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS pbg_parity_inject: 31 passed; not applicable: lock, antenna, levels
   signoff run signoff/pbg_compact.toml --release
   PASS  faults       5 of 5 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS pbg_compact: 30 passed; not applicable: lock, frozen, antenna, levels
   signoff run signoff/pbg_compact_mute.toml --release
   PASS  faults       18 of 18 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS pbg_compact_mute: 31 passed; not applicable: lock, antenna, levels

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at SS
     - hold at FF
     - power
     - wire length
   * - pbg (1.0)
     - +30.6 ps
     - +5.5 ps
     - 95.9 mW
     - 271,980 um
   * - pbg_parity_inject (1.1)
     - +30.6 ps
     - +5.5 ps
     - 96.0 mW
     - 278,030 um
   * - pbg_compact (1.2)
     - +52.4 ps
     - +5.0 ps
     - 96.7 mW
     - 413,280 um
   * - pbg_compact_mute (1.3)
     - +12.4 ps
     - +4.4 ps
     - 96.7 mW
     - 416,600 um

Releases 1.0, 1.1 and 1.2 came out with their released figures and 1.3 with mute-5's. CI (``.ci/run`` with an
empty HOME and a bare environment) passed in another fresh clone of fcd215f in 12.6 min, run beside the release
run, the probe build of 1.3 included. ``signoff lock`` passes on the working tree (39 locked files unchanged).

The commit after those runs corrects a sentence in the relay search script's description and in the plan (the
ratio of routed length to spanning tree, which was written the wrong way round). The script is an input of the
ECO stage, so ``make mute-layout`` ran the stage again on the working tree: the final DEF, netlist, SPEF,
routed database, chain file and every record came out byte for byte as in mute-5.

Not run here: the lock comparison, which a clean clone cannot make.
