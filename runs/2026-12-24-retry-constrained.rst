Run retry-constrained: sign-off's constrained check on release 1.2's layout again
=================================================================================

The pending row ``reset_paths`` says that sign-off's constrained check does not follow a reset through a flop's
clear arc. Sign-off is now at version 1.6d, so the check ran again alone (``--only constrained``) on release 1.2's
routed layout (kept from run release14-1's start) with the present functional constraints, which time the clear arcs.

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 1849 s
           note: timed by set_max_delay alone, with no port budget: rst_bb_n, rst_cfg_n, rst_tx_n
   SIGNOFF PARTIAL retry_constrained (not signed off): 1 passed

``scripts/reset_paths.tcl`` on the same layout and constraints:

.. code-block:: text

   NOTE 9 flops take a reset port, and their outputs reach 292 endpoints
   reset paths: FAIL, 282 misses
   FAIL u_ingress.u_sync_tx_running.sync_q$_DFF_PN0_ reaches u_chain0.u_fifo.u_macro/wen_in

The check still passes a layout on which the running flags carry the resets to 282 register and memory pins
without a bound, so the tool row stays, with the version and this run named, and ``make compact-reset-paths``
still stands in.

retry-constrained-2
-------------------

The check ran again alone on the same layout with sign-off 1.6d and the constraints of commit fd9d7b2, whose reset
paths to the register port end at the running flag's gate inputs:

.. code-block:: text

   PASS  constrained  19 of 19 items passed, 847 s
           note: timed by set_max_delay alone, with no port budget: rst_bb_n, rst_cfg_n, rst_tx_n

``scripts/reset_paths.tcl`` on the same layout and constraints still finds 282 misses behind the 9 flops that the
reset ports clear there, so the tool row stays.
