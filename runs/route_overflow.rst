Global-route overflow at the loop engine's buses
================================================

The layouts of commit d1d6761 routed clean in detail, but global routing ended with 624 tracks
(base) and 494 tracks (final) over the routing reserve that the layer adjustments keep for
detailed routing (met1 0.35, met2 0.25, met3 and met4 0.1). Every such edge still had free
tracks, so detailed routing could finish, but the flow's rule is no overflow before detailed
routing.

Cause
-----

In the base revision the overflow sat in the upper middle of the spine, 1,000 to 1,200 um
across and 1,200 to 1,800 um up, on the horizontal layers. The nets there are the channels'
snapshot records, integrator and aid values and dump records on their way to the phase-delta
unit's snapshot multiplexer and the loop engine's dump multiplexer, with the clock leaves and the
repair buffers among them. The global placer already weighed routes, but aimed at filling the
tracks completely, and its own estimate ended with the worst 1% of its bins at 1.14 times that
target. The router's report:

::

   GRT-9010 614 gcell edges exceed the adjusted capacity by 631 tracks; all have free tracks.
   GRT-9011 Tightest area (1048.8, 1186.8) (1076.4, 1214.4) um: 109% of what detailed routing can fill

Trials
------

Each trial started from the same scan-swapped placement of the base revision and ran the
committed stages up to global routing. Slack is at global routing on placement-based estimates.

.. list-table::
   :header-rows: 1

   * - placement
     - overflow, first route
     - overflow, after repair
     - WNS (ns)
   * - density 0.66, routes aimed at 100% of the tracks (as before)
     - 631
     - 624
     - 0.463
   * - density 0.60
     - 273
     - 382
     - 0.564
   * - density 0.66, routes aimed at 90% of the tracks
     - 195
     - 174
     - 0.545
   * - density 0.60, routes aimed at 90%
     - 188
     - 168
     - 0.451

More congestion rounds in the router (200 in place of its early end) left the third row's
overflow unchanged at 174, so the rest is set by the placement, not by the router's effort.

Fix
---

The global placer now swells cells wherever its route estimate exceeds 90% of the tracks
(commit 72177a2). A lower density gained nothing more and cost 0.1 ns, so it stays at 0.66.
Both revisions were laid out again from synthesis. Overflow is counted after the repair at
global routing.

.. list-table::
   :header-rows: 1

   * - revision
     - overflow before
     - overflow after
     - flow WNS before (ns)
     - flow WNS after (ns)
     - router DRC, antennas
   * - base
     - 624
     - 174
     - 0.399
     - 0.569
     - 0, 0
   * - final
     - 494
     - 246
     - 0.565
     - 0.817
     - 0, 0

A later trial on the final revision put soft placement blockages 30 um deep into the spine at
the spine's end of every macro channel, where the final revision's overflow gathers. Overflow
rose from 246 to 284 tracks and the slack at global routing fell to 0.452 ns, so it was dropped.
The tightest gcell, (496.8, 993.6) to (524.4, 1021.2) um, straddles the edge of ``los_0`` at
its lower corner, where the macro covers part of the gcell, so the cells beside it are not what
fills it.

Second round
------------

The committed flow of commit e201b9b, run again from synthesis, gave the same 174 (base) and 246
(final) tracks (runs ``gr-base-3`` and ``gr-final-3``). Counted by position in the router's report:

* Of the final revision's 246 tracks, 195 were on vertical edges, and 154 of the 246 lay in the
  gcell columns that hold a met4 strap, about half of all columns. Every met1 rail meets each strap
  in a stack of vias whose pads, 1.6 um wide, take met2 and met3 tracks, and such columns had a
  vertical capacity of 10 to 15 tracks against 14 to 18 in the others. Static IR drop at sign-off
  was 0.07% of the supply with the straps at 27.14 um per net.
* About 50 tracks in each column of macros lay where the channel buses leave a channel and turn
  along the spine's edge: below ``los_0`` and ``ring_1`` (whose channels carry a port 0 data field
  of the macro above and a port 1 data field of the macro below, about 106 nets in 58 um) and
  below ``ring_3``. The gcell column at each spine edge was mostly macro, since the spine's rows
  started at the macro edge.
* The SRAM input buffers, put beside their pins at placement, stood at the spine's edge after
  the clock tree in one trial (278 of them): repair after the tree had placed the die again, and
  the long wire to the SRAM pin came back.

