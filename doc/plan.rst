PBG implementation plan
=======================

PBG is the pulse bitstream generator of the small-cell radio SoC. It turns four streams of polar samples into four
32-bit lane words per clk_tx cycle, one lane for each antenna chain, for the four-lane serializer that sits in the
notch of the block. Each chain delays its samples by a coarse, a fractional and a fine amount, runs the envelope
through an interpolating FIR and a delta-sigma modulator, and gates a locally synthesized carrier with the
modulator bits. The block is one flat level in ASAP7 at 1.0 GHz, with 17 SRAM macros. What is seen at the ports and
registers is specified in interface.rst; this document is the implementation plan with its floorplan, clocking and
budgets.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period (func)
     - period (shift)
     - setup / hold uncertainty
   * - clk_tx
     - serializer divider, at the notch's inner corner
     - 1.0 ns
     - 10 ns
     - 30 / 8 ps
   * - clk_bb
     - front end, west edge
     - 1.6 ns
     - 10 ns
     - 50 / 8 ps
   * - clk_cfg
     - SoC register bus, south edge
     - 10 ns
     - 10 ns
     - 300 / 8 ps

The three clocks are asynchronous to each other. Timing is signed off at SS (0.63 V, 100 C) for setup and at SS and
FF for hold, with 5% OCV derates early and late and 10% on the SRAM macros, whose only view is typical.

Two modes are constrained. In ``func`` all clocks run at their rates and ``scan_en`` is 0. In ``shift`` ``scan_en``
is 1, every clock runs at 100 MHz, the clock gates are open through their test enable, and the resets are held
inactive.

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - contents
     - clock
   * - ``u_chain0`` to ``u_chain3``
     - ``pbg_chain``
     - FIFO macro and its read register, coarse delay (two macros), FIR, modulator, carrier decisions, aligner, lane
       register
     - chain gate, lane register on clk_tx
   * - ``u_common``
     - ``pbg_common``
     - register file, radio-state loader with the four state tables and the coefficient memory, coefficient
       shadows, carrier accumulator, FIFO read control
     - common gate
   * - ``u_ingress``
     - ``pbg_ingress``
     - ingress port registers, parity, FIFO write pointer, ``in_ready``
     - clk_bb
   * - ``u_cfg``
     - ``pbg_cfg_port``
     - clk_cfg side of the register handshake
     - clk_cfg
   * - ``u_cg_chain0`` to ``u_cg_chain3``, ``u_cg_common``
     - ``pbg_clock_gate``
     - regional clock gates (ICG cells)
     - clk_tx

Latency budget
--------------

A pair of samples is read from the FIFO at a slot edge r. Its data is registered at r+1, written to the delay
memories at r+2 and read back at r+3, and the pair leaves the coarse delay at r+5. Each sample then enters the FIR
at its lane time minus 10, and the lane word of the first sample is registered at r+16, the second at r+17. The
fixed latency from the FIFO read edge to the lane port is therefore 16 or 17 cycles plus the programmed delay,
against the specification's 24. The seven spare cycles are left for repipelining. The phase path is padded to the
envelope path, so the latency is equal for all chains by construction.

Memory read behaviour
---------------------

The design relies on the memories for no more than this: read data is valid after a read edge until the next edge
of the read clock, and unknown after a write edge or an edge without an access. Every read path therefore takes
the data into a register of its own at the edge after the read and holds it there for as long as it is used. The
coarse delay's read register, the FIFO read register, the loader's holding and shadow registers and the register
read-back all do this. The macro models of the testbench and of sign-off make read data unknown (a changed word in
a two-state simulator) after every other edge, so a path that used stale read data would fail there.

In shift mode every memory enable and write enable is held off in the memory wrappers, so shift draws no memory
power and leaves the state tables and the coefficient memory unchanged. The capture edges of a scan test run the
register file with the pattern's state and can write them, so software must reload both after a scan test.

Clock plan
----------

clk_tx enters at the notch's inner corner. A trunk of matched buffer stages runs from there as one shared spine as
far as possible and splits to five tap points, one for each regional gate (``u_cg_chain0`` to ``u_cg_chain3`` and
``u_cg_common``). The gate clock pins are balanced within 20 ps by matched stage counts and wire lengths. The tree
builder builds each region below its gate, and each region's gate-to-leaf delay is then equalized at SS and FF by
buffers placed right after the gate.

The skew budget is 20 ps between gates, 20 ps between regions, 10 ps within a region and 30 ps of derate on the
branches that are not shared, which is the specification's 80 ps. Insertion delay stays under 350 ps.

The ungated clk_tx flops are the 128 lane registers and the lane blanking counters, the chain and common enable
flops, the radio-strobe port registers, the clk_tx side of the register-port synchronizers and the reset
synchronizer flops. They are about 2% of the clk_tx flops, inside the 5% that the specification allows. Each is
clocked through a branch whose delay equals a gate plus a regional subtree, so that all clk_tx sinks share one
insertion window. The 128 lane registers hang on one ungated branch that leaves the trunk at the notch corner and
splits into four equal sub-branches, which keeps them within 25 ps of each other.

Each gate's enable flop is a leaf-level flop beside its gate. A chain's enable flop holds the applied enable, so the
gate opens for the edge after the apply edge. The common enable flop also samples ``radio_strobe``, so the common
region is clocked at the edge after a strobe, when the state tables are read. A synchronized reset forces every
gate of its domain open, so the synchronous reset reaches the flops behind a disabled chain's gate.

Lane output budget
~~~~~~~~~~~~~~~~~~

Lanes are timed against the clock pin with 500 ps of output delay, so the clock insertion, the clock-to-output of
the lane register and the port buffer share the rest of the period:

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 1000
   * - output delay
     - -500
   * - setup uncertainty
     - -30
   * - available
     - 470
   * - lane branch insertion (plan)
     - 290
   * - clock to output, SDFHx1 at SS
     - 97
   * - port buffer
     - 45
   * - sum, with 5% late derate
     - 454

This leaves about 16 ps, so the lane branch is kept at or below 290 ps at SS with LVT flops and port buffers. Hold
at the serializer (20 ps) is met by the clock-to-output alone.

Floorplan
---------

The outline is an L: a bounding box of W by H with W = 1.4 H, with the northeast 0.4 W by 0.5 H cut out for the
PLL and serializer. The L's area is 0.8 W H. Utilization is the area of cells and macros over the L's core area, 53%
at the start, so

  0.8 W H = (cell area + macro area) / 0.53, and H = sqrt(0.8 W H / (0.8 x 1.4)).

The macros take 4,553 um2 (4 x 234 for the FIFOs, 4 x 351 and 4 x 375 for the delay memories, 4 x 88 for the state
tables and 361 for the coefficient memory).

- The north arm, 0.6 W by 0.5 H, holds chains 0 and 1 as two bands from the west edge to the notch's
  west-facing edge, where lanes 0 and 1 leave. The south arm holds chains 2 and 3 from the west edge to under the
  notch, where lanes 2 and 3 leave through the notch's south-facing edge. Under the notch the two chains split by x,
  chain 2 nearer the corner.
