Run mute-5: relays on the new nets routed over 60 um
=====================================================

Review finding V3: the request gives every new net over about 60 um a spare BUFx2 relay, and the stage judged
only each pin's distance from its driver, so in run mute-4 14 of the 80 new nets routed 60 to 109 um. From
commit 0e84727 the stage also judges each new net by its routed length. After the route, each new net over
60 um may take one or two free BUFx2 relays where a split brings every part to 60 um or less by the rectilinear
spanning tree of its cells' centres, each relay within 58 um of the cell that feeds it and each load within
58 um of its driver, the other cells standing where they are. scripts/mute_relay_search.py finds every such
split; the free buffers serve the largest set of nets at once, with the fewest buffers; the split nets, the
relays' nets and the tie nets that the relays leave are then routed with every other net held (doc/plan.rst,
Long nets by routed length). The stage's records also give the reach of the spares left, island by island.

``make mute-layout`` ran the stage at commit 0e84727 on release 1.2's rebuilt database, ``make mute-views
mute-views-commit`` wrote its Liberty, and ``signoff run signoff/pbg_compact_mute.toml -j 8 --record`` judged it.
The own checks ran one by one as ``make signoff`` runs them (``signoff-checks-pbg_compact_mute``): all passed,
the new relay check among them.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        8 of 8 items passed
   PASS  faults       18 of 18 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pbg_compact_mute: 31 passed; not applicable: antenna, levels, record

   MUTE RELAY SEARCH: 9 new nets routed over 60 um, 0 with a split by the spanning tree (0 at once with
   0 buffers), 0 by the half-perimeter (0 at once), 45 BUFx2 free
   mute relay check: PASS

Before its relay pass, on the same stage's records, the search found splits for 12 of the 14 long new nets and
6 at once with 7 buffers (``build/eco/tx_mute/records/long/search.txt``):

.. code-block:: text

   MUTE RELAY SEARCH: 14 new nets routed over 60 um, 12 with a split by the spanning tree (6 at once with
   7 buffers), 12 by the half-perimeter (6 at once), 52 BUFx2 free

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (signoff-7)
     - mute-4
     - mute-5
   * - setup at SS, functional / shift
     - +52.4 / +599.5 ps
     - +9.3 / +598.0 ps
     - +12.4 / +598.0 ps
   * - hold at SS / FF
     - +23.6 / +5.0 ps
     - +23.6 / +4.4 ps
     - +23.6 / +4.4 ps (4.449 against 4.421)
   * - clk_tx insertion / skew at SS (own clock targets)
     - 305.8 / 76.5 ps
     - 306.7 / 77.3 ps
     - 306.7 / 77.2 ps
   * - clk_tx insertion / skew at FF
     - 182.7 / 47.6 ps
     - 182.7 / 47.6 ps
     - 182.7 / 47.6 ps
   * - gate arrival spread, flops behind the gates, lane register spread (SS)
     - 3.6 ps, 97.87%, 5.1 ps
     - 3.6 ps, 97.87%, 5.1 ps
     - 3.6 ps, 97.87%, 5.1 ps
   * - gate enables, setup at SS / hold at FF
     - +239.9 / +155.1 ps
     - +226.0 / +155.7 ps
     - +224.6 / +155.7 ps
   * - cells added / removed / resized / moved
     -
     - 0 / 0 / 0 / 0
     - 0 / 0 / 0 / 0
   * - nets rerouted (bound 330); nets whose pins did not change and whose wires differ
     -
     - 145; 0
     - 152; 0
   * - spares used / left
     - 0 / 448
     - 80 / 368
     - 87 / 361 (seven BUFx2 more)
   * - new nets routed over 60 um; worst slew of a changed net at SS (flow's extraction)
     -
     - 14 (60 to 109 um); 316.9 ps
     - 9 (71 to 109 um); 314.5 ps
   * - lane blanking points, setup at SS, chains 0 to 3 (flow's extraction)
     - 304.7, 425.9, 299.0, 211.5 ps
     - 107.4, 236.2, 219.9, 141.8 ps
     - 107.4, 234.6, 219.9, 141.7 ps
   * - clk_tx sinks losing over 1 ps of hold at SS / FF; the least hold among them
     -
     - 40 / 26; 86.9 / 37.2 ps
     - 41 / 27; 86.9 / 37.2 ps
   * - power at the workload, static IR drop, wire length
     - 96.7 mW, 1.76%, 413,276 um
     - 96.7 mW, 1.76%, 416,497 um
     - 96.7 mW, 1.76%, 416,596 um

The relays, from the stage's record ``spares_used.txt`` and its log:

.. list-table::
   :header-rows: 1

   * - net (routed in mute-4)
     - relays
     - parts in mute-5 (routed)
   * - ``mute_pending_n0`` (80.8 um, 316.3 ps)
     - ``spare19_03_bufx2`` for three of its four loads
     - 1.1 um and 70.8 um
   * - ``mute_read_applied14`` (79.0 um)
     - ``spare19_02_bufx2``
     - 33.6 and 54.9 um
   * - ``mute_applied_n1`` (74.1 um, 310.9 ps)
     - ``spare18_02_bufx2`` for the chain 1 lane relay and the flop's select AO22
     - 54.6 and 20.7 um
   * - ``mute_pending_write_reset1`` (70.5 um)
     - ``spare30_02_bufx2`` then ``spare28_02_bufx2`` for one load
     - 36.0, 38.6 and 32.8 um
   * - ``mute_pending_n1`` (70.1 um)
     - ``spare31_02_bufx2`` for the relay of mute-4's pass
     - 30.2 and 54.5 um
   * - ``mute_relay2.1`` (60.4 um)
     - ``spare17_02_bufx2``
     - 57.4 and 50.8 um

The relay on the output of pending flop 0 keeps its one near load and takes the other three; their net routes
70.8 um for a spanning tree of 49.0 um, round the held wires, and is the one new long net. The eight long new
nets left from mute-4 are the pending mute of chain 3 and the inject space tap, which had no split, and six taps
and terms that feed all four chains' gates, whose splits all needed ``spare18_02_bufx2`` and ``spare28_02_bufx2``.
Setup at SS gains 3.1 ps on the same path (``u_rst_tx.hold_q[1]`` to ``u_common.u_regs.read_data_q[12]``), hold
at FF stays on the scan input of ``spare18_12_sdfhx1``, and the lane blanking point of chain 1 loses 1.6 ps.

A trial of the same stage on the working tree before commit 0e84727 (trial5a, ``--out build/signoff/trial5a``)
gave the same layout and the same sign-off figures. The new check failed on the stage's records from before its
relay pass, by hand and as the fault ``own_mute_relay_missed`` (``FAIL relay: mute_apply_tap (108.5 um routed)
could take spare17_02_bufx2+spare28_02_bufx2 or spare18_02_bufx2+spare28_02_bufx2``).
