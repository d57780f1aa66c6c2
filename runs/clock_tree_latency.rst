Clock tree latency of clk_core
==============================

``clk_core`` enters the die at its south pin (787.3, 0.2 um) and reaches 25,095 register clock
pins in the base revision and 25,938 in the final one. The registers lie over the same part of
the 2,207 x 2,465 um die in both, with their centroid near (1000, 1430) um and leaf cells from
y = 16 um to y = 2,448 um. The clock tree stage builds the tree from clkbuf_4, clkbuf_8 and
clkbuf_16 with a clkbuf_16 root and a 150 ps skew limit, and then hangs the SRAM clock pins on
branches of their own (see the record on SRAM clock branches).

In sign-off run release-5 (commit 68aae00) the registers sat 4.010 to 4.268 ns (mean 4.133)
behind the pin in the base revision and 3.623 to 3.842 ns (mean 3.731) in the final one, at
ss_100C_1v60 with the kit's maximum extraction rules. That is 40 to 45% of the 9.259 ns period,
and the two revisions differ by 0.40 ns in the same outline.

Method
------

Each trial ran the clock tree stage and the global routing stage of the flow on the release-5
placements (``7_repair_timing.odb`` of each revision), with the trial's change in a copy of the
clock tree script. A register's latency is taken as in the clock report, midway between its early
and late arrival at the slow corner, from the stage's own estimate: placement parasitics after the
clock tree stage, global-route parasitics after global routing. Run t0 is the unchanged flow. Its
reports equal those of release-5 byte for byte, and its global-route estimate of 3.995 to
4.263 ns (mean 4.131, base) and 3.652 to 3.931 ns (mean 3.774, final) is within 0.1 ns of the
sign-off figures above. The stages are deterministic: the same input gave the same reports at 1
and at 4 threads.

The tree was read stage by stage from the database of t0 after the clock tree stage and from the
routed DEF of release-5 with its ss parasitics. For every clock cell this gives its level,
fanout, net length and the arrival at its input and output.

Tree
----

Every register is 8, 9 or 10 cells behind the pin. The shortest paths have 8 cells in both
revisions, every cell on them but the root branches, and they set the latency, to which the tree
pads all other registers. On one of them:

.. list-table:: ``clk_core`` path with the fewest cells, delay of each cell at ss (ns)
   :header-rows: 1

   * - level
     - base: cell, fanout, net length (um)
     - base: tree stage / sign-off
     - final: cell, fanout, net length (um)
     - final: tree stage / sign-off
   * - 1 (root at the pin)
     - clkbuf_16, 1, 1,369 to level 2
     - 0.414 / 0.475
     - clkbuf_16, 1, 1,137 to level 2
     - 0.379 / 0.430
   * - 2 (first branch)
     - clkbuf_16, 4, 1,364
     - 0.532 / 0.641
     - clkbuf_16, 4, 1,132
     - 0.489 / 0.583
   * - 3
     - clkbuf_16, 2, 1,266
     - 0.446 / 0.528
     - clkbuf_8, 2, 1,152
     - 0.373 / 0.425
   * - 4
     - clkbuf_16, 2, 740
     - 0.480 / 0.542
     - clkbuf_16, 3, 94
     - 0.384 / 0.434
   * - 5
     - clkbuf_16, 3, 1,069
     - 0.480 / 0.537
     - clkbuf_16, 4, 868
     - 0.457 / 0.495
   * - 6
     - clkbuf_16, 5, 788
     - 0.421 / 0.462
     - clkbuf_16, 2, 756
     - 0.392 / 0.409
   * - 7
     - clkbuf_16, 16, 501
     - 0.461 / 0.499
     - clkbuf_16, 8, 437
     - 0.430 / 0.456
   * - 8 (leaf)
     - clkbuf_16, 25 registers, 253
     - 0.390 / 0.399
     - clkbuf_16, 16 registers, 750
     - 0.349 / 0.358
   * - sum of the cells, sum of the wires
     - 3.624 and 0.099 / 4.083 and 0.110
     -
     - 3.253 and 0.104 / 3.591 and 0.114
     -

Net length is the half perimeter of the net's pins, and for level 1 the distance from the root to
the level 2 cell.

