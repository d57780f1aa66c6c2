Layout report scripts on bad inputs
===================================

Three short scripts report what sign-off does not print as one figure: the clock latency and
spread at the port registers and the SRAM clock pins (``scripts/clock_report.tcl``), utilization,
outline area and aspect (``scripts/outline_report.tcl``), and whether two layouts share their
outline, rows and pins (``scripts/compare_outline.py``). Each was run once on a good layout and
once on an input that it must refuse.

Clock report
------------

On both routed revisions, extracted with the platform's rules, every clock passes. The port
registers lie within 0.12 ns of their clock's mean at the slow corner, and the SRAM clock pins,
each behind its own clock buffer on the wrapper's leaf net, come 0.07 to 0.36 ns after the
register mean:

::

  clk_core  slow  registers  25891  latency 1.865 to 2.535 ns, mean 2.078;  155 port registers within 0.120 ns of the mean
  loopst_a.u_sram/clk0     clk_core slow  latency 2.387 ns, +0.309 ns from the register mean
  clocks: 0 failed

On the placed DEF of the base revision, before the tree, ``clk_core`` drives all 25,048 registers
from one net, and the script fails with exit 1:

::

  clk_core  slow  registers  25048  latency 362.935 to 475.082 ns, mean 394.314;  155 port registers within 30.574 ns of the mean  FAIL
  clocks: 2 failed

Outline report
--------------

The final revisions give a 2,207.30 x 2,465.28 um die (5.442 mm2, aspect 1.117), 301,328 um2 of
channel rows beside the spine's 2,394,587 um2, and 60.6% (base) and 62.5% (final) over the spine.
A copy of the base revision's placed DEF without its ROW lines stops the script with exit 1:

::

  Error: outline_report.tcl, 11 build/checks/norows.def has no rows

Outline comparison
------------------

The final DEFs of the two revisions agree in die, 1,095 rows (the spine's 898 and those of the
channels) and 171 pins. A copy of the final revision's placed DEF with ``adc_i[0]`` moved up by
one pin pitch (4.14 um), compared with the base revision's placed DEF, fails with exit 1:

::

  FAIL  pin adc_i[0]: ... 'FIXED': ['( 400 1399100 ) N']} against {... 'FIXED': ['( 400 1403240 ) N']}
  outline: 171 pins, die ( 0 0 ) ( 2207300 2465280 ), 898 rows; 1 differences

Not checked: the scripts were not run on a layout whose clock tree is built but unbalanced, which
is the case the clock report is meant to catch.
