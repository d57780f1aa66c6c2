Antenna rule at the SRAM inputs
===============================

Sign-off's antenna check refused long met4 wires that end on data inputs of ``los_1.u_sram`` in
both revisions, while the flow's own antenna check passed the same wires:

::

  base   fail nets: 2 nets break an antenna rule: net38792 on met4 at los_1.u_sram/din0[18] (ratio 2356.67, at most 400.00), net38820 on met4 at los_1.u_sram/din0[2] (ratio 7561.33, at most 400.00)
  final  fail nets: 2 nets break an antenna rule: net43129 on met4 at los_1.u_sram/din0[26] (ratio 2883.07, at most 400.00), net43130 on met4 at los_1.u_sram/din0[27] (ratio 9338.80, at most 400.00)

The same check in a fresh OpenROAD session on the final DEF of route-8-final found a third case,
``los_1.u_sram/din0[13]`` at a ratio of 6,007.33.

Cause
-----

Each SRAM input has only the 0.06 um2 of gate area that the run-time copy of the macro LEF gives
it. The flow's antenna check credits a met4 run that ends on such a pin with the diffusion of the
whole net, which raises the met4 limit from 400 to several thousand (it read 2,191 against 3,134.6
on one of these wires), so antenna repair never acts there. Sign-off's check finds no diffusion on
the met4 piece at the pin and holds it to the side-area ratio of 400. The refused nets came from
drivers in the spine, several hundred um away. On net38792 the met4 piece at the pin was about
90 um long.

Rule
----

Every SRAM signal input whose net has a pin more than 15 um away from it is driven by a buffer
placed in the row beside the pin. The placement timing repair stage inserts these buffers after
electrical repair and marks them dont_touch. The long wire then ends on a standard cell gate that
antenna repair protects, and the wire into the SRAM pin stays within 15 um.

The distance follows from the rule. At a ratio of 400, a gate area of 0.06 um2 carries 24 um2 of
met4 side wall. Met4 is 0.8 um thick, and a wire has two side walls, so each micron of met4 adds
1.6 um2 and at most 15 um of met4 may end on the pin. The channel rows lie 10 um clear of the macro
edges, so a buffer in the nearest channel row reaches a pin on the macro's north or south edge with
10 to 15 um of wire. Diodes at the pins were not chosen: a ratio of 9,339 needs about 17 um2 of
diffusion under the met4 rule's table, which is about 39 diodes for one pin, and one diode for each
pin had already fallen short on this kit.

The reach and the buffer cell are ``sram_input_reach`` (15 um) and ``sram_input_buffer``
(``sky130_fd_sc_hd__buf_2``) in the flow settings.

.. list-table:: Buffered SRAM inputs
   :header-rows: 1

   * - revision
     - buffered
     - no row within 15 um
   * - base
     - 451
     - 50
   * - final
     - 454
     - 50

The 50 inputs without a row nearby are ``csb1`` and the ``addr1`` bits on the side of each macro
that faces the routing-only edge strip (``addr1[1]`` to ``addr1[3]`` of the 1 kbyte macros,
``addr1[2]`` to ``addr1[6]`` of the 2 kbyte ones). A buffer in the nearest channel row would not
shorten the wire into these pins, so they are left as they were.

Results
-------

The first run (ant-1) buffered an input only when its driver lay more than 15 um away. It passed
sign-off as well, but some nets with a nearby driver still reached other loads far away, with up to
437 um of met4 on a net that ended on ``ring_2.u_sram/addr0[5]``. The rule now measures every pin
of the net, and ant-2 is the run that was kept.

Both revisions were laid out with ``make REV=rev BUILD=build/ant-rev final`` and judged by sign-off
with ``--only antenna,routing,slack,electrical`` from a copy of the configuration whose files point
at those folders. Timing figures are sign-off's, from extraction. The SRAM input rows give the worst
slack over the 560 SRAM signal inputs in a session at each corner with sign-off's parasitics.

.. list-table:: Base revision
   :header-rows: 1

   * - figure
     - before
     - ant-1
     - ant-2
   * - antenna violations
     - 2 nets
     - 0
     - 0
   * - setup slack, ss_100C_1v60 (ns)
     - 0.541
     - 0.148
     - 0.673
   * - hold slack, ff_n40C_1v95 (ns)
     - 0.137
     - 0.138
     - 0.128
   * - SRAM input setup, ss_100C_1v60 (ns)
     - 3.242
     - 3.714
     - 3.540
   * - SRAM input hold, ss_100C_1v60 and ff_n40C_1v95 (ns)
     - 0.443, 0.140
     - 0.488, 0.142
     - 0.481, 0.135
   * - router violations, opens, shorts
     - 0
     - 0
     - 0
   * - flow WNS (ns)
     - 0.530
     - 0.225
     - 0.399
   * - global route overflow (tracks)
     - 538
     - 612
     - 631
   * - cells, utilization
     - 155,077, 60.3%
     - 154,705, 60.7%
     - 153,751, 61.0%

.. list-table:: Final revision
   :header-rows: 1

   * - figure
     - before
     - ant-1
     - ant-2
   * - antenna violations
     - 2 nets, 1 net on route-8
     - 0
     - 0
   * - setup slack, ss_100C_1v60 (ns)
     - 0.442
     - 0.787
     - 0.626
   * - hold slack, ff_n40C_1v95 (ns)
     - 0.126
     - 0.112
     - 0.128
   * - SRAM input setup, ss_100C_1v60 (ns)
     - 2.643
     - 2.260
     - 2.231
   * - SRAM input hold, ss_100C_1v60 and ff_n40C_1v95 (ns)
     - 0.453, 0.145
     - 0.488, 0.157
     - 0.484, 0.147
   * - router violations, opens, shorts
     - 0
     - 0
     - 0
   * - flow WNS (ns)
     - 0.640
     - 0.669
     - 0.565
   * - global route overflow (tracks)
     - 437
     - 493
     - 497
   * - cells, utilization
     - 156,066, 62.4%
     - 155,932, 62.3%
     - 155,985, 62.3%

In the before columns, sign-off's figures come from the whole sign-off run of the base revision
before this change and from signoff-layout-1 for the final revision, whose layout was older than
route-8. The flow's figures come from the layouts in use before this change, which repeat route-8's
slack and area. The final revision's route-8 DEF was checked for antennas alone. In ant-2 the
longest met4 on any net into a buffered SRAM input is 11.6 um in the base revision and 14.4 um in
the final one, against up to 1,004 um before. The base revision's setup slack of 0.148 ns in ant-1
lay on a solver path (``u_solver.front_index`` to ``u_solver.u_aid.stage1_q``), not at an SRAM
input. The flow's own checks pass in both revisions, and the floorplan check passes 80 of 80 items
on both placed layouts.

Sign-off's final-revision antenna item now fails only on its pending row
(``tdcp-final:antenna:nets``), because nothing under it fails any more. The row must be removed.

Not checked
-----------

The runs judged only antenna, routing, slack and electrical. DRC and LVS of the GDS, the clock
checks, equivalence of the new netlists, the scan shift and the rest of sign-off were not run on
these layouts. The 50 inputs on the edge-strip side keep their long wires and passed only because
the router happened to reach them without a long met4 run at the pin. No rule guards them.
