# PBG

PBG is the pulse bitstream generator of a 5G small-cell radio SoC. It takes four streams of polar samples (14-bit
envelope, 17-bit phase) from the digital front end and sends one 32-bit pulse word per clk_tx cycle on each of four
lanes to the serializer, 128 Gb/s in all. Each chain delays its samples by a coarse, fractional and fine amount,
runs the envelope through a 2x interpolating FIR and a two-phase second-order delta-sigma modulator, and gates a
locally synthesized carrier with the modulator bits. The block is one flat ASAP7 level at 1.0 GHz with 17 SRAM
macros, in an L-shaped outline whose notch holds the PLL and serializer. Release 1.2 is a compact derivative with
the function of 1.1 in an L sized for a starting utilization of 60%, 10.6% smaller than that of 1.0 and 1.1.

![Routed layout of release 1.1 (run signoff-6)](runs/pbg_routed.png)

## Targets and results

Release 1.1 is release 1.0 with one functional ECO, a software-controlled parity error injection (ERROR_INJECT,
doc/interface.rst), made on 1.0's routed database (doc/plan.rst, Release 1.1). Release 1.2 is 1.1's function,
synthesized with its units kept as modules and laid out anew in flow variant compact, with a region per chain,
spare cells and a pad grid that is alike for both rails (doc/plan.rst, Release 1.2). Figures of 1.1 come from the
ECO layout that `make signoff` rebuilt from a clean checkout in run signoff-6 and that the release run release-2
signed off, those of 1.0 from runs signoff-5 and release-1, and those of 1.2 from run signoff-7 (runs/). Release
1.3 is 1.2 with a transmit mute (MUTE at 0x0044, APPLIED[14:11]) made in the metal layers of 1.2's routed database
with its spare cells (doc/plan.rst, Release 1.3); its figures come from run mute-6 and its own checks, repeated
from a clean clone in signoff-13; the release run on this layout is still to come. All four
columns are measured by the same checks with the same limits.

