Posted channel writes
=====================

At 15 channels the testbench's ``epochs`` run failed on channels 11 to 14 in both revisions, and
on release 1.0's RTL from the twelfth channel. The run reads the sample counter once, then writes
each channel's start time (the counter plus 200 samples), carrier rate, code rate and control
word over AHB. Every transfer took the four-phase handshake, about 12 ``clk_ahb`` cycles, so the
four writes of a channel took about 48 cycles, and 200 samples at 27 MHz are about 400
``clk_ahb`` cycles. From the twelfth channel the start time had passed before the channel was
enabled, so the 16-bit start compare waited for the counter to wrap and the channel gave a delta
of zero where its rate gives a phase advance.

::

   ring 3/11: delta 0x000000000000, rate gives 0x0022d0e0b3b0

Change
------

A write to a register of an existing channel has no error case once its channel number is
checked, so the AHB slave now posts it: the data phase is one cycle with OKAY, and the address
and data go into a two-entry queue with Gray-coded pointers, read on ``clk_core`` by the register
file's access engine ahead of any request. Every other access still takes the handshake, which
the slave starts only once the queue is empty, so accesses keep their order and a read returns
the result of every write before it. LOS writes are not posted, because their ERROR depends on the
commit bit in the core. The Interface chapter (AHB-Lite transfers) and the Host interface
internals chapter (Posted writes) give the rules and the reset behaviour; the sign-off
configuration lists the three new crossings.

The first version reset the core-side synchronizer of the write pointer with the AHB reset's core
copy. Synthesis then timed ``rst_ahb_n`` against ``clk_core``, estimated the clock missed by
1.64 ns and stopped optimizing for it, leaving solver paths 13 ns over in its own report. With the
core reset on that synchronizer its estimate is met again (+0.09 ns base, +0.14 ns final).

Results
-------

The testbench ran on the RTL at 15 channels in both revisions through the simulator, nine runs
each. ``epochs`` now passes, and so do the other runs but ``loops``, which fails under this
simulator with 90 errors on the unchanged RTL too (commit 1b45ecc) and passes under the sign-off
command's own simulation. At 20 and 24 channels ``epochs`` still fails, on the epoch after the
LOS writes (solution code 6 where 2 is expected, LOS front buffer not yet committed), not on the
arming; those 80 and 96 LOS writes take the handshake. Section Epochs run at 20 and 24 channels
gives the cause. The testbench runs at the built count.

.. list-table:: Cost, synthesis and placement (run place-posted)
   :header-rows: 1

   * - figure
     - base, before
     - base, after
     - final, before
     - final, after
   * - synthesized cells
     - 110,270
     - 109,901
     - 112,022
     - 112,602
   * - registers
     - 24,616
     - 24,716
     - 25,393
     - 25,493
   * - placed cell area over the spine
     - 56.5%
     - 56.4%
     - 57.9%
     - 58.2%

The "before" columns are run ``layout-15ch`` (commit f3a6c4d). The queue adds 100 registers in
each revision. In the final revision the placed area rose by 5,593 um2, which takes it 0.2 points
over the 58% that set the channel count; the base revision's synthesis came out 369 cells smaller
than before, within the spread of the synthesis between runs.

The sign-off command's bench, coverage and mutant checks then ran on each revision (runs
bench-posted, ``--only lock,design,bench,coverage,mutants``). Every run of the testbench passes,
``epochs`` and ``loops`` included. Coverage is 96.1% of lines and 92.9% of branches (base) and
98.0% and 96.1% (final). Mutants are 25 of 30 in both revisions, one under the bar of 26, and 19 of
20 in control logic. Four survivors are those of run bench-8ch. The fifth is new and sits in the
posted-write path: the AHB slave's synchronized ``ready`` stuck at 1 in ``core_open`` lets a
transfer start while the core side is not ready. The core side gates every access by its own
``ready``, so the transfer only waits there instead, and the testbench counts no wait cycles.
The host interface unit bench catches it: with the mutant applied by hand, the first write after
a core reset is posted in every phase of the reset sweep, and the bench fails (159 failures). The
miss stands in ``signoff/pending``.

The explanation above is wrong about the effect. A later run of the same bench on the mutant (run
host-if-mutant-ready) read back every register written: a channel write posted between the AHB
side's reopening, four ``clk_ahb`` edges after ``rst_core_n`` rises, and the core's ``ready`` after
its 16-cycle hold-off is answered OKAY and then emptied from the queue without being performed, so
the mutant loses writes. The pending row and the README say so.

