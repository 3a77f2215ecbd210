Run mute-6: relays of spare gates in inverter form on the long new nets
=========================================================================

In run mute-5 nine new nets still routed 71 to 109 um, since the free BUFx2 that could split them stood in
islands that their parts could not reach. Islands 17 to 31 still held NAND2, NOR2 and INVx2 spares there. From
commit 3cfef3a a relay is a free BUFx2, or two free cells of one island in inverter form in series (INVx2, or
NAND2 or NOR2 with both inputs joined, the form that the stage already used for inverters), the stronger one
second. The search counts cells, so a buffer is preferred to a pair. The stage repeats the pass, at most three
rounds, while the search finds a split, since a relay's own net can route long too. A net counts as long over
63 um, which is how we read the request's "about 60 um"; the parts must still be 60 um or less by the spanning
tree. The search now solves each case of taken relays once, which took it from over 6 minutes to 10 s on
these records.

``make mute-layout`` ran the stage at commit 3cfef3a on release 1.2's rebuilt database, ``make mute-views
mute-views-commit`` wrote its Liberty, and ``signoff run signoff/pbg_compact_mute.toml -j 8 --record`` judged it.
The own checks ran as ``make signoff`` runs them (``signoff-checks-pbg_compact_mute``) and all passed.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        8 of 8 items passed
   PASS  faults       18 of 18 items passed
   SIGNOFF PASS pbg_compact_mute: 31 passed; not applicable: antenna, levels, record

   MUTE RELAY SEARCH: 13 new nets routed over 63 um, 12 with a split by the spanning tree (8 at once with
   15 cells), 12 by the half-perimeter (8 at once), 52 BUFx2 and 79 inverter pairs free
   MUTE RELAY SEARCH: 6 new nets routed over 63 um, 1 with a split by the spanning tree (1 at once with
   4 cells), 1 by the half-perimeter (1 at once), 43 BUFx2 and 76 inverter pairs free
   MUTE RELAY SEARCH: 5 new nets routed over 63 um, 0 with a split by the spanning tree (0 at once with
   0 cells), 0 by the half-perimeter (0 at once), 43 BUFx2 and 74 inverter pairs free
   mute relay check: PASS

Trials
------

Two trials came before the committed stage, on the working tree, judged at the flow's final report:

- Relays of any inverter form, long above 60 um. Ten nets took relays in the first round, but the pass then
  chased nets of 61 um round after round (four relays on one net) and 107 spares were used. Pairs of NAND2 and
  NOR2 are slow: the second write reset term went from +47 to -55 ps of setup and the apply strobe from +166 to
  +6 ps in the flow's extraction. The threshold of 63 um follows from the first point.
- INVx2 pairs alone: no net gained a split, since the islands with two free INVx2 lie too far from the register
  file.