| target | limit | 1.0 | 1.1 | 1.2 | 1.3 | run |
|---|---|---|---|---|---|---|
| clk_tx setup at SS, 5% OCV, 30 ps uncertainty | >= 0 | +30.6 ps | +30.6 ps | +52.4 ps | +10.3 ps | sign-off |
| hold at SS / FF, 8 ps uncertainty | >= 0 | +24.8 / +5.5 ps | +24.8 / +5.5 ps | +23.6 / +5.0 ps | +23.6 / +4.4 ps | sign-off |
| shift mode setup at SS / hold at FF | >= 0 | +738.8 / +5.5 ps | +724.3 / +5.5 ps | +599.5 / +5.0 ps | +598.0 / +4.4 ps | sign-off |
| lane throughput, from the lane words that matched | >= 128 Gb/s | 128.0 Gb/s | 128.0 Gb/s | 128.0 Gb/s | 128.0 Gb/s | bench workload |
| latency, FIFO read to lane port, every lane word | <= 24 cycles + delay | 16 (17) cycles + delay | 16 (17) cycles + delay | as 1.1 (same RTL) | 16 (17) cycles + delay, muted chains included | `make probe`, `make eco-probe`, `make mute-probe` |
| radio-state apply after its strobe | <= 12 cycles | 12 | 12 | 12 | 12, on the patched copy | bench `test=strobes` |
| clk_tx insertion / skew, late against early, SS / FF | <= 350 / 80 ps | 294.7 / 66.1, 176.8 / 39.1 ps | 295.0 / 66.6, 176.9 / 38.9 ps | 305.8 / 76.5, 182.7 / 47.6 ps | 306.7 / 77.2, 182.7 / 47.5 ps | own script |
| clk_bb insertion / skew, SS / FF | <= 350 / 80 ps | 160.0 / 27.7, 95.1 / 16.9 ps | 160.0 / 27.7, 95.1 / 16.9 ps | 183.1 / 35.9, 110.0 / 23.8 ps | 183.1 / 35.9, 110.0 / 23.8 ps | own script |
| clk_tx arrivals at the five regional gates | within 20 ps | 14.8 ps | 14.8 ps | 3.6 ps | 3.7 ps | own script |
| clk_tx flops behind the gates | >= 95% | 97.9% | 97.9% | 97.9% | 97.9% | own script |
| lane register arrivals | within 25 ps | 2.5 ps | 2.5 ps | 5.1 ps | 5.1 ps | own script |
| gate enables, setup at SS / hold at FF, propagated clocks, no exceptions | >= 0 | +321 / +199 ps | +236 / +200 ps | +240 / +155 ps | +227 / +156 ps | own script |
| starting utilization over the L core | 53%; 60% for 1.2, its own target | 53.0% | 53.0% (unchanged floorplan) | 59.64% | 59.64% (1.2's floorplan) | floorplan check |
| die area, bounding box of the L | <= 27,175 um2; 1.2 <= 24,305 um2 | 27,174 um2 | 27,174 um2 | 24,305 um2 (2,869 um2, 10.6% saved) | 24,305 um2 | sign-off |
| SLVT share of cells | <= 28% | 7.8% | 7.9% | 11.0%, spares apart | 11.0%, spares apart | own script |
| static IR drop at the workload, bump feeds | <= 3% | 2.57% at 95.9 mW | 2.57% at 96.0 mW | VDD 1.76%, VSS 1.26%, 16 pads each, at 96.7 mW | 1.76% at 96.7 mW | sign-off |
| synthesized cells (FIR_TAPS = 4) | planned 50,000, see doc/plan.rst | 38,502 | 38,677 | 39,963, and 512 spare cells | 1.2's netlist; 99 of its spares used | sign-off |
| ECO size: cells added / removed / resized / moved | <= 372 / 741 / 0 / 0; 1.3 0 / 0 / 0 / 0 | | 303 / 220 / 0 / 0 | | 0 / 0 / 0 / 0 | sign-off |
| ECO size: nets rerouted | <= 1,360; 1.3 <= 330 | | 1,120 | | 165, the changed nets alone | sign-off |
| ECO size: spares used / left (gates and flops) | | | | 0 / 448 | 99 / 349 | ECO stage record |

Insertion delay and skew are defined in doc/clock_trunk.rst, which also gives the trunk report's mean figures. The
ECO's bounds are derived in doc/plan.rst, and its layout with the added cells and rerouted nets marked is
runs/pbg_parity_inject_eco.png. The derivative's placement with its regions and spare islands is
runs/pbg_compact_placement.png, and its routed layout runs/pbg_compact_routed.png. Release 1.3's ECO layout with
the spares that it used, the spares left and the rerouted nets marked is runs/pbg_compact_mute_eco.png (run
mute-6).

## Status

Releases 1.0, 1.1, 1.2 and 1.3 are signed off. `make signoff` from a fresh clone of commit 7a201f8 with an empty
build folder and an empty HOME rebuilt 1.0, ran the ECO of 1.1 on it, built the derivative of 1.2, ran the
metal-only ECO of 1.3 on the derivative's database, and gave SIGNOFF PASS for all four configurations (29 checks
for signoff/pbg.toml, 31 for signoff/pbg_parity_inject.toml, 30 for signoff/pbg_compact.toml, 31 for
signoff/pbg_compact_mute.toml, the lock not applicable in a clean clone) with every own check passing on the four
layouts (run signoff-13, 48 min). Releases 1.0 to 1.2 came out with their released figures, and 1.3 with those
of its sign-off on the working tree (run mute-6). `signoff run --release` has not been run on this commit: the
last release run, release-7, gave SIGNOFF PASS on all four with every fault planted at commit fcd215f, with
mute-5's layout of 1.3 (setup +12.4 ps, 87 spares used). `.ci/run` passes from a fresh clone of commit
4dd6736 with an empty HOME in 12.9 minutes, 1.3's groups and probe build included. The earlier release runs (signoff-8, release-3 for 1.0
to 1.2; signoff-9 to signoff-12 and release-4 to release-7 for 1.3's earlier layouts, mute-2 to mute-5) are in
runs/.

