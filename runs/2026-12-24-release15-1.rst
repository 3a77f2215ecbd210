Runs release15-trial, release15-1 and release15-clean: release 1.5
===================================================================

Release 1.5 is release 1.4 with the register-port mends of commit 226e5d6 and the bench cases of 6d73d10,
synthesized and laid out anew by the compact flow. Both runs are whole sign-off runs at eight cores on the
working tree.

release15-trial
---------------

The first layout of the mended RTL, judged before the bench patch was applied to the build copy, so its bench,
coverage, gate-level and mutant items failed on missing vectors and say nothing. Two real failures:

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 356 s
           fail output_setup/func/SS: -0.099965 ns (at least 0), rst_tx_n to in_ready
   FAIL  sdc          23 of 24 items passed, 1000 s
           fail limits/func: set_max_delay: 6 (at most 1)

The path from ``rst_tx_n`` to ``in_ready`` had +36.6 ps before the routed repair and ran through four buffers
stacked at the far end of the port's wire after it. The router's repair adds a buffer in every slew round to nets
ahead of set and reset pins (its log: "Found 2 net(s) ahead of set or reset pins ... that switching neighbours
could flip"), one on the ``rst_tx_n`` tree and one on the ``rst_cfg_n`` tree each round. The routed repair now holds
the 15 nets of the reset ports' buffer trees during the slew rounds and runs a setup pass on the extracted wires
afterwards (commit b2fbb9e). The setup pass alone had brought the miss to -48.3 ps.

The sdc item is the bound of 6 ns on the paths from ``rst_cfg_n`` to ``cfg_ack`` and ``cfg_rdata``. The
specification limits every set_max_delay to 1 ns, and these ports carry at least 5 ns of output delay by their
port budget, so no bound within the limit can hold. It stands in signoff/pending as a limit row.

release15-1
-----------

``make signoff SIGNOFF_FLAGS=--record`` on the layout with the held reset nets:

.. code-block:: text

   Route repair: reset port nets held during the slew rounds: 15
   Route repair: worst setup slack before the setup pass: 30.7 ps
   Route repair: worst hold slack before the hold pass: 5.4 ps
   PASS  slack        39 of 39 items passed, 292 s
   PASS  exceptions   3 of 3 items passed, 902 s
           fail limits/func: set_max_delay: 6 (at most 1) [open: limit: ...]
   PASS  mutants      2 of 2 items passed, 1180 s
   PASS  faults       45 of 45 items passed, 628 s
   SIGNOFF OPEN pbg_compact (not signed off): 29 passed; open: sdc; not applicable: frozen, antenna, levels, record
   make signoff: PASS (pbg_compact)

``make signoff`` counts an open verdict as judged, so it reports PASS; the release is not signed off.

.. list-table::
   :header-rows: 1

   * - figure
     - release14-3 (1.4)
     - release15-trial
     - release15-1
   * - setup at SS (sign-off)
     - +25.5 ps
     - -100.0 ps (``in_ready``)
     - +34.5 ps
   * - hold at SS / FF (sign-off)
     - +19.6 / +5.0 ps
     - met
     - +19.7 / +5.4 ps
   * - shift setup at SS
     - +557.4 ps
     -
     - +665.1 ps
   * - clk_tx insertion / skew at SS
     - 300.1 / 74.7 ps
     - 296.2 / 67.2 ps
     - 296.5 / 67.3 ps
   * - gate spread at SS
     - 8.9 ps
     -
     - 12.4 ps
   * - synthesized cells
     - 39,130
     - 39,209
     - 39,209
   * - SLVT share
     - 15.38%
     - 11.64%
     - 11.63%
   * - power at TT, IR drop
     - 96.9 mW, 1.76%
     -
     - 98.2 mW, 1.75%
   * - wire length
     - 419,152 um
     -
     - 426,814 um
   * - mutants, all / control
     - 29 of 30 / 15 of 20
     -
     - 29 of 30 / 16 of 20

Every own check passed: the floorplan check (59.32% at the start, 63.00% placed), the bump feeds, scan shift through
32 chains, xcheck, SLVT, the clock targets at SS and FF (clk_bb 145.6 / 39.5 ps at SS, lane spread 4.9 ps, gate
enables +179 / +157 ps), the reset paths, the LEF check, the views compare and the placement picture. The LEF equals
release 1.4's; the Liberty views were written again and committed before the run. The bench, probe build and unit
bench pass on the copy, and the base RTL passes the locked bench.

release15-clean
---------------

``make signoff`` in a clean clone of commit fe62d45, with an empty build folder, ran synthesis, the compact flow,
the views, sign-off and the own checks in 67 minutes. Every figure equals release15-1's (setup +34.5 ps at SS,
hold +5.4 ps at FF, clk_tx skew 67.3 / 43.1 ps, drop 1.749% at 98.2 mW, wire length 426,814 um), and sign-off's
record check passed against the recorded figures.

.. code-block:: text

   PASS  faults       45 of 45 items passed, 748 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN pbg_compact (not signed off): 29 passed; open: sdc; not applicable: lock, frozen, antenna, levels
   reset paths: PASS
   views compare: PASS
   make signoff: PASS (pbg_compact)

Not run on this layout: ``signoff run --release``, which fails while a row is open.
