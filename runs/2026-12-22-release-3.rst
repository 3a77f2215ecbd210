Runs signoff-8 and release-3: releases 1.0, 1.1 and 1.2 from a clean clone
==========================================================================

``make signoff`` ran in a fresh clone of commit bf56662 with an empty build folder, where the lock comparison is
not applicable, at the default four sign-off cores. It synthesized and laid out release
1.0, ran the ECO of 1.1 on its database, synthesized and laid out the derivative in flow variant compact, built
the views of 1.1 and 1.2, and judged all three layouts with the sign-off command and the own checks (run
signoff-8, 83 min).

.. code-block:: text

   SIGNOFF PASS pbg: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   slvt share: PASS, 7.83% of 42950 cells against at most 28%
   SIGNOFF PASS pbg_parity_inject: 31 passed; not applicable: lock, antenna, levels
   slvt share: PASS, 7.93% of 43033 cells against at most 28%
   views compare: PASS
   SIGNOFF PASS pbg_compact: 30 passed; not applicable: lock, frozen, antenna, levels
   scan shift: PASS, 32 chains of .../build/flow/compact/scan_chains.txt
   xcheck: PASS
   slvt share: PASS, 11.00% of 45063 cells against at most 28%
   clock targets: PASS at SS
   clock targets: PASS at FF
   views compare: PASS
   make signoff: PASS

Every own check passed on the three layouts, the floorplan, bump, LEF and clock checks included. Releases 1.0
and 1.1 came out as in signoff-6 (1.0: setup +30.6 ps, hold +5.5 ps at FF, 2.571%, 42,950 cells, 6,962.85 um2;
1.1: 43,033 cells, 96.0 mW), and the derivative as in signoff-7 (setup +52.4 ps, hold +5.0 ps, 45,575 cells,
7,207.29 um2, 96.7 mW), so the layouts repeat from a clean clone.

The clone was then brought to commit 48e1bb1, whose changes after bf56662 are documents, the tools' README, the CI
target (the derivative's DEFs before its floorplan check), the rule that makes ``make views`` write the
derivative's views too, and the picture script's legend spacing. No stage input changed: ``make views`` found
every view current and ran nothing. ``make signoff`` had rewritten runs/pbg_placement.png with a legend closer
spaced than the committed one; the legend fix restores the old spacing, and the picture of commit 48e1bb1 is the
one it draws. Then ``signoff run --release`` ran on each configuration at eight cores (run release-3, 41 min):

.. code-block:: text

   signoff run signoff/pbg.toml --release
   PASS  faults       17 of 17 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS pbg: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   signoff run signoff/pbg_parity_inject.toml --release
   PASS  frozen       7 of 7 items passed
   PASS  faults       10 of 10 items passed
   SIGNOFF PASS pbg_parity_inject: 31 passed; not applicable: lock, antenna, levels
   signoff run signoff/pbg_compact.toml --release
   PASS  rebuilt      7 of 7 items passed
   PASS  goals        3 of 3 items passed
   PASS  faults       5 of 5 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS pbg_compact: 30 passed; not applicable: lock, frozen, antenna, levels

CI (``.ci/run`` with an empty HOME) ran in another fresh clone of commit d4504e6 and passed in 12 min, the
derivative's placement, equivalence, early sign-off and floorplan check included. Its first run, on the commit
before, stopped at the derivative's floorplan check, which found no floorplan DEF; d4504e6 builds it.

Not run here: the lock comparison, which a clean clone cannot make. It passes in the working tree (signoff lock).
