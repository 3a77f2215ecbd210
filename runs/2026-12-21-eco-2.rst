Run eco-2: sign-off groups on the ECO layout, two faults of the stage
=====================================================================

Sign-off's logic, layout and timing groups ran on the repaired ECO layout. Two checks failed:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 320 s
           fail registers: 16 of 8341 registers' next states differ from the synthesised netlist:
           u_chain1.u_ingress_read.parity_err, u_chain3.u_ingress_read.parity_err, ...
   FAIL  parasitics   0 of 3 items passed, 232 s
           fail SS: 29 of 48461 loaded nets have no or partial parasitics (unrouted or open?):
           clknet_leaf_15__09025_, clknet_leaf_17__09025_, ...

Equivalence. The netlist patch stopped a cone at a net of the patched netlist whose logic equalled a net of the
1.0 synthesized netlist, and took the net of the same name from the layout. Names do not carry over that way: the
layout's repair had rewired ``_10127_`` (an inverter of ``chain_en_q[0]`` in synthesis) behind a second inverter,
moved its loads to the new net, and left the old name on a net of the opposite value that feeds one scan input.
The patch now matches the layout's own netlist by structure, with buffers, inverter pairs, drive strength and
threshold voltage left out, so a reused net is one whose logic is shown equal. The equivalence check then passed
(6 of 6), and the copied cells fell from 250 to 240.

Parasitics. The new registers were created with plain brackets in their names, where the layout holds every
register's brackets escaped as the netlist reader wrote them. The DEF then read ``inject_q[0]`` as a bus bit, and
the extraction found their clock and data nets open at those pins. The stage now escapes the brackets, and the
check passed at all three corners.

Synthesis restructures far beyond the change (a structural comparison of every register's cone with 1.0 found
thousands differing), so the changed registers are listed with the patch (eco/parity_inject/changed.txt), and the
equivalence check against the patched netlist is what proves the list complete.

.. list-table::
   :header-rows: 1

   * - figure
     - eco-2
     - after both fixes (eco-3)
   * - equivalence, registers
     - 16 differ
     - all equal
   * - nets without full parasitics
     - 29
     - 0
   * - setup / hold, sign-off
     - not judged
     - +30.6 / +5.5 ps
   * - frozen
     - 220 removed cells and 8 flops on the tree, no except list yet
     - pass, with the except list
   * - cells added / removed / rerouted nets
     - 311 / 207 / 1,112
     - 303 / 220 / 1,120
