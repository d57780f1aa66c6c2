Synthesis margin on clk_core
============================

At eight channels both revisions were synthesized at ss_100C_1v60 with the SDC's own uncertainty.
Synthesis called the clock met with 0.03 ns to spare by its layout estimate (105,273 cells, 26,312
of them registers), while the placed netlist of the final revision missed it by 1.43 ns before any
timing repair:

::

  wns_ns -1.427
  tns_ns -479.633

The estimate leaves out two things that the layout adds. Every flop becomes its scan twin after the
floorplan (``sedfxtp_1`` needs 0.94 ns of setup at the slow corner), and the placed wires of the
solver and loop engine are longer than the estimate's. Synthesis therefore spent the spare time on
area and mapped the wide sums as ripple-carry chains.

Synthesis now times ``clk_core`` with 1.278 ns of setup uncertainty instead of 0.278 ns. Nothing
else changed, and the layout still reads the SDC's 0.278 ns. Both netlists were placed on the same
1,320 um spine:

.. list-table::
   :header-rows: 1

   * - setting
     - cells
     - area (um2, SRAMs included)
     - placed WNS (ns)
     - placed TNS (ns)
   * - SDC uncertainty only
     - 105,273
     - 3,543,003
     - -1.427
     - -479.6
   * - 0.6 ns more
     - 106,998
     - 3,550,675
     - not placed
     - not placed
   * - 1.0 ns more
     - 109,339
     - 3,560,611
     - -0.582
     - -18.0

The 1.0 ns margin costs 4,066 cells (3.9%) and 0.5% of area. The paths that remain before repair run
from the solver's multiplier lanes into its register file (``u_solver.g_lane[0].u_mul.high_b_q[21]``
to ``u_solver.u_engine.regs[296]``, 21 cells), which timing repair closes at placement.

Not checked: the margin was not tried on the base revision alone, and the 0.6 ns netlist was not
placed.
