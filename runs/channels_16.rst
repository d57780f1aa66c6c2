Sixteen channels
================

After the second solver round the final revision placed at 57.0% of the spine and the base at
55.3% at 15 channels (run record Fifteen channels after the first area round, section Second
solver round, taken). A sixteenth channel, with the count changed in the package and nothing
else, placed the final revision at 58.5% (run ``place-16ch-first``), half a point over the 58%
that fixed the outline.

Cause
-----

Each channel held a 32-bit read register, with reset and scan, loaded in every cycle from the
register that ``chr_addr`` selects. The host interface reads one channel at a time and registers
the result again in each group of four, so 15 of every 16 read registers hold nothing that is
used. The channels now present their registers unregistered, and each group's stage takes its
member's value in the ``DECODE`` state, the cycle in which the channel's own register used to
load. A read therefore returns the same values at the same time (the host interface's and the
channel's chapters), and every flop that synthesis keeps outside the read path is unchanged.

A lower synthesis margin was tried first as a cheaper lever and is not one. With ``clk_core``
timed 0.7 or 0.5 ns tighter in synthesis in place of 1.0 ns, the final revision at 16 channels,
still with the read registers, synthesized 0.04% more and 0.12% less area (runs
``synth-margin-16ch-0.7`` and ``synth-margin-16ch-0.5``).

.. list-table:: Final revision at 16 channels
   :header-rows: 1

   * - figure
     - with the read registers
     - without
   * - synthesized cells
     - 112,088
     - 111,686
   * - synthesized registers
     - 25,996
     - 25,484
   * - placed utilization of the spine
     - 58.5%
     - 57.8%

The base revision places at 56.1% without the read registers (run ``place-16ch-base``), and
``NUM_CHANNELS`` is 16. A seventeenth channel would add about 1.5 points.

The channel's and the host interface's unit benches checked the old one-cycle read latency and
were changed to the unregistered read. With a register put back on ``chr_data`` the channel bench
failed 59 of 227 checks and the host interface bench 1,275 reads. A review of the change (design
review, R44 to R46) found no fault in the RTL, but showed that no bench saw which cycle a read
samples, since the host interface bench's channel stand-in held its values. That bench now has a
part whose stand-in changes every register in every cycle, and a group stage loading in
``EXECUTE`` fails all of its 354 reads. The unit-bench cases of the host interface, phase-delta
unit, solver and loop engine were generated again at 16 channels. The locked testbench passes all
nine runs in both revisions at 16 (runs ``bench-16ch-base`` and ``bench-16ch-final``), with worst
epochs of 407 cycles (base) and 743 (final, with an exclusion).

Layout
------

The first layouts at 16 channels failed the flow's own checks in both revisions:

::

   FAIL base electrical: 5 lines of slew, capacitance or fanout violators
   FAIL final overflow: global routing 1 tracks over on 1 gcell edges

In the base revision two ``xor2_1`` and ``xnor2_1`` drivers of hold buffers ended 0.001 pF over
their capacitance limit after routing. The ECO repairs slew and capacitance before its hold
repair, so the hold buffers that it adds load their drivers unchecked, and routing then moves the
capacitance by a few percent. The ECO now repairs slew and capacitance once more after the hold
repair, with 10% of capacitance in hand.

In the final revision the track over lay on met2 in the corridor between the spine and ``ring_2``,
just below the SRAM's top corner (gcell edge at x = 1,497.3 to 1,504.2 um, y = 966 um,
capacity 18, usage 19):

::

   violation type: Vertical congestion
     comment: capacity:18 usage:19 congestion:1
     bbox = (1497.3000, 959.1000) - (1504.2000, 966.0000) on Layer -

The nets crossing it were ``ring_2``'s read-data buffers in the channel rows at y = 979 um, which
drive registers at the spine's edge at x = 1,473 um below the corner, and repeaters of
``ring_1``'s inputs placed beside ``ring_2``. The layer repair and net pulling tried 34 moves and
left the track. Global placement now holds the spine within 34.5 um (five gcells) of each channel
mouth between two SRAMs to the density of the strap bands, so that fewer pins compete there, and
the layer repair then cleared the 4 tracks (final) and 2 (base) that the timing repair left, in 4
and 2 moves.

.. list-table:: Layouts at 16 channels
   :header-rows: 1

   * - figure
     - first, base
     - first, final
     - mouth bands, base
     - mouth bands, final
   * - global-route overflow after the repairs
     - none
     - 1 track
     - none
     - none
   * - electrical violators, flow
     - 2
     - none
     - none
     - none
   * - setup / hold slack, flow
     - +0.380 / +0.145 ns
     - +0.695 / +0.143 ns
     - +0.456 / +0.140 ns
     - +0.130 / +0.131 ns
   * - setup / hold slack, sign-off
     -
     -
     - +0.405 / +0.132 ns
     - +0.322 / +0.135 ns
   * - utilization after routing
     - 61.2%
     - 63.0%
     - 60.6%
     - 63.1%

The final revision's flow slack fell to +0.130 ns on a channel's accumulator path into its dump
register, whose gated clock arrives 0.37 ns before the launching register's and which carries a
0.6 ns hold buffer. Sign-off reads that revision at +0.322 ns, so nothing was changed for it.

