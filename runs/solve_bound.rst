Solve bound at 20 and 24 channels, and the testbench's solve checks
==================================================================

The Epoch timeline of the specification allows 1,000 ``clk_core`` cycles from ``snap_en`` to the
last aided-rate write at 20 channels, in both revisions. The layout is built at 8 channels, and
until this run only 8 had been simulated. The testbench printed ``FIGURE solve_cycles`` from the
workload run alone, whose epochs never exclude a channel, so the locked limit on
``bench_max_solve_cycles`` saw 312 (base) and 373 (final) and never the exclusion and second
solve of the final revision. The integrity run, which excludes, did not aid, so its
``SOLVE_CYCLES`` stopped at the solution write.

Run ``release-5`` also left five mutants alive (the final revision's list; the base revision
lacks the third):

.. list-table:: Survivors of ``release-5``
   :header-rows: 1

   * - place
     - change
   * - ``solver_norm.sv:31``
     - the adder's leading-sign count, ``g_level[2].g_node[6]``, upper half taken always
   * - ``solver_engine.sv:45``
     - the solve engine's ``busy`` held after the last program step (control)
   * - ``solver_fadd.sv:79``
     - bit 8 of the adder's lower sum register ``low_q`` stuck at 0 (final only)
   * - ``sram_256x32.sv:34``
     - ``los_0``: read capture armed by writes as well as reads
   * - ``sram_512x32.sv:34``
     - ``ring_1``: read capture armed by writes as well as reads

The testbench compared solutions with a real-valued least-squares model within 1/1024 m/s, so
an error of one unit in the last place of a solution word passed, and an epoch was judged after
up to 200 polls of ``STATUS`` with no time limit of its own.

Testbench changes
-----------------

* ``tb/solver_ref_pkg.sv`` repeats the solver's arithmetic bit for bit: the integer sums of the
  normal equations, the float conversion, multiply, add with three guard bits and reciprocal
  seed of the solve program in its dataflow order, the fixed-point results, the residual
  chi-square, the exclusion of the worst channel and the aid scaling. Forty random epochs of
  5 to 12 channels gave the same code, channel count, excluded channel, chi-square and fixed
  results as the model in ``model/solver.py`` before it was used.
* Every epoch in which the solver runs with a valid front table and a good sample count is
  compared exactly: solution code, channels used, excluded channel, ``CHI2``, the four solution
  words, the record's channel mask, and the ``AID_RATE`` of every aided channel. The fast
  epochs of the ``epochs`` run read only part of the ring and keep the range checks alone.
* Each accepted epoch must read idle in ``STATUS`` when the host reads it 1,000 cycles after the
  mark (``+solve_bound`` sets another bound), and its ``SOLVE_CYCLES`` must be non-zero and no
  later than that read. The read is sampled a few cycles after it starts, so this check is that
  much looser than ``SOLVE_CYCLES``, which is held to the same bound.
* Every run that forms a solution prints ``FIGURE solve_cycles`` with its worst epoch, and a
  note with the cycle of that epoch's solution write. The integrity run now aids, so its
  exclusion epoch ends at the last aided rate, and it ends with four epochs 41 to 70 samples
  longer than ``SAMPLES_EXPECTED``, solved with the sample-count correction.
* ``make solve-bound`` runs the workload and integrity runs of both revisions at 20 and 24
  channels, four states, from a copy of ``rtl/tdcp_pkg.sv`` in ``build/solve_bound/``. It fails
  a run that prints no figure, does not end with ``BENCH PASS``, or exceeds ``SOLVE_BOUND``.
  CI runs it after the bench steps.

Results
-------

Both revisions pass every run of the testbench at 8 channels and every ``make solve-bound``
run. The worst epochs:

.. list-table:: Solve cycles, snap to last aided rate
   :header-rows: 1

   * - channels
     - run
     - base
     - final, no exclusion
     - final, exclusion
   * - 8
     - ``release-5`` (workload only)
     - 312
     - 373
     - not measured
   * - 8
     - ``bench-solve``
     - 312
     - 373
     - 612
   * - 20
     - ``solve-bound``
     - 384
     - 493
     - 732
   * - 24
     - ``solve-bound``
     - 408
     - 533
     - 772

The solution is written 41 cycles before the last aided rate at 8 channels, 65 at 20 and 73 at
24 (18 cycles of aid scaling, 2 a channel and the write path). ``make solve-bound`` on commit
f9d74bf took 137 s and printed:

::

  solve-bound: base, 20 channels, workload: 384 cycles, bound 1000: pass (17 s)
  solve-bound: base, 20 channels, integrity: 384 cycles, bound 1000: pass (14 s)
  solve-bound: base, 24 channels, workload: 408 cycles, bound 1000: pass (20 s)
  solve-bound: base, 24 channels, integrity: 408 cycles, bound 1000: pass (16 s)
  solve-bound: final, 20 channels, workload: 493 cycles, bound 1000: pass (18 s)
  solve-bound: final, 20 channels, integrity: 732 cycles, bound 1000: pass (14 s)
  solve-bound: final, 24 channels, workload: 533 cycles, bound 1000: pass (21 s)
  solve-bound: final, 24 channels, integrity: 772 cycles, bound 1000: pass (16 s)