Trials, each from synthesis with the committed flow plus the change, at 4 or 5 threads (runs
``gr-t9`` to ``gr-t18``). In these trials the ADC pins moved with their channel; the commit keeps
them where they were frozen. Overflow is counted after the repair at global routing, and slack is
at global routing on its estimates.

.. list-table::
   :header-rows: 1

   * - trial
     - change, on top of the row above unless noted
     - base
     - final
     - WNS base / final (ns)
   * - t9
     - met4 straps at 54.28 um per net
     -
     - 117
     - \- / 0.478
   * - t10
     - placer route target 80% of the tracks
     - 27
     - 84
     - 0.477 / 0.346
   * - t11
     - channels below ``los_0`` and ``ring_1`` 13.8 um taller
     - 12
     - 18
     - 0.626 / 0.444
   * - t12
     - SRAM input buffers fixed once placed
     - 6
     - 7
     - 0.090 / 0.511
   * - t13
     - columns stepped out to the gcell grid
     - 33
     - 19
     - 0.313 / 0.768
   * - t14
     - met4 straps at 108.56 um per net
     - 10
     - 10
     - 0.310 / 0.328
   * - t15
     - strap offset 40.71 um, no strap at the spine's edges
     - 10
     - 7
     - 0.462 / 0.566
   * - t16
     - placer route target 75%
     - 7
     - 1
     - 0.479 / 0.265
   * - t17
     - t15 with placement density 0.62
     - 7
     - 16
     - 0.182 / 0.148
   * - t18
     - t15 with 200 congestion rounds in the router
     - 10
     - 7
     - not read

From t12 on, every overflowing edge is one track over. The step out of the columns (t13) cleared
the west channel mouths but the total rose, with more single tracks inside the spine; it was kept
for the mouths, and the trials after it start from it, so its own effect on the total is not
separated from the spine's variation between placements. A lower density (t17) and more router
rounds (t18) were not taken. Commit 54971b5 takes t16, with the pins kept.

Built from a clean clone of commit 54971b5 at the committed eight threads (run ``release-3``),
global routing ends with 8 tracks over the reserve in the base revision (13 before the repair)
and 4 in the final (4 before), each a single track on one gcell edge. Detailed routing of both
ends with no violation and no antenna fault.

Three more trials on that commit aimed at the last tracks, and none was taken:

.. list-table::
   :header-rows: 1

   * - trial
     - change on commit 54971b5
     - base
     - final
   * - t19
     - channel below ``ring_1`` 20.7 um taller in place of 13.8
     - 10
     - 8
   * - t20
     - east column one more gcell out, a 10.58 um gap beside the spine
     - 4
     - 6
   * - t21
     - global route of ``release-3``'s clock-tree databases with no timing priority for any net
     - 15
     - 5
   * - t22
     - the 517 SRAM wrapper read registers started at their channel mouths before legalization
     - 16
     - 32

In t20 the edge at the mouth of ``ring_1``'s channel stayed one track over. In t22 the registers
packed at the east edge added to the crowding there (21 of the final revision's 32 tracks).

Still open
----------

Global routing of ``release-3`` still ends with 8 (base) and 4 (final) tracks over the routing
reserve, so the target of a global route without overflow is not met, although every edge has
free tracks and detailed routing is clean. The listed edges:

* base: five horizontal edges among the channel units in the upper middle of the spine (x 800 to
  970 um, y 1,587 to 1,801 um), two vertical edges at the spine's east edge beside the bottom of
  ``ring_3`` (y 89.7 um) and one at the mouth of ``ring_1``'s channel (y 1,035 um);
* final: two vertical edges at the mouth of ``ring_1``'s channel and two inside the spine at
  y 207 um.

The edge at ``ring_1``'s mouth is in every trial. There the read data of ``ring_2`` and
``ring_3`` run north along the spine's east edge to their wrapper registers, which global
placement puts beside ``ring_1`` near the phase-delta unit (``ring_3.p0_rdata[28]`` at y
1,093 um, 600 um above its macro), and meet the wires leaving ``ring_1``'s own channel. The plan
puts the wrapper registers at their macro's mouth; started there (t22) they crowded the edge
further, so the next step would be a placement of the phase-delta unit's ring logic itself, which
has not been tried.

The pictures ``doc/congestion_base.png`` and ``doc/congestion_final.png`` (``make REV=base
congestion-picture``, from ``scripts/congestion_picture.py``, on ``release-3``'s layouts) mark each
gcell edge that the router's congestion report lists after the repair, darker for two and three
tracks over. The report's counts now equal the router's totals, 8 and 4 tracks.