The channels' 24 clock gates (acc, dump and snap gate of each channel, sdlclkp_1 to sdlclkp_4)
carry 2,992 registers in both revisions. The tree reaches them at level 5 to 7, 1.86 to 2.49 ns
(base) and 1.77 to 2.25 ns (final) after the pin. Each gated net has a tree of its own with a
clkbuf_16 root, and the gate itself takes 0.30 to 0.44 ns. The gated registers are 9 or 10 cells
behind the pin (8 to 10 in the final revision). The gated branches are not the longest ones,
because the tree reaches the gates late to balance them.

Cause
-----

The latency is eight cell delays. By the kit's ss table a clkbuf_16 with a sharp input edge and
no load takes 0.16 ns (rise) to 0.20 ns (fall). With the loads and edges of this tree each one
takes 0.35 to 0.53 ns, while the wires between the cells add only 0.10 ns over the whole path. The first two cells take 0.95 ns (base) and 0.87 ns (final) at the tree stage, and
1.12 and 1.01 ns at sign-off. The root stands at the pin and drives a single net up the die to
one clkbuf_16 near the middle of the registers, which only then branches four ways, so of these
two stages only the second branches.

The revisions have the same depth and the same spread of registers. Each cell of the base tree
drives more than its place in the final tree and is 0.04 to 0.11 ns slower at sign-off: the first
branch stands 236 um further from the pin, the upper nets are longer (1,364 and 1,266 um against
1,132 and 1,152 um at levels 2 and 3), and the leaves are larger. The base tree has 1,240 leaves
with 20.2 registers each on average, mostly clkbuf_16, where the final one has 1,721 with 15.1
each, mostly clkbuf_8. Over eight cells the difference adds up to 0.37 ns at the tree stage and
0.49 ns at sign-off on the path above, and to 0.34 ns (tree stage), 0.36 ns (global route) and
0.40 ns (sign-off) on the register mean. It comes from how the tree builder clusters each
placement, not from a setting of the flow that differs between revisions.

Trials
------

Latency is min / mean / max of the registers at ss, in ns. Slack is the stage's WNS and hold WNS
after its repairs (ns). Overflow is in tracks, before and after the layer repair of the global
routing stage.

.. list-table:: Clock tree stage
   :header-rows: 1

   * - run
     - change
     - base: latency, spread
     - base: setup / hold
     - final: latency, spread
     - final: setup / hold
   * - t0
     - none (release-5 flow)
     - 3.694 / 3.727 / 3.794, 0.100
     - 0.479 / 0.150
     - 3.338 / 3.384 / 3.455, 0.117
     - 0.845 / 0.150
   * - t1
     - slew aim at the registers 0.2 ns (``-max_slew``)
     - 3.504 / 3.604 / 3.725, 0.221
     - 0.792 / 0.150
     - 3.714 / 3.741 / 3.812, 0.098
     - 0.445 / 0.150
   * - t4
     - leaves of 16 sinks at most (``-sink_clustering_size 16``)
     - 3.915 / 3.953 / 4.005, 0.090
     - 0.588 / 0.150
     - 3.802 / 3.854 / 3.931, 0.129
     - 0.683 / 0.150
   * - t6
     - clkbuf_16 alone in the buffer list
     - 3.857 / 3.916 / 3.979, 0.122
     - 0.463 / 0.150
     - 3.915 / 3.949 / 4.008, 0.093
     - 0.526 / 0.150
   * - t2
     - non-default rule on the root (``-apply_ndr root_only``)
     - as t0
     - as t0
     - as t0
     - as t0
   * - t7
     - first branch cell taken out, right after the tree is built
     - 3.461 / 3.513 / 3.598, 0.137
     - 0.164 / 0.150
     - 3.164 / 3.208 / 3.281, 0.117
     - 0.791 / 0.150
   * - t8
     - as t7, after hold repair
     - 3.461 / 3.513 / 3.598, 0.137
     - 0.479 / 0.108
     - 3.164 / 3.208 / 3.281, 0.117
     - 0.845 / 0.135
   * - t9
     - as t7, between setup and hold repair
     - 3.461 / 3.513 / 3.598, 0.137
     - 0.479 / 0.150
     - 3.164 / 3.208 / 3.281, 0.117
     - 0.845 / 0.150
   * - t10
     - as t7, after the repairs, hold repaired again
     - 3.461 / 3.513 / 3.598, 0.137
     - 0.479 / 0.150
     - 3.164 / 3.208 / 3.281, 0.117
     - 0.845 / 0.150

