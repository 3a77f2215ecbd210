Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second
time later from the same inputs. Each pass worked concrete cases through the plan by hand. The table keeps every
fault that was shown with a failing case, the fix that the plan and the specification now carry, and the test or
run that covers it. Bench runs are named by their plusargs (``pbg_tb``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covering test or run
   * - R1
     - serious
     - The 42 um delay macros cannot be turned, and a chain band is about 34 um, so four stacked per arm need 84 um
       of a 67 um arm.
     - One row of four delay macros per arm, spanning both bands, each chain's pair facing across its own pin
       channel.
     - Floorplan check in CI (orientation, overlap, inside the L) and the placed picture in runs/.
   * - R2
     - serious
     - Ungated flops clocked at the trunk tap sit 95 to 130 ps ahead of the gated flops they talk to, over the
       80 ps skew limit.
     - Every ungated flop on a branch whose delay equals a gate plus a regional subtree, regions equalized at SS
       and FF after the tree, macro clock pins on the register trees.
     - Own skew and insertion script at SS and FF after the tree and after routing.
   * - R3
     - serious
     - Lane registers behind the far chain gates reach 335 to 365 ps of insertion and miss the 470 ps lane budget.
     - All 128 lane registers on one ungated branch from the notch corner with four equal sub-branches, at most
       290 ps at SS, LVT lane flops and port buffers.
     - Sign-off lane output slack at SS and FF and the own lane-register skew script (25 ps).
   * - R4
     - serious
     - Chain enables reset to off, so the gates pass no edge during reset and nothing behind them resets.
     - Each domain's synchronized reset forces every gate of the domain open.
     - ``test=poweron``, and the four-state simulation after reset.
   * - R5
     - serious
     - A strobe applies while chain 2's gate is closed, so chain 2 keeps the old state once enabled.
     - The applied state of every chain is held in the shared unit, and enables apply only at a load's apply edge,
       together with the state.
     - ``test=enable_late``
   * - R6
     - serious
     - A strobe 8 cycles after another was ignored, although the memory could serve it in time.
     - Loads queue one deep. A strobe queues when its reads can start by its edge 3, else it supersedes the latest
       load, which never applies and sets STATUS.superseded. Release 1.4 drops the queue (F4).
     - ``test=strobes``
   * - R7
     - moderate
     - With one 64-bit entry per chain the coefficient width falls as taps rise, so FIR_TAPS does not drive size.
     - 16-bit coefficients in a polyphase bank, ceil(FIR_TAPS/2) entries per fraction, FIR_TAPS 2 to 4.
     - First synthesis count at each usable FIR_TAPS, recorded in runs/.
   * - R8
     - moderate
     - A bounding-box die puts the notch inside the hand-off LEF, with lane pins under obstructions, and reads about
       41% utilization.
     - The die is the L where the tools accept one, else the hand-off LEF is still an L, and utilization is computed
       over the L by the project's own script.
     - ``make lef-check`` on the hand-off LEF, and the own utilization script in CI.
   * - R9
     - moderate
     - After a reset the delay is raised to 255 while only about 20 pairs were written, and stale or unknown data
       enters the modulator loop.
     - A count of pairs written since the last restart, saturating at 128; older reads give a zero pair.
     - ``test=delay_raise``
   * - R10
     - moderate
     - A clk_tx reset during a read clears ack and data on the edge where clk_cfg captures them.
     - An access that clk_tx performed before its reset completes on the port and its register write is undone;
       every other access waits.
     - ``test=reset_access``
   * - R11
     - moderate
     - About 65 mW in about 0.02 mm2 with feeds 50 um apart gives about 5.5% of drop.
     - Feeds at bump-pad footprints on a 35 to 40 um pitch per rail, 1.6 to 2 um straps on M8 and M9, extra M6 and
       M7 straps over the delay rows, the 3% split across layers.
     - Sign-off ir at the workload's power with the bump pattern of integration.rst.
   * - R12
     - moderate
     - With all settings switched at edge 12 the first new-offset read falls at 13 or 14.
     - Coarse and fine switch at the apply edge (10), coefficients at 11; applied means the first new-offset read
       and the first new-fine lane word by edge 12.
     - ``test=strobes`` (both strobe parities against the read cadence)
   * - S1
     - serious
     - The fine shift came after gating, so it delayed the envelope a second time and envelope and phase drifted
       apart by up to a sample.
     - The fine shift acts on the ungated carrier decisions, and the shifted word is then gated by the modulator
       bits.
     - ``test=limiter`` (fraction and fine shift set together) and every run's word-by-word comparison.
   * - S2
     - serious
     - With zero envelope after a burst the modulator state ran away and wrapped, sending pulses during silence.
     - Both modulator states are limited to -16384 to 16383 inside the one-cycle loop.
     - ``test=limiter`` (burst, long silence, burst)
   * - S3
     - serious
     - Strobes 7 or 8 cycles apart mixed two states, because one set of table outputs served two loads.
     - Each load keeps its own held table outputs, and queue or supersede is decided from the read cycles left
       before the deadline, not from a fixed spacing.
     - ``test=strobes`` (pairs 1 to 12 apart and a steady spacing of 7)
   * - S4
     - moderate
     - The reset synchronizer's asynchronously falling output fed synchronous reset logic and could corrupt a table
       write or cut a clock pulse.
     - The synchronizer output passes two further plain flops, and only that drives synchronous resets and gate
       forcing, so both reset edges are timed.
     - Sign-off timing of the reset paths and the crossing check.
   * - S5
     - moderate
     - A clk_tx reset during the handshake cleared the acknowledge and repeated a write that was already reported
       complete.
     - The request synchronizer, acknowledge and read data are outside the clk_tx reset, the acknowledge falls only
       once the synchronized request is low, and SRAM writes survive reset.
     - ``test=reset_access``
   * - R13
     - serious
     - The coarse delay used the delay memories' read data three edges after the read, after the next pair's
       write. The kit gives no read-during-write behaviour, so a memory that shows the written or unknown data on a
       write cycle delays every sample wrongly, and only the own macro models held the data.
     - The read register loads at the edge after the read and holds the pair until it is used. Every other memory
       read path was checked to take its data at the edge after the read (FIFO read register, loader holding and
       shadow registers, register read-back).
     - Every bench run with macro models that make read data unknown (four-state) or a changed word (two-state)
       after every edge that is not a read; with the old coarse delay ten of eleven runs fail.
   * - R14
     - moderate
     - Chain 3's gate enable stuck at 1 and chain 1's gate enable held by its reset term survived the mutants as
       power only, although the chain enables drive the regional gates.
     - Assertions in the probe build of the bench: a disabled chain's gated clock passes no rising edge unless the
       reset forcing or ``scan_en`` holds it open, and the common gate is closed while it is idle.
     - ``make probe`` on both mutants (sign-off faults)
   * - R15
     - serious
     - With clk_tx stopped and ``rst_tx_n`` low, the clk_tx reset reached clk_bb only through flops that clk_tx
       clocks, so ``in_ready`` could rise and beats were taken that the reset flushed later. The edges that a
       restarted clk_tx gives first still saw the old reset level and could perform a register access.
     - A running flag in the clk_tx reset synchronizer, cleared at once by ``rst_tx_n`` and set only after the reset
       has passed, is synchronized into clk_bb by flops that ``rst_tx_n`` clears. It gates ``in_ready`` and
       flushes the write side, and the register file captures and performs accesses only with it set. Release 1.4
       moves the register port's part to the port side and the flush to a plain synchronizer (F5, F6).
     - ``test=resets`` (clk_tx stopped for over 200 ns in reset while beats and a register request are offered,
       and register writes stopped 0 to 6 clk_tx edges after their request)
   * - R16
     - moderate
     - Nothing held the memory enables in shift, so shifting wrote random data into the state tables and the
       coefficient memory, and drew memory power that no shift figure showed.
     - The memory wrappers hold every enable and write enable off while ``scan_en`` is 1.
     - The scan shift bench checks at every macro's pins that no enable is active while ``scan_en`` is 1.
   * - R17
     - moderate
     - ``FIGURE lane_gbps`` counted 32 bits for each chain that the model marked enabled, so it printed 128 whatever
       the block did, and the reference edge came from the design's first nonzero lane word, so the fixed latency
       was never measured.
     - The figure comes from the beats accepted, the lane words that matched and an UNDERFLOW_COUNT of zero. The
       probe build takes the reference edge from the FIFO read slots and checks every lane word at exactly the
       specified latency.
     - ``test=workload`` with a throttled ``in_ready`` and ``make probe`` with a stream one slot late (sign-off
       faults)
   * - R18
     - minor
     - The run records gave only the sign-off summary lines, so the thin margins (+19.8 ps setup at SS, +5.1 ps
       hold at FF) could not be judged from the worst paths.
     - The worst setup and hold path of each mode and corner, with their main stages, is recorded for the final
       layout.
     - runs/ record of the release run

Release 1.1
-----------

The parity error injection change (ERROR_INJECT, see the plan's section on release 1.1) was reviewed in one more
pass before its RTL, from the requirements, the plan and the change to the specification. The pass worked each
chain's beat checks edge by edge around disables, enables, the three resets, loads, status writes and scan.
Bench runs are those of the ECO's own configuration.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covering test or run
   * - P1
     - minor
     - A chain disabled at a slot edge with a beat in its read register and enabled again with the other slot
       parity checks two beats at consecutive edges. A register that counts only a rise of the error flag sees
       one error, so a status clear at the edge after the second check is not overridden, and the request, still
       pending at the second check, is taken twice.
     - The register file counts the chain's flag at the edge after each edge that the chain's clock gave
       (``chain_clocked_q``, the applied enables one edge late), and a check that follows a flagged check takes
       no request. The specification states the consecutive checks.
     - ``test=parity_inject`` (requests waiting through disables and taken after the enable; one error per
       request) and sign-off's equivalence of the ECO netlist with the patched RTL
   * - P2
     - moderate
     - A chain disabled in a running stream keeps an unchecked beat, and after ``rst_bb_n`` ends the stream and
       the chain is enabled again, that beat is checked with no stream running and takes a waiting request. The
       specification said a request waits while no stream runs.
     - The specification says that a beat read before the chain's clock stopped is checked after the enable,
       whether or not a stream runs, and can take a request.
     - ``test=parity_inject`` (chain 3 disabled with a request waiting when ``rst_bb_n`` ends the stream). The
       model treats that check as optional after a flush and plans no access that depends on it.
   * - P3
     - minor
     - The specification's summary said a request waits until the chain reads a beat, while the cycle rule lets
       a beat read one edge before the write take it.
     - The summary speaks of the chain's next beat check.
     - ``test=parity_inject``
   * - P4
     - minor
     - The specification said every other register was unchanged, but an error flag frozen high by a disable set
       STATUS.parity again at every edge in 1.0 and counts once in 1.1.
     - The register section states the difference.
     - ``test=parity_inject`` (a status clear while chain 2 is disabled)
   * - P5
     - minor
     - ``test=registers`` writes 0xDEADBEEF to 0x0040 as an unmapped address and expects zero back, which 1.1 reads
       as 0xF with four requests waiting.
     - The patched model expects the requests, and later checks in the run follow from them.
     - ``test=registers`` of the ECO's configuration
   * - P6
     - minor
     - The plan named three changed modules where five change, and the scan figures of the integration notes
       (8,279 flops, longest chain 275) did not count the eight new flops.
     - Plan and integration notes corrected.
     - Scan shift run on the ECO netlist (``make signoff``)

Release 1.2: compact derivative
-------------------------------

The plan of the derivative (the plan's section on release 1.2, as of commit e8c279a) was read by one reviewer who
had only the requirements and that section, before the first layout. The findings D1 to D4 came with the plan. The
first pass's own findings (C1 to C9) were kept only as one-line summaries, since its full notes were lost with the
build machine before they were committed. A second pass by a reviewer with the same two inputs, on the same text,
was run after the first layouts and worked each case in figures (E1 to E8). Runs named here are in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covering test or run
   * - D1
     - serious
     - The north arm is 37.5% of the L, and chains 0 and 1 with their macros fill 66 to 70% of it at the start,
       while the south arm starts at 54 to 57%. Regions that hold each chain to its band remove the placer's
       relief.
     - Regions drawn by area from the first netlist, each at most 60% at the start. Only chain 1's band touches
       the south arm, so chain 1's region takes the south arm beside the inner corner, next to its lane edge,
       and chain 0's takes the north-arm area that chain 1 leaves. Chain 0 takes no south-arm area: it would need
       a corridor past chain 1's lane pins.
     - Floorplan check of the compact variant in CI and in make signoff (regions at 59.87, 59.94, 59.92 and 55.59%
       at the start, every chain cell inside its region); runs/pbg_compact_placement.png; run compact-1
   * - D2
     - serious in part
     - The compact die area is held by no locked file, so a grown outline would still pass the locked 27,175 um2.
     - The derivative's configuration holds its own die-area goal (at most 24,305.0 um2, the first floorplan's
       box), and its floorplan check holds 59 to 60% over the L core. FLOOR_HEIGHT froze the outline.
     - Sign-off goals of signoff/pbg_compact.toml (run signoff-7); floorplan check in CI
   * - D3
     - moderate
     - A 183 by 131 um box keeps 16 pads a rail on the 37.44 by 35 um grid only if its first column and row lie
       near the west and south edges. Otherwise 10 remain, and the drop scales to about 4.1%.
     - The M9 pattern is mirrored about the box's centre line and both rails share four pad rows centred in the
       box: 16 pads a rail, 6 in the north arm. The integration notes list exactly those pads, and the drop is
       analysed on them.
     - Sign-off ir (VDD 1.76%, VSS 1.26%, run signoff-7); pad count per rail and arm in the floorplan check, with
       a planted fault; make compact-bumps-check; run compact-2
   * - D4
     - minor
     - Spare cells in the cell total raise the SLVT allowance, and move the instance count toward the plan with
       cells that serve no function.
     - The cell figure and the SLVT share count functional cells, and spares are reported on a line of their own.
     - make compact-slvt (11.00% of 45,063 functional cells, 512 spares apart), with the planted fault
       compact_slvt_spares
   * - C1
     - moderate
     - The drop was planned by scaling 1.0's figure, which leaves little room to the 3%.
     - The drop is measured on the routed layout at the listed pads, per rail.
     - Sign-off ir (run signoff-7); the flow's estimate per rail in run compact-2
   * - C2 to C4
     - serious
     - The region map of the plan: inclusive regions tiling the whole core, a region for the shared unit, and
       boundaries drawn by hand.
     - Exclusive regions for the four chains, solved by area to at most 60% each, the shared unit and the top
       level outside them.
     - Floorplan check (region densities, chain shares) in CI; run compact-1
   * - C5
     - moderate
     - Buffers joining the region of their loads could take the hand-placed trunk buffers off their places.
     - Trunk, tap and lane-branch buffers and the clock gates are FIRM and join no region.
     - Trunk report and clock check on the routed layout (gate spread 3.6 ps at SS); run compact-3
   * - C6
     - none
     - The review read a 53% utilization into the locked limits.
     - Not a fault: the locked limits hold no utilization. 53% stays the target of 1.0 and 1.1, 60% the
       derivative's own.
     - Floorplan checks of both variants
   * - C7
     - moderate
     - The spare reach was planned on the grid, before the islands move off the macros.
     - The reach is measured on the placed and routed layouts, after the moves.
     - Floorplan check, spare reach 19.58 um (20 allowed), with a planted fault
   * - C8
     - minor
     - One tie cell per island drives every spare input.
     - Two tie cells per island, 16 pins each. The flops are not dont_touch, since the tree builder stops on one.
     - Sign-off electrical passes slew and capacitance on the tie nets (run signoff-7). It checks no fanout,
       since neither the Liberty nor the constraints set a limit.
   * - C9
     - minor
     - The narrower lane pitch is not needed on the longer notch edge.
     - Kept on both edges on purpose, so that the two notch edges keep equal offsets for the serializer.
     - make compact-lef-check against the derivative's table in pin_order.rst
   * - E1
     - serious
     - Scaling 1.0's worse rail (3.00% on VSS) by the 10% smaller core gives 3.33%. Mirroring does not move the
       load, which stays at the east end under the notch.
     - The drop is measured per rail on the routed layout, at the workload's power.
     - Sign-off ir: VDD 1.76% (12.3 mV), VSS 1.26% (8.8 mV), both worst at the state tables (run signoff-7)
   * - E2
     - moderate
     - With the plan's boxes chain 1 touches the west-facing notch edge over 11.9 um, while its lane pins span
       28.3 um, so its lane registers could sit 18 um from their pins.
     - The region solver ends the chain regions at the gap between the two lanes of each notch edge, so each
       chain's region holds its own lane's pins.
     - Floorplan check: 128 lane registers, none beyond 15 um of its pin (run signoff-7)
   * - E3
     - moderate
     - Chain 1's strip beside the inner corner cuts chain 2's band in two.
     - Partly holds in the layout: chain 2's region is two parts that meet only at one corner (55.9, 48.6 um),
       its FIFO side and its delay pair side. Its density and timing pass. The check does not count a region's
       parts, which stays a weakness.
     - Floorplan check (region densities); sign-off slack (run signoff-7)
   * - E4
     - moderate
     - The rule that joins a buffer to the region of most of its loads has no answer for a tie, and could drag
       the trunk.
     - Trunk buffers and gates are FIRM and join no region. A tie goes to the first region counted. A cell with
       loads in several regions is still joined to one of them: a scan-enable inverter was dragged 82 um, and its
       slew was mended by the routed repair.
     - Routed repair report (218 slew misses to none, run compact-4); sign-off electrical
   * - E5
     - moderate
     - Pads of opposite rails in one row stand 0.72 um apart edge to edge.
     - Open: the requirements give no bump spacing. The integration notes give the gap, and the pads shrink if
       the SoC's bump rules need more.
     - None yet; listed in the README's open items
   * - E6
     - serious
     - The requirements set a starting utilization of 53%, and the derivative starts at 59.64%.
     - The derivative is an area derivative at 60% as its own target. 1.0 and 1.1 keep 53%. The departure is
       listed in the README as open for the customer's confirmation.
     - Floorplan checks of both variants
   * - E7
     - minor
     - The planned spare reach (19.6 um) is off by the grid's geometry, and north-arm islands must move off
       macros.
     - The reach is measured after the moves.
     - Floorplan check, spare reach 19.58 um on the routed layout
   * - E8
     - none
     - 64 pins at 0.96 um span 60.48 um, which seems to fit the 65.88 um edge.
     - Not a fault: 1.0's rule counts the corner offset, the two gaps and the core margin, 66.24 + 1.08 um,
       more than 65.88 um.
     - make compact-lef-check

Release 1.3: transmit mute ECO
------------------------------

Cases M1 to M3 came with the plan of release 1.3. The plan's part on release 1.3 (doc/plan.rst, as of commit
8bacd39) was then read once by a reviewer who had only the requirements and that part. Its findings are T1 to T10.
That reading came after the first ECO layouts of the stage, not before them: trial layouts had been run to find
which spares the register file's corner can give. Runs named here are in runs/; mute-1 is the first sign-off
run of the ECO layout, mute-2 the first that passed, mute-3 the layout with the per-load reach rule and mute-4
the layout with every unchanged net held.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covering test or run
   * - M1
     - serious
     - Cones copied from the resynthesized netlist would rebuild the next state of all 128 lane registers and
       remove cells.
     - Edits at named points of the 1.2 netlist: a spare gate between each chain's lane blanking driver and its
       load, read-back terms at the read-data multiplexer, the resynthesized netlist as reference only.
     - mute-2: frozen and goals pass (0 cells added, removed, resized, moved, 262 nets rerouted) and equivalence
       and rtl pass (mute-1 had failed on the APPLIED read-back, whose term lacked the read qualifier).
   * - M2
     - serious
     - Applied flops at the lanes need three long nets per chain from x1 spares, which fail the slew limit.
     - Pending and applied flops beside the register file, one relayed net per chain to its lane, BUFx2 relays
       within 60 um, taps on the decoded spaces.
     - mute-2: electrical 13 of 13 and slack 39 of 39 pass (setup +52.1 ps at SS, hold +5.0 ps at FF), and the
       own ECO check passes (every used spare's pins within 60 um of another cell, relay chains of BUFx2 at
       55 um, slew repair with BUFx2). Four BUFx2 outputs reach loads 62 to 87 um away (run record). mute-3:
       the same groups pass (setup +52.4 ps, hold +5.0 ps) with the per-load rule of T8, every new pin within
       57.3 um of its driver or its net of 1.2; 12 new nets still route 61 to 108 um in all (V3 below).
       mute-4, with every unchanged net held: electrical and slack pass at setup +9.3 ps and hold +4.4 ps,
       14 new nets route 60 to 109 um, and the worst changed net has 316.9 ps of slew at SS in the flow's
       extraction. mute-5, with relays on long nets (V3): setup +12.4 ps, hold +4.4 ps, 9 new nets route 71 to
       109 um, the worst changed net 314.5 ps. mute-6, with relays of spare gates in inverter form too: setup
       +10.3 ps, hold +4.4 ps, 5 new nets route over 63 um (82 to 108 um), the worst changed net 316.4 ps.
   * - M3
     - minor
     - Any leaf meets "arrival within the present spread", which does not protect the 3.5 ps of skew margin.
     - Leaves whose sinks arrive at least 10 ps inside the clk_tx arrivals at SS (15 qualify), stubs to the
       nearest sink.
     - mute-2: clocks 22 of 22 pass; the own clock targets script gives the clk_tx skew at SS as 76.5 ps
       before and 76.7 ps after. mute-3: 76.5 ps before and 76.8 ps after, with every sink compared by
       ``make mute-clock-sinks``. mute-4: 76.5 ps before and 77.3 ps after; mute-5 and mute-6: 77.2 ps after.
   * - T1
     - serious
     - The plan writes the lane condition as "& !applied_mute" without the polarity of the named net.
     - The plan must state that the named net is the lane enable (not the clear), so the AND with the inverted
       mute clears the lanes.
     - Stated in doc/plan.rst (Revision after the trial layouts). Bench mute runs pass on the patched RTL; the
       lane registers pass equivalence in mute-1 and mute-2.
   * - T2
     - serious
     - Flops on the shared gate's leaves miss a MUTE write while that gate is closed.
     - Not a fault of this design: the register file itself is on the shared gate, which every register access
       opens. To be stated in the plan.
     - Equivalence of the pending and applied flops in mute-1 (they pass).
   * - T3
     - serious
     - The inserted AO22 and the relays lengthen the lane blanking path with no budget given.
     - Budget the path in the plan from 1.2's slack.
     - doc/plan.rst gives the budget (up to 150 ps of 1.2's 212 to 426 ps at the clear tree's inverter),
       written after the layouts. mute-2: 142 to 271 ps there in the flow's report; mute-3: 141 to 269 ps.
       Chains 0 and 1 spend 159 and 157 ps, over the budget (V1); sign-off's slack passes. mute-4: 107 to
       236 ps, chains 0 and 1 spending 197 and 190 ps; mute-5: 107 to 235 ps, 197 and 191 ps; mute-6: 106 to
       220 ps, 199 and 208 ps.
   * - T4
     - serious
     - The nets_rerouted bound of 330 is assumed, not derived from a list of touched nets.
     - The stage writes the list (142 nets changed in the last layout); the bound should come from that list
       and the router's measured spill.
     - doc/plan.rst derives it from the measured list of 145 changed nets (320 by the same rule; 334 from
       mute-5's 152); the configuration keeps 330, since with every other net held the count is the changed
       nets alone. mute-2: 262 nets rerouted; mute-3: 259; mute-4: 145; mute-5: 152; mute-6: 165.
   * - T5
     - serious
     - Rerouted clock leaves may lose their routing rules and move other sinks' arrivals, hold at FF included.
     - Compare every sink's arrival and hold slack at SS and FF before and after.
     - ``make mute-clock-sinks`` on the layouts of mute-2 (run record mute-2): of 7,981 clk_tx sinks, the late
       arrival moves by at most +9.4 ps at SS and +4.8 ps at FF; hold slack falls by more than 1 ps at 44 sinks
       at SS and 25 at FF, the least of them 90.1 ps at SS and 38.6 ps at FF; the eight new flops have
       44.6 ps of hold slack or more at FF. Sign-off's hold at FF is +5.0 ps before and after. mute-3 (run
       record): at most +10.1 ps at SS and +5.1 ps at FF, 45 and 27 sinks lose over 1 ps, the least keeping
       89.4 ps at SS and 38.3 ps at FF, the new flops 77.1 ps or more at FF. The comparison is one of
       ``make signoff``'s checks of 1.3 from mute-3 on, with a fault. mute-4: at most +12.0 ps at SS and
       +6.0 ps at FF, 40 and 26 sinks lose over 1 ps, the least keeping 86.9 ps at SS and 37.2 ps at FF.
       mute-6: at most +11.9 ps at SS and +6.0 ps at FF, 51 and 27 sinks lose over 1 ps, the same least.
   * - T6
     - minor
     - Short pending-to-applied and scan paths between leaves may fail hold at FF.
     - Keep each pair on one leaf where possible.
     - mute-1 and mute-2: hold at FF +5.0 ps in both modes.
   * - T7
     - minor
     - The chain file is not traced against the DEF's SI connections.
     - Run the scan shift check on the ECO netlist with the new chain file.
     - mute-2's own checks: scan shift passes on the ECO netlist with the stage's chain file (32 chains).
   * - T8
     - minor
     - The reach rule (nearest other cell within 60 um) passes a net with one near and one far load.
     - Check each load's distance, and add faults for a skipped relay and a used input on its tie.
     - ``make mute-eco-check`` (commit 9bfba38, run mute-3): each pin that a net of a used spare gained must lie
       within 60 um of the net's driver or of its pins of 1.2, and a used spare may keep on its tie cells only
       the low inputs of its form. Faults ``own_mute_relay_skipped`` and ``own_mute_input_tied`` fail it. The
       stage applies the same rule at 58 um with BUFx2 relay chains and an INVx2 pair for slew; in mute-3 no
       new pin stands more than 57.3 um from its driver or its net of 1.2. In run mute-2, made before the rule,
       four slew buffers had loads 62 to 87 um from them by the stage's net report, over the rule's 60 um; the
       check was not run on that layout.
   * - T9
     - minor
     - Named points are synthesis names that a rebuild may renumber.
     - Assert each point's cell type and fanout before editing, and stop on a mismatch.
     - Partly: the stage stops when a named net or instance is missing, when the lane blanking net has other
       than one load, and when an inject gate's pin is not on the inject space.
   * - T10
     - minor
     - No table of spare demand against supply near the register file, and no fallback relay.
     - Give the table in the plan.
     - doc/plan.rst gives the table as built (80 used, 368 left, by kind and island; mute-5 87 used, 361
       left; mute-6 99 used, 349 left). The stage has relay chains; it stops when no buffer is within reach. From mute-5 its record
       ``spares_left.txt`` gives each island's free spares and distance from the register file.

Release 1.3: review of the revision
-----------------------------------

After run mute-3, the plan's part on release 1.3 with its revision after the trial layouts (doc/plan.rst at
commit c2634af) was read once more by a reviewer who had only the requirements, the request for release 1.3
and that part. This reading too came after the layouts. Its findings are V1 to V12. The reviewer had no run
records, so some findings ask for figures that the records already give; the last column says what exists.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covering test or run
   * - V1
     - serious
     - The lane blanking budget of 150 ps (T3) is already spent past it on chains 0 and 1 in mute-2's figures,
       the plan puts the relays on the enable path, and the built stage has no figures.
     - Figures of the built stage at the clear tree's inverter, setup at SS and hold at FF, and the applied
       path's slack.
     - Open, budget missed. mute-3 by the router's extraction: setup at SS 145.7, 268.9, 224.2 and 140.8 ps
       against 1.2's 304.7, 425.9, 299.0 and 211.5 ps, so chains 0 and 1 spend 159 and 157 ps, 9 and 7 ps
       over the budget. Their worst path is the applied mute's, through three and two relays, whose first
       relay stands 51 um from the flop rather than beside it as the plan has it (a trial with a first relay
       beside the flops of chains 0 and 1 took two more buffers, and the stage then found no buffer in reach
       for a pending flop's relay); hold at FF
       there rises from 116.4, 86.9, 96.4, 156.4 ps to 150.5, 113.8, 124.6, 184.5 ps. The plan's text on the
       relays is corrected. The block's setup at SS stays +52.4 ps. mute-4, with the wires of 1.2 held: 107.4,
       236.2, 219.9 and 141.8 ps, so chains 0 and 1 spend 197 and 190 ps, 47 and 40 ps over the budget; hold
       at FF 154.4, 115.1, 126.1, 183.9 ps; the block's setup at SS is +9.3 ps. mute-5: 107.4, 234.6, 219.9
       and 141.7 ps (chains 0 and 1 47 and 41 ps over), the same hold at FF, the block's setup +12.4 ps.
       mute-6: 106.1, 218.1, 219.7 and 141.5 ps (chains 0 and 1 49 and 58 ps over, since the applied flop of
       chain 1 takes its relay from island 19), the same hold at FF, the block's setup +10.3 ps.
   * - V2
     - serious
     - Hold at FF and the skew margin have no rule or criterion, and four leaves gain sinks.
     - Leaf choice by FF hold, numeric limits in the sink comparison, a fault, and mute-3's figures.
     - Partly. Sign-off's hold is the criterion: +5.0 ps at FF in both modes in 1.2 and in mute-3 (5.028 ps
       both). ``make mute-clock-sinks`` fails on a lost sink or a new hold miss (fault
       ``own_mute_sink_lost``); in mute-3 27 sinks lose over 1 ps of hold at FF, the least keeps 38.3 ps.
       Skew at SS 76.5 ps before, 76.8 ps after. The leaf choice does not look at FF hold. mute-4: sign-off's
       hold at FF is +4.4 ps, on the scan input of the new flop ``spare18_12_sdfhx1``; skew at SS 77.3 ps.
       mute-5: the same path at +4.4 ps (4.449 against 4.421), skew at SS 77.2 ps; mute-6: 4.435 ps, 77.2 ps.
   * - V3
     - serious
     - The rule bounds each pin's distance, not a net's length: a driver with loads in several directions can
       drive over 100 um of wire without a relay.
     - Judge each new net by its routed length at 60 um.
     - Partly, as far as the free buffers reach. The stage and its check read "a new net over about 60 um" as
       a load over 60 um from its driver (Manhattan). In mute-3, 12 of the 80 new nets route 61 to 108 um in
       all (the decode, write, reset and apply taps, two pending and one applied flop outputs,
       ``mute_read_applied14``), with slew up to 297 ps at SS; the net report lists them. In mute-4, whose new
       nets go round the held wires, 14 route 60 to 109 um and the worst changed net has 316.9 ps of slew at SS
       in the flow's extraction. From mute-5 (commit 0e84727) the stage judges each new net by its routed
       length: where one or two free BUFx2 split it into parts of at most 60 um by the spanning tree of its
       cells, it takes the largest such set at once and routes those nets again, every other net held. In
       mute-5 that took seven BUFx2 for six nets; two long nets had no split at all and six only through the
       same two buffers, so nine new nets still route 71 to 109 um (one of them a relay's own net) and the
       worst changed net has 314.5 ps of slew. ``make mute-relay-check`` fails a layout on which a new net over
       60 um could still take a split (fault ``own_mute_relay_missed``); on mute-5 none can, by the spanning
       tree or by the half-perimeter. From mute-6 (commit 3cfef3a) a relay may also be two spare cells of one
       island in inverter form (INVx2, or NAND2 or NOR2 with joined inputs), a pair with a NAND2 or NOR2 only on
       a net with 250 ps of setup slack, a net counts as long over 63 um ("about 60 um"), and the pass repeats
       while a split is left. That took 19 more cells: five new nets still route over 63 um (82 to 108 um: the
       second apply strobe, the inject space tap, the far decoded space, the write load and first reset terms)
       and one 60.4 um. The worst changed net is ``mute_pending_write_reset0`` at 316.4 ps. Fewer long nets
       would need the logic placed again across the islands, or more spares than 1.2's islands near the
       register file hold; none of their buffers and inverters is left.
   * - V4
     - serious
     - Clock nets are not protected: a relay could go into a leaf, and the router moves neighbours.
     - Exclude clock nets from the relay and slew passes, hold other clock nets fixed, check their wires.
     - Done in mute-4. The relay pass skips clock nets and stops on a clock pin; the flop joins the nearest
       qualifying leaf by its nearest sink. In mute-3 the router moved 118 nets whose pins did not change, two
       clock nets among them (``clk_macro4746`` and the free clk_tx branch
       ``clknet_1_0__f_clk_tx_free4709``). From mute-4 the stage holds every such net as special metal for the
       route and gives it its wire back (commit bc992be); ``make mute-eco-check`` fails a net with the pins of
       1.2 and other wires (fault ``own_mute_wire_moved``), and mute-4 has none: 145 nets rerouted (mute-5:
       none, 152; mute-6: none, 165). The cost is setup at SS, +52.4 to +9.3 ps (+12.4 ps in mute-5, +10.3 ps
       in mute-6), since the new nets go
       round 1.2's wires.
   * - V5
     - minor
     - Slew and capacitance repair covers only nets driven by used spares.
     - Estimate every changed net and report it.
     - Partly. The net report gives slew and slack of all changed nets on the final layout (165 in mute-6).
       In mute-3 the worst was ``u_common._0161_`` (a 1.2 data bit that gained a load) at 299.5 ps of the 320 ps
       limit; in mute-5 it is ``mute_pending_write_reset0`` at 314.5 ps, and ``u_common._0161_`` at 305.8 ps is
       the worst of 1.2's nets; in mute-6 316.4 and 305.7 ps. Sign-off's electrical group passes. No repair acts on 1.2 drivers.
   * - V6
     - minor
     - The ECO check's scan part reads the chain file only.
     - Trace the chains in the netlist.
     - Covered by ``make scan-shift`` on the 1.3 routed netlist with the chain file, one of ``make signoff``'s
       checks of 1.3, which shifts through every chain.
   * - V7
     - minor
     - The leaf window (late arrivals, 36.8 ps wide) does not match the skew figure (76.5 ps).
     - Define the window in the skew's terms.
     - Noted. Skew is late against early arrival (doc/clock_trunk.rst); the window is on late arrivals at
       SS. The new flops arrive at 285.0 to 295.4 ps at SS, inside it, and the skew after is in V2.
   * - V8
     - minor
     - The tie rule lists low inputs only, and the reviewed part let an AOI21 or OAI21 serve as NOR2.
     - List every form with its tie pins and level.
     - Noted. Every spare tie cell is a TIELO, and the stage's NOR2 form on an AOI21 joins A1 and A2 with no
       tie; the check's forms are those that the stage builds.
   * - V9
     - minor
     - The bound of 330 is not the 320 that the measured 145 nets give.
     - Set the bound from the measured nets.
     - Kept. 330 was derived before the layout from at most 150 touched nets, as the plan states; mute-3
       reroutes 259, mute-4 the 145 changed nets alone, mute-5 its 152 (by the same rule 334, but with every
       other net held the count is the changed nets alone), mute-6 its 165 (363 by the rule).
   * - V10
     - minor
     - Antenna repair could add diodes.
     - Switch diode insertion off and report the antenna result.
     - Noted. The stage runs no antenna repair, and the kit has no antenna rules (sign-off: not applicable).
   * - V11
     - minor
     - The sink comparison and the 1.3 probe have no fault.
     - A fault each.
     - Done: ``own_mute_sink_lost`` and ``probe_lane_one_edge_late`` (commit 21a116d, 16 faults pass).
   * - V12
     - note
     - The new flops have no reset pin and clear through the shared gate's clock.
     - Name the four-state check of the 1.3 netlist.
     - Covered by xcheck on the 1.3 routed netlist (no unknown group) and sign-off's gatesim group; the bench
       resets each domain alone with a mute applied on the RTL.

Release 1.4: reset, clock-stop and radio-state faults
-----------------------------------------------------

After release 1.3, six faults were shown with failing cases in the RTL that every release is built from, and one
in the reset constraints that hid the last of them. Release 1.4 mends them and is laid out anew. The mends were
not reviewed again before the layout.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covering test or run
   * - F1
     - serious
     - A stream at full rate with the FIFO not full, and ``rst_bb_n`` falling between clk_bb edges. ``in_ready``
       stayed high at the first two or three edges, so 72 to 77 beats in 30 resets were handshaken and then
       flushed.
     - ``in_ready`` also takes the running flag of the clk_bb reset synchronizer, which ``rst_bb_n`` clears at
       once.
     - ``test=resets +then=bb_reset_ready`` (15 resets at phases 30 to 1430 ps after an edge), fault
       ``ready_in_bb_reset``
   * - F2
     - serious
     - A write to ENABLE raised just after the first clk_cfg edge of ``rst_cfg_n`` went out at the second edge,
       so a load during the reset applied it (APPLIED 0x198 for 0x190) and it was performed again after the reset.
     - The request level towards clk_tx takes the running flag of the clk_cfg reset synchronizer, so it falls as
       soon as ``rst_cfg_n`` falls.
     - ``test=registers +then=cfg_reset_request``, fault ``request_in_cfg_reset``
   * - F3
     - serious
     - clk_tx stopped for 0.3 to 0.6 us with ``rst_tx_n`` high, between a slot's decide edge and its read edge,
       with the FIFO full. The read pointer had already moved, so the write side took a 65th beat over one never
       read.
     - The Gray read pointer is published at the slot edge, with the FIFO read.
     - ``test=resets +then=tx_pause`` (eight stops, six after a decide edge), fault ``pointer_at_decide``
   * - F4
     - serious
     - With FIR_TAPS 4, a strobe 7 cycles after a lone one queued and read from b + 3, so its first lane word with
       the new fine shift came 13 cycles after its strobe.
     - Every load reads from b + 2. A strobe whose load would meet a read of the latest load supersedes it.
     - ``test=strobes`` (pairs 1 to 12 apart, triples at the new boundary), fault ``strobe_queued_late``; the
       model checks every pair with FIR_TAPS 2 to 4
   * - F5
     - serious
     - Power-up with clk_tx stopped and a write to START_LEVEL held. Flops without a reset (request synchronizer,
       ``readback_q``, ``acknowledge_q``) raised an acknowledge at the first clk_tx edges in reset, so the write
       was reported done and never performed.
     - The port side synchronizes the clk_tx running flag into clk_cfg. While it sees the clk_tx side in reset it
       withholds the request and takes no acknowledge, so the unreset flops clear through the request's fall.
     - ``test=registers +then=cold_request`` (18 starts from the states of the failing case), fault
       ``ack_in_tx_reset``
   * - F6
     - serious
     - ``rst_tx_n`` falling a few tens of picoseconds before a perform edge reached the table and coefficient
       memory enables and the handshake flops through the asynchronously cleared running flag, untimed. The
       constraints bounded every path from a reset port, and the crossing entry took every crossing from them,
       so sign-off could not see it.
     - The register file gates its accesses with the timed reset alone, and the write side's flush comes from a
       plain synchronizer. The constraints time the clear arcs and bound only the paths into the reset
       synchronizers, into other domains' synchronizers and to ``in_ready``.
     - ``make compact-reset-paths``: 282 unbounded endpoints on release 1.2's layout, none on release 1.4's
       (run record release14-1). Sign-off's constrained check passes both (pending row ``reset_paths``).


Release 1.5: register port handshake
------------------------------------

After release 1.4, two faults of the register port's clk_cfg side were shown with failing cases. Release 1.5
mends them and is laid out anew. The mends were not reviewed again before the layout.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covering test or run
   * - F7
     - serious
     - A write to FREQ acknowledged just before the port side saw ``rst_tx_n`` fall, with ``cfg_req`` held a few
       edges after ``cfg_ack``. ``cfg_ack`` fell while ``cfg_req`` was high, since the acknowledge was taken only
       while the clk_tx side was seen out of reset. A read of APPLIED whose request was withheld and sent again
       took the acknowledge of its first sending, which was still in the synchronizer, and later the
       acknowledge of the second perform, with no request out.
     - ``cfg_ack`` is held until ``cfg_req`` falls. The request level is a flop of its own, which rises only
       while the acknowledge synchronizer shows low and falls once the acknowledge is taken or the clk_tx side
       is seen in reset, and only an acknowledge that comes while it is out is taken.
     - ``test=poweron +then=tx_reset_ack`` (nine accesses met by ``rst_tx_n``, each followed at once by a read
       of ID), faults ``ack_not_held``, ``level_kept_after_ack`` and ``resend_before_ack_low``
   * - F8
     - serious
     - A read of FREQ with ``cfg_req`` held through ``rst_cfg_n``, which fell before the acknowledge had passed
       the port side's synchronizer. ``cfg_ack`` rose at the first or second clk_cfg edge of the reset and was
       cleared when the timed reset acted.
     - ``cfg_ack`` and ``cfg_rdata`` are gated with the clk_cfg running flag at the ports. The paths from the
       reset ports end at the flag's input of each gate and are bounded there at 1 ns like a crossing.
     - ``test=poweron +then=tx_reset_ack:cfg_reset_ack`` (six requests held through the reset, falling 19.5 to
       33 ns after the request), and a check in every run that both ports are low 0.1 ns after ``rst_cfg_n``
       falls; fault ``ack_in_cfg_reset``; ``make compact-reset-paths`` and ``make compact-reset-flag-proof``
       (faults ``reset_gate_pin_unbounded`` and ``proof_ack_kept_in_reset``)
