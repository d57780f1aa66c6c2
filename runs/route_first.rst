First routed layouts
====================

Both revisions were taken from placement through timing repair, the clock tree, global and detailed
routing, fill, the ECO round and the final views. Every repair loads ss_100C_1v60 and ff_n40C_1v95,
with the SRAMs' typical view in both. Figures are the flow's own. Up to global routing they rest on
placement estimates, and from the ECO on they rest on the router's extraction with the platform's
rules.

Placed timing
-------------

Before timing repair the final revision missed ``clk_core`` by 1.08 ns on the first RTL, and by
0.63 ns once the solver changes of commit 14cbe25 had landed. Every path that missed ends in the
solver. The worst at the later RTL are listed below, with the cells between the two registers:

::

  final  -0.627  23 cells  u_solver.u_engine.word_q[10]  ->  u_solver.u_engine.fix_amount_q[2]
  final  -0.378  18 cells  u_solver.u_engine.word_q[10]  ->  u_solver.u_engine.regs[140]
  base   -0.315  15 cells  u_solver.u_engine.word_q[43]  ->  u_solver.u_engine.mul_zero_q[0]
  base   -0.304  11 cells  u_solver.state[1]             ->  u_solver.g_lane[0].u_mul.b_q[26]
  base   -0.065  13 cells  u_sample_if.g_group[0].group_time[6]  ->  g_channel[2].u_channel.phase_lo[25]

The instruction word of the solve engine fans out to the operand selection of the register file and
then to the write of every register, and ``u_solver.state`` drives the multiplier's operand muxes
through a wide fanout. Setup repair at placement closed all of them, with 0.70 ns (final) and
0.55 ns (base) to spare on the first RTL.

Routing capacity
----------------

The first global route cut met1 to met4 by 0.6, 0.45, 0.2 and 0.15 and ended with 11,699 tracks of
overflow on the final revision, on 10,868 gcell edges. The router reported that every one of those
edges still had free tracks, and that its tightest area, at (1490, 166) um, used 102% of what
detailed routing can fill.

With 0.45, 0.35, 0.1 and 0.1 the overflow fell to 5,542 tracks, and with 0.35, 0.25, 0.1 and 0.1 to
925. Detailed routing ended with no violation in all three runs. The remaining overflow sat where
the cell density was lowest (19 to 32% in 100 um bins): in the solver's register file
(``u_solver.u_engine.regs``), whose five full-width read multiplexers are wire-bound, and at the
spine's edge beside ``ring_3``. Letting the placer see the same reserve (``-routability_driven``
with the adjustments) raised the overflow to 3,587 tracks, so the placer was left as it was.

ECO round
---------

The first ECO padded hold to the full 0.15 ns margin on extracted wires and added 5,843 buffers for
58 ends that all still met hold (worst +0.105 ns). The ECO now pads to 0.05 ns. It then added 252
buffers and routed 720 nets again, and detailed routing ended clean.

.. list-table:: Final revision, first RTL
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - cells
     - utilization
   * - placed, before timing repair
     - -1.081
     - -146.3
     - 0.024
     - 145,446
     - 59.1%
   * - placement timing repair
     - 0.698
     - 0
     - 0.024
     - 148,032
     - 59.7%
   * - clock tree, before repair
     - 0.335
     - 0
     - -1.268
     - 149,780
     - 61.0%
   * - clock tree, repaired
     - 0.457
     - 0
     - 0.150
     - 150,559
     - 61.1%
   * - global route, before repair
     - -0.440
     - -7.1
     - 0.047
     - 150,559
     - 61.1%
   * - global route, repaired
     - 0.656
     - 0
     - 0.148
     - 152,844
     - 62.0%
   * - final, extracted
     - 0.703
     - 0
     - 0.136
     - 153,672
     - 62.1%

The base revision went the same way, from -0.972 ns placed to 0.529 ns and 0.141 ns of hold at
60.6% in its final view.

Not checked here: sign-off's own extraction and timing, which the next record reads, and DRC and
LVS of the GDS.