.. list-table:: Global routing stage
   :header-rows: 1

   * - run
     - base: latency
     - base: setup / hold, overflow, cell area (um2)
     - final: latency
     - final: setup / hold, overflow, cell area (um2)
   * - t0
     - 3.995 / 4.131 / 4.263
     - 0.582 / 0.150, 1 to 0, 1,465,932
     - 3.652 / 3.774 / 3.931
     - 0.396 / 0.150, 1 to 0, 1,497,994
   * - t1
     - 3.815 / 4.005 / 4.178
     - 0.144 / 0.150, 7 to 3, 1,449,520
     - 4.058 / 4.198 / 4.353
     - 0.561 / 0.150, 4 to 0, 1,486,854
   * - t4
     - 4.133 / 4.334 / 4.500
     - 0.371 / 0.150, 4 to 1, 1,463,665
     - 4.146 / 4.308 / 4.469
     - 0.481 / 0.150, 2 to 0, 1,486,693
   * - t6
     - 4.274 / 4.388 / 4.517
     - 0.058 / 0.150, 2 to 1, 1,454,929
     - 4.190 / 4.376 / 4.557
     - 0.562 / 0.150, 0 to 0, 1,492,145
   * - t2
     - 3.929 / 4.068 / 4.192
     - 0.438 / 0.150, 6 to 0, 1,465,531
     - 3.576 / 3.704 / 3.868
     - 0.657 / 0.150, 3 to 0, 1,498,356
   * - t7
     - 3.735 / 3.872 / 4.056
     - 0.493 / 0.150, 6 to 1, 1,457,052
     - 3.441 / 3.579 / 3.715
     - 0.818 / 0.150, 0 to 0, 1,498,651
   * - t8
     - 3.754 / 3.877 / 4.008
     - 0.640 / 0.150, 4 to 0, 1,471,711
     - 3.465 / 3.595 / 3.746
     - 0.678 / 0.150, 4 to 0, 1,501,670
   * - t9
     - 3.742 / 3.879 / 4.025
     - 0.200 / 0.150, 5 to 2, 1,453,162
     - 3.458 / 3.588 / 3.724
     - 0.571 / 0.150, 3 to 0, 1,499,670
   * - t10
     - 3.737 / 3.865 / 4.029
     - 0.451 / 0.150, 2 to 0, 1,467,417
     - 3.461 / 3.587 / 3.730
     - 0.545 / 0.150, 0 to 0, 1,501,583

The slew aim (t1), smaller leaves (t4) and a single cell size (t6) each changed the whole tree.
With a 0.2 ns aim the base tree lost 393 cells and came 0.12 ns earlier, but the final tree grew
to 9 levels everywhere and came 0.36 ns later, and the registers' edge at ss went from 165 to
200 ps. Leaves of 16 sinks made the builder drive them with smaller cells and added one to three
levels. With clkbuf_16 alone the two revisions came within 0.03 ns of each other, at 0.2 and
0.57 ns more latency. All three were dropped.

The non-default rule on the root (t2) left the tree as built and took 0.06 to 0.07 ns off both
revisions at global routing. It cost 0.14 ns of setup on the base revision there.

Taking out the first branch cell (t7 to t10) has the root at the pin drive the four level 3 cells
itself. Its net then spans 2,320 um (base) and 2,300 um (final), and the root takes longer, but a
whole clkbuf_16 stage is gone. Every register comes 0.21 ns (base) and 0.18 ns (final) earlier at
the tree stage and 0.25 and 0.18 ns earlier at global routing. The removed cell lies on the path to
every register, so port budgets, which the SDC takes from the register mean, and the pessimism
removal on common clock paths are unchanged. At the tree stage the spread at ss grows by 37 ps in
the base revision, since the level 3 cells now hang at different distances on one long net, and
stays the same in the final one. At global routing it is 0.25 to 0.32 ns against 0.27 to 0.29 ns
without the change (base) and 0.27 to 0.28 ns against 0.25 to 0.28 ns (final).

Where the cell is taken out decides what the repairs do next. Before the repairs (t7) the setup
repair of the base revision ended at 0.164 ns, after trading slack for area in its last sizing
pass. After them (t8) the hold slack of the tree stage fell to 0.108 and 0.135 ns, still met.
Between setup and hold repair (t9), and after both repairs with hold repaired once more (t10),
the tree stage matched t0 in setup and hold.