Release 1.3 (transmit mute, MUTE at 0x0044 and APPLIED[14:11], made as a metal-only ECO on 1.2's routed
database with its spare cells, doc/plan.rst, Release 1.3) gave SIGNOFF PASS on the working tree (run mute-6):
no cell added, removed, resized or moved, 165 nets rerouted of the 330 allowed (the changed nets; every other
net keeps 1.2's wires), 99 of the 448 spare gates and flops used, setup +10.3 ps at SS and hold +4.4 ps at FF,
equivalence with the patched RTL, DRC and LVS as the command runs them. Every own check of 1.3 passes: the ECO
check (cells, every new pin within 60 um of its driver or its net of 1.2, tie inputs, scanned flops, the wires of
every net whose pins did not change), the relay check (no new net over 60 um that a free BUFx2 could still
split), the floorplan check on its final DEF, scan shift with its chain file, xcheck, SLVT, the clock targets
before and after with every clk_tx sink compared (clk_tx skew at SS 76.5 ps before, 77.2 ps after, of 80 ps),
the LEF equal to 1.2's and the views compare. Its specification, model, bench patch and faults are in
eco/tx_mute, the patched bench passes every run with full line and branch coverage, and the probe build of 1.3
passes its twelve runs (doc/verification.rst, Release 1.3).

Release 1.3 in particular (doc/design_review.rst, Release 1.3 and its review of the revision):

- The plan's part was reviewed after the first trial layouts, not before them, and the stage as built departs
  from the plan's logic forms (doc/plan.rst, Revision after the trial layouts). The revision was reviewed after
  run mute-3 (findings V1 to V12), again after the layouts.
- Every net whose pins did not change keeps 1.2's wires (from run mute-4; in mute-3 the router had moved 118,
  two clock nets among them). The new nets go round those wires, and setup at SS falls from 1.2's +52.4 ps to
  +10.3 ps, on the pending flop of chain 3; hold at FF is +4.4 ps, on a new flop's scan input. Holding the
  clock nets alone moved 154 signal nets (run record mute-4).
- The lane blanking budget of the plan (150 ps of 1.2's slack at the clear tree's inverter) is missed on chains
  0 and 1 by 49 and 58 ps, on the applied mute's relayed path; those points keep 106 and 218 ps of setup slack.
  Chain 1 lost 16.5 ps of it in run mute-6, whose relays took the buffer nearest its applied flop.
- "A new net over about 60 um gets a relay" is met only as far as the free spares reach. Every new pin lies
  within 57.0 um of its driver or its net of 1.2, and the stage also judges each new net by its routed length and
  relays it where one or two free relays split it into parts of at most 60 um. From run mute-6 a relay is a BUFx2
  or two spare cells in inverter form (a NAND2 or NOR2 among them only on a net with 250 ps of setup slack), and a
  net counts as long over 63 um. Five new nets still route 82 to 108 um (the second apply strobe, the inject space
  tap, the far decoded space and the write load and first reset terms) and one 60.4 um; none of them can take a
  split from the spares left, which `make mute-relay-check` confirms. The request names a BUFx2 relay; the gate
  pairs stand in for buffers that the islands no longer hold. The worst changed net has 316.4 ps of slew at SS in
  the flow's extraction against 320 ps (sign-off's electrical group passes). No repair acts on 1.2's drivers.
- Islands 21, 20 and 19 next to the register file have no spare left, island 31 one flop; within 60 um of the
  register file stand 3 NAND2, 1 OAI21 and 4 SDFH, and no buffer or inverter (the stage's record gives the spares
  left by island), so a later change there has no buffer within reach.
- Two new flops reach their clock leaf by stubs of 31 and 33 um; the other six by 4 to 11 um.

Open and weak items, none of which sign-off counts against the block:

- Hold at FF has 5.5 ps of slack, the margin that the flow repairs to, and the gate arrival spread is 14.8 ps of
  the 20 ps allowed, since one trunk arm carries one gate against four on the other (doc/clock_trunk.rst).
- The placement is not guided per chain: chain 1's modulator logic sits in the east arm, away from its macros and
  its lane (runs/pbg_placement.png). Timing is met, but region guides would shorten those wires.
