# PBG

PBG is the pulse bitstream generator of a 5G small-cell radio SoC. It takes four streams of polar samples (14-bit
envelope, 17-bit phase) from the digital front end and sends one 32-bit pulse word per clk_tx cycle on each of four
lanes to the serializer, 128 Gb/s in all. Each chain delays its samples by a coarse, fractional and fine amount,
runs the envelope through a 2x interpolating FIR and a two-phase second-order delta-sigma modulator, and gates a
locally synthesized carrier with the modulator bits. The block is one flat ASAP7 level at 1.0 GHz with 17 SRAM
macros, in an L-shaped outline whose notch holds the PLL and serializer. Release 1.5 is the delivered release: the
function of release 1.3 (parity error injection and a per-chain transmit mute) with the reset, clock-stop,
radio-state and register-port rules of doc/interface.rst, laid out in the compact L.

![Routed layout of release 1.5 (run release15-2)](runs/pbg_compact_routed.png)

## Targets and results

The figures are those of release 1.5's layout in run release15-2 and its own checks. Releases 1.0 to 1.3, with the
ECOs of 1.1 (on 1.0's routed database) and 1.3 (metal-only, on 1.2's), build and were signed off at commit
70c2ba5, and release 1.4 at commit cb7991b; their figures are in runs/.

| target | limit | release 1.5 | run |
|---|---|---|---|
| clk_tx setup at SS, 5% OCV, 30 ps uncertainty | >= 0 | +22.2 ps | sign-off |
| hold at SS / FF, 8 ps uncertainty | >= 0 | +22.1 / +4.7 ps | sign-off |
| shift mode setup at SS / hold at FF | >= 0 | +623.9 / +4.7 ps | sign-off |
| longest set_max_delay, on crossings and asynchronous inputs | <= 1 ns | 1 ns | sign-off |
| lane throughput, from the lane words that matched | >= 128 Gb/s | 128.0 Gb/s | bench workload |
| latency, FIFO read to lane port, every lane word | <= 24 cycles + delay | 16 (17) cycles + delay | `make compact-probe` |
| radio-state apply after its strobe, first lane word with the new state | <= 12 cycles | 12, every load that applies | bench `test=strobes` |
| clk_tx insertion / skew, late against early, SS / FF | <= 350 / 80 ps | 287.1 / 57.7, 178.3 / 39.1 ps | own script |
| clk_bb insertion / skew, SS / FF | <= 350 / 80 ps | 197.0 / 31.6, 123.4 / 20.2 ps | own script |
| clk_tx arrivals at the five regional gates | within 20 ps | 11.9 ps | own script |
| clk_tx flops behind the gates | >= 95% | 97.9% | own script |
| lane register arrivals | within 25 ps | 5.5 ps | own script |
| gate enables, setup at SS / hold at FF, propagated clocks, no exceptions | >= 0 | +272 / +172 ps | own script |
| every path from a reset port bounded, behind the clear arcs too | none unbounded | none | own script |
| starting utilization over the L core | 53%; 60% for the compact L | 59.32% | floorplan check |
| die area, bounding box of the L | <= 27,175 um2; compact L <= 24,305 um2 | 24,305 um2 | sign-off |
| SLVT share of cells | <= 28% | 9.3% | own script |
| static IR drop at the workload, bump feeds | <= 3% | 1.75% at 98.2 mW | sign-off |
| synthesized cells (FIR_TAPS = 4) | planned 50,000, see doc/plan.rst | 39,215, and 512 spare cells | sign-off |

Insertion delay and skew are defined in doc/clock_trunk.rst. The placement with its regions and spare islands is
runs/pbg_compact_placement.png.

## Status

Release 1.5 is signed off: `make signoff` on the working tree gave SIGNOFF PASS for signoff/pbg_compact.toml (run
release15-2), with all 47 faults caught, sign-off's record check passing, and every own check passing. The paths
from the reset ports to ``cfg_ack`` and ``cfg_rdata`` end at the clk_cfg running flag's gate inputs in front of the
port buffers and are bounded there at 1 ns; `make compact-reset-flag-proof` proves that the flag's clocked path,
which the timer ends at those inputs, carries no change to the ports. `make signoff` from a clean clone of commit
2413381 rebuilt the layout from the committed files with the same figures and verdict in 64 minutes (run
release15-2-clean), and `.ci/run` passes from a fresh clone of it with an empty HOME in 15.0 minutes (run
ci-1.5-2). `signoff run --release` was not run.

Open and weak items:

- Sign-off's constrained check does not follow a reset port through a flop's clear arc: with sign-off 1.6d it still
  passes release 1.2's layout on the present constraints, where 282 register and memory pins are reached without
  a bound. The item stays in signoff/pending as a tool row, and `make compact-reset-paths`, one of the own checks,
  stands in.
- The register-port mends of 1.5 and the reset mends of 1.4 were not reviewed again by a reviewer before the layout.
- A register access that meets ``rst_tx_n`` can be performed twice, with the same values, before its one
  acknowledge (doc/interface.rst, Resets).
- Sign-off takes at most twelve bench runs, so the six reset and port cases run after existing runs (`+then`). The
  power-up case reaches the failing state through the ports rather than from a random start, and covers the states
  that a stopped read leaves. A request sent again before the acknowledge has fallen shows at the ports only with
  a clk_tx pause after the reset, which four cases add. The bench runs FIR_TAPS 4 only.
- Two faults of earlier releases (``held_access_reloaded``, ``cfg_port_without_reset``) and the matching mutant
  are not seen at the ports; other mutants survive too (doc/verification.rst, Known weaknesses).
