Integration notes
=================

These notes are for release 1.5, the release that is delivered and the layout that ``make signoff`` and CI judge.
It has the function of release 1.3 (parity error injection and a per-chain transmit mute) with the mends of 1.4
and 1.5, in the compact L first laid out for release 1.2. Its outline, pins and bump map are the ones below, and
its views are built by ``make compact-views`` into build/compact/views, with the LEF and Liberty committed in
views/compact. A top built around the compact L of 1.2 to 1.4 takes 1.5 without a new floorplan or bump map,
since the LEF is unchanged, and swaps the timing models and the netlist. The figures below are of run release15-2.
Releases 1.0 to 1.3, with their outlines, views and notes, build at commit 70c2ba5.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - bounding box W x H
     - 184.464 x 131.76 um (24,305.0 um2)
   * - notch W x H (northeast)
     - 73.764 x 65.88 um
   * - lane pin pitch on the notch edges
     - 0.912 um

The serializer order of the lanes and the offsets of their pins are in doc/pin_order.rst, section Release 1.2:
compact derivative. The other pins keep their edges, at the positions that views/compact/pbg.lef gives.

The LEF's outline is an L. It carries an OVERLAP polygon of the L, written after the obstructions, and no
obstruction inside the notch, so the serializer can be placed there and reach the lane and clk_tx pins from the
notch. A top that should honour the L needs a technology LEF with an OVERLAP layer. The kit's has none, and the
polygon is then read as one more obstruction shape. Pins are cleared by the wide-metal spacing, and nothing is
drawn on the Pad layer, so bump pads can sit over the block. ``make compact-lef-check`` holds the LEF to the plan
and to the pin order.

Supply bumps
------------

PBG draws 98.2 mW at TT in sign-off's power analysis of the bench workload, most of it in the memories, on
about 0.02 mm2. Its grid must therefore be fed at bump pads right above it, never along the whole length of its
top straps. The block's supply pins are its M9 straps, ten VDD and VSS pairs, mirror-symmetric about
x = 92.232 um, so both rails have the same resistance to their pads. The static drop inside the block is analysed
from the pads below, so a pad that is missing or moved invalidates that analysis.

Both rails share four pad rows 35 um apart, and within a row the rails alternate. Each rail keeps a pad every
37.44 by 35 um, 16 pads a rail, 6 of them in the north arm. Every pad is a 14 um square centred on its strap, and
pads of opposite rails in a row stand 0.72 um apart edge to edge. The SoC must place a bump pad at each position
below, on the net given, in um from the block's lower left corner.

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
workload sign-off reads a static drop of 1.75% (12.2 mV) on VDD and 1.26% (8.8 mV) on VSS, against the specification's 3%.
The figures are estimates, since the memories have only their Liberty power. The SoC's own drop down to the pads
adds to the block's, so the SoC must keep its share within what is left of the 3%.

Lane interface
--------------

Each lane is registered in the block and leaves on the notch's inner edges (M4 on the west-facing edge, M5 on the
south-facing edge, clk_tx on M5 at 0.48 um from the corner). The serializer captures the lanes on clk_tx as it
reaches the block's clk_tx pin. The block meets a 500 ps output delay and a 20 ps hold requirement against that
pin at SS and FF with 5% on-chip variation, so the serializer's setup at its own pins may take up to 500 ps of
the period, wire from the notch edge included, and its hold requirement must stay within 20 ps. The lane
registers' clock arrives within 5.5 ps of each other, up to 287 ps after the clk_tx pin at SS, which the
serializer sees as clock-to-output delay.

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

``in_ready`` falls at once with ``rst_tx_n`` or ``rst_bb_n``, and ``cfg_ack`` and ``cfg_rdata`` with ``rst_cfg_n``,
through the running flags and without a clock edge. Inside the block these paths are bounded at 1 ns: to the
``in_ready`` port, and to the flag's input of the gate in front of each ``cfg_*`` output, from where the fall takes
that port's clocked path. The timing models give them as combinational arcs from the reset inputs.

The tables and the coefficient memory keep their contents through every reset, and are not initialized at
power-on. A register access that meets ``rst_tx_n`` can be performed twice, with the same values, before its one
acknowledge (interface specification, Resets).

Radio-state strobes
-------------------

Every load that applies sends its first lane word with the new state 12 cycles after its strobe with FIR_TAPS 4
(8 with FIR_TAPS 2). A strobe 8 or more cycles after the previous strobe (4 with FIR_TAPS 2) reads right behind
that load. One that comes sooner supersedes the load in progress, which then never applies (interface
specification, Strobes close together). While each strobe comes at or before the coefficient edge of the load
before it (11 cycles apart or closer with FIR_TAPS 4, 7 with FIR_TAPS 2), a load is always outstanding, and register
accesses to the state tables and the coefficient memory wait until the strobes stop. The timing controller should
therefore leave a gap of at least 12 cycles after a burst of strobes before the SoC reprograms the tables.