- The west edge holds the ingress pins and the clk_bb ingress registers. The FIFO macros (28 um tall) stand next
  to them, two stacked in each arm, each beside its chain's pins.
- The delay macros are 42 um tall, taller than a band, and cannot be turned on this kit's tracks. Each arm has one
  row of its four delay macros side by side, spanning both of its bands, with each chain's pair facing across its
  own pin channel.
- u_common sits below the notch along the south edge, beside the register-port and radio-state pins, with the five
  table macros. The carrier accumulator is left to the placer: pinned at the inner corner it pulled chain 1's FIR
  under the notch and cost 23 ps (run place-1). The placer puts it, with the four carrier units, just under the
  notch.
- Flat synthesis keeps module names only on flops, so a fence per chain would keep the chain's own logic out of its
  region. Each chain is instead guided by its fixed macros, its lane registers (fixed during global placement) and
  its clock gate, and settles around its own pair of delay macros.
- Signals route on M1 to M7. M8 and M9 carry only power.

Power grid and IR drop
----------------------

The grid has M1 rails, straps on M2 to M7 where needed, and a mesh on M8 and M9. Every macro gets a macro grid
to its M4 pins, with extra M6 and M7 straps over the delay-macro rows. For IR analysis the macros draw 3 mW per
delay memory, 2 mW per FIFO and 1 mW per table memory, 37 mW in all, and the logic and clock add about 25 to 30 mW.
That is over 3 W/mm2, so the grid is fed at the footprints of bump pads on a 35 to 40 um pitch for each rail
(integration.rst), never along whole straps. The 3% limit is split as 1.5% on M8 and M9, 1% on M2 to M7 and 0.5% in
the rails.

Scan
----

Flip-flops are swapped for SDFH scan flops after the floorplan and stitched by location after global placement,
into at most 32 chains (``scan_in[31:0]``, ``scan_out[31:0]``) of at most 400 flops, each of one clock and, where
possible, one gate region. The synchronizer and reset-synchronizer flops stay out of the chains. SDFH has only an
inverting output, so a chain inverts, and the shift test expects that.

Size
----

.. list-table::
   :header-rows: 1

   * - unit
     - plan estimate (cells, FIR_TAPS = 4)
   * - FIR, four chains
     - 16,000
   * - modulator, carrier, aligner, coarse delay, four chains
     - 16,000
   * - common, ingress and register port
     - 4,000 to 6,000

The radio-state load reads 4 x ceil(FIR_TAPS/2) coefficient entries and must apply within 12 cycles, so FIR_TAPS
is 2, 3 or 4. The first synthesis counted 27,037, 32,788 and 38,150 cells for 2, 3 and 4 taps (run synth-taps in
runs/), so FIR_TAPS is 4. Each tap costs about 5,400 cells over the four chains. Even 4 taps stay below the first
estimate of 50,000 instances, so the planned size is corrected to the synthesized 38,150 cells, which scan, clock
trees, hold buffers and taps enlarge in layout. Nothing is added to reach a size.

SLVT stays at most 28% of cells, so synthesis starts from LVT and RVT. The first netlist has 3.5% SLVT.

RTL freeze
----------

The RTL was frozen at commit 41f10de, after the first whole sign-off run on the routed layout (run signoff-1 in
runs/) passed every check that judges the design, with 19.8 ps of setup slack at SS and 5.1 ps of hold slack at FF.
Those results called for no RTL change. From here on an RTL change needs a reason from a report, a review or a
failing test.

A review of the signed-off block then found faults that sign-off could not see (design review R13 to R18). Three
of them changed the RTL after the freeze:

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - the coarse delay takes its read data at the edge after the read and holds it
     - the data was used after the next pair's write, which only the own macro models left unchanged (R13)
   * - the clk_tx side's running flag, cleared at once by ``rst_tx_n``, holds ``in_ready`` low in clk_bb and
       blocks register accesses in clk_tx
     - with clk_tx stopped in reset, ``in_ready`` could rise and beats were taken that the reset flushed later (R15)
   * - the memory wrappers hold every enable off while ``scan_en`` is 1
     - shifting wrote random data into the tables and the coefficient memory (R16)

The outline did not change.

The outline was frozen at the same point, from the 53% starting utilization of the first sizing:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - bounding box
     - 195.05 x 139.32 um (27,174 um2), W/H = 1.400
   * - notch (northeast)
     - 78.03 x 69.66 um (0.400 W x 0.500 H)
   * - L die
     - 21,738.5 um2
   * - L core (1.08 um margin)
     - 21,020.9 um2
   * - utilization over the L core
     - 52.7% at the floorplan, 55.2% routed (cells, taps and macros)

Sign-off computes die and core area over the bounding box (27,174 and 26,457 um2), so its utilization figure is
lower than the one over the L, which scripts/check_floorplan.py reports.

Release 1.1: parity error injection
-----------------------------------

Release 1.1 is the routed database of release 1.0 with one functional change, ERROR_INJECT (see the interface
specification, Parity error injection). It is made as an ECO, so the RTL, the constraints and the flow of 1.0 stay
as they are and still rebuild the 1.0 database exactly. The change to the RTL, the model and the testbench is kept
as patches in eco/parity_inject, and make applies them to a copy in the build folder.

The change is small. It adds logic to two modules and wiring to three:

.. list-table::
   :header-rows: 1

   * - module
     - change
     - clock
   * - ``pbg_regs``
     - request register ``inject_q[3:0]``, set by a write of 1 to 0x0040 and cleared by the chain's error event;
       ``chain_clocked_q[3:0]``, the applied enables one edge late, so that a chain's error flag counts only
       at the edge after one that the chain's clock gave; the event sets ``parity_q``; the read multiplexer
       returns the requests at 0x0040
     - shared gated clock
   * - ``pbg_ingress_read``
     - the beat check flags an error when the beat's parity is bad, or when the chain's request is set and the
       check at the edge before found no error
     - chain's gated clock
   * - ``pbg_common``, ``pbg_chain``, ``pbg``
     - the four request bits run from the register file to the chains
     -

The chain's check is the flop ``parity_err``, which is loaded two edges after the beat's read and was already a
pulse into the register file in 1.0. The request is read by that flop on the chain's clock and cleared in the
register file on the shared clock, one edge after the flag rises, so a beat checked every second edge takes a
request exactly once. After a chain is enabled again, two beats that it read before its clock stopped can be
checked at consecutive edges, and the request is then still pending at the second check, which the flag of the
first check blocks. The eight new flops are scan flops on the shared gated clock, and the ECO adds them at the
end of a scan chain of that clock.

ECO stage
~~~~~~~~~

