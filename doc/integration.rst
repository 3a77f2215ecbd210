Integration notes
=================

These notes are for release 1.1, which is release 1.0 with the parity error injection ECO. The two releases have
the same outline, pins, pin order and abstract, so a top that has taken 1.0 takes 1.1 without a change to its
floorplan or its routing to the block. The committed views/pbg.lef is the file of release 1.0, unchanged, and
sign-off's rebuilt check finds it equal to the LEF that ``make views`` writes from the ECO layout. The figures below are of 1.1 unless a run of 1.0 is named. Release 1.2, the compact
derivative, has another outline and bump map, given in its own section at the end.

Supply bumps
------------

PBG draws 96.0 mW at TT in sign-off's power analysis of the bench workload (run signoff-6), 77.8 mW of it in the
memories, on about 0.02 mm2. Its grid must therefore be fed at bump pads right above it, never along the whole
length of its top straps. The block's supply pins are its M9 straps (vertical, 2 um wide, VDD and VSS
pairs every 18.72 um). The SoC must place a bump pad over the block at each position below, on the net given.
The static drop inside the block is analysed from these pads, so a pad that is missing or moved invalidates
that analysis.

Each rail has a pad on every second one of its M9 straps, 37.44 um apart in x, in rows 17.5 um apart that
alternate VDD and VSS. Each rail therefore has a pad every 37.44 by 35 um. Every pad is a 14 um square
centred on its strap. Pads whose square would leave the block's outline or enter the notch are left out,
which leaves 16 pads on each rail. Positions are in um from the block's lower left corner.

.. list-table::
   :header-rows: 1

   * - row y
     - net
     - pad centres x
   * - 8.40
     - VDD
     - 22.80, 60.24, 97.68, 135.12, 172.56
   * - 25.90
     - VSS
     - 8.08, 45.52, 82.96, 120.40, 157.84
   * - 43.40
     - VDD
     - 22.80, 60.24, 97.68, 135.12, 172.56
   * - 60.90
     - VSS
     - 8.08, 45.52, 82.96, 120.40, 157.84
   * - 78.40
     - VDD
     - 22.80, 60.24, 97.68
   * - 95.90
     - VSS
     - 8.08, 45.52, 82.96
   * - 113.40
     - VDD
     - 22.80, 60.24, 97.68
   * - 130.90
     - VSS
     - 8.08, 45.52, 82.96

The rule is written out in ``flow/bumps.tcl``, which takes the strap positions from the layout. The final
report writes from it the feed points of the drop analysis, three on the strap under each pad, 5 um apart
(``bumps/VDD.vsrc`` and ``bumps/VSS.vsrc`` beside the results), and the same points as the ``sources`` lines
of the sign-off configuration's power table (``bumps/bumps.toml``).

The drop that counts against the specification's 3% is the one that sign-off computes at the workload's power
from these pads: 2.57% (18.0 mV) on the worse rail in run signoff-6. It is an estimate, since the memories have
only their Liberty power and the specification's fixed figures. The SoC's own drop down to the pads adds to the
block's, so the SoC must keep its share within the 0.43% that is left of the 3%.

Lane interface
--------------

Each lane is registered in the block and leaves on M4 pins on the notch's inner edges, in the order of
pin_order.rst (lanes 0 and 1 on the west-facing edge, lanes 2 and 3 on the south-facing edge, bit 0 of each lane
nearest the corner, clk_tx on M5 at 0.48 um from the corner). The serializer captures the lanes on clk_tx as it
reaches the block's clk_tx pin. The block meets a 500 ps output delay and a 20 ps hold requirement against that
pin at SS and FF with 5% on-chip variation, so the serializer's setup at its own pins may take up to 500 ps of
the period, wire from the notch edge included, and its hold requirement must stay within 20 ps. The lane
registers switch within 2.5 ps of each other at FF and their clock arrives about 254 ps after the clk_tx pin at
SS (runs signoff-5 and signoff-6, the same in both releases), which the serializer sees as clock-to-output delay.

Clocks and reset order
----------------------

clk_tx enters at the notch's inner corner, clk_bb and clk_cfg on the west and south edges. The three clocks are
asynchronous to each other, and every crossing inside the block is synchronized, so the SoC needs no relation
between them.

