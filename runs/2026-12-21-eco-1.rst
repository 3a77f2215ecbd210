Run eco-1: first ECO layout, copied cones unsized
=================================================

The first pass of the ECO stage on the 1.0 database (commit 69ce00d's layout) copied the patched netlist's cones
as synthesis had sized them, legalized them with every other cell locked, and routed the changed nets. It ran in
43 s. The stage worked as planned, but the flow's final report showed the copied cells far too weak for their
new wires:

.. code-block:: text

   worst slack max -470.21
   eco__73714_/A1                        320.00  510.96 -190.96 (VIOLATED)
   eco__73759_/B                         320.00  431.97 -111.97 (VIOLATED)

The worst path ran from a chain's FIFO read register through the copied parity tree (full adders used as
three-input XORs, FAx1 the only drive) into ``u_chain0.u_ingress_read.parity_err``. Two FAx1 stages drove 8 to
10 fF with 370 to 390 ps slews, since legalization had put some copied cells up to 16 um from their place.

Synthesis had sized those cells for its own estimate, so the stage gained a repair step after legalization:
repair_design and repair_timing at both corners with every cell and net outside the change set dont_touch, and
the new buffers legalized like the other new cells. In the next pass it inserted 26 buffers for 15 slew
violations and 29 for 7 setup endpoints, and resized only new cells.

.. list-table::
   :header-rows: 1

   * - figure (flow report, slow corner)
     - eco-1
     - with repair
     - 1.0
   * - worst setup slack
     - -470.2 ps
     - +23.1 ps
     - +23.2 ps
   * - max slew violations
     - 15 (and 4 more ends)
     - 0
     - 0
   * - cells added
     - 258
     - 311
     -

Not checked in this run: anything of sign-off.
