Scan shift through the stitched netlists
========================================

``make scan-shift`` simulates the last netlist of a revision in shift mode (``scan_mode`` and
``scan_en`` high, every reset pin inactive) with the kit's functional cell models, unit delay
left empty and the SRAM models of the testbench. All three clock ports take one 25 MHz clock,
since no chain crosses a domain. The bench reads each chain's length from the layout's
``scan_chains.rpt``, shifts a pseudo-random pattern into all 16 chains at once for 128 shifts past
the longest chain, and passes a chain only if ``scan_out`` repeats the pattern from exactly that
length on.

Both revisions pass. The base revision was run on its routed netlist and on the netlist written
from its placement, with the same result:

::

  chain 0 clk_core 1789 flops, pattern arrived after 1789 shifts
  chain 14 clk_ahb 108 flops, pattern arrived after 108 shifts
  chain 15 clk_adc 51 flops, pattern arrived after 51 shifts
  scan-shift: 16 passed, 0 failed

The 16 chains hold 25,207 flops in the base revision and all of them shift. The equivalence
check counts 25,231 sequential cells in the same netlist, the difference being the 24 clock
gates, so no flop is left outside a chain.

Bad inputs
----------

A copy of the placed base netlist had the scan data pin of ``u_solver.tags[1][10]``, the 227th
flop of chain 7, left open. The pattern never reached ``scan_out[7]``, the other chains passed,
and the script exited 1:

::

  chain 7 clk_core 1789 flops, pattern never arrived at scan_out[7]
  scan-shift: 15 passed, 1 failed

A copy of the chain report that gave chain 3 one flop fewer (1,788) failed too, and so did one that
gave chain 3 two flops fewer and chain 15 two more. A chain that differs from the report in either
direction is caught:

::

  chain 3 clk_core 1788 flops, pattern arrived after 1789 shifts

.. list-table::
   :header-rows: 1

   * - input
     - chains passed
     - result
     - time (s)
   * - base, routed netlist
     - 16 of 16
     - pass
     - 2.1
   * - base, placed netlist
     - 16 of 16
     - pass
     - 3.0
   * - final, routed netlist
     - 16 of 16
     - pass
     - 3.2
   * - base, chain 7 cut at its 227th flop
     - 15 of 16
     - fail
     - 2.5
   * - base, chain 3 reported one flop short
     - 15 of 16
     - fail
     - 3.0

Not checked: the shift runs without cell delays, so it says nothing of hold in shift mode, which
sign-off times. Capture cycles are not simulated.
