Runs signoff-11 and release-6: releases 1.0 to 1.3 from a clean clone, with mute-4's stage
==========================================================================================

``make signoff`` ran in a fresh clone of commit 51f1d58 (the stage of run mute-4, with every unchanged net held,
its own checks and faults) with an empty build folder and an empty HOME, at the default four sign-off cores, two
configurations side by side. It rebuilt release 1.0, ran the ECO of 1.1, built the derivative of 1.2, ran the
metal-only ECO of 1.3 on the derivative's database, and judged all four layouts with the sign-off command and
the own checks (run signoff-11, 53 min).

.. code-block:: text

   SIGNOFF PASS pbg: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS pbg_compact: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS pbg_parity_inject: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS pbg_compact_mute: 31 passed; not applicable: lock, antenna, levels
   make signoff: PASS (pbg pbg_parity_inject pbg_compact pbg_compact_mute)

Every own check passed on the four layouts. The stage's records in the clone (used spares, changed nets, net
report, chain file, ECO check report) are byte for byte those of mute-4 on the working tree. The clone was left
clean: no committed file changed under the run. It was then brought to commit bfb7a51, whose changes after
51f1d58 are documents, and ``signoff run --release`` ran on each configuration at four cores, two at a time
(run release-6, 41 min, at most 8.0 GB for one run):

.. code-block:: text

   signoff run signoff/pbg.toml --release
   PASS  faults       17 of 17 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS pbg: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   signoff run signoff/pbg_parity_inject.toml --release
   PASS  faults       10 of 10 items passed
   SIGNOFF PASS pbg_parity_inject: 31 passed; not applicable: lock, antenna, levels
   signoff run signoff/pbg_compact.toml --release
   PASS  faults       5 of 5 items passed
   SIGNOFF PASS pbg_compact: 30 passed; not applicable: lock, frozen, antenna, levels
   signoff run signoff/pbg_compact_mute.toml --release
   PASS  faults       17 of 17 items passed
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
     - +9.3 ps
     - +4.4 ps
     - 96.7 mW
     - 416,500 um

Releases 1.0, 1.1 and 1.2 came out with their released figures and 1.3 with mute-4's. CI (``.ci/run`` with an
empty HOME and a bare environment) then passed in another fresh clone of bfb7a51 in 11.7 min, the probe build of
1.3 included. ``signoff lock`` passes on the working tree.

Not run here: the lock comparison, which a clean clone cannot make.
