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

Still open
----------

The rest of the overflow, 174 and 246 tracks, is still above zero. In the final revision most of
it has moved to the vertical layers of the spine and to the spine's west edge beside the LOS
buffers, where the solver's line-of-sight reads and aid buses meet the macros' pins. Detailed
routing of both revisions is clean.

The pictures ``doc/congestion_base.png`` and ``doc/congestion_final.png`` (``make REV=base
congestion-picture``, from ``scripts/congestion_picture.py``) mark each gcell edge that the
router's congestion report lists after the repair, darker for two and three tracks over. The
report lists 159 edges with 169 tracks (base) and 221 edges with 234 tracks (final), a few less
than the router's totals. In the base revision the edges gather in the upper middle of the spine.
In the final revision they gather at the spine's ends of the channels below ``los_0``, ``ring_1``
and ``ring_3``, where the SRAM data wires leave the channels, and around the solver's register
table.