Spread of the global routing stage
----------------------------------

At global routing the base revision's slack and overflow moved more between t7 to t10 than between
any of them and t0, although their trees are the same. The unchanged flow was therefore run again
with the tree stage's hold repair margin at 0.151 and 0.152 ns in place of 0.150 (n1, n2), and
the change of t9 with 0.151 ns (t9b).

.. list-table:: Global routing stage: setup WNS (ns), overflow before and after layer repair (tracks), cell area (um2)
   :header-rows: 1

   * - run
     - base
     - final
   * - t0, release-5 flow
     - 0.582, 1 to 0, 1,465,932
     - 0.396, 1 to 0, 1,497,994
   * - n1, release-5 flow, hold margin 0.151
     - 0.176, 5 to 1, 1,451,560
     - 0.306, 1 to 0, 1,497,716
   * - n2, release-5 flow, hold margin 0.152
     - 0.610, 4 to 0, 1,470,738
     - 0.660, 1 to 0, 1,498,098
   * - t7, cell taken out before the repairs
     - 0.493, 6 to 1, 1,457,052
     - 0.818, 0 to 0, 1,498,651
   * - t8, after the repairs
     - 0.640, 4 to 0, 1,471,711
     - 0.678, 4 to 0, 1,501,670
   * - t9, between setup and hold repair
     - 0.200, 5 to 2, 1,453,162
     - 0.571, 3 to 0, 1,499,670
   * - t9b, as t9, hold margin 0.151
     - 0.517, 4 to 0, 1,467,225
     - 0.683, 2 to 0, 1,502,292
   * - t10, after the repairs, hold repaired again
     - 0.451, 2 to 0, 1,467,417
     - 0.545, 0 to 0, 1,501,583

Hold ends at 0.150 ns in every run. A 1 ps change to the hold margin of the unchanged flow took the
base revision's setup slack at global routing from 0.582 to 0.176 ns and left 1 track over after
the layer repair. The repair of the global routing stage sizes all cells for slack and area
together, and where it ends moves with any change upstream, the runs with less area having less
slack. The release-5 layouts ended without overflow on a draw that the same flow misses with a
hold margin 1 ps away. A single run at global routing therefore cannot tell a change worth 0.1 ns
from the flow's own spread. Over these runs the base revision reached 0.176 to 0.610 ns without
the change and 0.200 to 0.640 ns with it, and the final revision 0.306 to 0.660 ns without and
0.545 to 0.818 ns with it.

Routed layouts
--------------

Run t10 was taken on through detailed routing, fill, the ECO stage and the final stage. Sign-off
ran its slack, electrical and clocks groups on both revisions (``--only slack,electrical,clocks``),
and the clock report ran on both routed DEFs. The release-5 figures are from its sign-off run and
clock report.

.. list-table:: Routed layouts, release-5 against t10
   :header-rows: 1

   * - item
     - base, release-5
     - base, t10
     - final, release-5
     - final, t10
   * - ``clk_core`` at ss, clock report (ns)
     - 4.010 / 4.133 / 4.268
     - 3.758 / 3.861 / 3.979
     - 3.623 / 3.731 / 3.842
     - 3.419 / 3.533 / 3.658
   * - port registers from the mean at ss, clock report (ns)
     - 0.037
     - 0.024
     - 0.041
     - 0.037
   * - SRAM clock pins after the register mean at ss, clock report (ns)
     - 0.17 to 0.86
     - 0.19 to 0.79
     - 0.17 to 0.86
     - 0.16 to 0.84
   * - port registers from the mean at ss, sign-off (ns)
     - 0.048
     - 0.089
     - 0.068
     - 0.068
   * - worst clock pin slew at tt, sign-off (ps)
     - 108.26
     - 108.03
     - 108.5
     - 109.02
   * - setup slack, sign-off (ns)
     - 0.788
     - 0.720
     - 0.576
     - 0.798
   * - hold slack, sign-off (ns)
     - 0.120
     - 0.130
     - 0.134
     - 0.131
   * - setup / hold, flow's final stage (ns)
     - 0.768 / 0.122
     - 0.692 / 0.132
     - 0.485 / 0.135
     - 0.712 / 0.137
   * - detailed routing violations, electrical items over
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

