# PBG

PBG is the pulse bitstream generator of a 5G small-cell radio SoC. It takes four streams of polar samples (14-bit
envelope, 17-bit phase) from the digital front end and sends one 32-bit pulse word per clk_tx cycle on each of four
lanes to the serializer, 128 Gb/s in all. Each chain delays its samples by a coarse, fractional and fine amount,
runs the envelope through a 2x interpolating FIR and a two-phase second-order delta-sigma modulator, and gates a
locally synthesized carrier with the modulator bits. The block is one flat ASAP7 level at 1.0 GHz with 17 SRAM
macros, in an L-shaped outline whose notch holds the PLL and serializer.

![Routed layout (run route-1)](runs/pbg_routed.png)

## Targets and results

Figures come from the layout of commit 868f506 (RTL of 41f10de), rebuilt from a clean checkout in run signoff-2
(runs/) and signed off in signoff-3, except where another run is named.

| target | limit | measured | run |
|---|---|---|---|
| clk_tx setup at SS, 5% OCV, 30 ps uncertainty | >= 0 | +19.8 ps | signoff-2 |
| hold at SS / FF, 8 ps uncertainty | >= 0 | +22.5 / +5.1 ps | signoff-2 |
| lane throughput | >= 128 Gb/s | 128.0 Gb/s | signoff-2 (bench workload) |
| clk_tx insertion / skew, SS / FF | <= 350 / 80 ps | 287.4 / 59.3, 176.0 / 38.4 ps | signoff-2 (own script) |
| clk_bb insertion / skew, SS / FF | <= 350 / 80 ps | 122.0 / 22.4, 71.9 / 14.2 ps | signoff-2 (own script) |
| clk_tx arrivals at the five regional gates | within 20 ps | 3.0 ps | signoff-2 |
| clk_tx flops behind the gates | >= 95% | 97.9% | signoff-2 |
| lane register arrivals | within 25 ps | 3.5 ps | signoff-2 |
| gate enables, setup / hold, propagated clocks, no exceptions | >= 0 | +291 / +174 ps | signoff-2 |
| starting utilization over the L core | 53% | 52.7% | place-1 |
| SLVT share of cells | <= 28% | 9.0% | signoff-2 |
| static IR drop at the workload, bump feeds | <= 3% | 2.57% | signoff-2 |
| latency, FIFO read to lane port | <= 24 cycles + delay | 16 (17) cycles + delay | bench, by construction |
| radio-state apply after its strobe | <= 12 cycles | 12 | bench `test=strobes` |
| synthesized cells (FIR_TAPS = 4) | planned 50,000, see doc/plan.rst | 38,150 | synth-taps4 |

## Status

Signed off: the whole sign-off command gives SIGNOFF PASS (29 checks) on the layout that ``make signoff`` rebuilt
from a clean checkout (runs signoff-2 and signoff-3), and every own check passes on it. RTL and outline are frozen
at commit 41f10de (doc/plan.rst). Hold at FF has 5.1 ps of slack, the margin that the flow repairs to, and setup at
SS 19.8 ps. Power and IR drop are estimates, since the memories have only their Liberty power and the
specification's fixed figures. Known weaknesses of the verification are in doc/verification.rst.

## Use

```
make ci          # what CI runs: lock, design, bench, coverage and mutants; synthesis; placement;
                 # equivalence of the placed netlist; early sign-off; floorplan check (about 11 min)
make bench       # the eleven testbench runs in the simulator
make signoff     # rebuild to GDS, the whole sign-off run, then every own check on the final views
make check       # floorplan, scan shift, four-state reset and SLVT checks
```

The test command is `.ci/run`, which installs what it uses and runs `make ci`.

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
| tb/ | the self-checking bench `pbg_tb`, the scan shift bench and the four-state reset bench |
| constraints/ | SDC of the functional and shift modes |
| flow/ | floorplan, pins, macros, power grid, scan, placement, clock trunk and trees, routing, views |
| tools/ | everything that names the tools: make include, synthesis script, equivalence job |
| scripts/ | own checks: floorplan and scan targets, scan shift, SLVT share, clock targets |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification (interface.rst), plan, design review, verification, clock trunk, pin order, integration notes |
| runs/ | the run table and a record of each run that decided something |