Each reset input is asserted asynchronously, must be held low for at least four edges of its clock and must be
released in step with that clock. The resets can be released in any order. The usual order at power-on is:

1. Hold ``rst_tx_n``, ``rst_bb_n`` and ``rst_cfg_n`` low while the PLL locks. clk_tx comes from the serializer's
   divider and may be stopped during this time. While the clk_tx side is in reset, ``in_ready`` is low, whether
   clk_tx runs or not, and a register request waits.
2. Start clk_tx and release ``rst_tx_n`` once clk_tx has given four edges. The clk_tx side is out of reset at the
   fifth clk_tx edge after the release, and ``in_ready`` can rise at the fourth clk_bb edge after that.
3. Release ``rst_cfg_n`` and program the registers, the state tables and the coefficient memory, then ENABLE.
4. Release ``rst_bb_n`` and start the ingress stream.

The tables and the coefficient memory keep their contents through every reset, and are not initialized at
power-on.

Radio-state strobes
-------------------

Every load that applies sends its first lane word with the new state 12 cycles after its strobe with FIR_TAPS 4
(8 with FIR_TAPS 2). A strobe 8 or more cycles after the previous strobe (4 with FIR_TAPS 2) reads right behind
that load. One that comes sooner supersedes the load in progress, which then never applies (interface
specification, Strobes close together). While each strobe comes at or before the coefficient edge of the load
before it (11 cycles apart or closer with FIR_TAPS 4, 7 with FIR_TAPS 2), a load is always outstanding, and register
accesses to the state tables and the coefficient memory wait until the strobes stop. The timing controller should
therefore leave a gap of at least 12 cycles after a burst of strobes before the SoC reprograms the tables.

Scan
----

The block has 32 scan chains of 8,287 flops in all: 30 on clk_tx, one on clk_bb (265 flops) and one on clk_cfg
(81 flops), the longest 275 flops. Release 1.1 adds its eight new flops at the end of chain 19 (shared clock
region), which grows from 238 to 246 flops and keeps an even count, so its inversion is that of 1.0. Chain n runs
from ``scan_in[n]`` to ``scan_out[n]``, and every flop inverts, as doc/interface.rst states. The order of each chain
is in the ECO's chain list (``build/eco/parity_inject/scan_chains.txt``, written by ``make eco-layout``), which the
tester's patterns must follow.

In shift the tester holds ``scan_en`` at 1 and the three resets inactive (high), and runs each clock at 100 MHz or
slower. The shift-mode constraints time every scan port against the clock of its chain with half the period outside
the block (5 ns input and output delay at 100 MHz). Shift holds every memory idle and draws no memory power. It
leaves the state tables and the coefficient memory unchanged, but the capture edges of a scan test can write them,
so software must reload both after a scan test. Each domain must be reset after a scan test.

Parity error injection (release 1.1)
------------------------------------

ERROR_INJECT at 0x0040 lets the SoC's software test its handling of FIFO parity errors. Writing 1 to bit c makes
chain c report one parity error on the next beat that it checks, exactly as a bad parity bit would: STATUS.parity[c]
is set and the request bit clears. The beat is used as it is, so the lane words do not change and the serializer
sees nothing. A request waits while chain c is disabled or has no beat to check, and ``rst_tx_n`` drops it. In
1.0 the address is unmapped, so software that must run on both releases can read ERROR_INJECT back after a write
of 1 with chain c disabled: 1.1 reads the bit as 1 and 1.0 reads zero. The full rules, and the outcome where a
request meets a reset, a load, a status write or a disable, are in the interface specification.

A test of the handling runs as:

