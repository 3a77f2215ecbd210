Run views-1: plain constraints, committed abstracts, worst paths
================================================================

The hand-off targets ran on the layout signed off in signoff-3 (flow inputs of commit 868f506). By the time they
ran, the flow's results had been rebuilt from newer RTL, so the layout was read from sign-off's own copy of its DEF
and parasitics, and the GDS and flow SPEF from the copies that ``make views`` had taken of that layout. The targets
were pointed at those files through ``VIEWS_FINAL`` and ``VIEWS_SIGNOFF``. Each timing session loads one corner and
takes about 2 min 10 s on one thread.

Plain constraints
-----------------

``make views`` now writes ``pbg_func_plain.sdc`` (93 lines) and ``pbg_shift_plain.sdc`` (77 lines). Each mode's
constraints are read as sign-off reads them, with the tree built, and every constraint is written back with its
values and objects by name. A port delay names the register that sign-off's procedure took as nearest the mean clock
arrival, picked with SS and FF loaded (``u_chain0.u_phase_delay.stage_q[2][0]`` for clk_tx, ``u_ingress.data_q[180]``
for clk_bb and ``u_cfg.read_data_q[14]`` for clk_cfg). The memory derates are given on the 17 memory instances. All 11
exceptions of the functional mode and 10 of the shift mode carry the comments of their source lines. The files are
read back in an interpreter that knows only plain SDC commands and queries.

``make views-compare`` times the final layout with sign-off's parasitics at SS and FF, once with the sign-off
constraints and once with the plain ones. With the sign-off constraints the sessions give sign-off's own figures for
this layout (setup 19.789 ps and hold 5.127 ps in runs/signoff.csv).

.. code-block:: text

   Worst slack (ps), sign-off constraints (SO) against the plain ones (PL)
   mode   corner |   setup SO   setup PL     diff |    hold SO    hold PL     diff
   func   SS     |     19.789     19.789   +0.000 |     22.503     22.503   +0.000
   func   FF     |    235.473    235.473   +0.000 |      5.127      5.242   +0.115
   shift  SS     |    645.314    645.314   +0.000 |     22.503     22.503   +0.000
   shift  FF     |    806.190    806.190   +0.000 |      5.127      5.242   +0.115

   Worst port path slack (ps)
   mode   corner |   setup SO   setup PL     diff |    hold SO    hold PL     diff
   func   SS     |     66.678     66.678   +0.000 |     27.711     27.711   +0.000
   func   FF     |    235.473    235.473   +0.000 |      5.127      5.242   +0.115
   shift  SS     |   4518.059   4517.981   -0.078 |     27.711     27.711   +0.000
   shift  FF     |   4613.285   4613.343   +0.058 |      5.127      5.242   +0.115

Register paths agree exactly. Port paths differ by up to 0.115 ps because sign-off picks the reference register anew
at each corner (``u_ingress.data_q[239]`` for clk_bb at FF), while a plain file can name only one. The worst FF hold
path is such a port path, so it differs by the same amount. The comparison allows 0.01 ps on register paths and
0.5 ps on port paths.

Worst paths
-----------

``make worst-paths``, with the sign-off constraints:

