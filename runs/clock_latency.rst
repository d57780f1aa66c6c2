Clock latency with the kit's extraction rules
=============================================

The first timing models of the base revision gave a ``clk_core`` insertion delay of 4.42 ns at
ss_100C_1v60, while the integration notes gave a mean of 2.198 ns from the clock report. The
clock report had extracted every corner with the layout platform's single rule set, while the
sign-off command and the timing models take the kit's rules for each corner (maximum at ss,
nominal at tt, minimum at ff) with the kit's cut resistances. The sign-off command's own setup
report of an earlier base layout agreed with the models: its ``clk_core`` leaves reached the
registers 4.1 to 4.6 ns after the pin.

The clock report now extracts each corner with the kit's rule for it (commit 0fe44db). On the
layouts of commit 72177a2:

.. list-table:: ``clk_core`` registers, ns
   :header-rows: 1

   * - revision, corner
     - platform rules (before)
     - kit rules (after)
   * - base, ss, range
     - 1.84 to 2.67 (estimate in the layout tool)
     - 3.735 to 4.073
   * - base, ss, mean
     - 2.198 (earlier layout)
     - 3.874
   * - final, ss, mean
     - 2.078 (earlier layout)
     - 3.938

Skew is unchanged in kind: the port registers lie within 0.075 ns (base) and 0.106 ns (final) of
the mean at ss, and no clock pin's slew at tt passes 150 ps (worst 129.1 ps). The SRAM clock pins
come 0.10 to 0.81 ns after the register mean at ss, the most at the read ports of ``ring_3``.