Parity error injection
----------------------

ERROR_INJECT at 0x0040 lets the SoC's software test its handling of FIFO parity errors. Writing 1 to bit c makes
chain c report one parity error on the next beat that it checks, exactly as a bad parity bit would: STATUS.parity[c]
is set and the request bit clears. The beat is used as it is, so the lane words do not change and the serializer
sees nothing. A request waits while chain c is disabled or has no beat to check, and ``rst_tx_n`` drops it. The
outcome where a request meets a reset, a load, a status write or a disable is in the interface specification.

A test of the handling runs as:

1. Write 1 to ERROR_INJECT bit c with chain c enabled and a stream running.
2. Wait for the error handler, or poll STATUS until bit c + 2 is set. ERROR_INJECT bit c then reads 0.
3. Write 1 to STATUS bit c + 2 to clear the error.

Transmit mute
-------------

- MUTE at 0x0044, read and write, reset 0. Bits 3:0 are the pending mute of chains 0 to 3. Bits 31:4 read zero and
  ignore writes.
- APPLIED[14:11] read the applied mute of chains 0 to 3.
- A load applies the pending mute together with the pending enables, at its apply edge. While chain c's applied
  mute is 1, lane c's words are zero and everything else in the chain runs on, so the first word after an unmute
  is the one that the chain would have sent. The fixed delay from the apply edge to the first zero word and to the
  first unmuted word, and the outcome of each reset and of an access right after a reset, are in the interface
  specification (Transmit mute (release 1.3)).

Muting a chain:

1. Write MUTE with the chains to mute set.
2. Load the radio state as for an enable change. The mute applies at that load's apply edge.
3. Read APPLIED to see bits 14:11 follow.

Scan
----

The block has 32 scan chains of 8,295 flops in all: 30 on clk_tx, one on clk_bb (265 flops) and one on
clk_cfg (82 flops), the longest 275 flops. Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, and every flop
inverts, as the interface specification states. The order of each chain is in the flow's chain list
(``build/flow/compact/scan_chains.txt``, written by ``make compact-final``), which the tester's patterns must
follow.

In shift the tester holds ``scan_en`` at 1 and the three resets inactive (high), and runs each clock at 100 MHz or
slower. The shift-mode constraints time every scan port against the clock of its chain with half the period outside
the block (5 ns input and output delay at 100 MHz). Shift holds every memory idle and draws no memory power. It
leaves the state tables and the coefficient memory unchanged, but the capture edges of a scan test can write them,
so software must reload both after a scan test. Each domain must be reset after a scan test.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - file
     - make target
   * - routed layout
     - build/compact/views/pbg.gds
     - ``make compact-views``
   * - netlist without fill, taps and decaps
     - build/compact/views/pbg.v
     - ``make compact-views``
   * - parasitics
     - build/compact/views/pbg.spef
     - ``make compact-views``
   * - abstract
     - views/compact/pbg.lef (committed), build/compact/views/pbg.lef
     - ``make compact-views``
   * - functional timing models at SS, TT and FF
     - views/compact/pbg_SS.lib, pbg_TT.lib, pbg_FF.lib (committed), build/compact/views/
     - ``make compact-views``
   * - shift timing models at SS, TT and FF
     - views/compact/pbg_shift_SS.lib, pbg_shift_TT.lib, pbg_shift_FF.lib (committed), build/compact/views/
     - ``make compact-views``
   * - constraints that sign-off reads, both modes
     - constraints/pbg_func.sdc, constraints/pbg_shift.sdc
     - none (committed)
   * - plain constraints for the integrator's timer, both modes
     - build/compact/views/pbg_func_plain.sdc, build/compact/views/pbg_shift_plain.sdc
     - ``make compact-views``
   * - serializer pin order
     - doc/pin_order.rst
     - none (committed)

``make compact-views-commit`` copies the LEF and Liberty into views/compact, and sign-off's rebuilt check compares
the committed files with the built ones.

- The functional models (library ``pbg_<corner>``) are written from constraints/pbg_func.sdc without input drivers,
  with ``scan_en`` free. The shift models (library ``pbg_shift_<corner>``) are written from constraints/pbg_shift.sdc
  without input drivers, with scan enable and the resets held and the clocks at 10 ns. Each corner is written in a
  session of its own.
- Both sets name the cell ``pbg``, so a top reads one set per mode. It times functional paths with the functional
  models, holding ``scan_en`` at 0, and its scan paths with the shift models.
- The models carry no derates, so the top applies its own 5% to the block. They leave out the crossing bounds
  between the block's clocks, which lie inside it.
- The constraints that sign-off reads source the sign-off command's helper for the port budgets. The plain
  constraints are written from the routed layout with every value spelled out, and give the same worst slacks.