``make eco-layout`` runs after the 1.0 layout is built, and again whenever the content of its inputs changes (the
patches, the patched netlist, the 1.0 database, the stage's scripts):

1. The patches are applied to a copy of rtl/, tb/ and model/, and the patched model writes the bench vectors
   (``make eco-source``).
2. The patched RTL is synthesized with the project's synthesis script (``make eco-synth``).
3. scripts/eco_patch.py writes the netlist patch. The registers whose next state the change alters are listed in
   eco/parity_inject/changed.txt, and the new registers are those that the 1.0 netlist lacks. The patch is the
   fan-in cones of their inputs in the patched netlist, cut wherever a net's logic equals that of a net of the
   1.0 routed netlist. Nets are matched by structure (cell functions, pins and the registers, memories and ports
   at the cone's edge, with buffers, inverter pairs, drive strength and threshold voltage left out), since
   synthesis restructures far beyond the change and the layout's repair renames and rewires nets.
4. flow/eco.tcl reads the 1.0 final database, removes the filler cells, creates the new scan flops and the cone's
   cells, reconnects the changed inputs and sweeps every cell that then drives nothing. Each new cell starts at the
   mean place of the cells that it connects to. The new flops join the nearest leaf net of their regional gate's
   tree and the nearest scan enable net, and are stitched at the end of the chain of that gate whose last flop
   lies nearest. Every other cell is locked while the new cells are legalized.
5. Setup, hold, slew and capacitance are repaired with every cell and net outside the change held as it is, so
   only the new cells are sized and only the changed nets are buffered. The new buffers are legalized the same way.
6. The nets whose pins changed lose their wires and are routed again by incremental global routing and detailed
   routing. Fillers are placed again, supplies connected, and the flow's own final steps write the database, DEF,
   netlist, parasitics and GDS of the flow variant ``parity_inject``.

The ECO's layout goes to sign-off as DEF and GDS, as 1.0's does, since the router's own database cannot be read
by the sign-off timer. The ECO's own sign-off configuration bounds its size from the patch (runs/ record of the
ECO):

.. list-table::
   :header-rows: 1

   * - figure
     - bound
     - derivation
   * - cells_added
     - 372
     - the 248 cells of the patch (8 flops, 240 copied gates), plus at most one repair buffer for every two of them
   * - cells_removed
     - 741
     - the cells of the 1.0 layout in the fan-in cones of the 12 changed inputs, which is all that the sweep can
       reach
   * - cells_resized, cells_moved
     - 0
     - every cell of 1.0 is held during placement and repair
   * - nets_rerouted
     - 1,360
     - the 907 nets whose pins change, plus half as many again for neighbours that the detailed router moves
       while it clears its own violations

Release 1.2: compact derivative
-------------------------------

Release 1.2 is an area derivative. It has the function of release 1.1 (the RTL of 1.0 with the patch in
eco/parity_inject) and the same ports, serializer pin order, clocks, modes, memories and constraints, and it is laid
out anew in an L sized from a starting utilization of 60%. Releases 1.0 and 1.1 keep their scripts and rebuild as
released at commit 70c2ba5. The derivative's flow variant is ``compact``, and its layout scripts stand in
flow/compact, where they add to or replace the hooks of 1.0. The figures below are those of the layout as built (run
signoff-7); the last part lists what changed from the plan that was reviewed before the first layout.

Netlist
~~~~~~~

Synthesis of the patched copy keeps ``u_chain0`` to ``u_chain3`` and ``u_common`` as modules and writes the
netlist flat with every cell named after its unit (``u_chain2._01714_``), so that a region can take a chain's cells
by name. The first synthesis (build/compact/synth) gave:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - cell area (um2)
     - macros (um2)
   * - ``u_chain0`` to ``u_chain3``, each
     - 8,645
     - 1,682
     - 1,308.4
     - 960.3
   * - ``u_common``
     - 4,292
     - 1,226
     - 626.2
     - 712.3
   * - top level (ingress, register port, resets, gates)
     - 1,091
     - 382
     - 174.9
     -
   * - total
     - 39,963
     - 8,336
     - 6,034.7
     - 4,553.3

The hierarchy costs no timing at synthesis. The estimate of the worst setup path is -90.6 ps against -241.6 ps for
the flat netlist of 1.1, with 1.5% SLVT against 3.6%, for 1,286 more cells (3.3%), most of them buffers at the
unit borders. No unit is flattened. The 1.1 figures stay those of its flat netlist.

Outline
~~~~~~~

The L rule is 1.0's, and the floorplan hook sizes H for 60% over the L core with a margin of 1.08 um. The area
counted is the netlist's cells, the growth of the flops that are swapped for scan flops, the spare cells, and the
macros:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells, synthesized
     - 6,034.7 um2
   * - scan swap (8,336 flops)
     - 604.1 um2
   * - spare cells (32 islands of 16 cells)
     - 63.0 um2
   * - macros (17)
     - 4,553.3 um2
   * - total
     - 11,255.1 um2
   * - bounding box W x H
     - 184.464 x 131.76 um (24,305.0 um2), H on the 0.54 um grid of two rows
   * - notch
     - 73.76 x 65.88 um
   * - L core
     - 18,767.0 um2, so 59.97% at sizing

The box is 2,869.4 um2 (10.6%) smaller than 1.0's 27,174.4 um2. FLOOR_HEIGHT froze the outline at the first
floorplan, as for 1.0, and the derivative's own goal is a die area of at most 24,305.0 um2. The floorplan check
counts 59.64% over the L core at the floorplan (the scan-swapped cells and macros, before spares and taps) and
holds it between 59 and 60%. The 53% stays the target of 1.0 and 1.1.

An arm is 65.88 um tall, which holds two stacked FIFOs and a delay macro (42 um). Macros keep 1.0's arrangement and
channels: the ingress strip (6.48 um) and the FIFO column on the west edge, one row of four delay macros per arm,
and the coefficient memory with the four tables under the notch. Each delay row stands lower than the arm's
middle, by 8.64 um in the north arm and 6.48 um in the south arm, and in the south arm chain 3's pair stands west
of chain 2's. The shifts give chain 0 the strip between the north row and chain 1's band, and keep 12 rows free
above the south edge for chain 3's corridor under chain 2's pair. The router's congestion map of the first global
route showed two hot spots, over chain 2's phase memory along its east edge and beside the four state tables under
the notch (116 tracks over on 115 gcell edges). Repair and rerouting left 9 tracks there, and detailed routing
closed, so the channels were kept at 1.0's widths. The state tables' pin channel is the first to widen if a later
netlist grows.

The lane pins keep 1.0's order. The shorter notch edge (65.88 um) cannot take 64 pins at 0.96 um with the two gaps
and the margin, so by 1.0's rule the pitch drops to 0.912 um, on both notch edges (pin_order.rst).

Chain regions
~~~~~~~~~~~~~

Each chain gets an exclusive placement region over its delay pair, its FIFO and its lane pins. ``u_common`` gets
none: its cells, the top-level cells and the spare islands stand outside the regions, mainly in the south arm under
the notch around the five shared memories. The hook computes the boxes from the outline, the macros and the
netlist. It first reserves the shared unit's area along the south edge under the notch, sized for its content at
70%, then solves each chain's boundaries so that its content, counted as its cells after the scan swap, its spare
cells and its macros, fills at most 60% of it. The floorplan check reads the regions and groups from the DEF and
reports each region's density at the start and after placement, and each chain's share of cells inside it.

.. list-table::
   :header-rows: 1

   * - region
     - area (um2)
     - at the start
     - placed (run signoff-7)
     - where
   * - chain 0
     - 4,069.9
     - 59.87%
     - 63.32%
     - the upper part of the north arm from the west edge to the notch, with its own delay pair, down to the foot
       of the row between chain 1's FIFO and pair
   * - chain 1
     - 4,069.1
     - 59.94%
     - 62.14%
     - the lower part of the north arm with its own delay pair and the lane pins near the corner, and the south
       arm beside the inner corner (x 55.9 to 109.6 um, y 43.5 to 64.8 um)
   * - chain 2
     - 4,063.7
     - 59.92%
     - 62.08%
     - the upper part of the south arm from the west edge, its own delay pair, and a band under the notch
       (x 109.6 to 142.3 um)
   * - chain 3
     - 4,455.7
     - 55.59%
     - 59.60%
     - the lower part of the south arm, a corridor under chain 2's pair, and the south arm's east end above the
       shared memories

The north arm holds 38% of the L's core, and chains 0 and 1 would fill it past 60% with their macros. Only chain
1's band touches the south arm, so the relief that D1 asks for is taken by chain 1 alone: its region reaches down
beside the inner corner, next to its own lane edge, and chain 0's region takes the area that chain 1 leaves in the
north arm. Chain 0 would need a corridor past chain 1's lane pins to reach the south arm, and chain 1's pins would
then stand in chain 0's region.

The placer closes an exclusive region to every other cell, and its tree, repair and hold buffers join no region
on their own. A hook therefore runs before each global and detailed placement and joins every movable cell
outside the regions to the region that holds most of its loads. The regions are taken off while the tree is
built, since the tree builder keeps its buffers out of every region, and put back after it. The clock gates, their
enable flops and the trunk buffers are placed by hand and join no region.

Spare cells
~~~~~~~~~~~

Spare islands are created after global placement so that a later fix can be made in the metal layers alone. An
island holds two tie-low cells and 14 gates and flops, all RVT: two INVx2, two BUFx2, two NAND2x1, two NOR2x1, one
XOR2x1, one AO22x1 (the library has no two-input multiplexer, so an AO22 with a spare inverter stands in), one
AOI21x1, one OAI21x1 and two SDFHx1. Every input is tied low, to each tie cell in turn, and every output is left
open. The gates and ties are dont_touch. The flops are not, since the tree builder stops on a dont_touch flop, and
their clock pins are tied low, so they are not clock sinks.

Islands stand on a grid of their own in each arm, two rows per arm, six columns in the north arm and ten in the
south arm, the first column in the ingress strip. A point that falls on a macro or its halo moves to a free edge
of it, and of the free edges the hook takes the one that leaves the farthest core point nearest an island. The
nearest edge alone pushed two islands apart beside the south arm's macros and left the corridor under them 21.0 um
from any island. The 32 islands hold 512 cells, 1.1% of the 45,272 functional cells of the routed netlist. The
farthest core point is 19.58 um from an island's centre on the routed layout (20 um allowed). The spare flops stay
out of the scan chains, and the scan check lists them by name. The cell figure and the SLVT share are computed over
the functional cells, and the spares are reported on a line of their own (D4).

Power grid and bump pads
~~~~~~~~~~~~~~~~~~~~~~~~

The grid is 1.0's: M1 and M2 rails, straps on M5 to M7, a mesh of 1.6 um M8 straps and 2 um M9 straps, with a VDD
and VSS pair every 18.72 um on M9, the VSS strap 4 um east of its VDD strap. The bump pads keep 1.0's pitch of 37.44
by 35 um a rail.

In 1.0 the flow's own estimate gave 11.0 mV (1.75%) on VDD and 18.9 mV (3.00%) on VSS. The worst VSS nodes all lie
at the east edge under the notch (x = 191 um, with the densest logic and the five table memories). The cause is the
place of the grid relative to the outline, not the rails' straps, which are drawn alike:

- The M9 pattern starts at the west edge, so VSS's last strap stands at x = 176.6 um, 17.4 um inside the core's
  east edge, while VDD's stands at 191.3 um. The east strip's VSS current runs sideways through M8 and below.
- Pads sit on every second strap from the first, so VSS's pad columns stand 7 and 37.4 um from the west and east
  edges, and VDD's 21.7 and 22.5 um.

For the derivative the grid script places the M9 pattern mirror-symmetric about the box's vertical centre line
(x = 92.232 um), with VSS's straps the mirror images of VDD's: the first VDD strap stands at 5.992 um and the last
VSS strap at 178.472 um, ten pairs in all. The pad columns are VSS at 9.992 + 37.44 k and VDD at 24.712 + 37.44 k,
mirror images of each other, so both rails have the same resistance to their pads. The flow's own estimate of the
routed layout then reads 1.82% on VDD and 1.90% on VSS, where 1.0 read 1.75% and 3.00%.

The pad rows change. In 1.0 they alternate VDD and VSS 17.5 um apart, but eight such rows with 14 um pads need
136.5 um, more than H = 131.76 um, so one rail would lose its fourth row (D3 counts each rail alone). In the
derivative both rails share four rows 35 um apart, at y = 13.38 + 35 j, centred in the box, and within a row the
pads alternate 14.72 and 22.72 um apart in x, so no two footprints overlap and each rail keeps 37.44 by 35 um. The
two lower rows lie in the south arm and hold five pads a rail. The two upper rows lie in the north arm, where a pad
must end west of the notch, and hold three pads a rail. Each rail then has 16 pads, 6 of them (37.5%) in the north
arm, whose share of the L's core is 38%. integration.rst lists the pads, and the drop is analysed at exactly those,
three feed points on the strap under each as in 1.0, by the flow's final report and by sign-off.

Clock trunk
~~~~~~~~~~~

The trunk keeps 1.0's form: a root buffer at the inner corner, one arm buffer for each arm placed where its gates
are equally far by wire, a tap buffer beside each gate, and the lane branch from the corner that splits once per
notch edge and once per lane. Each gate stands at the centroid of what it clocks. The arms are shorter than in 1.0,
and the gate arrivals at SS spread over 3.6 ps against 1.0's 14.8 ps, since each arm now carries gates at alike
distances (chains 0 and 1 north, chains 2, 3 and the shared unit south).

After the tree, each region's branch is delayed to the slowest region by pad buffers after its gate. The shared
unit's gate stands between its memories in rows that are full, and there a pad buffer inserted at the gate was
legalized 17 um away after the branch had been measured, so the shared region came out 33 ps later than the
chains and the clock check read 112 ps of skew (80 allowed). The derivative legalizes each pad buffer before it
measures the branch, and the skew fell to 76.5 ps at SS.

Routed repair
~~~~~~~~~~~~~

The flow's repair before routing reads estimated wires, and it holds scan enable low after the tree, as sign-off's
functional mode does, so it sees the scan-enable tree as constant. Extracted, the first routed layouts read up to
0.52 ns of slew at SS (0.32 ns allowed) on 178 pins, on the shared unit's long nets to the chains and on the
scan-enable tree. The derivative's route stage therefore ends with an ECO on the routed database: the wires are
extracted, scan enable is freed, repair_design mends the slew on the extracted parasitics, a weak inverter or buffer
that drives a pin over the limit is upsized to three times its drive, and only the nets that changed are routed
again. Rounds repeat while misses are left. In run signoff-7 it took 218 pins to none in three rounds, with 33 cells
added and 55 sized.

Checks
~~~~~~

signoff/pbg_compact.toml includes the specification's limits and the common part, with its own design
description (the twelve bench runs of 1.1), its layout files, its bump pads and its die-area goal. The own checks
on the derivative's layout are the floorplan check with 60%, each region's density and each chain's share, the
pad count per rail and arm and the spare reach, the scan shift through every chain with the spare flops listed,
the four-state reset check, SLVT over the functional cells, the clock targets, the LEF check against the
derivative's pin table and the views comparison.

Changes from the reviewed plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan that was reviewed before the first layout (commit e8c279a) differed in these points, each changed on the
evidence named:

- Outline: the plan's 185.22 x 132.30 um came from 26 islands and an earlier spare kit. With 32 islands of 16 cells
  the first floorplan gave 184.464 x 131.76 um, which was then frozen.
- Regions: the plan drew inclusive regions for all five units, tiling the core at 59.5%. An inclusive region lets
  other cells in, so its density is not its own, and a tiling leaves the shared unit and the top level no room.
  The chains got exclusive regions, sized by the solver to at most 60%, and the shared unit none.
- Spares: 26 islands on a 21.8 and 22.9 um grid left 21.5 um on the first layout, after islands moved off macros.
  Six and ten columns, and the choice of free edge above, brought it to 19.58 um.
- Clock pads and the routed repair were added after the first routed layouts, for the reasons given above.

Release 1.3: transmit mute as a metal-only ECO
----------------------------------------------

Release 1.3 adds MUTE at 0x0044 and APPLIED[14:11] (interface specification, Transmit mute) to release 1.2's
routed database, in the metal layers alone, with 1.2's spare cells. The RTL, model and bench changes are
patches in eco/tx_mute applied on top of eco/parity_inject to a copy in the build folder. The patched RTL is
synthesized as 1.2 was (``make mute-synth``), but that netlist is only the reference of the equivalence check:
the layout change is written by flow/mute/eco.tcl as edits at named points of the 1.2 netlist
(``make mute-layout``).

Logic
~~~~~

.. list-table::
   :header-rows: 1

   * - function
     - named point of the 1.2 netlist
     - spare cells
   * - lane blanking: each chain's lane register clear condition gains ``& !applied_mute``
     - ``u_chainN._01932_``, the AND4 output whose one load (an inverter) drives the tree that clears the 32
       lane registers; the spare gate is inserted between the two
     - one AO22 as AND2 per chain, in the island nearest the driver and load
   * - MUTE decode: address 0x0044 in register space
     - ``_1787_``, ``_1788_`` (high address bits zero), ``_1440_``, ``_0330_`` (bits 6 and 7), ``_2986_``
       (word 1)
     - NAND2, NOR2, AOI21 and two INVx2
   * - pending mute: written by a performed write to MUTE, cleared by the clk_tx reset
     - ``_1790_`` (write performed), ``net3717`` (synchronous reset), ``_0161_`` to ``_0164_`` (write data,
       inverted)
     - one SDFH per chain with that island's OAI21 as next state; shared NAND2, NOR2, INVx2 and BUFx2 for
       the write and reset terms; per chain a NOR2 and a NAND2
   * - applied mute: loaded with the pending mute at the apply strobe, cleared by the reset
     - ``net1962`` (apply strobe, low)
     - one SDFH per chain, one AO22 (hold or load) and one NOR2 (reset) per chain, two INVx2 for the strobe
   * - MUTE read-back, bits 3:0
     - the AO32 gates that read ERROR_INJECT (``_3000_``, ``_3029_``, ``_3041_``, ``_3053_``): their inject
       space and inject bit pins take (inject space and inject bit) or (MUTE space and pending mute), so the
       gate's register read qualifier covers MUTE too
     - per bit a NOR2 and an AO22 (or an AOI21 with an INVx2); one BUFx2 tap of the inject space
   * - APPLIED read-back, bits 14:11
     - the value terms ``_3140_``, ``_3150_``, ``_3160_``, ``_3170_`` ahead of their AO221 loads, which AND
       them with the register read qualifier; ``_3024_`` (word 8, low)
     - per bit an AO22 as OR (or an XOR2, since the old value term is zero at word 8) next to the load, and
       a NOR2 beside the applied flop; one BUFx2 tap of the word 8 decode

Every spare is the free one of its kind in the island nearest the pins that it joins. The late gates (the
read-back OR gates next to the read-data multiplexer) are taken first, then the new flops, then the rest.
A two-input function may use a NAND2, NOR2, AOI21 or OAI21 with its other input on the island's tie cell,
whichever is nearest. Ties are disconnected from every used input. No cell is added, removed, moved or
resized; tie cells, taps and fill stay.

Spare map
~~~~~~~~~

The register file stands at the east end of the south arm, about 168 um east and 12 um north of the origin.
The islands nearest it are 21 (174, 17), 20 (153, 17), 31 (174, 49), 30 (155, 49) and 19 (136, 6); they hold
the flops, the decode and the read-back. The lane blanking gates stand in the islands beside each chain's
lane (5, 11, 17, 28). The run record lists each used spare (island, kind, instance, function), the spares left
by kind, and the reach of what remains (``build/eco/tx_mute/records``).

Long nets
~~~~~~~~~

Each applied flop's output reaches its chain's blanking gate through spare BUFx2 relays: the first beside the
flop, each next one in the island with a free buffer, within 60 um of the one before, nearest the gate, so no
relayed segment passes 60 um. The flop's own net (next-state gate, scan successor, first relay) stays local,
and the APPLIED read term takes the first relay's output. The decoded spaces that feed several islands are
driven by INVx2 or BUFx2 taps, so that the x1 spares drive short nets. Timing, slew and capacitance of the
changed nets are repaired by the choice and order of spares only, since no cell may be added or resized.

Clocks
~~~~~~

Each used flop takes a leaf net of ``u_cg_common``'s tree whose sinks all arrive at least 10 ps inside the
earliest and latest clk_tx sink at SS (release 1.2: 268.9 to 305.7 ps on its extracted wires), by a stub to
the nearest sink of that leaf. 15 leaves qualify. The new sinks add a few femtofarads to leaves that already
drive 8 to 18 sinks, so the clk_tx skew at SS must be measured before and after by the clock targets script.

Scan stitching
~~~~~~~~~~~~~~

Each used flop is stitched after the nearest flop of a chain of ``u_cg_common`` that has fewer than 400 flops:
its SI takes that flop's output, its SE that flop's scan enable, and the old successor takes the new flop's
output. The stage writes the chain file that follows (``build/eco/tx_mute/scan_chains.txt``), which the scan
shift check reads.

Routing and the nets_rerouted bound
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only the nets whose pins change lose their wires and are routed again, by incremental global routing and
detailed routing on M1 to M7; the power grid, pads and every other net stay. The nets that the change
touches are at most 150: one output net for each of at most 90 used spares (the functions above take about 70,
the relays up to 20), and at most 60 existing nets that gain or lose a pin (4 lane blanking nets, 12 address
and decode terms, the write, reset, apply and 4 data nets, 8 read terms, 8 clock leaves, 8 scan nets and the
tie nets of the used islands). The detailed router may move one neighbour for each net that it routes while it
clears its own violations, so the bound is twice that, plus 10%: nets_rerouted at most 330.

Checks
~~~~~~

signoff/pbg_compact_mute.toml freezes the base layers, placement, ports, pins, pin order and outline against
1.2's routed DEF, with cells added, removed, resized and moved at most 0, nets rerouted at most 330 and the die
area at most 24,305 um2. Its equivalence reference is the resynthesized netlist of both patches. ``make
mute-eco-check`` checks the same cell figures from the two DEFs, that each used spare's nets reach their
nearest other cell within 60 um, and that every used spare flop is in the chain file with no chain over 400;
its faults add a cell, move a used spare and drop a used flop from the chain file. The clock targets script
runs on 1.2's and 1.3's layouts for the skew before and after.

Revision after the trial layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The part above is the plan as it was reviewed (findings T1 to T10, doc/design_review.rst). Trial layouts of the
stage showed that the register file's corner cannot hold that logic: every cell that joins a net of the register
file must stand within about 55 um of it, which only islands 21, 20, 19 and 31 do (island 30 lies 55 to 60 um from
the read multiplexer), and the plan's forms needed more NAND2, NOR2 and AO22 cells there than those four islands
have. The stage as built (flow/mute/eco.tcl, runs mute-2 to mute-6) differs from the plan as follows.

Polarity (T1). ``u_chainN._01932_`` is the lane enable: its one load, an inverter, drives the tree that clears
the lane registers. The blanking gate ANDs it with the applied flop's inverted output, so that an applied mute
clears the lanes.

Logic forms. Each keeps the function of the plan's table; the equivalence check proves them against the patched
RTL.

.. list-table::
   :header-rows: 1

   * - function
     - as built
   * - pending mute
     - next = XOR2(load, hold), two terms that exclude each other: load = NOR2(write low or reset, data low)
       with write low or reset from an INVx2 of NOR2(write low, reset); hold = NOR2(write or reset, pending low)
       with write or reset from two NAND2 (two chains each). The plan's OAI21 went to the MUTE read.
   * - MUTE read, bits 3:0
     - per bit OAI21(MUTE space low, pending low, NAND2(inject space, inject bit)) into both pins of the inject
       AO32, in place of a NOR2 and an AO22 (or AOI21 and INVx2)
   * - APPLIED read, bits 14:11
     - per bit an AO22 next to the AO221 load: value or (select and applied), with select = NOR2(``_3058_``,
       ``_3024_``), the inverted read qualifier and word 8 low, shared by the four bits, and applied from an
       INVx2 of the applied flop's output; where an XOR2 is nearer the load than any free AO22, XOR2(value,
       NOR2(select low, applied low)), since the value term is zero at word 8. The term must carry the read
       qualifier (run mute-1 failed equivalence without it).
   * - applied mute
     - an AO22 select within 55 um of the flop and a NOR2 for the reset, given to the flop with the fewest such
       AO22 first; a flop left without one gets two NOR2 and an XOR2 (load and hold terms from two shared NAND2)

