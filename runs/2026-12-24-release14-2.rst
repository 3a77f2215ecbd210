Run release14-2: second layout of release 1.4
=============================================

The layout of run release14-1 with memory clock buffers of at least BUFx8 (clock tree and routing again) and the
routed slew repair that upsizes flops (four rounds, no pin left). ``make signoff SIGNOFF_FLAGS=--record`` on the
working tree.

.. code-block:: text

   FAIL  slack        37 of 39 items passed
        fail hold/func/FF: -0.000814 ns (at least 0), scan_in[16] to u_chain1.u_fir.coef_q[4]$_DFFE_PP_/SI
        fail hold/shift/FF: -0.000814 ns (at least 0), scan_in[16] to u_chain1.u_fir.coef_q[4]$_DFFE_PP_/SI
   PASS  faults       41 of 41 items passed
   SIGNOFF FAIL pbg_compact (not signed off): 29 passed; failed: slack

Every own check passed: clk_tx skew at SS 74.7 ps (80.9 in release14-1), the reset paths, the views compare and
the rest. Setup at SS was +25.5 ps.

The miss is one scan input: the port's BUFx2 reaches an SLVT SDFHx2 whose hold time is 7.9 ps at FF, and the
flow had repaired hold to 5 ps on estimated wires only. The routed repair stage now pads every end with less
than 3 ps of hold slack on the extracted wires (``repair_timing -hold``), after its slew rounds. In the next run
it added one cell and sized ten, and the flow's worst hold at FF rose from 2.0 to 5.6 ps.