1. Write 1 to ERROR_INJECT bit c with chain c enabled and a stream running.
2. Wait for the error handler, or poll STATUS until bit c + 2 is set. ERROR_INJECT bit c then reads 0.
3. Write 1 to STATUS bit c + 2 to clear the error.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - file
     - make target
   * - routed layout of release 1.1
     - build/views/pbg.gds
     - ``make views``
   * - netlist without fill, taps and decaps
     - build/views/pbg.v
     - ``make views``
   * - parasitics
     - build/views/pbg.spef
     - ``make views``
   * - abstract
     - views/pbg.lef (committed), build/views/pbg.lef
     - ``make views``
   * - timing models at SS, TT and FF
     - views/pbg_SS.lib, views/pbg_TT.lib, views/pbg_FF.lib (committed), build/views/
     - ``make views``
   * - constraints that sign-off reads, both modes
     - constraints/pbg_func.sdc, constraints/pbg_shift.sdc
     - none (committed)
   * - plain constraints for the integrator's timer, both modes
     - build/views/pbg_func_plain.sdc, build/views/pbg_shift_plain.sdc
     - ``make views``
   * - trunk plan with measured gate arrivals
     - doc/clock_trunk.rst
     - none (committed)
   * - serializer pin order
     - doc/pin_order.rst
     - none (committed)

- The LEF's outline is an L. It carries an OVERLAP polygon of the L, written after the obstructions, and no
  obstruction inside the notch, so the serializer can be placed there and reach the lane and clk_tx pins from the
  notch. A top that should honour the L needs a technology LEF with an OVERLAP layer; the kit's has none, and the
  polygon is then read as one more obstruction shape. Pins are cleared by the wide-metal spacing, and nothing is
  drawn on the Pad layer, so bump pads can sit over the block.
- The timing models are written one corner per session from an SDC without driving cells. They carry no derates,
  so the top applies its own 5% to the block. They cover the functional mode only and leave out the crossing
  bounds between the block's clocks, which lie inside it. ``scan_en`` is free in them, so the top holds it at 0 by
  case analysis in functional mode.
- The constraints that sign-off reads source the sign-off command's helper for the port budgets. The plain
  constraints are written from the routed layout with every value spelled out, and give the same worst slacks
  (runs/ record of the release).

``make lef-check`` holds the LEF to the plan: the L outline and notch size, no obstruction in the notch, the lane and
clk_tx pins on the notch's inner edges in the serializer's order of pin_order.rst, and the other pins on their edges.

Release 1.2: compact derivative
-------------------------------

Release 1.2 has the function, ports, pin order, clocks, modes and constraints of 1.1 in a smaller L. A top that
takes it must redo its floorplan around the block and its bump map over it. Its views are built by ``make
compact-views`` into build/compact/views, and the LEF and Liberty are committed in views/compact. Figures are of
run signoff-7.

Outline and pins
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - 1.0 and 1.1
     - 1.2
   * - bounding box W x H
     - 195.048 x 139.32 um
     - 184.464 x 131.76 um
   * - notch W x H (northeast)
     - 78.03 x 69.66 um
     - 73.764 x 65.88 um
   * - box area
     - 27,174.4 um2
     - 24,305.0 um2 (2,869.4 um2, 10.6%, less)
   * - lane pin pitch on the notch edges
     - 0.96 um
     - 0.912 um

The serializer order is the same on both notch edges, and pin_order.rst gives the derivative's offsets. The other
pins keep their edges and order, at positions that follow the smaller outline, as views/compact/pbg.lef gives them.

Supply bumps
~~~~~~~~~~~~

The M9 straps form ten VDD and VSS pairs, mirror-symmetric about x = 92.232 um, so both rails have the same
resistance to their pads. Both rails share four pad rows 35 um apart, and within a row the rails alternate. Each
rail keeps a pad every 37.44 by 35 um, 16 pads a rail, 6 of them in the north arm. Every pad is a 14 um square
centred on its strap, and pads of opposite rails in a row stand 0.72 um apart edge to edge. The SoC must place a
bump pad at each position below, on the net given, in um from the block's lower left corner.

.. list-table::
   :header-rows: 1

   * - row y
     - VSS pad centres x
     - VDD pad centres x
   * - 13.38
     - 9.992, 47.432, 84.872, 122.312, 159.752
     - 24.712, 62.152, 99.592, 137.032, 174.472
   * - 48.38
     - 9.992, 47.432, 84.872, 122.312, 159.752
     - 24.712, 62.152, 99.592, 137.032, 174.472
   * - 83.38
     - 9.992, 47.432, 84.872
     - 24.712, 62.152, 99.592
   * - 118.38
     - 9.992, 47.432, 84.872
     - 24.712, 62.152, 99.592