Lane blanking budget (T3). The blanking gate sits on the lane enable path, from the AND4 that drives
``u_chainN._01932_`` to the inverter that drives the clear tree, and the lane relays carry the applied mute to
its other input. Release 1.2 gives that inverter's input 305, 426, 299 and 212 ps of setup slack at SS for
chains 0 to 3 in the flow's report; the ECO may spend up to 150 ps of it (an AO22 and a few tens of um of
wire). In run mute-2 the same point has 146, 271, 224 and 142 ps, and in mute-3 146, 269, 224 and 141 ps, so
chains 0 and 1 spend 159 and 157 ps, over the budget. Their worst path there is the applied mute's, from the
flop beside the register file through three and two relays; chains 2 and 3 spend 75 and 71 ps. The plan above
puts the first relay beside the flop, but the stage takes the free buffer within 55 um nearest the gate, so in
chain 0 the flop's output drives its four loads over 51 um (182 ps of slew, 166 ps of delay at SS), and the
enable's own path through the AO22 spends 90 ps. Hold at FF at the same point rises from 116, 87, 96 and 156 ps
to 151, 114, 125 and 185 ps in mute-3. Run mute-4, whose new nets go round the held wires of release 1.2 (see
Routing below), has 107, 236, 220 and 142 ps there, so chains 0 and 1 spend 197 and 190 ps, 47 and 40 ps over
the budget, and hold at FF 154, 115, 126 and 184 ps. Run mute-5, with the relays on long nets below, has 107, 235,
220 and 142 ps (chain 1 loses 1.6 ps to the relay on the applied flop's output), and the same hold at FF. Run
mute-6 has 106, 218, 220 and 142 ps, so chains 0 and 1 spend 199 and 208 ps, since the applied flop of chain 1
takes its relay from island 19 rather than 18.

Spare choice. A spare is the free one of its kind in the island whose farthest pin of the cell is nearest (then
the sum of the distances), so that no pin of a cell is sacrificed to the mean. The order follows the timing:
the four read gates by their slack in release 1.2 (bit 14 first, +199 ps), the shared select, the address decode,
the write terms (the write strobe arrives at 782 ps at SS), then the flops with their next-state gates, the MUTE
read gates, the applied selects, and the rest. Pending flops take an island each, with its XOR2.

Long nets and slew. Each pin that a net of a used spare gains must lie within 58 um of the net's driver or of
a pin that the net had in release 1.2, whose wire was there before (T8). Pins beyond that go in groups whose
cells lie within 40 um of each other, and each group gets a chain of spare BUFx2 relays from the nearest such
cell, each relay the free buffer within 55 um of the cell before that is nearest the group's farthest cell,
until the last one is within 55 um of every cell of the group. The lane relays are such chains from the applied
flop to the blanking gate. The own check judges the same rule at 60 um from the cells' origins in the DEF, so
the stage keeps 2 um for the difference between origin and centre and the router's detours. After scan
stitching, each net driven by a used spare whose estimated slew at a load passes 250 ps (the limit is 320 ps)
gets a pair of spare INVx2 in one island, the island with a free pair nearest the driver and its loads farther
than 15 um from it. The pair takes over those of these loads within 55 um of it, and the relay pass runs again.
Inverters serve here because the buffers near the register file are all needed as relays. In run mute-3 the
slew repair took two pairs, on the outputs of pending flop 3 and applied flop 2, and the relays took four
buffers, on the outputs of pending flops 0 to 2 and applied flop 2.

Run mute-2 placed one BUFx2 near the driver for each such net and judged the reach from the nearest other cell
alone, which passed four slew buffers whose loads stood 62 to 87 um away. Run mute-3 is the stage with the rule
above.

Long nets by routed length (V3). The rule above bounds each pin's distance, not a net's length, and in mute-4 14
of the 80 new nets routed 60 to 109 um. From mute-5 on, after the route, each new net that routes over about
60 um may take one or two free relays, where a split brings every part of it to 60 um or less by the rectilinear
spanning tree of its cells' centres (mute-4's long nets routed 0.85 to 1.6 times theirs), each relay
within 58 um of the cell that feeds it and each load within 58 um of its driver, the other cells standing where
they are. scripts/mute_relay_search.py finds every such split, and the free relays serve the largest set of nets
at once, with the fewest cells; the split nets, the relays' nets and the tie nets that the relays leave are
then routed with every other net held.