So the committed stage lets a pair with a NAND2 or NOR2 serve only a net with at least 250 ps of setup slack at SS
on the placement estimate. In the flow's report its worst setup is then -23.9 ps against mute-5's -17.3 ps; sign-off
reads +10.3 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (signoff-7)
     - mute-5
     - mute-6
   * - setup at SS, functional / shift
     - +52.4 / +599.5 ps
     - +12.4 / +598.0 ps
     - +10.3 / +598.0 ps
   * - hold at SS / FF
     - +23.6 / +5.0 ps
     - +23.6 / +4.4 ps (4.449)
     - +23.6 / +4.4 ps (4.435)
   * - clk_tx insertion / skew at SS (own clock targets)
     - 305.8 / 76.5 ps
     - 306.7 / 77.2 ps
     - 306.7 / 77.2 ps
   * - clk_tx insertion / skew at FF
     - 182.7 / 47.6 ps
     - 182.7 / 47.6 ps
     - 182.7 / 47.5 ps
   * - gate arrival spread, flops behind the gates, lane register spread (SS)
     - 3.6 ps, 97.87%, 5.1 ps
     - 3.6 ps, 97.87%, 5.1 ps
     - 3.7 ps, 97.87%, 5.1 ps
   * - gate enables, setup at SS / hold at FF
     - +239.9 / +155.1 ps
     - +224.6 / +155.7 ps
     - +226.8 / +155.7 ps
   * - cells added / removed / resized / moved
     -
     - 0 / 0 / 0 / 0
     - 0 / 0 / 0 / 0
   * - nets rerouted (bound 330); nets whose pins did not change and whose wires differ
     -
     - 152; 0
     - 165; 0
   * - spares used / left
     - 0 / 448
     - 87 / 361
     - 99 / 349
   * - new nets routed over 60 um (over 63 um); worst slew of a changed net at SS (flow's extraction)
     -
     - 9 (9), 71 to 109 um; 314.5 ps
     - 6 (5), 60 to 108 um; 316.4 ps
   * - lane blanking points, setup at SS, chains 0 to 3 (flow's extraction)
     - 304.7, 425.9, 299.0, 211.5 ps
     - 107.4, 234.6, 219.9, 141.7 ps
     - 106.1, 218.1, 219.7, 141.5 ps
   * - lane blanking points, hold at FF, chains 0 to 3
     - 116.4, 86.9, 96.4, 156.4 ps
     - 154.4, 115.1, 126.1, 183.9 ps
     - 154.4, 115.1, 126.1, 183.9 ps
   * - clk_tx sinks losing over 1 ps of hold at SS / FF; the least hold among them
     -
     - 41 / 27; 86.9 / 37.2 ps
     - 51 / 27; 86.9 / 37.2 ps
   * - power at the workload, static IR drop, wire length
     - 96.7 mW, 1.76%, 413,276 um
     - 96.7 mW, 1.76%, 416,596 um
     - 96.7 mW, 1.76%, 416,780 um

The relays on long nets, from the stage's record ``spares_used.txt``:

.. list-table::
   :header-rows: 1

   * - net (routed before the pass)
     - relays
   * - ``mute_apply_tap`` (108.5 um)
     - ``spare28_02_bufx2``, then ``spare17_02_bufx2`` for the two AO22 of chains 0 and 1
   * - ``mute_reset_tap`` (88.6 um)
     - ``spare18_02_bufx2``, then ``spare27_02_bufx2``
   * - ``mute_pending_n3`` (86.9 um, 308.9 ps in mute-5)
     - ``spare31_03_bufx2``, then the NAND2 pair ``spare29_05``/``spare29_04``
   * - ``mute_pending_n0`` (80.8 um)
     - ``spare19_03_bufx2``
   * - ``mute_read_applied14`` (79.0 um)
     - the pair ``spare18_04_nand2x1``/``spare18_01_invx2``; its output net routed 80.1 um and took the pairs
       ``spare29_07``/``spare29_06`` (NOR2) and ``spare31_01``/``spare31_00`` (INVx2) in round 2
   * - ``mute_applied_n1`` (74.1 um)
     - ``spare19_02_bufx2``
   * - ``mute_pending_write_reset1`` (70.5 um)
     - ``spare30_02_bufx2``, then the INVx2 pair ``spare27_01``/``spare27_00``
   * - ``mute_pending_n1`` (70.1 um)
     - ``spare31_02_bufx2``

Left over 63 um: the second apply strobe (107.8 um), the inject space tap (90.5 um), the far decoded space
(84.5 um), the write load term (83.6 um) and the first write reset term (82.3 um). The inject space tap has
145 ps of slack, under the 250 ps that a gate pair needs, and the other four split only through the buffers and
pairs that the chosen set takes. The first write reset term keeps the worst slew of a changed net, 316.4 ps at SS
in the flow's extraction (the limit is 320 ps); sign-off's electrical group passes.

What it cost
------------

- Setup at SS falls from +12.4 to +10.3 ps, now on the path from ``u_common.u_loader.coefficient_load_q`` to
  the pending flop of chain 3 (``spare21_12_sdfhx1``).
- Chain 1's lane blanking point loses 16.5 ps (234.6 to 218.1 ps), since the applied flop's relay moved from
  ``spare18_02_bufx2`` to ``spare19_02_bufx2``. Chains 0 and 1 now spend 199 and 208 ps of the plan's 150 ps
  budget (V1).
- Twelve spares more are used, and none of the inverter pairs near the register file is left: within 60 um of
  its centre only 3 NAND2, 1 OAI21 and 4 SDFH remain, and no BUFx2 or INVx2.
- Ten more clk_tx sinks lose over 1 ps of hold at SS; the least among them keeps 86.9 ps.

Not run here: the release run and the fresh-clone ``make signoff`` on this stage, which follow in their own record.
