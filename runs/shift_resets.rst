Reset paths in shift mode
=========================

The functional constraints hold ``scan_mode`` low, so the flow never timed the reset pins' paths
through the synchronizers' scan bypass. Sign-off times them in shift mode, where each reset pin is
an input of its own clock with 2.0 ns of input delay, and the first routed base revision failed:

::

  fail recovery/shift/ss_100C_1v60: -0.35669 ns (at least 0), rst_core_n to u_sample_if.u_fifo.write_gray[0]$_DFFE_PN0P_/RESET_B; 9 of 4763 endpoints miss
  fail setup/shift/ss_100C_1v60: -2.4678 ns (at least 0), rst_core_n to u_host_if.u_ahb_slave.ahb_rdata[3]$_DFFE_PN0P_/D; 38 of 54710 endpoints miss

The reset net had been buffered for slew alone, as a chain of some 60 buffers. Repair now runs
with ``scan_en`` and ``scan_mode`` free, so the functional bound of 9.259 ns on ``rst_core_n``
and ``rst_adc_n`` shapes those nets into trees. Removal in shift mode at the synchronizers' first
pairs then missed by 0.03 to 0.14 ns in the base revision, since their reset pins sit a few cells
from the port and the functional constraints give that path no hold check. The ECO now puts a delay
cell ahead of each first-pair reset pin.

.. list-table::
   :header-rows: 1

   * - layout
     - shift setup (ns)
     - shift recovery (ns)
     - shift removal (ns)
   * - base, first RTL
     - -2.468
     - -0.357
     - met
   * - base, test inputs free in repair
     - -2.510
     - -0.157
     - -0.135
   * - base, channel rows
     - -2.470
     - met
     - -0.029
   * - base, removal delay cells
     - -1.705
     - met
     - met
   * - final, channel rows
     - -0.647
     - met
     - met
   * - final, removal delay cells
     - -0.191
     - met
     - met

The setup miss that remains is a constraint, not a path. ``rst_core_n`` reaches the AHB-side flops
through ``u_core_reset_ahb``'s bypass, and in shift mode the common file's crossing bound of
9.259 ns from ``clk_core`` to ``clk_ahb`` applies to it. The port's input delay counts from its
reference pin, 4.59 ns into the tree, so the path starts 6.6 ns into the bound:

::

                              2.0000    6.5898 ^ input external delay
                                       11.3911   data arrival time
                              9.2590    9.2590   max_delay

The tester changes the reset pins only between shift cycles. Two lines in the shift constraints,
after the resets' input delays, would give these bypass paths the shift period:

::

  # each reset pin also reaches the other domains' flops through the synchronizers' scan bypass, and
  # the tester changes it only between shift cycles, so those paths have the shift period
  set_max_delay 40.0 -ignore_clock_latency -from [get_ports rst_core_n] -to [get_clocks {clk_ahb clk_adc}]

Not checked: that constraint was not tried, and hold in shift mode rests on sign-off's run alone,
because the flow repairs hold with the functional constraints.
