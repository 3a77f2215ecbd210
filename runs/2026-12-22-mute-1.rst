Run mute-1: first sign-off run of the release 1.3 ECO layout
============================================================

``make mute-layout`` rebuilt release 1.2's routed database and ran flow/mute/eco.tcl on it (commit 8bacd39,
then ``signoff run signoff/pbg_compact_mute.toml -j 8``). The stage used 79 spares and changed 142 nets.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (signoff-7)
     - release 1.3 (mute-1)
   * - setup at SS
     - +52.4 ps
     - +50.8 ps
   * - hold at FF
     - +5.0 ps
     - +5.0 ps
   * - cells added / removed / resized / moved
     -
     - 0 / 0 / 0 / 0
   * - nets rerouted (bound 330)
     -
     - 270
   * - power at the workload
     - 96.7 mW
     - 96.7 mW
   * - die area
     - 24,305 um2
     - 24,305 um2

The run did not sign off::

  FAIL  equiv  4 of 8349 registers' next states differ from the synthesised netlist:
        u_common.u_regs.read_data_q[11] ... read_data_q[14]
  SIGNOFF FAIL pbg_compact_mute (not signed off): 25 passed; failed: equiv, rtl, drc, lvs, rebuilt, faults, record

Frozen, goals, electrical, slack, clocks, IR, bench (17 runs), coverage and mutants passed. The failures:

- equiv and rtl: the APPLIED read-back (bits 14:11) of the layout differs from the patched RTL. The lane
  registers, the new flops and read-data bits 3:0 (MUTE) are proved. The cause is not found yet. The term joins
  each value net ahead of its AO221 as (word 8 decode and applied mute), which assumes that the named net
  ``_3024_`` is the word 8 decode alone and that the AO221's other input is the whole read qualifier.
- drc and lvs: the GDS was missing when they started, since ``make mute-views``, run beside the sign-off run,
  ran the layout stage again and emptied its folder. A stage should not be rebuilt under a running sign-off. Not
  run again.
- rebuilt: the Liberty views were committed after the run started.
- faults: the three own-check faults cannot show a failure, since ``make mute-eco-check`` already fails on the
  layout: four new nets reach 61.6 to 71.1 um from their nearest other cell without a relay (pending space,
  read term 14, applied next 0, data bit 3). The islands next to the register file have no free cell of the
  kinds they need. The nine bench faults were caught.
- record: no row is written for a run that fails.

Own checks run by hand: ``make mute-eco-check`` FAIL (above), ``make mute-lef-equal`` PASS. The scan shift,
xcheck, SLVT, floorplan and clock targets checks of 1.3 were not run, so the clk_tx skew at SS after the ECO is
not measured yet (76.5 ps before, in signoff-7).

After the run
~~~~~~~~~~~~~

The cause of the equivalence failure was found in the 1.2 netlist: each value term is itself qualified by the
register read qualifier (``_3170_`` is a NOR of ``_3058_``, its inverse), while the new term used only address
bits 5:2, so it also fired at memory addresses whose word field is 8. The stage now forms the term from the
qualifier ``_3018_`` (through a spare BUFx2), the word 8 decode and the applied mute. ``signoff run --only
equiv`` on that layout passed (6 of 6). Its setup at SS fell to -36.3 ps in the flow's report, since the shared
select (an x1 NAND2) drives five loads at 275 ps slew and one term stands 65 um from its read gate. That layout
has had no whole sign-off run.