- Hold at FF is repaired to 3 ps on the extracted wires and reads +4.7 ps; the clk_tx skew is 57.7 of 80 ps.
- The compact L starts at 59.32% over the L core, where the requirements give 53%, and holds 512 spare cells that
  serve no function until an ECO uses them; both wait for the customer's confirmation.
- Power and IR drop are estimates: the memories have only their Liberty power and the specification's fixed
  figures.
- A real parity error still cannot be made at the ports; UNDERFLOW_COUNT saturation and the order-free collisions
  are not exercised.
- The hand-off timing models carry no derates.
- The timer ends every path at the running flag's gate inputs in front of ``cfg_ack`` and ``cfg_rdata``, so the
  flag's own clocked path through those gates to the ports is not timed. The proof on the RTL shows that it
  carries no change to the ports; no check of the layout covers it.

## Use

```
make ci                # what CI runs: lock, design, bench, coverage and mutants of the base RTL (locked bench) and
                       # of release 1.5; the reset flag proof, its unit bench and probe build; the compact flow
                       # to placement with equivalence, early sign-off and the floorplan check
make compact-bench     # release 1.5: the twelve bench runs on the patched copy (rtl/ with eco/ and tests/bench)
make compact-probe     # the same runs with the latency and clock-gate probe bound inside the block
make compact-unit      # the injection unit bench on the copy
make compact-final     # hierarchical synthesis and the compact flow to GDS
make compact-checks    # the own checks on the routed layout
make compact-reset-flag-proof  # the proof that the clk_cfg running flag rises only with cfg_ack and cfg_rdata low
make compact-views     # views of release 1.5, with shift-mode models; compact-views-commit copies LEF and Liberty
make compact-route-image  # the routed picture runs/pbg_compact_routed.png
make signoff           # build release 1.5 to GDS, sign it off and run its own checks
make bench             # the eleven runs of the locked bench on the base RTL
```

The test command is `.ci/run`, which installs what it uses and runs `make ci`. The ECO stages of releases 1.1 and
1.3 (`make eco-layout`, `make mute-layout` and their checks and views) and the layouts of 1.0 to 1.2 stay in the
tree, outside `make signoff` and CI; they run at commit 70c2ba5. Release 1.5 needs no ECO stage: it is laid out
anew by the same compact flow as 1.4.

## Hand-off views

| view | where | built by |
|---|---|---|
| GDS, netlist without fill and taps, SPEF, plain SDC of both modes | build/compact/views/ | `make compact-views` |
| abstract LEF, Liberty functional and shift at SS, TT and FF | views/compact/ (committed), build/compact/views/ | `make compact-views`, copied by `make compact-views-commit` |
| constraints read by sign-off, functional and shift | constraints/ | committed |
| trunk plan with measured gate arrivals | doc/clock_trunk.rst | committed, figures of signoff-5 |
| serializer pin order | doc/pin_order.rst | committed |
| integration notes (bumps, lanes, resets, scan, views, ERROR_INJECT and MUTE) | doc/integration.rst | committed |

views/ and views/compact_mute/ hold the committed abstracts of releases 1.1 and 1.3, as they were signed off.

## Required tools

- `signoff`, the sign-off command of the machine, which judges the block (`signoff run signoff/pbg_compact.toml`
  for release 1.5; signoff/pbg.toml judges the base RTL's bench in CI).
- The synthesis, place-and-route, simulation and equivalence tools named in tools/README.rst, with OpenROAD-flow-scripts
  in `$FLOW_HOME` and its ASAP7 platform.
- OpenROAD, Verilator, Yosys and Python 3 for the own checks and the reference model; SymbiYosys (`sby`) with
  Yices for the reset flag proof.

## Repository

| folder | contents |
|---|---|
| rtl/, macros/ | SystemVerilog RTL, one module per file; behavioural models of the five SRAM macros |
| model/, tests/cases/ | bit-exact reference model and the bench vectors that it generates; the formal harness of the reset flag proof |
| tests/faults/, tests/bench/ | deliberate faults that sign-off plants to show each own check and bench case failing; the bench's reset and register-port cases of releases 1.4 and 1.5, as patches of the bench and model |
| tb/ | the self-checking bench `pbg_tb`, its probe, the scan shift bench and the four-state reset bench |
| eco/ | the function of releases 1.1 (eco/parity_inject) and 1.3 (eco/tx_mute) as patches of the RTL, model and bench, which release 1.5 applies too, with their faults, design descriptions and the make includes of their ECO stages |
| constraints/ | SDC of the functional and shift modes |
| flow/ | floorplan, pins, macros, power grid, scan, placement, clock trunk and trees, routing, views; flow/compact holds the derivative's variant, flow/mute the ECO stage of 1.3 |
| tools/ | everything that names the tools: make include, synthesis script, equivalence job |
| scripts/ | own checks: floorplan and scan targets, scan shift, SLVT share, clock targets, reset paths, LEF, plain SDC |
| views/ | committed hand-off abstracts: views/compact for release 1.5 (LEF and Liberty); views/ and views/compact_mute of releases 1.1 and 1.3 |
| signoff/ | the sign-off configuration of release 1.5 (pbg_compact.toml), those of 1.0, 1.1 and 1.3, their shared part, bump feeds, the pending list and the locked limits |
| doc/ | specification (interface.rst), plan, design review, verification, clock trunk, pin order, integration notes |
| runs/ | the run table and a record of each run that decided something |