On the base revision the worst setup path at the final stage is the same in both layouts, from
``u_solver.u_engine.word_q[44]`` to ``u_solver.u_engine.mul_zero_q[0]``. Its launch and capture
clocks, less the pessimism removal, are 0.176 ns apart in release-5 and 0.173 ns in t10, while its
data path is 78 ps longer in t10:

::

  release-5  launch 4.006  capture 3.668  reconvergence 0.162  slack 0.768
  t10        launch 3.713  capture 3.404  reconvergence 0.136  slack 0.692

The loss of slack on the base revision therefore comes from where the repairs ended, not from the
tree. At sign-off the base revision's port registers sit up to 0.089 ns from the mean, against
0.048 ns in release-5, where the limit is 0.5 ns.

Result
------

The current tree is kept and the flow is unchanged.

Taking out the first branch cell is the one change that made both revisions earlier at every
stage measured, by 0.17 to 0.27 ns, without a wider spread at global routing. On the base
revision two of its five runs (t7, t9) left 1 and 2 tracks over after the layer repair, where the
unchanged flow left 1 track in one of three (n1). On the routed layouts of t10 it raised sign-off
setup slack on the final revision from 0.576 to 0.798 ns, but cost 0.068 ns of setup slack on the
base revision (0.720 against 0.788) and 0.003 ns of hold slack on the final one (0.131 against
0.134). A flow change may cost no slack on either revision, so it was not committed. The loss on
the base revision lies in the data path of a path whose clocks did not move, and it is smaller
than the 0.43 ns by which the unchanged flow's setup slack at global routing moved between runs
1 ps of hold margin apart, so a single run cannot show whether it belongs to the change. Deciding
on it needs several runs to sign-off with and without it.

No trial brought the two revisions to one latency at no cost. The base tree is later because of how
the builder clusters its placement, and the only trial that closed the gap (t6, 0.03 ns apart)
made both revisions 0.19 to 0.57 ns later and cost 0.52 ns of setup at global routing on the base
revision.

Not checked
-----------

Trials t1 to t9 and n1, n2 were judged on the stage estimates and were not routed in detail.
Of t10, sign-off ran the slack, electrical and clocks groups only. Routing, antenna, DRC, LVS,
power, IR drop, the equivalence and the bench on its netlists were not run, and no GDS was made.
The slew aim of t1 and the leaf size of t4 were not checked against the clock pin slew limit at
tt, since both were dropped. Balancing the four first branches after the cell is taken out, which
would remove the 37 ps of added spread at the tree stage, was not tried. The spread between runs
was sampled with three hold margins only, on the release-5 placements, and the placer's seed was
not varied. The per-level figures come from one shortest path of each revision.

At 15 channels
--------------

With ``NUM_CHANNELS`` at 15 both revisions were laid out again from RTL with the unchanged flow
of commit 1b45ecc (run ``ct15-base0``). Both came out as in run ``layout-15ch``, to the last
figure of the final stage's summary and of sign-off. The trials ran the clock tree stage and every
later stage to GDS on the ``7_repair_timing.odb`` of ``ct15-base0``. The stages are
deterministic, so a trial differs from ``ct15-base0`` only by its change.

The trees no longer share a shape. In the base revision the root at the pin (790.7, 10.9 um)
still drives a single clkbuf_16 at (899.8, 1,074.4 um), which branches four ways, as at 8
channels. In the final revision the root (786.6, 95.2 um) drives two clkbuf_16 that stand side
by side near (980, 965 um), with two and one loads, so there is no single first branch cell.

.. list-table:: Runs at 15 channels
   :header-rows: 1

   * - run
     - flow
   * - ``ct15-base0``
     - unchanged, commit 1b45ecc
   * - ``ct15-t10``
     - every buffer that the root drives is taken out after the tree stage's repairs, the SDC is
       read again and hold repaired once more, as in t10
   * - ``ct15-t10s``
     - as ``ct15-t10``, but only where the root drives a single buffer
   * - ``ct15-t11``
     - ``ct15-t10s`` with the non-default rule on the root (``-apply_ndr root_only``)
   * - ``ct15-n1``, ``ct15-n2``
     - unchanged, hold margin 0.151 and 0.152 ns at the tree and global routing stages
   * - ``ct15-t10b``, ``ct15-t10c``
     - ``ct15-t10``, hold margin 0.151 and 0.152 ns at the tree and global routing stages

