# PBG

PBG is the pulse bitstream generator of a 5G small-cell radio SoC. It takes four streams of polar samples (14-bit
envelope, 17-bit phase) from the digital front end and sends one 32-bit pulse word per clk_tx cycle on each of four
lanes to the serializer, 128 Gb/s in all. Each chain delays its samples by a coarse, fractional and fine amount,
runs the envelope through a 2x interpolating FIR and a two-phase second-order delta-sigma modulator, and gates a
locally synthesized carrier with the modulator bits. The block is one flat ASAP7 level at 1.0 GHz with 17 SRAM
macros, in an L-shaped outline whose notch holds the PLL and serializer.

![Routed layout (run signoff-5)](runs/pbg_routed.png)

## Targets and results

Release 1.0. Figures come from the layout of commit 044bbea (flow inputs unchanged since 56f8db7), rebuilt from a
clean checkout by `make signoff` in run signoff-5 and signed off by the release run release-1 (runs/), except where
another run is named.

| target | limit | measured | run |
|---|---|---|---|
| clk_tx setup at SS, 5% OCV, 30 ps uncertainty | >= 0 | +30.6 ps | signoff-5 |
| hold at SS / FF, 8 ps uncertainty | >= 0 | +24.8 / +5.5 ps | signoff-5 |
| lane throughput, from the lane words that matched | >= 128 Gb/s | 128.0 Gb/s | signoff-5 (bench workload) |
| latency, FIFO read to lane port, every lane word | <= 24 cycles + delay | 16 (17) cycles + delay | `make probe` |
| radio-state apply after its strobe | <= 12 cycles | 12 | bench `test=strobes` |
| clk_tx insertion / skew, late against early, SS / FF | <= 350 / 80 ps | 294.7 / 66.1, 176.8 / 39.1 ps | signoff-5 (own script) |
| clk_bb insertion / skew, SS / FF | <= 350 / 80 ps | 160.0 / 27.7, 95.1 / 16.9 ps | signoff-5 (own script) |
| clk_tx arrivals at the five regional gates | within 20 ps | 14.8 ps | signoff-5 |
| clk_tx flops behind the gates | >= 95% | 97.9% | signoff-5 |
| lane register arrivals | within 25 ps | 2.5 ps | signoff-5 |
| gate enables, setup / hold, propagated clocks, no exceptions | >= 0 | +321 / +199 ps | signoff-5 |
| starting utilization over the L core | 53% | 53.0% | signoff-5 (floorplan check) |
| die area, bounding box of the L | <= 27,175 um2 | 27,174 um2 | signoff-5 |
| SLVT share of cells | <= 28% | 7.8% | signoff-5 |
| static IR drop at the workload, bump feeds | <= 3% | 2.57% at 95.9 mW | signoff-5 |
| synthesized cells (FIR_TAPS = 4) | planned 50,000, see doc/plan.rst | 38,502 | signoff-5 |

Insertion delay and skew are defined in doc/clock_trunk.rst, which also gives the trunk report's mean figures.

## Status

Signed off and released as 1.0: `make signoff` from a clean checkout of commit 044bbea gave SIGNOFF PASS (31
checks, run signoff-5), and `signoff run signoff/pbg.toml --release` on that layout gave SIGNOFF PASS with every
fault planted (run release-1). Every own check passes on the same layout. The RTL was frozen at commit
41f10de and changed after the freeze only for the review findings R13, R15 and R16 (doc/plan.rst, RTL freeze); the
outline did not change.

Open and weak items, none of which sign-off counts against the block:

- Hold at FF has 5.5 ps of slack, the margin that the flow repairs to, and the gate arrival spread is 14.8 ps of
  the 20 ps allowed, since one trunk arm carries one gate against four on the other (doc/clock_trunk.rst).
- The placement is not guided per chain: chain 1's modulator logic sits in the east arm, away from its macros and
  its lane (runs/pbg_placement.png). Timing is met, but region guides would shorten those wires.
- Power and IR drop are estimates: the memories have only their Liberty power and the specification's fixed
  figures.
- Two gate-enable mutants survive sign-off's mutation check, because its bench may not look inside the block; the
  probe build catches both. Three more survive that change nothing at the ports (doc/verification.rst).
- Parity errors cannot be injected at the ports, and UNDERFLOW_COUNT saturation and the order-free collisions are
  not exercised.
- The hand-off timing models carry no derates and cover the functional mode only; the kit's technology LEF has no
  OVERLAP layer, so a top must add one to honour the L (doc/integration.rst).

## Use

## Use

```
make ci          # what CI runs: lock, design, bench, coverage and mutants; the probe build; synthesis;
                 # placement; equivalence of the placed netlist; early sign-off; floorplan check (about 9 min)
make bench       # the eleven testbench runs in the simulator
make signoff     # rebuild to GDS, the whole sign-off run, then every own check on the final views
make check       # floorplan, scan shift, four-state reset and SLVT checks
make probe       # the bench runs with the latency and clock-gate probe bound inside the block
make views       # hand-off views in build/views: GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC, plain SDC
make views-commit  # copy the LEF and Liberty models into views/
```

The test command is `.ci/run`, which installs what it uses and runs `make ci`.

## Hand-off views

| view | where | built by |
|---|---|---|
| routed layout (GDS), netlist without fill and taps, SPEF | build/views/ | `make views` (after `make final`) |
| abstract LEF, Liberty at SS, TT and FF | views/ (committed), build/views/ | `make views`, copied by `make views-commit` |
| constraints read by sign-off, functional and shift | constraints/ | committed |
| plain constraints for an integrator's timer, both modes | build/views/pbg_*_plain.sdc | `make views` |
| trunk plan with measured gate arrivals | doc/clock_trunk.rst | committed, figures of signoff-5 |
| serializer pin order | doc/pin_order.rst | committed |
| integration notes (bumps, lanes, resets, scan, views) | doc/integration.rst | committed |

## Required tools

- `signoff`, the sign-off command of the machine, which judges the block (`signoff run signoff/pbg.toml`).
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
| constraints/ | SDC of the functional and shift modes |
| flow/ | floorplan, pins, macros, power grid, scan, placement, clock trunk and trees, routing, views |
| tools/ | everything that names the tools: make include, synthesis script, equivalence job |
| scripts/ | own checks: floorplan and scan targets, scan shift, SLVT share, clock targets, LEF, plain SDC |
| views/ | committed hand-off abstracts: LEF and Liberty at SS, TT and FF (generated by make views) |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification (interface.rst), plan, design review, verification, clock trunk, pin order, integration notes |
| runs/ | the run table and a record of each run that decided something |
