Run release14-1: first layout of release 1.4
============================================

Release 1.4 is the function of release 1.3 with the six reset, clock-stop and radio-state mends (design review F1
to F6), synthesized from the patched copy and laid out anew in flow variant compact. ``make signoff SIGNOFF_FLAGS=--record`` ran at eight sign-off cores on
the working tree that commits af971a0 to 2a62c87 hold, before the fixes below.

Before the layout, the narrowed reset constraints were tried on release 1.2's layout, whose RTL still drove the
register file with the asynchronously cleared running flag. Sign-off's constrained check passed there both without
and with the clear arcs timed (19 of 19 items, 995 s and 1146 s), although the timer, asked through the flag's
output, lists paths from ``rst_tx_n`` to the register file's flops unbounded. The own check written for it fails
on that layout and passes on release 1.4's:

.. code-block:: text

   release 1.2's layout:  reset paths: FAIL, 282 misses
     FAIL u_rst_tx.running_q$_DFF_PN0_ reaches u_common.u_state0.u_macro/ce_in
     FAIL u_rst_tx.running_q$_DFF_PN0_ reaches u_common.u_regs.frequency_q[10]$_SDFFE_PP0P_/D
     FAIL u_ingress.u_sync_tx_running.sync_q$_DFF_PN0_ reaches u_ingress.write_pointer_q[0]$_SDFFE_PP0P_/D
   release 1.4's layout:  NOTE 11 flops take a reset port, and their outputs reach 16 endpoints
                          reset paths: PASS

The item stays in signoff/pending as a tool row, and ``make compact-reset-paths`` is one of the own checks.

Sign-off of the first layout: SIGNOFF FAIL, 27 passed; failed crossings, electrical and faults.

.. code-block:: text

   fail unlisted/func: 2 crossings with no [[crossing]] entry: u_cfg.u_sync_tx_running.sync_q (clk_cfg) to
        u_common.u_sync_request.meta_q (clk_tx), u_rst_cfg.running_q (clk_cfg) to u_common.u_sync_request.meta_q
   fail slew/func/SS: 3 pins over; worst load_slew7340/A 0.3545 ns (at most 0.32)
   FAIL  faults       35 of 43 items passed
   own checks: clk_tx skew 80.9 ps over 80.0 ps at SS; views compare: FAIL (func FF setup, worst slack differs
               by 92.6 ps)

Causes and fixes:

- The two levels that withhold the register request were listed only as gates of the request's synchronizer.
  They have an entry of their own now (scheme reset).
- The routed slew repair stopped after six rounds with three pins left on a long scan stitch from an SDFHx1,
  which it could not upsize. It now upsizes such a flop and runs up to eight rounds.
- The shared unit's memory clock buffers were BUFx4, the size of the nearest leaf, and the memories came 35 ps
  after the registers around them (307.3 ps against an earliest arrival of 226.4 ps). Memory clock buffers are now
  at least BUFx8.
- Six faults named the runs with ``:`` where sign-off names them with ``_``; ``lef_notch`` ran the LEF check
  through the views target, which wrote the LEF again; ``held_access_reloaded`` and ``cfg_port_without_reset``
  are no longer seen at the ports since the request level falls with ``rst_cfg_n`` (listed in the verification
  notes) and were taken out.
- The plain SDC lacked the clear-arc switch, so the views compare timed other paths. flow/plain_sdc.tcl copies it.

Setup at SS was +28.2 ps and hold at FF +1.4 ps in this run.