- The ECO copies its cones as the patched synthesis built them, 240 gates where a hand edit would reuse more of
  the parity trees, so it removes 220 cells of 1.0 and adds 303. The gate enables' setup slack at SS fell from 321
  to 236 ps, since the new registers in the shared region load the applied enables, whose flops stand beside
  their gates on the trunk.
- Power and IR drop are estimates: the memories have only their Liberty power and the specification's fixed
  figures.
- Two gate-enable mutants survive sign-off's mutation check in all three releases, because its bench may not look
  inside the block; the probe build catches both. Two more survive that change nothing at the ports
  (doc/verification.rst). No mutant of the injection path survives.
- A mutant of a review draw (`--seed 3`: the clk_cfg reset not reaching the register port's flops) shows only
  with `cfg_req` held high into `rst_cfg_n`, which the bench never does. Catching it needs a bench change, and
  the bench is locked, so it stays a listed miss (doc/verification.rst).
- A real parity error still cannot be made at the ports, and collisions of an access with a check at one edge
  cannot be seen there (doc/verification.rst, Release 1.1). UNDERFLOW_COUNT saturation and the order-free
  collisions of 1.0 are not exercised.
- The hand-off timing models carry no derates, and those of 1.0 and 1.1 cover the functional mode only (1.2 has
  shift-mode models too); the kit's technology LEF has no OVERLAP layer, so a top must add one to honour the L
  (doc/integration.rst).

Release 1.2 in particular (doc/design_review.rst, Release 1.2):

- It starts at 59.64% over the L core, its own target of 60%, where the requirements give 53%, and it holds 512
  spare cells that serve no function until an ECO uses them. Both depart from the requirements and wait for the
  customer's confirmation.
- The clk_tx skew at SS is 76.5 ps of the 80 ps allowed, since the shared unit's branch ends 8 to 15 ps after the
  chains once routed (runs/ compact-3). Hold at FF has 5.0 ps.
- Only chain 1's region takes part of the south arm beside the inner corner. Chain 0 would need a corridor past
  chain 1's lane pins, so it takes north-arm area instead (finding D1). Chain 2's region is two parts that meet at
  one corner.
- A cell whose loads lie in several regions is joined to one of them. One scan-enable inverter was dragged 82 um,
  and the routed repair stage mends such slews on the extracted wires (218 pins over the limit before it, none
  after).
- Pads of opposite rails in one row stand 0.72 um apart edge to edge, and the requirements give no bump spacing.
- The first review pass's notes (C1 to C9) survive only as summaries.

## Use

```
make ci          # what CI runs: lock, design, bench, coverage and mutants of 1.0, 1.1 and 1.3; the probe
                 # builds of 1.0, 1.1 and 1.3; synthesis, placement, equivalence of the placed netlist, early sign-off and floorplan
                 # check of 1.0 and of the derivative
make bench       # the eleven testbench runs of 1.0 in the simulator
make eco-bench   # the twelve runs of 1.1 on the patched copy
make eco-layout  # the ECO on the 1.0 database (after make final)
make signoff     # rebuild 1.0 to GDS, run the ECO, build the derivative, then sign off each configuration and run
                 # its own checks; two configurations go side by side
make check       # floorplan, scan shift, four-state reset and SLVT checks
make probe       # the bench runs with the latency and clock-gate probe bound inside the block
make views       # hand-off views of 1.1 in build/views (GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC, plain
                 # SDC), and those of 1.2 in build/compact/views
make views-commit  # copy the LEF and Liberty models into views/
make place-picture-commit  # copy the placement picture of 1.1 from build/views into runs/
make compact-final     # release 1.2: hierarchical synthesis and the compact flow to GDS
make compact-checks    # the own checks on the derivative's layout
make compact-views     # the derivative's views alone, with shift-mode models; compact-views-commit copies them
make compact-place-picture-commit  # the derivative's placement picture into runs/
make mute-bench        # release 1.3: the bench runs on the copy patched with eco/tx_mute
make mute-layout       # release 1.3: the metal-only ECO on 1.2's routed database (after make compact-final)
make mute-probe        # release 1.3: the patched bench with the patched probe bound inside the block
make mute-eco-check    # own check of the ECO: cells unchanged, reach of each new pin, ties, scanned flops, held wires
make mute-relay-check  # own check of the ECO: no new net over 60 um left that a free BUFx2 relay could split
make mute-clock-sinks  # clock targets on 1.2's and 1.3's layouts, and every clk_tx sink compared
make mute-views        # views of 1.3 in build/eco/tx_mute/views; mute-views-commit copies the Liberty
make mute-picture      # the ECO picture runs/pbg_compact_mute_eco.png
```

The test command is `.ci/run`, which installs what it uses and runs `make ci`.

## Hand-off views

| view | where | built by |
|---|---|---|
| routed layout of 1.1 (GDS), netlist without fill and taps, SPEF | build/views/ | `make views` |
| abstract LEF, Liberty at SS, TT and FF | views/ (committed), build/views/ | `make views`, copied by `make views-commit` |
| 1.2: GDS, netlist, SPEF, plain SDC | build/compact/views/ | `make views` or `make compact-views` |
| 1.2: abstract LEF, Liberty functional and shift at SS, TT and FF | views/compact/ (committed), build/compact/views/ | `make views` or `make compact-views`, copied by `make compact-views-commit` |
| 1.3: GDS, netlist, SPEF, plain SDC, LEF (equal to 1.2's) | build/eco/tx_mute/views/ | `make mute-views` |
| 1.3: Liberty functional and shift at SS, TT and FF | views/compact_mute/ (committed), build/eco/tx_mute/views/ | `make mute-views`, copied by `make mute-views-commit` |
| constraints read by sign-off, functional and shift | constraints/ | committed |
| plain constraints for an integrator's timer, both modes | build/views/pbg_*_plain.sdc | `make views` |
| trunk plan with measured gate arrivals | doc/clock_trunk.rst | committed, figures of signoff-5 |
| serializer pin order | doc/pin_order.rst | committed |
| integration notes (bumps, lanes, resets, scan, views; MUTE and APPLIED of 1.3) | doc/integration.rst | committed |

## Required tools

- `signoff`, the sign-off command of the machine, which judges the block (`signoff run signoff/pbg.toml` for 1.0,
  `signoff run signoff/pbg_parity_inject.toml` for 1.1, `signoff run signoff/pbg_compact.toml` for 1.2).
- The synthesis, place-and-route, simulation and equivalence tools named in tools/README.rst, with OpenROAD-flow-scripts
  in `$FLOW_HOME` and its ASAP7 platform.
- OpenROAD, Verilator, Yosys and Python 3 for the own checks and the reference model.

## Repository

| folder | contents |
|---|---|
| rtl/, macros/ | SystemVerilog RTL, one module per file; behavioural models of the five SRAM macros |
| model/, tests/cases/ | bit-exact reference model and the bench vectors that it generates |
| tests/faults/ | deliberate faults that sign-off plants to show each own check and bench case failing |
| tb/ | the self-checking bench `pbg_tb`, its probe, the scan shift bench and the four-state reset bench |
| eco/ | the ECOs of release 1.1 (eco/parity_inject) and 1.3 (eco/tx_mute): patches of the RTL, model and bench, design description, faults, make includes |
| constraints/ | SDC of the functional and shift modes |
| flow/ | floorplan, pins, macros, power grid, scan, placement, clock trunk and trees, routing, views; flow/compact holds the derivative's variant, flow/mute the ECO stage of 1.3 |
| tools/ | everything that names the tools: make include, synthesis script, equivalence job |
| scripts/ | own checks: floorplan and scan targets, scan shift, SLVT share, clock targets, LEF, plain SDC |
| views/ | committed hand-off abstracts: LEF and Liberty at SS, TT and FF (generated by make views); views/compact for 1.2, views/compact_mute (Liberty) for 1.3 |
| signoff/ | sign-off configurations of 1.0, 1.1, 1.2 and 1.3, their shared part, bump feeds and the locked limits |
| doc/ | specification (interface.rst), plan, design review, verification, clock trunk, pin order, integration notes |
| runs/ | the run table and a record of each run that decided something |