Reset race
----------

A review of the posted writes (design review, R39 to R43) found that ``rst_ahb_n`` cleared the
write pointer at once, and that where the cleared pointer reached the core through its
synchronizer one edge before the core side's reset synchronizer did, the core performed an old
entry once more. A reset-skew part of the host interface unit bench, which delays ``rst_ahb_n``
into that synchronizer by 0 to 5 ns at five phases and three pointer values, showed it in 51 of 90
cases. The correction keeps the write pointer over ``rst_ahb_n`` and has the read pointer follow the
synchronized write pointer while ``ready`` is low. With it the unit bench passes (15,940 checks, and
0 of 90 reset-skew cases failing, in both revisions).

Its first layouts (runs ``layout-r39-base`` and ``layout-r39-final``) placed at 56.6% and 58.3% and
routed without router violations, but global routing ended one track over in each, at met4 strap
columns over the solver engine's registers, which neither the layer repair nor net pulling
cleared. Global placement now keeps the cells beside each met4 strap at a lower density, and
setup repair aims 0.2 ns above zero after global routing and in the ECO (run record Global-route
overflow, sixth round); with that flow the correction is in the block.

Epochs run at 20 and 24 channels
--------------------------------

The ``epochs`` run was simulated at 16, 20 and 24 channels in both revisions with the
simulator, on copies of the RTL whose package set ``NUM_CHANNELS`` as the solve-bound script does,
with a probe module as a second top that prints the epoch marks, the LOS writes and
``los_commit`` by hierarchical reference (run ``epochs-20ch``, commit a963218). Both revisions
gave the same cycles and the same errors. Each run took 5 to 7 s.

Within one 4,500-cycle mark period the run does four things in series: it waits 1,000 cycles
after the mark (its solve bound), reads ``STATUS`` and 12 result registers, reads 5 ring words of
every channel, and only then writes the 4N LOS words and the commit. Register reads and LOS
writes took 9 ``clk_ahb`` cycles (18 ``clk_core``) each and ring reads 11 (22), within the
handshake time that the Interface chapter gives. The first LOS write therefore comes
1,242 + 110N cycles after the mark, and the commit 1,242 + 182N cycles after it. The commit must
come before the mark's strobe for the buffers to swap at it, since a commit in the strobe's own
cycle waits for the next epoch (Interface chapter, section Where requests meet), so the run
passes up to 17 channels.

.. list-table:: Epochs run, LOS writes against the mark period (clk_core cycles)
   :header-rows: 1

   * - channels
     - LOS writes
     - first write after the mark
     - commit after the mark
     - margin to the next mark
     - result
   * - 16
     - 64
     - 3,002
     - 4,154
     - +346
     - pass
   * - 20
     - 80
     - 3,442
     - 4,882
     - -382
     - 4 failures
   * - 24
     - 96
     - 3,882
     - 5,610
     - -1,110
     - 12 failures

At 20 channels the commit came 382 cycles after the mark, so the swap waited one more epoch and
the next solution had code 6:

::

   PROBE cycle 25817 mark / 25818 snap_en commit_pending 0 front_valid 0
   PROBE cycle 26199 los_commit after 80 LOS writes (last write at 26181)
   PROBE cycle 30318 snap_en commit_pending 1 front_valid 0
   BENCH ERROR epoch 3: solution code 6, expected mask 0x04 (used 0, 1125 samples)

The core refused no LOS write. It refuses one only while the commit bit is set, and the writes
stayed 18 cycles apart through the mark. The failure comes from the run's schedule, which fits
1,125-sample epochs. A host with the 1 ms epoch has about 108,000 cycles, of which 80 LOS writes
take 1,440.

At 24 channels 8 more failures come from the arming. The run writes its 96 posted arming writes
every 2 ``clk_ahb`` cycles, so every third one finds the two-entry queue full and takes the
handshake (11 cycles). Channel 20's control write then lands after its start time of 200 samples,
and the start compare waits for the counter to wrap, as described above:

::

   BENCH ERROR ring 2/20: delta 0x000000000000, rate gives 0x0068ffffce5f

The host interface unit bench holds the rate that the Interface chapter states: bursts of 30
posted writes at one every 3 and 4 ``clk_ahb`` cycles wait in no cycle.

Not run: the other eight runs of the testbench at 20 and 24 channels, and 17 and 18 channels by
simulation, for which the limit of 17 comes from the arithmetic above.