Clock tree
----------

The layouts at 16 channels put ``clk_core`` registers 3.62 to 3.87 ns after the pin at ss in the
base revision and 4.25 to 4.52 ns in the final one (clock report, runs ``clock-16ch-base`` and
``clock-16ch-final``). The base tree has 1,626 buffers in up to 11 levels and drives its registers
in clusters of mostly 20 to 40, the final tree 2,296 in up to 12 levels with clusters of mostly 10
to 17. To give both revisions the same tree, one trial fixed the sink cluster size at 24 in both
(runs ``clock-cluster-24-base`` and ``clock-cluster-24-final``). The builder's latency estimate then
moved the other way in each revision, from 3.36 to 3.95 ns in the base and from 3.90 to 3.54 ns in
the final, and the final revision's route again left two tracks at ``ring_2``'s corner. The
setting does not make the two trees alike, so it was not taken, and the latency stays as each
placement gives it.

At the tree's top the two revisions differ by one stage. The base root at the pin drives two
buffers, while the final root drives a single clkbuf_16 at (894.7, 631.0 um), which drives a
single one at (1011.1, 1245.8 um) before the first split. A second trial took that first buffer
out after the tree stage's repairs and repaired hold once more, as the flow change of the run
record Clock tree latency of clk_core did at 15 channels, on the final revision's placement of
this commit (run ``clock-16ch-t10s-final``). The registers came 0.20 ns earlier (4.05 to 4.31 ns,
mean 4.19, against 4.25 to 4.52 ns, mean 4.39), still 0.47 ns after the base revision's mean. The
final stage read +0.443 / +0.135 ns against +0.130 / +0.131 ns, but the cell area grew by
17,459 um2 and global routing left one track over at (1,500, 960 um) beside ``ring_2`` after the
layer repair, which the flow check fails. The trial was not taken.

Sign-off at 16 channels
-----------------------

Both revisions went through the whole sign-off command with ``--record`` on the layouts of commit
caa0f19 (runs ``signoff-16ch-base`` and ``signoff-16ch-final``, about 41 and 32 minutes, the first
beside the views and own checks). Every check passed but the mutants:

::

   SIGNOFF OPEN tdcp-base (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN tdcp-final (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The mutant draw is that of the second solver round, 24 of 30 caught, with one change in the
control draw: the solve engine's ``busy`` condition stuck at 1 survives, so control is 19 of 20.
That mutant steps the microprogram while the engine is idle, and every solve starts the program
afresh, so no output of the locked testbench changes. The solver unit bench's schedule check
fails on it with 306 faults (run on a copy of the RTL with the mutant written in). It is listed
in ``signoff/pending`` with the other survivors.

.. list-table:: Release 1.0 against 16 channels
   :header-rows: 1

   * - figure
     - release 1.0, base
     - release 1.0, final
     - 16 channels, base
     - 16 channels, final
   * - channels
     - 8
     - 8
     - 16
     - 16
   * - synthesized cells, solver
     - 51,024
     - 53,572
     - 33,509
     - 36,156
   * - synthesized cells, loop engine
     - 25,344
     - 25,099
     - 21,730
     - 21,797
   * - synthesized cells, channels
     - 23,915
     - 24,607
     - 44,254
     - 44,413
   * - synthesized cells, block (sign-off's count)
     - 105,891
     - 108,822
     - 108,849
     - 111,676
   * - placed utilization of the spine
     - 56.3%
     - 58.1%
     - 56.1%
     - 57.8%
   * - power at tt, workload activity
     - 294.5 mW
     - 301.2 mW
     - 278.5 mW
     - 290.8 mW
   * - static IR drop, worst rail
     - 0.921%
     - 0.757%
     - 0.699%
     - 0.721%
   * - setup / hold slack, sign-off
     - +0.788 / +0.120 ns
     - +0.576 / +0.134 ns
     - +0.405 / +0.132 ns
     - +0.322 / +0.135 ns
   * - worst epoch at the built count, cycles
     - 312
     - 612
     - 407
     - 743
   * - worst epoch at 20 channels, cycles
     - 384
     - 732
     - 443
     - 795
   * - ``clk_core`` latency at ss
     - 4.0 to 4.3 ns
     - 3.6 to 3.8 ns
     - 3.62 to 3.87 ns
     - 4.25 to 4.52 ns

The unit figures come from the synthesis that keeps modules (runs ``units-1`` and ``units-16ch``),
which now counts the channels' read multiplexers with the host interface. Coverage is 96.2% of
lines and 93.0% of branches in the base revision and 98.1% and 96.3% in the final. DRC found no
marker, LVS passed and the router left no violation in both revisions. The views, model checks,
abstract check, pin table, clock report and own checks passed on both layouts (runs
``views-16ch``, ``clock-16ch-base``, ``clock-16ch-final`` and ``checks-16ch``).

Not done
--------

Release 1.1 was not made, since the mutant check is open and a release run admits nothing open.
The ``loops`` run still fails in four-state simulation at 16 channels, on the locked testbench's
signed history index (run record The loops run in four-state simulation). The base revision's timing of the new read path was read only through the sign-off
slack check, not path by path.