In mute-5 a relay was a BUFx2 and a net was long over 60 um. That took seven BUFx2 for six nets: the outputs of
pending flops 0 and 1 and of applied flop 1, the APPLIED bit 14 read term, the second write and reset term and the
relay of pending flop 1. Of the other eight, two had no such split at all (the pending mute of chain 3 and the
inject space tap), and six had splits only through the buffers of islands 18 and 28 that the chosen set took:
they are the taps and terms that feed all four chains' gates (the two apply strobes, the reset tap, the write
load and first reset terms and the far decoded space), which span islands 18 to 21 and 29 to 31, and the free
buffers stand in islands that their parts cannot reach within 60 um. One relay's own net routed 71 um. So nine
new nets routed 71 to 109 um in mute-5, and none of them had a split left.

From mute-6 on a relay is a BUFx2, or two cells of one island in inverter form in series (INVx2, or NAND2 or NOR2
with both inputs joined), the stronger one second, because the buffers near the register file ran out while
their islands still hold gates. A NAND2 or NOR2 in inverter form is slow, so a pair with one serves only a net
with at least 250 ps of setup slack at SS on the placement estimate: in a trial without that rule, the second
write reset term fell from +47 to -55 ps in the flow's extraction. A net counts as long over 63 um, since in the
same trial the pass spent four relays on a net of 61 um whose every part met 60 um by the spanning tree. The pass
repeats, at most three rounds, while the search finds a split. In mute-6 the first round took eight nets with
fifteen cells: BUFx2 on the apply strobe, the reset tap, pending flops 0 and 1 and applied flop 1, a NAND2 pair
after a BUFx2 on the pending mute of chain 3, an INVx2 pair after a BUFx2 on the second write reset term, and a
NAND2 and INVx2 pair on the APPLIED bit 14 read term. The last pair's own net routed 80 um and took two more pairs
in the second round. Five new nets still route over 63 um (82 to 108 um): the second apply strobe, the inject
space tap (145 ps of slack, too little for a gate pair), the far decoded space, and the write load and first
reset terms; one more routes 60.4 um. On that layout none of them has a split left, by the spanning tree or by
the half-perimeter below which no route can go, and ``make mute-relay-check`` fails a layout on which any new net
over 63 um could still take one.

