Run signoff-13: releases 1.0 to 1.3 from a clean clone, with mute-6's stage
=========================================================================

``make signoff`` ran in a fresh clone of commit 7a201f8 (the stage of run mute-6, with relays of spare gates in
inverter form, and its views and sign-off figures) with an empty build folder and an empty HOME, at the default
four sign-off cores, two configurations side by side. It rebuilt release 1.0, ran the ECO of 1.1, built the
derivative of 1.2, ran the metal-only ECO of 1.3 on the derivative's database, and judged all four layouts with
the sign-off command and the own checks (48 min, at most 8.0 GB for one process).

.. code-block:: text

   SIGNOFF PASS pbg: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS pbg_compact: 30 passed; not applicable: lock, frozen, antenna, levels
   SIGNOFF PASS pbg_parity_inject: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS pbg_compact_mute: 31 passed; not applicable: lock, antenna, levels
   make signoff: PASS (pbg pbg_parity_inject pbg_compact pbg_compact_mute)

Every own check passed on the four layouts. The stage's records of 1.3 in the clone (used and left spares,
changed nets, net report and pins, clock joins) and its final DEF are byte for byte those of mute-6 on the working
tree. The figures equal the README's: setup at SS +30.6, +30.6, +52.4 and +10.3 ps, hold at FF +5.5, +5.5, +5.0
and +4.4 ps, power 95.9, 96.0, 96.7 and 96.7 mW for 1.0 to 1.3. The clone was left clean.

Not run: ``signoff run --release`` on this commit. The session's time did not leave the 40 minutes that it takes,
so the last release run is release-7, on mute-5's layout of 1.3 (commit fcd215f); 1.0 to 1.2 are unchanged since.
