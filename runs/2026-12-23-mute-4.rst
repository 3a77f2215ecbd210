Run mute-4: the ECO layout with every unchanged net held
========================================================

Review finding V4: in run mute-3 the detailed router moved 118 nets whose pins had not changed, two clock nets
among them, while the request allows only the changed nets to be routed again. The stage now holds every other
signal net. For the route, each such net's wire is detached from it and its shapes stand in as special wires,
which the routers take as fixed metal; once the changed nets are routed, the stand-ins go and each net gets its
own wire back. The shapes of the clock tree's nets with a non-default rule stand in widened by the rule's
spacing over the layer's on M2 and above. The changed nets whose worst slew at a load passes 240 ps on the
placement estimate are routed first, the others after them (doc/plan.rst, Revision after the trial layouts).

``make mute-layout`` ran the stage at commit bc992be on release 1.2's rebuilt database, ``make mute-views
mute-views-commit`` wrote its Liberty, and ``signoff run signoff/pbg_compact_mute.toml -j 8 --record`` judged
it. The own checks ran one by one as ``make signoff`` runs them (``signoff-checks-pbg_compact_mute``): all passed.

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  goals        8 of 8 items passed
   PASS  faults       17 of 17 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pbg_compact_mute: 31 passed; not applicable: antenna, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (signoff-7)
     - mute-3
     - mute-4
   * - setup at SS, functional / shift
     - +52.4 / +599.5 ps
     - +52.4 / +599.4 ps
     - +9.3 / +598.0 ps
   * - hold at SS / FF
     - +23.6 / +5.0 ps
     - +23.6 / +5.0 ps
     - +23.6 / +4.4 ps
   * - clk_tx insertion / skew at SS (own clock targets)
     - 305.8 / 76.5 ps
     - 306.3 / 76.8 ps
     - 306.7 / 77.3 ps
   * - clk_tx insertion / skew at FF
     - 182.7 / 47.6 ps
     - 182.9 / 47.7 ps
     - 182.7 / 47.6 ps
   * - gate arrival spread, flops behind the gates, lane register spread (SS)
     - 3.6 ps, 97.87%, 5.1 ps
     - 3.7 ps, 97.87%, 5.1 ps
     - 3.6 ps, 97.87%, 5.1 ps
   * - gate enables, setup at SS / hold at FF
     - +239.9 / +155.1 ps
     - +225.9 / +155.1 ps
     - +226.0 / +155.7 ps
   * - cells added / removed / resized / moved
     -
     - 0 / 0 / 0 / 0
     - 0 / 0 / 0 / 0
   * - nets rerouted (bound 330); nets whose pins did not change and whose wires differ
     -
     - 259; 118
     - 145; 0
   * - spares used / left
     - 0 / 448
     - 80 / 368
     - 80 / 368, the same cells
   * - new nets routed over 60 um; worst slew of a changed net at SS (flow's extraction)
     -
     - 12 (61 to 108 um); 299.5 ps
     - 14 (60 to 109 um); 316.9 ps
   * - power at the workload, static IR drop, wire length
     - 96.7 mW, 1.76%, 413,276 um
     - 96.7 mW, 1.76%, 416,320 um
     - 96.7 mW, 1.76%, 416,497 um

Worst setup path at SS: ``u_rst_tx.hold_q[1]`` to ``u_common.u_regs.read_data_q[12]`` through the shared read
select (NOR2 in island 21, 54 um routed for 22 um of reach), its INVx2 and the NOR2 and XOR2 of bit 12 in island
20, whose output routes 47 um to the AO221 beside the register file. Worst hold at FF: ``shadow_q[4][63]`` to the
scan input of the new flop ``spare18_12_sdfhx1``. The held wires make the new nets go round them: in mute-3 the
router could push 1.2's wires aside, and the read-back and flop-output nets came out shorter.

Lane blanking points (T3, V1; ``u_chainN._10002_/A``, the flow's extraction): setup at SS 107.4, 236.2, 219.9 and
141.8 ps for chains 0 to 3 (release 1.2: 304.7, 425.9, 299.0, 211.5 ps), so chains 0 and 1 spend 197 and 190 ps
against the plan's 150 ps; hold at FF 154.4, 115.1, 126.1 and 183.9 ps.

Trials on the working tree before commit bc992be, each a variant of the stage's routing part on the same edits
(they are not kept as commits and cannot be rebuilt from one):

.. list-table::
   :header-rows: 1

   * - trial
     - routing
     - result
   * - mute-4a
     - every unchanged net held, shapes as they are, all changed nets at once
     - no other net moved; clk_tx skew at SS 80.2 ps (own clock targets FAIL, limit 80). New wires beside the
       u_common clock nets added 20 to 40% to their coupling (``clknet_0__0391_`` 3.39 to 4.54 fF) and 4.0 ps
       to the macros' clock arrival.
   * - mute-4b
     - as mute-4a, the non-default-rule nets widened
     - skew 76.8 ps; sign-off FAIL on electrical: 342 ps of slew at SS on the pending mute of chain 3 (103 um
       routed), setup +8.8 ps
   * - mute-4c
     - as mute-4b, then extraction and INVx2 pairs on the nets over 280 ps, and a second route
     - the free pairs stood in islands 16, 17, 27 and 31, 40 to 100 um away: the pending mute of chain 3 kept
       359 ps, and setup fell to -56 ps in the flow's report. Dropped.
   * - mute-4d
     - as mute-4b, the eight new flops' outputs first
     - electrical PASS, setup -5.9 ps (the same read_data_q[12] path)
   * - mute-4e
     - three passes: setup slack under 150 ps on the estimate, the flop outputs, the rest
     - pending mute of chain 3 at 344 ps in the flow's report. Dropped.
   * - mute-4f
     - only the clock and non-default-rule nets held
     - 154 signal nets moved; skew 79.2 ps with the shapes as they are, 10 end-of-line violations left with
       them widened. Dropped.
   * - mute-4
     - as mute-4b, the nets over 240 ps on the estimate first (``mute_pending_n3``, ``u_common._0161_``,
       ``mute_pending_write_reset0``, ``u_common._0162_``)
     - SIGNOFF PASS, above

The ECO check's new rule (a net with the pins of release 1.2 must keep its wires) failed mute-3's layout by hand
(``FAIL wires: net net2318 kept its pins and was routed again``) and fails the fault ``own_mute_wire_moved``,
which moves the first point of the clock net ``clknet_1_0__f_clk_tx_free4709`` by one M2 pitch.