Routing (V4). Only the changed nets are routed again, and every other signal net is held as release 1.2 has
it. For the route, each held net's wire is detached from it and its shapes stand in as special wires, which the
global and detailed routers take as fixed metal; afterwards the stand-ins go and each net gets its own wire
back, so its wires are those of 1.2 byte for byte. The stand-ins of the clock tree's nets with a non-default
rule are widened by the rule's spacing over the layer's on M2 and above, so that new wires keep the rule's
spacing from them (vias and M1 as they are, so that no stand-in covers a pin). The changed nets whose worst
slew at a load passes 240 ps on the placement estimate are routed first, with the other changed nets left out,
and are then held while the rest are routed. In run mute-3 the detailed router had moved 118 nets whose pins
did not change, a macro clock net and a free clk_tx branch among them; in mute-4 none. The price is the new
nets' length: they go round 1.2's wires where mute-3's router pushed those aside, and setup at SS falls from
+52.4 to +9.3 ps (+12.4 ps in mute-5 and +10.3 ps in mute-6), on the read of APPLIED bit 12 through the shared
read select (in mute-6 on the pending flop of chain 3). The trials that set the order
and the widening are in the run record of mute-4: with every net held and no widening the new wires beside the
u_common clock nets raised clk_tx skew at SS to 80.2 ps; all changed nets at once left the pending mute of
chain 3 at 342 ps of slew; the flop outputs first missed setup by 5.9 ps.