The flow writes the table as ``bump_pads.txt`` beside the results, and the feed points of the drop analysis as
``bumps/bumps.toml``, which signoff/pbg_compact.bumps.toml equals (``make compact-bumps-check``). At the bench
workload sign-off reads 96.7 mW at TT and a static drop of 1.76% (12.3 mV) on VDD and 1.26% (8.8 mV) on VSS, both
worst at the state tables under the notch. As for 1.1, the figures are estimates, since the memories have only
their Liberty power, and the SoC's drop down to the pads adds to them.

Timing models
~~~~~~~~~~~~~

The derivative's Liberty comes in two sets, one corner a session each:

.. list-table::
   :header-rows: 1

   * - model
     - files
     - mode
   * - functional
     - views/compact/pbg_SS.lib, pbg_TT.lib, pbg_FF.lib (library ``pbg_<corner>``)
     - constraints/pbg_func.sdc without input drivers, ``scan_en`` free
   * - shift
     - views/compact/pbg_shift_SS.lib, pbg_shift_TT.lib, pbg_shift_FF.lib (library ``pbg_shift_<corner>``)
     - constraints/pbg_shift.sdc without input drivers: scan enable and the resets held, clocks at 10 ns

Both sets name the cell ``pbg``, so a top reads one set per mode. It times functional paths with the functional
models, holding ``scan_en`` at 0, and its scan paths with the shift models. Like 1.1's, the models carry no
derates.

Release 1.3: transmit mute
--------------------------

Release 1.3 is release 1.2 with a per-chain transmit mute, made in the metal layers of 1.2's routed database
with its spare cells (doc/plan.rst, Release 1.3). Its outline, base layers, placement, ports, pins and pin order
are 1.2's, which sign-off's frozen check compares (runs mute-2 to mute-6). A top built around 1.2 takes 1.3 without a new
floorplan or bump map: the LEF is 1.2's (``make mute-lef-equal`` checks that the abstract of the ECO layout
equals views/compact/pbg.lef), and only the timing models change.

Registers
~~~~~~~~~

- MUTE at 0x0044, read and write, reset 0. Bits 3:0 are the pending mute of chains 0 to 3; bits 31:4 read zero and
  ignore writes. The address was unmapped before, so software can tell 1.3 from 1.2 by writing 1 to a bit and
  reading it back: 1.2 reads zero.
- APPLIED[14:11] read the applied mute of chains 0 to 3. Those bits read zero in 1.2.
- A load applies the pending mute together with the pending enables, at its apply edge. While chain c's applied
  mute is 1, lane c's words are zero and everything else in the chain runs on, so the first word after an unmute
  is the one that the chain would have sent. The fixed delay from the apply edge to the first zero word and to the
  first unmuted word, and the outcome of each reset and of an access right after a reset, are in the interface
  specification (Transmit mute (release 1.3)).

Muting a chain:

1. Write MUTE with the chains to mute set.
2. Load the radio state as for an enable change; the mute applies at that load's apply edge.
3. Read APPLIED to see bits 14:11 follow.

Pins, clocks and scan
~~~~~~~~~~~~~~~~~~~~~

No pin is added, removed or moved. The eight new flops stand on leaves of the shared unit's clock gate and are
stitched into its scan chains, which stay within 400 flops; the chain file of 1.3 is written by the ECO stage
(``build/eco/tx_mute/scan_chains.txt``) and differs from 1.2's only in those eight entries. The clk_tx insertion
and skew at SS are 306.7 and 77.2 ps (1.2: 305.8 and 76.5 ps, run mute-6), the limit being 80 ps. Every net
of 1.2 whose pins the ECO did not change keeps its wires, the clock nets among them; setup at SS is +10.3 ps and
hold at FF +4.4 ps (1.2: +52.4 and +5.0 ps).

Views
~~~~~

``make mute-views`` builds the GDS, netlist, SPEF, SDC and Liberty of 1.3 into build/eco/tx_mute/views; the
functional and shift Liberty at SS, TT and FF are committed in views/compact_mute, with the cell and library
names of 1.2's models. A top swaps the models and the netlist; the LEF stays.
