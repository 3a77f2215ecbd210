Run release-8: release run of release 1.4
=========================================

``signoff run signoff/pbg_compact.toml --release -j 8`` on the layout of run release14-3, in the working tree of
commit 9b7b3ab, with its own out folder.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 3 s
   PASS  faults       42 of 42 items passed, 1055 s
   PASS  record       16 of 16 items passed, 0 s
   figures: setup_slack_ns=0.025467 hold_slack_ns=0.004962 power_mw=96.86 synth_cells=39130 die_area_um2=24305
   SIGNOFF PASS pbg_compact: 31 passed; not applicable: frozen, antenna, levels

The release adds the fault planted only at a release (``clock_enable_multicycle``, the clock targets on the
final layout with a multicycle on chain 0's gate enable), which the clock targets caught, and compares the figures
with runs/signoff.csv, all within 2%. The signoff/pending row ``reset_paths`` is the project's own and did not
stop the release; ``signoff lock`` passed.

Not run: ``make signoff`` from a clean clone on this commit.