``ct15-t10s`` gave the DEF, netlist and reports of ``ct15-t10`` in the base revision and those
of ``ct15-base0`` in the final revision, byte for byte, so its figures are theirs.

Latency is the clock report's min / mean / max of the ``clk_core`` registers at ss
(``make clock-report``). Slack is setup / hold in ns. Overflow is in tracks, before and after the
layer repair of the global routing stage. Sign-off is ``signoff run --only slack,electrical``,
which passed in every run where it ran.

.. list-table:: Routed layouts at 15 channels
   :header-rows: 1

   * - run, revision
     - latency (ns)
     - tree stage
     - global routing
     - final stage
     - overflow
     - sign-off
   * - ``ct15-base0``, base
     - 3.864 / 3.964 / 4.066
     - 0.514 / 0.150
     - 0.296 / 0.150
     - 0.325 / 0.149
     - 1 to 0
     - 0.398 / 0.118
   * - ``ct15-t10``, base
     - 3.511 / 3.605 / 3.714
     - 0.514 / 0.150
     - 0.300 / 0.150
     - 0.385 / 0.134
     - 0 to 0
     - 0.340 / 0.125
   * - ``ct15-t11``, base
     - 3.494 / 3.588 / 3.697
     - 0.514 / 0.150
     - 0.422 / 0.150
     - 0.305 / 0.145
     - 0 to 0
     - not run
   * - ``ct15-base0``, final
     - 4.034 / 4.169 / 4.276
     - 0.448 / 0.150
     - 0.442 / 0.150
     - 0.445 / 0.141
     - 3 to 0
     - 0.415 / 0.080
   * - ``ct15-t10``, final
     - 3.722 / 3.952 / 4.180
     - 0.330 / 0.150
     - 0.470 / 0.150
     - 0.458 / 0.139
     - 4 to 1
     - 0.535 / 0.075
   * - ``ct15-t11``, final
     - 3.982 / 4.136 / 4.253
     - 0.448 / 0.150
     - 0.477 / 0.150
     - 0.439 / 0.145
     - 4 to 0
     - not run

In the base revision the change takes 0.35 ns off every register (0.353 at the minimum, 0.359 at
the mean and 0.352 at the maximum), against 0.20 to 0.27 ns at 8 channels. The spread stays at
0.20 ns, the port registers lie within 0.043 ns of the mean (0.041 before), and the worst clock
pin slew at tt is 129.5 ps (128.5 before). Sign-off setup slack fell by 0.058 ns. The worst path
moved from ``g_channel[0].u_channel.aided`` to ``carr_inc[31]`` (0.398 ns) onto a path from
``u_host_if.u_host_regs.addr_q[9]`` into the enable of channel 2's ``u_acc_gate``, whose clock
pin sits early in the tree:

::

  ct15-base0  aided -> carr_inc[31]      reconvergence 0.168  slack 0.398
  ct15-t10    addr_q[9] -> u_acc_gate    reconvergence 0.064  slack 0.340

In the final revision ``ct15-t10`` took out both buffers under the root. They had different
loads and delays, and the tree had been balanced with them, so the two halves lost different
amounts. The earliest register came 0.31 ns earlier but the latest only 0.10 ns, the spread at
ss grew from 0.24 to 0.46 ns and the port registers moved to 0.147 ns from the mean. The tree
stage's second hold repair found 1,026 endpoints and added 822 buffers, and the stage ended at
0.330 ns of setup slack against 0.448 ns. Global routing then ended 1 track over after the layer
repair, which the flow check fails. Sign-off setup rose to 0.535 ns and hold fell to 0.075 ns.

The non-default rule on the root (``ct15-t11``) took a further 0.017 ns (base) and 0.033 ns
(final) off the mean and cost 0.080 ns of setup slack at the final stage of the base revision.
It was not signed off and is not taken.

Spread
~~~~~~