Spare demand and supply (T10). Runs mute-3 and mute-4 used the same 80 of the 448 spare gates and flops (512
with the 64 tie cells); run mute-5 takes seven BUFx2 more for the relays on long nets, 87 in all, and run
mute-6 takes 99 with its gate pairs:

.. list-table::
   :header-rows: 1

   * - kind
     - used (mute-4)
     - used (mute-5)
     - used (mute-6)
     - left (mute-6)
   * - INVx2
     - 13
     - 13
     - 18
     - 46
   * - BUFx2
     - 12
     - 19
     - 21
     - 43
   * - NAND2
     - 8
     - 8
     - 11
     - 53
   * - NOR2
     - 12
     - 12
     - 14
     - 50
   * - XOR2
     - 6
     - 6
     - 6
     - 26
   * - AO22
     - 10
     - 10
     - 10
     - 22
   * - AOI21
     - 6
     - 6
     - 6
     - 26
   * - OAI21
     - 5
     - 5
     - 5
     - 27
   * - SDFH
     - 8
     - 8
     - 8
     - 56

By island in mute-6: 14 each in 21, 20 and 19, 13 in 31, 11 in 18, 10 in 30, 8 in 29, 5 in 28, 4 in 27, 3 in 17,
2 in 5 and one in 11. Islands 21, 20 and 19 have none of their fourteen gates and flops left, island 31 one SDFH,
island 18 a NAND2, an OAI21 and an SDFH, and island 30 two NAND2 and two SDFH, so a later change next to the
register file has almost no spares there. The stage's record ``spares_left.txt`` gives the reach of what remains:
each island's centre, its distance from the register file's centre and its free spares. Within 60 um of that
centre stand 3 NAND2, 1 OAI21 and 4 SDFH, and no buffer or inverter (mute-5: 3 INVx2, 1 BUFx2, 4 NAND2, 1 OAI21
and 4 SDFH); islands 29, 28 and 17 lie 69 to 88 um from it. Run mute-2 had used 16 BUFx2 and 9 INVx2 of the same
80.

Nets touched and the bound (T4). The stage changed 145 nets in mute-2, mute-3 and mute-4 (its record
``nets_changed.txt``): the 80 output nets of the used spares, the 4 lane blanking nets, 4 clock leaves, 23 tie nets
whose used inputs were taken off, and 34 existing nets that gained or lost a pin (address, decode, write, reset,
apply, data, inject and word 8 nets, the inverted read qualifier, the four value terms, and the scan and
scan-enable nets of the stitching). Mute-5 adds the seven relays' output nets, 152 in all; the tie nets that the
relays leave were among the 23. Mute-6 has 165: its relays' output nets and the middle nets of its pairs, and the
tie net of island 27 that a pair leaves. Sign-off counts the nets whose wires differ from release 1.2's. In runs
mute-2 and mute-3 that added the neighbours that the detailed router moved while it cleared its violations (262 and
259); from mute-4 on the stage holds them, and the count is the changed nets alone (145, then 152 and 165). The
bound of 330 was assumed at twice 150 nets plus 10%. The plan's 150 touched nets did not count the tie nets, and
the measured 152 pass it by two; by the same rule they would give 334, and mute-6's 165 would give 363. The
configuration keeps 330: with every other net held the router moves none, so the count equals the changed nets, and
330 leaves 165 of margin in mute-6.

