Runs signoff-9 and release-4: releases 1.0 to 1.3 from a clean clone
====================================================================

``make signoff`` ran in a fresh clone of commit 96381a8 with an empty build folder and an empty HOME, at the default
four sign-off cores, two configurations side by side. It synthesized and laid out release 1.0, ran the ECO of 1.1
on its database, built the derivative of 1.2, ran the metal-only ECO of 1.3 on the derivative's database, built
the views, and judged all four layouts with the sign-off command and the own checks (run signoff-9, 50 min).

.. code-block:: text

   SIGNOFF PASS pbg: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS pbg_compact: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS pbg_parity_inject: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS pbg_compact_mute: 31 passed; not applicable: lock, antenna, levels
   mute eco check: PASS
   scan shift: PASS, 32 chains of build/eco/tx_mute/scan_chains.txt
   xcheck: PASS
   slvt share: PASS, 11.00% of 45063 cells against at most 28%
   clock targets: PASS at SS
   clock targets: PASS at FF
   mute-lef-equal: PASS, the LEF of release 1.3 equals release 1.2's
   views compare: PASS
   make signoff: PASS (pbg pbg_parity_inject pbg_compact pbg_compact_mute)

Every own check passed on the four layouts (the lines above are 1.3's). The figures repeat those of the working
tree: 1.0 setup +30.6 ps and hold +5.5 ps at FF, 42,950 cells; 1.1 96.0 mW, 43,033 cells; 1.2 setup +52.4 ps, hold
+5.0 ps, 96.7 mW; 1.3 setup +52.1 ps, hold +5.0 ps, 96.7 mW, the same as run mute-2, so the ECO stage repeats from a
clean clone.

The clone was then brought to commit a4b0d7f, whose changes after 96381a8 are documents and run records; no stage
input changed. Then ``signoff run --release`` ran on each configuration at four cores, two at a time (run
release-4, 41 min):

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
   PASS  rebuilt      6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  goals        8 of 8 items passed
   PASS  faults       12 of 12 items passed
   SIGNOFF PASS pbg_compact_mute: 31 passed; not applicable: lock, antenna, levels

Releases 1.0, 1.1 and 1.2 came out with their released figures. CI (``.ci/run`` with an empty HOME and an empty
environment) ran in another fresh clone of commit 96381a8 beside the first part of signoff-9 and passed in
11.5 min, 1.3's lock, design, bench, coverage and mutants groups included.

Not run here: the lock comparison, which a clean clone cannot make.
