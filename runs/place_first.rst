First placement of both revisions
=================================

Both revisions were synthesized from the complete RTL, placed with scan stitched, and timed at
ss_100C_1v60 with 5% OCV (10% on the SRAMs) and the setup uncertainty of each clock. Clocks are
ideal, so the hold figures are not yet meaningful. Utilization is the standard-cell area after
detailed placement and before electrical repair, taps and scan flops included, over the rows of
the spine.

Outline
-------

The first run kept the planned spine of 770 um. Synthesis gave 140,866 cells for the base and
144,003 for the final revision (at 20 channels), against the 81,000 and 88,000 of the plan, so
the spine was nearly full and the placer had to raise its density:

::

  base   cell_area_um2 1803493  placeable_um2 1870999  util_pct 96.4
  final  cell_area_um2 1846231  placeable_um2 1870999  util_pct 98.7

The spine was then sized from the final revision's measured area. Of its 1,846,231 um2, the taps
take 31,656 um2, or 1.7% of the rows at a 14 um tap distance. A spine of
1,814,575 / (0.58 - 0.017) = 3.22 mm2 over the 2,442.56 um of rows is 1,319 um wide, so the spine
setting became 1,320 um. The core is now 2,523 x 2,445 um (6.17 mm2, aspect 1.03) and the die
2,543 x 2,465 um (6.27 mm2), under the 7 mm2 limit. The macro columns, channels, strips and pins
did not move relative to the core edges.

.. list-table::
   :header-rows: 1

   * - revision
     - spine (um)
     - cells
     - utilization
     - WNS (ns)
     - TNS (ns)
   * - base
     - 770
     - 140,866
     - 96.4%
     - -1.305
     - -65.9
   * - final
     - 770
     - 144,003
     - 98.7%
     - -2.486
     - -1,905.1
   * - base
     - 1,320
     - 142,262
     - 56.9%
     - -1.545
     - -668.9
   * - final
     - 1,320
     - 144,150
     - 58.1%
     - -1.184
     - -362.6

The RTL changed between the two runs as the last units landed, so the cell counts differ a little.
The first run was also timed with ``scan_en`` left free after repair, which hid about 0.2 ns on
the base's enable flops. The placement script now holds it low again before timing.
The base now lies 1.2 points under the final revision instead of the planned 4, because the
integrity monitoring adds about 1.3% of cells rather than 8%.

Placed timing
-------------

Both revisions miss clk_core by about 1.2 to 1.5 ns after electrical repair. No timing repair has
run yet. The worst paths are of two kinds:

::

  base   u_solver.u_engine.word_q[10]  ->  u_solver.u_engine.regs[902]   (sedfxtp_1)   -1.55
         library setup time  -0.99
  final  g_channel[13].u_channel.aided  ->  g_channel[13].u_channel.carr_inc[31]          -1.18
         21 gates from the register to the sum bit, 9.48 ns of arrival

The solver's register file is built from enable flops, whose scan twin (sedfxtp_1) needs 0.99 ns
of setup at the slow corner, against 0.68 ns for sdfrtp_1. Barring the enable flops in synthesis
would map the enables to a mux before a plain scan flop. The carrier-increment path is the
``carr_inc`` sum with its aiding mux: ``aided`` drives 18 loads and an inverter 32 more (1.29 and
0.88 ns) before a 32-bit carry chain. Both belong to timing
repair after the tree and, where that is not enough, to the RTL.

The shift mode meets 40 ns with 0.99 ns of slack on the crossing bounds.

Not yet checked
---------------

Global routing, overflow and router DRC were not run, so the routability of the channels at the
new outline is still open. pdngen reported 37 met4 to met5 overlaps too narrow for a via (PDN-0110)
where met4 straps end at the macro halos. Hold waits for the clock tree. Sign-off's early check was
not run, because the design description it reads is not there yet.
