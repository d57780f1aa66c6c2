SRAM clock branches
===================

Sign-off's clocks check failed on the routed base revision of the record on routed layouts of
both revisions, in both modes:

::

  fail slew/func/tt_025C_1v80: 728.85 ps (at most 150), u_solver.stage_a_rate[0]$_DFFE_PP_/CLK; 164 of 25207 pins over

The clock tree stage joined each SRAM clock pin, through a clkbuf_8 placed at the pin, to the
leaf net of its wrapper's read registers. Those leaves are clkbuf_8 cells with 12 to 17
registers near the spine's edge, and each one also drove the wire out to one or two pin buffers,
400 to 900 um away for the west column. The read registers of ``prompt_fifo`` sit in the middle
of the spine (x = 969 um), so their leaf drove about 2,400 um of wire to both pins of the macro.
Every register on those leaves saw the slow edge, and the SRAMs were clocked 0.19 to 1.38 ns
after the register mean at ss_100C_1v60.

Fix
---

The clock tree stage now gives each SRAM clock pin a branch of its own. A clkbuf_16 is placed on
the leaf buffer of the wrapper's read registers and fed from the same input net, so it starts at
the leaf's own arrival. It drives the wire to the clkbuf_8 at the pin, and the register leaf
keeps only its registers. A single clkbuf_16 at the leaf root without the pin buffer was tried
first on the same placement. By placement estimates it left 26 pins over 150 ps at the typical
corner, up to 1.17 ns at ``prompt_fifo`` clk1, so the pin buffer was kept.

The clock report now also checks clock pin slew at the typical corner at every register and
macro clock pin against 150 ps. Its extracted mode had given the timer no wire loads, because
extraction annotates nothing until its SPEF is read back, so it read 79 ps on the failing layout
and clock latencies about 1.5 ns short (as in the record on the layout report scripts). It now
writes and reads the SPEF. On the layout that sign-off failed it reads:

::

  clock pin slew at typical: 25227 pins, worst 693.7 ps at prompt_fifo.p1_rdata[0]$_DFFE_PP_/CLK, 164 over 150 ps  FAIL

On the rebuilt layouts:

::

  base   clock pin slew at typical: 25230 pins, worst 116.7 ps at g_channel[4].u_channel.aid_value[6]$_DFFE_PP0P_/CLK, 0 over 150 ps
  final  clock pin slew at typical: 26073 pins, worst 113.1 ps at u_solver.u_engine.regs[100]$_DFFE_PP_/CLK, 0 over 150 ps

Results
-------

Both revisions were rebuilt from synthesis on the RTL of commit f88e542. Sign-off ran the slack,
electrical, clocks, routing, antenna, placement, macros and grid checks on each.

.. list-table::
   :header-rows: 1

   * - item
     - base, before
     - base, after
     - final, after
   * - clock pin slew at typical, sign-off (ps)
     - 728.85
     - 117.96
     - 111.64
   * - clock pins over 150 ps
     - 164
     - 0
     - 0
   * - SRAM clock after the register mean, ss (ns)
     - 0.19 to 1.38
     - 0.16 to 0.75
     - 0.16 to 0.80
   * - clock skew, sign-off (ns)
     - 1.003
     - 0.257
     - 0.296
   * - port register skew, shift, ss (ns)
     - 0.806
     - 0.133
     - 0.188
   * - setup slack, sign-off (ns)
     - 0.532
     - 0.780
     - 0.442
   * - hold slack, sign-off (ns)
     - 0.123
     - 0.137
     - 0.126
   * - flow WNS / TNS / hold, final view (ns)
     - 0.658 / 0 / 0.143
     - 0.689 / 0 / 0.136
     - 0.359 / 0 / 0.141
   * - cells, final view
     - 155,853
     - 152,670
     - 155,300
   * - utilization of the spine
     - 60.6%
     - 60.0%
     - 62.0%
   * - global route overflow (tracks)
     - 225
     - 202
     - 356
   * - detailed routing violations
     - 0
     - 0
     - 0

On the placement of the failing layout the tree stage alone went from -1.267 ns of hold before
repair (at ``prompt_fifo.u_sram/addr0[4]``, -56.5 ns in total) to -0.604 ns (-3.7 ns), and hold
repair there added 1,393 buffers in place of 1,587. The "before" column is the layout of the
earlier record, on older RTL, so its cell counts and slacks also differ for that reason.

The base revision passes all eight checks. The final revision passes seven and fails antenna on
two data nets into ``los_1.u_sram``:

::

  fail nets: 2 nets break an antenna rule: net43129 on met4 at los_1.u_sram/din0[26] (ratio 2883.07, at most 400.00), net43130 on met4 at los_1.u_sram/din0[27] (ratio 9338.80, at most 400.00)

Both are driven from the spine (``rebuffer43129`` at 568, 737 um) and reach pins on the macro's
south edge at 250, 528 um. The flow's own antenna check reads a smaller ratio on the same met4
wire (2,191 for din0[27]) and allows up to 3,134.6 on it, where sign-off allows 400. The item is
pending for the final revision.

Global route overflow
---------------------

Every overflowing gcell edge is short of its reserve by one to four tracks and still has free
tracks, and detailed routing ends clean in both revisions. The edges were binned by location and
set against the registers placed in each 100 um bin. In the final revision the largest group
(about 100 tracks) lies in the channels' block around (900 to 1200, 1400 to 1600) um, at 51 to 64%
cell density. A second group of about 100 tracks runs along the spine's south edge beside
``ring_3``, where the solver's register file (``u_solver.u_engine.regs``) is placed at 27 to 39%.
In the base revision the overflow is thinner and spread between the solver's lanes and filters,
the spine's west edge beside ``los_0`` and ``los_1``, and the same south strip.

A lower placement density was tried on the final revision, 0.62 against 0.66, to spread the
channels' block. The overflow at global routing rose from 356 to 528 tracks, so the setting was
kept. The south strip is the register file's wiring at low density, which spreading cannot
relieve, and the channels' block is the channels' own wiring. Both were left as they are.

Not checked
-----------

The antenna failure of the final revision is not fixed. DRC and LVS of the GDS, power, IR drop,
the bench and the equivalence of the new netlists were not run on these layouts. The RTL was
taken at commit f88e542, and later RTL commits were not built. The SRAM clock pins still come
0.5 to 0.8 ns after the register mean at ``prompt_fifo``, because its read registers sit far from
the macro. That is left to timing repair, and was not balanced further.