.. list-table:: Mutants and coverage, ``release-5`` against ``bench-solve``
   :header-rows: 1

   * - figure
     - base before
     - base after
     - final before
     - final after
   * - mutants caught
     - 27 of 30
     - 27 of 30
     - 26 of 30
     - 27 of 30
   * - control mutants caught
     - 19 of 20
     - 20 of 20
     - 19 of 20
     - 20 of 20
   * - lines covered (%)
     - 95.5
     - 95.5
     - 97.7
     - 97.7
   * - branches covered (%)
     - 92.0
     - 92.0
     - 95.4
     - 95.4
   * - ``bench_max_solve_cycles``
     - 312
     - 312
     - 373
     - 612

The uncovered lines are the same as in ``release-5``. ``bench-solve`` ran
``signoff run signoff/tdcp.toml -D rev=REV --only lock,design,bench,coverage,mutants -j 4`` on
commit 19244f1, one revision after the other: 960 s of wall time for the base and 914 s for the
final revision. The groups overlap within a run (bench 124 s and 125 s, coverage 172 s, mutants
959 s and 912 s). The nine runs take 63 s of simulation in each revision, against 59 s (base)
and 70 s (final) before.

Mutants
-------

The busy-hold mutant keeps the engine's step count running after the program ends. It wraps
every 512 cycles, so the program replays on whatever the accumulators hold, and a replayed
pivot check that lands just after the next start sets ``fail`` again. In the long epoch of
6,798 samples the start fell there, and the integrity run failed:

::

  BENCH ERROR epoch 12: solution code 3, expected mask 0x01 (used 8, 6798 samples)
  BENCH ERROR epoch 12: code 3, excluded 255, CHI2 0; exact solve gives 0, 255, 0
  BENCH ERROR integrity: code 3 in a long epoch

The same long epoch caught it in the final revision. The exact comparison caught bit 8 of
``low_q`` in the final revision's integrity run, where every solution word was within the old
tolerance:

::

  BENCH ERROR epoch 1: solution word 2 is 0x092f3204, exact solve 0x092f3206
  BENCH ERROR epoch 2: solution word 0 is 0xdc7c1676, exact solve 0xdc7c1668

No path was found by which the two read-capture survivors reach an output, and no test was
added for them. The testbench's SRAM model drives ``dout0`` only on a read, so a capture armed
by a write loads the word of the last read again, which ``p0_rdata`` already holds. The kit's
own model makes ``dout0`` unknown after every clock edge, but there too the extra capture comes
too late to be used. A write in the cycle after a read arms it, and it changes ``p0_rdata`` on
the same edge at which the phase-delta unit's first stage (or, in a replay, the delta buffer)
takes the read. The solver uses port 0 of a LOS buffer only while it is the front, and no write
reaches the front.

The leading-sign survivor changes the count only when the 40-bit sum of an addition is within
one or two units of zero, that is when the addition cancels all but its last bit. The sum then
keeps its value but is not normalized. No run showed a difference, and no test was written for
it.

Bad inputs
----------

A copy of ``solver_fadd.sv`` under ``build/`` with bit 8 of ``low_q`` cleared, run in the
workload run of the final revision, failed on the exact comparison where the range check had
passed:

::

  BENCH ERROR epoch 3: solution word 2 is 0xffff26b2, exact solve 0xffff26b3
  BENCH ERROR epoch 4: solution word 2 is 0xffff67ff, exact solve 0xffff6800

``make solve-bound SOLVE_BOUND=700 SOLVE_CHANNELS=20 REVS=final`` failed on the integrity run,
through the completion check, the bound on ``SOLVE_CYCLES`` and the target's own comparison,
while the workload run passed:

::

  solve-bound: final, 20 channels, workload: 493 cycles, bound 700: pass (17 s)
  BENCH ERROR epoch 1: still busy 700 cycles after the mark
  BENCH ERROR epoch 1: 732 cycles to the last aided rate, bound 700
  solve-bound: final, 20 channels, integrity: 732 cycles, bound 700: FAIL (exit 0, BENCH FAIL, 14 s)
  make: *** [verify.mk:24: solve-bound] Error 1

The simulator exits 0 on ``BENCH FAIL``, so the target reads the verdict line, as it reads the
figure.

Not checked
-----------

The 20- and 24-channel runs use the RTL with only the package changed; nothing of them was
synthesized or laid out. They were not run in the sign-off command, whose bench has no way to
set the channel count. The completion check resolves the end of an epoch to the few cycles of a
register read, and relies on ``SOLVE_CYCLES`` for the exact count.