Checks (T5, T8). ``make mute-eco-check`` judges each pin that a net of a used spare gained against the net's
driver and its pins of release 1.2, at 60 um from the cells' origins, and fails a used spare that keeps inputs
on its tie cells other than the low inputs of its form (AOI21 B and OAI21 A2 as NAND2, AO22 B1 and B2 as
AND2). From mute-4 on it also fails a net that has the pins of release 1.2 and other wires. Its faults also
bypass a relay, put a used input back on its tie and move a held clock net's wire. ``make mute-clock-sinks`` runs the
clock targets on both layouts and compares every clk_tx sink's arrival and hold slack at SS and FF; it is one of
``make signoff``'s checks of 1.3 from mute-3 on. ``make mute-relay-check``, one of them from mute-5 on, fails a
new net routed over 63 um (60 um in mute-5) on the final layout that could still take one or two free relays with
every part at most 60 um by the spanning tree (Long nets by routed length, above); its fault ``own_mute_relay_missed`` hands
it the stage's records from before its relay pass, where 12 of the 13 long nets could in mute-6. ``make mute-probe`` runs the patched bench with the probe of
release 1.0 bound inside the block, with the applied enables read from the model's lines (bits 171:168), since
a muted chain reads its FIFO while it sends nothing.

Release 1.4: reset and radio-state mends
----------------------------------------

Release 1.4 has the function of release 1.3 with six mends to the RTL that every release is built from (design
review F1 to F6). The base RTL is mended in rtl/, the patches of releases 1.1 and 1.3 apply to a copy as before,
and tests/bench adds the bench's reset cases. The copy is synthesized with its units kept as modules and laid out
anew in flow variant compact, with release 1.2's outline, pins, pin order, regions, spare islands and pad grid, so
its LEF equals 1.2's. The ECO stages of 1.1 and 1.3 (the netlist patch on 1.0's database and the metal-only stage
on 1.2's) are not needed by this layout. They stay in the tree outside the build, and they and the layouts of 1.0
to 1.3 build at commit 70c2ba5.

RTL changes
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - change
     - fault
   * - ingress
     - ``in_ready`` also takes the running flag of the clk_bb reset synchronizer. The write side is flushed from a
       plain two-flop synchronizer of the clk_tx running flag, and only ``in_ready`` takes the copy that
       ``rst_tx_n`` clears at once.
     - F1, F6
   * - register port
     - The request level towards clk_tx is ``request_q`` and the clk_cfg running flag and the clk_tx running flag,
       synchronized into clk_cfg. The acknowledge is taken only with the last of these set.
     - F2, F5
   * - register file
     - Accesses are captured and performed with the timed reset alone.
     - F6
   * - read control
     - The Gray read pointer is published at the slot edge, with the FIFO read.
     - F3
   * - loader
     - The queue is removed. Every load reads from b + 2, and a strobe supersedes a load that still has a read at
       b + 2 or later.
     - F4

The loader loses its queue flag and the decode of two loads' booked reads, and sign-off counts 39,130 synthesized
cells against 39,963 for release 1.2 (run release14-3). The register port gains a two-flop synchronizer and the
ingress another.

Resets
~~~~~~

Each running flag is cleared at once by its reset input, so it changes between clock edges. From release 1.4 such
a flag reaches only the reset outputs (``in_ready``, and from release 1.5 ``cfg_ack`` and ``cfg_rdata``) and the
first stage of a synchronizer in another domain: the clk_tx flag enters clk_bb twice (once through flops that
``rst_tx_n`` also clears, for ``in_ready``) and clk_cfg once, and the clk_cfg flag gates the request level into
clk_tx's request synchronizer and the two register-port outputs. Every flop, memory enable and handshake
level inside a domain takes that domain's timed reset, which acts at the third edge after the fall. The functional
constraints time the clear arcs and bound exactly these paths, and ``make compact-reset-paths`` fails any other
endpoint behind a flop that a reset port clears.

A clk_tx that restarts after a stop in reset sees the old level of its timed reset at its first two edges. The
port side has then withheld the request for as long as clk_cfg has seen the clk_tx side in reset, so the register
file can at most perform an access whose request it saw before the stop, and the port side takes no acknowledge
for it and sends the request again after the reset.


Release 1.5: register port handshake
------------------------------------

Release 1.5 is release 1.4 with two mends to the clk_cfg side of the register port (design review F7 and F8),
laid out anew in flow variant compact with the same scripts, outline, pins, regions, spare islands and pad grid, so
its LEF equals 1.4's.

.. list-table::
   :header-rows: 1

   * - change
     - fault
   * - ``cfg_ack`` is held until ``cfg_req`` falls. The request level towards clk_tx is a flop of its own
       (``level_q``), which rises only while the acknowledge synchronizer shows low and falls once the acknowledge
       is taken or the port side sees the clk_tx side in reset. Only an acknowledge that comes while the level is
       out is taken, so a request withheld by ``rst_tx_n`` is sent again only after the acknowledge of its first
       sending has fallen.
     - F7
   * - ``cfg_ack`` and ``cfg_rdata`` are gated with the clk_cfg running flag at the ports, so they fall as soon as
       ``rst_cfg_n`` falls.
     - F8

The request level is registered, and only the clk_cfg running flag gates it on its way to clk_tx's synchronizer,
so the level cannot glitch when a withheld request is sent again. It falls one clk_cfg edge after the port side
sees the clk_tx side in reset, where the combined level of 1.4 fell at that edge. The port side gains one flop, and
sign-off counts 39,215 synthesized cells against 39,130 for release 1.4 (run release15-2).

The clk_cfg running flag now reaches the ports ``cfg_ack`` and ``cfg_rdata`` besides the request synchronizer,
through one gate in front of each port buffer, which it shares with the clocked path from ``acknowledge_q`` or
``read_data_q``. The functional constraints end the paths from the reset ports at the flag's input of each such
gate and bound them at 1,000 ps like a crossing, with no hold check. From that input the fall takes the gate, the
buffer and the wire of the clocked path, which keeps the port budget of the ``cfg_*`` ports. The gate inputs are
found in the netlist by query, one for each of the 33 ports, and ``make compact-reset-paths`` accepts them, with
``in_ready``, as the reset outputs. No flag that a reset clears asynchronously reaches a flop or memory pin inside
its own domain.

The timer ends every path at such a gate input, so the clocked path from the flag's own clock pin through the gate
to the port is no longer timed. That path carries no change to the ports: the flag rises only at the clk_cfg edge
after the one at which the synchronous reset still acts, so ``acknowledge_q``, ``read_data_q`` and the request
level are clear when it rises and stay clear at that edge. ``make compact-reset-flag-proof`` proves this on the
patched RTL by k-induction, with ``rst_cfg_n`` free to fall and rise between clock edges.

The routed repair of the flow holds the buffer trees from the reset ports while its slew rounds run. The router's
repair buffers nets ahead of set and reset pins against switching neighbours, which no limit asks for, and adds one
more buffer on the same wire in every round, on paths such as ``rst_tx_n`` to ``in_ready`` that have 280 ps inside
the block. A setup pass on the extracted wires follows the slew rounds and repairs ends with less than 10 ps.