.. code-block:: text

   func SS setup: slack +19.8 ps, limited by logic depth, 30 cells
     from u_chain0.u_coarse_delay.sample_q[1]$_DFF_P_
     to   u_chain0.u_fir.low_q[1][0][21]$_DFF_P_
     launch latency 278.7, data 908.4 (cells 903.1 in 30, wires 5.3), capture latency 241.4
     uncertainty 30.0, reconvergence pessimism 33.1, setup time 37.3
     largest: u_chain0.u_coarse_delay.sample_q[1]$_DFF_P_ SDFHx2_SL 69.9, _69441_ FAx1_L 45.6, _69408_ OR3x2_SL 44.8, wire to _69409_/A 1.2
   func SS hold: slack +22.5 ps, limited by short path, 1 cell and 11.9 ps of skew against a 9.5 ps hold time
     from u_chain0.u_fir.history_q[2][2]$_DFF_P_
     to   u_chain0.u_fir.low_q[0][1][22]$_DFF_P_
     launch latency 235.9, data 52.0 (cells 51.9 in 1, wires 0.1), capture latency 274.4
     uncertainty 8.0, reconvergence pessimism -26.6, hold time 9.5
     largest: u_chain0.u_fir.history_q[2][2]$_DFF_P_ SDFHx1_SL 51.9, wire to u_chain0.u_fir.low_q[0][1][22]$_DFF_P_/SI 0.1
   func FF setup: slack +235.5 ps, limited by port budget, output delay 500.0 ps
     from u_chain2.u_aligner.lane_q[9]$_SDFF_PP0_
     to   lane2_data[9]
     launch latency 165.8, data 68.6 (cells 67.7 in 3, wires 0.9), capture latency 0.0
     uncertainty 30.0, reconvergence pessimism 0.0, output delay 500.0
     largest: u_chain2.u_aligner.lane_q[9]$_SDFF_PP0_ SDFHx1_SL 43.2, output470 BUFx2_SL 16.1, _43418_ INVx1_SL 8.4, wire to lane2_data[9] 0.7
   func FF hold: slack +5.1 ps, limited by port budget, input delay 0.0 ps
     from in_data[130]
     to   u_ingress.data_q[130]$_DFF_P_
     launch latency 59.6, data 18.5 (cells 17.9 in 1, wires 0.6), capture latency 67.6
     uncertainty 8.0, reconvergence pessimism 0.0, hold time 5.3
     largest: input83 BUFx2_R 17.9, wire to u_ingress.data_q[130]$_DFF_P_/D 0.6
   shift SS setup: slack +645.3 ps, limited by crossing bound of 1000 ps
     from u_rst_tx.hold_q[1]$_DFF_P_
     to   u_ingress.u_sync_tx_rst.meta_q$_DFF_P_
     launch latency 0.0, data 325.0 (cells 277.3 in 8, wires 47.7), capture latency 0.0
     uncertainty 0.0, reconvergence pessimism 0.0, setup time 29.8
     largest: u_rst_tx.hold_q[1]$_DFF_P_ DFFHQNx2_SL 64.8, rebuffer1979 BUFx6f_R 57.2, rebuffer1978 INVx6_R 42.4, wire to u_ingress.u_sync_tx_rst.meta_q$_DFF_P_/D 20.3
   shift SS hold: slack +22.5 ps, limited by short path, 1 cell and 11.9 ps of skew against a 9.5 ps hold time
     from u_chain0.u_fir.history_q[2][2]$_DFF_P_
     to   u_chain0.u_fir.low_q[0][1][22]$_DFF_P_
     launch latency 235.9, data 52.0 (cells 51.9 in 1, wires 0.1), capture latency 274.4
     uncertainty 8.0, reconvergence pessimism -26.6, hold time 9.5
     largest: u_chain0.u_fir.history_q[2][2]$_DFF_P_ SDFHx1_SL 51.9, wire to u_chain0.u_fir.low_q[0][1][22]$_DFF_P_/SI 0.1
   shift FF setup: slack +806.2 ps, limited by crossing bound of 1000 ps
     from u_rst_tx.hold_q[1]$_DFF_P_
     to   u_ingress.u_sync_tx_rst.meta_q$_DFF_P_
     launch latency 0.0, data 182.4 (cells 134.1 in 8, wires 48.3), capture latency 0.0
     uncertainty 0.0, reconvergence pessimism 0.0, setup time 11.4
     largest: u_rst_tx.hold_q[1]$_DFF_P_ DFFHQNx2_SL 36.4, rebuffer1979 BUFx6f_R 24.2, rebuffer1978 INVx6_R 20.8, wire to u_ingress.u_sync_tx_rst.meta_q$_DFF_P_/D 20.4
   shift FF hold: slack +5.1 ps, limited by port budget, input delay 0.0 ps
     from in_data[130]
     to   u_ingress.data_q[130]$_DFF_P_
     launch latency 59.6, data 18.5 (cells 17.9 in 1, wires 0.6), capture latency 67.6
     uncertainty 8.0, reconvergence pessimism 0.0, hold time 5.3
     largest: input83 BUFx2_R 17.9, wire to u_ingress.data_q[130]$_DFF_P_/D 0.6

Setup at SS is set by the FIR's adder chain (30 cells, 903 ps). The capture register is clocked 37 ps ahead of
the launch, of which 33 ps come back as reconvergence pessimism. At FF the lane outputs limit setup against their
500 ps budget. In shift mode the 1,000 ps bound of the reset crossing into clk_bb is the tightest setup. Hold at SS
is a direct scan connection in the FIR. It is timed in the functional mode too, because the timer keeps the SI
hold check of the scan flop although scan enable is held low. Hold at FF is the ingress input with its 0 ps hold budget, whose register is clocked
8 ps after the reference register.

Abstracts
---------

``make views`` now puts a header line of its own on the LEF and the three Liberty models in the step that writes
them, and drops the writer's comment lines. ``make views-commit`` copies them into ``views/``. The Liberty models
written here equal those of signoff-3 byte for byte. The LEF differs only in the order of its two supply pins, since
the database was rebuilt from the DEF. The rebuilt check, run from a scratch configuration that includes
``signoff/pbg.toml`` and adds the four entries, passed 4 of 4 items (``views/pbg.lef`` equal, 0 Liberty entries
differing).

Placement picture
-----------------

``make place-picture`` draws ``runs/pbg_placement.png``. Tracing from each gate's output finds 1,645 registers
behind each chain gate and 1,206 behind the common gate, and the lane ports trace back to 128 registers. The trunk
is drawn from its 29 routed nets. The picture shows that the chain regions are not confined to their bands: chain 0
and chain 1 registers sit under the notch next to the lane registers, and chain 2 registers reach into the northern
arm.

.. image:: pbg_placement.png

Failed and unchecked
--------------------

Each new check was shown to fail. The plain-SDC reader failed the source constraints (``get_lib_cells``), a file with
one exception comment removed, and a file with a ``proc``. The comparison failed when the plain functional file had
a hold uncertainty of 7 ps (hold +1.000 ps at SS). A timing session failed when given the rebuilt layout's SPEF
with this DEF (45,767 drivers only partly annotated).

TT was not compared, and no timer other than OpenROAD's has read the plain files. The views were not read back at a
top level.