.. list-table:: Runs with the hold margin moved by 1 and 2 ps: global routing setup slack (ns) and overflow after the layer repair (tracks)
   :header-rows: 1

   * - run
     - base
     - final
   * - ``ct15-base0``, unchanged, 0.150
     - 0.296, 0
     - 0.442, 0
   * - ``ct15-n1``, unchanged, 0.151
     - 0.442, 0
     - 0.508, 1
   * - ``ct15-n2``, unchanged, 0.152
     - 0.488, 1
     - 0.383, 0
   * - ``ct15-t10``, 0.150
     - 0.300, 0
     - 0.470, 1
   * - ``ct15-t10b``, 0.151
     - 0.340, 0
     - 0.504, 2
   * - ``ct15-t10c``, 0.152
     - 0.132, 0
     - 0.392, 2

With every buffer under the root taken out, the final revision overflowed in all three runs,
near (1,100, 2,150 um) and (1,314, 2,066 um), where the unchanged flow overflowed once in three,
at the first of these places. The base revision overflowed once in three runs without the change
and never with it.

The base revision's runs with the hold margin moved were taken on to GDS and signed off. In this
revision ``ct15-t10`` and ``ct15-t10s`` take out the same buffer.

.. list-table:: Base revision: final stage slack, overflow after the layer repair, sign-off slack (ns) and mean latency at ss (ns)
   :header-rows: 1

   * - hold margin (ns)
     - unchanged flow
     - first branch taken out
   * - 0.150
     - ``ct15-base0``: 0.325 / 0.149, 0, sign-off 0.398 / 0.118, mean 3.964
     - ``ct15-t10``: 0.385 / 0.134, 0, sign-off 0.340 / 0.125, mean 3.605
   * - 0.151
     - ``ct15-n1``: 0.515 / 0.145, 0, sign-off 0.534 / 0.135, mean 3.931
     - ``ct15-t10b``: 0.406 / 0.142, 0, sign-off 0.504 / 0.123, mean 3.601
   * - 0.152
     - ``ct15-n2``: 0.403 / 0.146, 1, sign-off 0.488 / 0.135, mean 3.932
     - ``ct15-t10c``: 0.062 / 0.144, 0, sign-off 0.182 / 0.131, mean 3.602

The latency gain holds in every run, 0.33 to 0.36 ns on the mean. Sign-off setup slack is lower
with the change in each of the three pairs, by 0.058, 0.030 and 0.306 ns, and ``ct15-t10c`` ends
below 0.25 ns. Its worst path at the final stage lies inside the loop engine's CORDIC
(``u_loop_engine.u_pll.u_cordic``, ``g_pair[0].y_q[2]`` to ``g_pair[1].y_q[17]``) with 0.229 ns
of reconvergence credit, so its two clocks share most of their path and the loss lies in the data
path, where the repairs ended. Hold stays at 0.12 to 0.14 ns either way. The unchanged
flow left 1 track over in ``ct15-n2``.

Result
~~~~~~

The flow is unchanged. At 15 channels a flow change must keep at least 0.25 ns of setup and
0.05 ns of hold slack at sign-off in both revisions, with margins like those of the unchanged flow.

Taking out the single branch buffer under the root makes the base revision 0.35 ns earlier at
every register in every run. Over three runs with it and three without, its sign-off setup slack
averages 0.342 ns against 0.473 ns, and one run of three falls below 0.25 ns, where none does
without it. The single trial at the flow's own margin (``ct15-t10`` against ``ct15-base0``) cost 0.058 ns
and would have passed alone. In the final revision the root splits at once, and taking out its
two buffers unbalanced the tree and left overflow in every run, so the change would only ever
apply to the base revision at this placement. The non-default rule on the root saves a further
0.02 to 0.03 ns and is not worth a trial at sign-off.

The revisions' latencies would move apart. The base revision's mean is 0.21 ns ahead of the final
one's with the unchanged flow (3.964 against 4.169 ns), and would be 0.56 ns ahead with the
change. Neither variant brings them closer.

Not checked at 15 channels
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off ran the slack and electrical groups only. Routing, DRC, LVS, antenna, clocks, power, IR
drop, equivalence and the bench were not run on the trial layouts, though the flow's own router
DRC and antenna reports are empty. ``ct15-t11`` and the spread runs of the final revision were
not signed off. Rebalancing the final revision's tree after its two buffers are taken out was not
tried. The spread was sampled with the hold margin only, on one placement of each revision, and
the placer's seed was not varied. Whether a single buffer stands under the root depends on how the
tree builder clusters a given placement, so the shapes above can change with the RTL.
