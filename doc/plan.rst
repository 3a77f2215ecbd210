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

In shift mode every memory enable and write enable is held off in the memory wrappers, so a scan test neither
writes the tables and the coefficient memory nor draws memory power.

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
