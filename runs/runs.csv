run,date,commit,stage,fir_taps,wns_setup_ss_ps,tns_setup_ss_ps,worst_hold_ps,overflow,drc,cells,cell_area_um2,utilization_l_pct,note
synth-taps2,2026-12-21,41f10de,synthesis,2,-76.7,,,,,27037,4188.8,,trial count; synthesis estimate of slack
synth-taps3,2026-12-21,41f10de,synthesis,3,-73.1,,,,,32788,5069.5,,trial count; synthesis estimate of slack
synth-taps4,2026-12-21,41f10de,synthesis,4,-72.0,-11500.6,,,,38150,5926.3,,chosen: nearest to the planned 50000
place-1,2026-12-21,d6d1dc5,detailed placement,4,-7.4,-22.1,,0,,,,54.45,L die; 32 scan chains; trial global route without overflow
route-1,2026-12-21,c9ffb70,detailed route,4,19.8,0,5.1,0,258,42344,11611,55.2,sign-off timer; hold at FF; DRC markers are the router's at the 129 notch-edge pins
signoff-1,2026-12-21,c9ffb70,sign-off (whole),4,19.8,0,5.1,0,0,42344,6911.5,55.2,SIGNOFF OPEN: only the record open; IR 2.57%; power 94.6 mW
signoff-2,2026-12-21,868f506,sign-off (clean checkout),4,19.8,0,5.1,0,0,42344,6911.5,55.2,27 passed; only the stale record row failed; figures recorded in runs/signoff.csv; own checks pass
signoff-3,2026-12-21,052e889,sign-off (whole),4,19.8,0,5.1,0,0,42344,6911.5,55.2,SIGNOFF PASS: 29 passed
views-1,2026-12-21,d0c0eac,hand-off views (signoff-3 layout),4,19.8,0,5.1,,,,,,plain SDC equal to the sign-off constraints at SS and FF within 0.115 ps; worst paths recorded
trial-1,2026-12-21,e9731f5,sign-off groups without bench (work tree),4,30.6,0,5.5,0,0,42950,6962.9,,closure RTL: every layout and timing check passed; only the bench-fed goal was not measured
signoff-4,2026-12-21,56f8db7,sign-off (clean checkout),4,30.6,0,5.5,0,0,42950,6962.9,,SIGNOFF FAIL: the floorplan fault found no floorplan DEF in its copy; views-compare missed by 0.015 ps; both fixed
signoff-5,2026-12-21,044bbea,sign-off (clean checkout),4,30.6,0,5.5,0,0,42950,6962.9,54.76,SIGNOFF PASS: 31 passed; every own check passed; make signoff 39 min
release-1,2026-12-21,044bbea,release (--release),4,30.6,0,5.5,0,0,42950,6962.9,54.76,SIGNOFF PASS: 31 passed with 17 faults planted; release 1.0
eco-1,2026-12-21,69ce00d,ECO layout (work tree),4,-470.2,,,0,0,,,,first ECO pass: copied cones unsized (flow report); repair of the changed paths added
eco-2,2026-12-21,69ce00d,ECO sign-off groups (work tree),4,30.6,0,5.5,0,0,43054,,,equivalence failed on 16 registers (nets reused by name) and 29 nets lacked parasitics (unescaped names); both fixed
eco-3,2026-12-21,8fd625e,sign-off (work tree),4,30.6,0,5.5,0,0,43033,6971.9,55.53,SIGNOFF PASS: 31 passed; recorded; first whole run failed the power workload name
signoff-6,2026-12-21,2825c71,sign-off of 1.0 and 1.1 (clean checkout),4,30.6,0,5.5,0,0,43033,6971.9,55.53,SIGNOFF PASS for pbg (30) and pbg_parity_inject (32); every own check passed on both; make signoff 75 min; 1.0 figures as signoff-5
release-2,2026-12-21,2825c71,release (--release) of 1.0 and 1.1,4,30.6,0,5.5,0,0,43033,6971.9,55.53,SIGNOFF PASS on both configurations with every fault planted (17 and 6); release 1.1
compact-1,2026-12-22,07e6cac,compact detailed placement (work tree),4,,,,116,,39963,6034.7,59.64,first floorplan 184.464 x 131.76 um frozen; regions at 59.87/59.94/59.96/55.55% at the start; spare reach 21.01 um failed and was fixed by the choice of free edge (19.07 um planned); overflow is the first global route's
compact-2,2026-12-22,07e6cac,compact power grid and pads (work tree),4,,,,,,,,,mirrored M9 pattern; 16 pads a rail with 6 north; flow drop VDD 1.82% and VSS 1.90% (1.0: 1.75% and 3.00%); sign-off 1.76% and 1.26% in signoff-7
compact-3,2026-12-22,07e6cac,compact clock tree to GDS (work tree),4,33.8,0,7.3,,,,,,clock check failed at SS (insertion 357.4 ps and skew 112.4 ps) with the shared pad buffer legalized 17 um away; pads legalized before measuring: 305.8 ps and 76.5 ps
compact-4,2026-12-22,07e6cac,compact routed repair (work tree),4,47.2,0,4.7,9,0,,,,sign-off electrical failed on 114 to 178 pins (slew up to 0.52 ns); routed repair on extracted wires with weak drivers upsized: 218 misses to none in three rounds; flow figures
signoff-7,2026-12-22,07e6cac,sign-off of 1.2 (work tree),4,52.4,0,5.0,9,0,45575,7207.3,63.40,SIGNOFF PASS for pbg_compact (30 checks; 5 faults); recorded; every own check passed; first whole run failed only for want of a record
signoff-8,2026-12-22,bf56662,sign-off of 1.0 to 1.2 (clean clone),4,52.4,0,5.0,9,0,45575,7207.3,63.40,SIGNOFF PASS for pbg (29) and pbg_parity_inject (31) and pbg_compact (30); every own check passed on all three; make signoff 83 min; 1.0 and 1.1 figures as signoff-6; figures here of 1.2
release-3,2026-12-22,48e1bb1,release (--release) of 1.0 to 1.2,4,52.4,0,5.0,9,0,45575,7207.3,63.40,SIGNOFF PASS on all three configurations with every fault planted (17 and 10 and 5); release 1.2
mute-1,2026-12-22,8bacd39,sign-off of 1.3 ECO layout (work tree),4,50.8,0,5.0,,0,,7207.3,,SIGNOFF FAIL pbg_compact_mute: equiv and rtl on read_data_q[14:11] (APPLIED read-back); drc/lvs not run (GDS rebuilt under the run); own ECO check fails on 4 nets of 61.6 to 71.1 um; 0 cells added/removed/resized/moved; 270 nets rerouted; 79 spares used
mute-2,2026-12-22,5627a82,sign-off of 1.3 ECO layout (work tree),4,52.1,0,5.0,,0,,7207.3,63.40,SIGNOFF PASS pbg_compact_mute (31); 0 cells added/removed/resized/moved; 262 nets rerouted (bound 330); 80 spares used 368 left; clk_tx skew at SS 76.5 -> 76.7 ps; every own check of 1.3 passed (after the views rule fix of 96381a8)
signoff-9,2026-12-22,96381a8,sign-off of 1.0 to 1.3 (clean clone),4,52.1,0,5.0,,0,,7207.3,63.40,SIGNOFF PASS for pbg (29) pbg_parity_inject (31) pbg_compact (30) pbg_compact_mute (31); every own check passed on all four; make signoff 50 min; figures here of 1.3 (as mute-2)
release-4,2026-12-22,a4b0d7f,release (--release) of 1.0 to 1.3,4,52.1,0,5.0,,0,,7207.3,63.40,SIGNOFF PASS on all four configurations with every fault planted (17 and 10 and 5 and 12); 41 min at 4 cores two at a time; release 1.3
ci-1.3,2026-12-22,96381a8,CI (.ci/run) from a fresh clone,4,,,,,,,,,PASS in 11.5 min with an empty HOME; 1.3 lock/design/bench/coverage/mutants included
mute-3,2026-12-22,1fd5a77,sign-off of 1.3 ECO layout (work tree),4,52.4,0,5.0,,0,,7207.3,63.40,SIGNOFF PASS pbg_compact_mute (32 with the record check; faults 14 then 16 with commit 21a116d); per-load reach rule: farthest new pin 57.3 um; 0 cells added/removed/resized/moved; 259 nets rerouted (bound 330); 80 spares used 368 left; clk_tx skew at SS 76.5 -> 76.8 ps; every own check of 1.3 passed
signoff-10,2026-12-23,c2634af,sign-off of 1.0 to 1.3 (clean clone),4,52.4,0,5.0,,0,,7207.3,63.40,SIGNOFF PASS for pbg (29) pbg_parity_inject (31) pbg_compact (30) pbg_compact_mute (31); every own check passed on all four; make signoff 51 min; 1.3 records equal to mute-3's
release-5,2026-12-23,93e091c,release (--release) of 1.0 to 1.3,4,52.4,0,5.0,,0,,7207.3,63.40,SIGNOFF PASS on all four configurations with every fault planted (17 and 10 and 5 and 16); 41 min at 4 cores two at a time
ci-1.3-2,2026-12-23,93e091c,CI (.ci/run) from a fresh clone,4,,,,,,,,,PASS in 11.9 min with an empty HOME; 1.3 probe build included
mute-4,2026-12-23,bc992be,sign-off of 1.3 ECO layout with every unchanged net held (work tree),4,9.3,0,4.4,,0,,7207.3,63.40,SIGNOFF PASS pbg_compact_mute (31; faults 17); 145 nets rerouted and no other net moved; setup +9.3 ps (mute-3 +52.4); trials mute-4a to mute-4f in the run record
signoff-11,2026-12-23,51f1d58,sign-off of 1.0 to 1.3 (clean clone),4,9.3,0,4.4,,0,,7207.3,63.40,SIGNOFF PASS for pbg (29) pbg_parity_inject (31) pbg_compact (30) pbg_compact_mute (31); every own check passed on all four; make signoff 53 min; 1.3 records equal to mute-4's
release-6,2026-12-23,bfb7a51,release (--release) of 1.0 to 1.3,4,9.3,0,4.4,,0,,7207.3,63.40,SIGNOFF PASS on all four configurations with every fault planted (17 and 10 and 5 and 17); 41 min at 4 cores two at a time
ci-1.3-3,2026-12-23,bfb7a51,CI (.ci/run) from a fresh clone,4,,,,,,,,,PASS in 11.7 min with an empty HOME; 1.3 probe build included
mute-5,2026-12-23,0e84727,sign-off of 1.3 ECO layout with relays on long new nets (work tree),4,12.4,0,4.4,,0,,7207.3,63.40,SIGNOFF PASS pbg_compact_mute (31; faults 18); 152 nets rerouted and no other net moved; 7 BUFx2 relays on 6 new nets; 9 new nets over 60 um (was 14); setup +12.4 ps (mute-4 +9.3)
signoff-12,2026-12-23,fcd215f,sign-off of 1.0 to 1.3 (clean clone),4,12.4,0,4.4,,0,,7207.3,63.40,SIGNOFF PASS for pbg (29) pbg_parity_inject (31) pbg_compact (30) pbg_compact_mute (31); every own check passed on all four; make signoff 49 min; 1.3 records and DEF equal to mute-5's
release-7,2026-12-23,fcd215f,release (--release) of 1.0 to 1.3,4,12.4,0,4.4,,0,,7207.3,63.40,SIGNOFF PASS on all four configurations with every fault planted (17 and 10 and 5 and 18); 40 min at 4 cores two at a time
ci-1.3-4,2026-12-23,fcd215f,CI (.ci/run) from a fresh clone,4,,,,,,,,,PASS in 12.6 min with an empty HOME beside the release run; 1.3 probe build included
mute-6,2026-12-23,3cfef3a,sign-off of 1.3 ECO layout with relays of spare gates in inverter form (work tree),4,10.3,0,4.4,,0,,7207.3,63.40,SIGNOFF PASS pbg_compact_mute (31; faults 18); 165 nets rerouted and no other net moved; 99 spares used; new nets over 63 um 13 -> 5 (mute-5: 9 over 60 um); setup +10.3 ps (mute-5 +12.4); trials in the run record
signoff-13,2026-12-23,7a201f8,sign-off of 1.0 to 1.3 (clean clone),4,10.3,0,4.4,,0,,7207.3,63.40,SIGNOFF PASS for pbg (29) pbg_parity_inject (31) pbg_compact (30) pbg_compact_mute (31); every own check passed on all four; make signoff 48 min; 1.3 records and DEF equal to mute-6s; no release run on this commit
ci-1.3-5,2026-12-23,4dd6736,CI (.ci/run) from a fresh clone,4,,,,,,,,,PASS in 12.9 min with an empty HOME; 1.3 probe build included
release14-1,2026-12-24,2a62c87,sign-off of release 1.4 first layout (work tree),4,28.2,0,1.4,0,0,,7160.6,63.15,SIGNOFF FAIL pbg_compact: crossings (2 unlisted), electrical (3 slew pins), faults 35 of 43; clk_tx skew 80.9 ps; reset paths 282 unbounded on 1.2's layout and none here
release14-2,2026-12-24,2a62c87,sign-off of release 1.4 with BUFx8 memory clocks and flop upsizing (work tree),4,25.5,0,-0.8,0,0,,7174.7,63.23,SIGNOFF FAIL pbg_compact: hold at FF -0.8 ps on scan_in[16]; faults 41 of 41; every own check passed; clk_tx skew 74.7 ps
release14-3,2026-12-24,0e2ca78,sign-off of release 1.4 with hold padded on extracted wires (work tree),4,25.5,0,5.0,0,0,,7174.5,63.23,SIGNOFF PASS pbg_compact (30; faults 41); every own check passed; no release run
ci-1.4-1,2026-12-24,b31906e,CI (.ci/run) from a fresh clone,4,,,,,,,,,PASS in 14.5 min with an empty HOME; base RTL against the locked bench; 1.4 bench (17 items) and mutants; unit bench; probe build; compact flow to placement with equivalence and early sign-off; clone left clean
release-8,2026-12-24,9b7b3ab,release run of release 1.4 (work tree),4,25.5,0,5.0,0,0,,7174.5,63.23,SIGNOFF PASS pbg_compact --release (31; faults 42 with the release-only one; record within 2%)
retry-constrained,2026-12-24,6d73d10,sign-off constrained check alone on release 1.2's layout (sign-off 1.6d),4,,,,,,,,,PASS; own reset-path check on the same layout and constraints FAIL with 282 unbounded endpoints; tool row kept
release15-trial,2026-12-24,6d73d10,sign-off of release 1.5 first layout (work tree),4,-100.0,,,0,0,39209,,63.00,SIGNOFF FAIL pbg_compact: slack (rst_tx_n to in_ready -100 ps after repair buffers stacked on the reset net); sdc limit set_max_delay 6 ns against 1; bench items void (copy without the new vectors); stopped before faults
release15-1,2026-12-24,921250f,sign-off of release 1.5 with reset nets held in the routed repair (work tree),4,34.5,0,5.4,0,0,39209,7131.0,63.00,SIGNOFF OPEN pbg_compact (29 passed; open: sdc limit row; faults 45 of 45); every own check passed
ci-1.5-0,2026-12-24,a8dc873,CI (.ci/run) from a fresh clone,4,,,,,,,,,FAIL in 14.2 min: the early run failed sdc limits/func (set_max_delay 6 ns); early runs read only pending rows named early/
ci-1.5-1,2026-12-24,fe62d45,CI (.ci/run) from a fresh clone,4,,,,,,,,,PASS in 15.8 min with an empty HOME; base RTL against the locked bench; 1.5 bench and mutants; unit bench; probe build; compact flow to placement with equivalence and early sign-off (OPEN on the limit row); floorplan check
release15-clean,2026-12-24,fe62d45,make signoff from a clean clone (empty build),4,34.5,0,5.4,0,0,39209,7131.0,63.00,SIGNOFF OPEN pbg_compact (29 passed; open: sdc limit row; faults 45 of 45; record passed); every own check passed; 67 min; figures equal release15-1
try36,2026-12-24,15b1289+work,sign-off --only sdc constrained exceptions on release15-1's layout with the gate-input bounds,4,,,,,,,,,constrained and exceptions PASS; sdc FAIL only on the limit row that nothing fails under any more (max_delays_ns 1)
release15-2,2026-12-24,bf31738,sign-off of release 1.5 with the reset paths ending at the flag's gate inputs (work tree),4,22.2,0,4.7,0,0,39215,7122.8,62.95,first try with --record: FAIL rebuilt (old Liberty views) and own checks skipped; second try SIGNOFF PASS pbg_compact (31 passed; faults 47 of 47; record passed); every own check passed
ci-1.5-2,2026-12-24,2413381,CI (.ci/run) from a fresh clone,4,,,,,,,,,PASS in 15.0 min with an empty HOME; base RTL against the locked bench; reset flag proof; 1.5 bench and mutants; unit bench; probe build; compact flow to placement with equivalence and early sign-off (sdc passes with no pending row); floorplan check
release15-2-clean,2026-12-24,2413381,make signoff from a clean clone (empty build),4,22.2,0,4.7,0,0,39215,7122.8,62.95,SIGNOFF PASS pbg_compact (30 passed; lock not applicable in the clone; faults 47 of 47; record passed); every own check passed; 64 min; figures equal release15-2
retry-constrained-2,2026-12-24,f257b26,sign-off --only constrained on release 1.2's layout (tool row retried),4,,,,,,,,,constrained PASS while the own reset-path check finds 282 unbounded endpoints; tool row stays
