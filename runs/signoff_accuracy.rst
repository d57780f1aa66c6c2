Sign-off after the four mends
=============================

The reset gains, the loop engine's take rate, the solve's accuracy test and the crossing
constraints changed the RTL and the SDC of both revisions, so both were laid out again from the
RTL and signed off again.

The layouts (run ``layout-accuracy``) routed with no global-route overflow on the first attempt.
The final revision places at 58.6% of the spine, 0.8 points above the layouts before, of which
0.6 points came with the record queue and its multiplexer (run ``loop-records-layout``) and the
rest with the accuracy test's program and working register. ``--only slack,electrical`` passed on
both (run ``slack-accuracy``).

In a clean clone of commit 28ecaed with the lock beside it, ``make signoff`` rebuilt both
revisions and passed its own steps, 21 of 21, with the exceptions check and the generated scan
table among them (run ``release-accuracy-own``). It was stopped in its first sign-off step: the
main figures had moved (the solve now takes 26 cycles more per solve, and the cells changed), so
the record check would have failed against ``runs/signoff.csv``. The whole sign-off command was
then run in the same clone on each revision with ``--record``, one at a time::

    OPEN  mutants      1 of 2 items passed, 1147 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (2 others proved equivalent)
    figures: bench_solve_cycles=433 synth_cells=1.1074e+05 ... power_mw=277.78 period_ns=9.259 setup_slack_ns=0.77067 hold_slack_ns=0.12979
    SIGNOFF OPEN tdcp-base (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The final revision gave the same verdict::

    OPEN  mutants      1 of 2 items passed, 1256 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
    figures: bench_solve_cycles=528 synth_cells=1.1321e+05 ... power_mw=288.08 period_ns=9.259 setup_slack_ns=0.52473 hold_slack_ns=0.136
    SIGNOFF OPEN tdcp-final (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Both runs wrote their figures to ``runs/signoff.csv``, and the generated model-check, pin and scan
tables of the integration notes were taken from the same clone.

.. list-table::
   :header-rows: 1

   * - figure
     - base, before
     - base, after
     - final, before
     - final, after
   * - setup, hold (ns)
     - +0.405, +0.132
     - +0.771, +0.130
     - +0.322, +0.135
     - +0.525, +0.136
   * - synthesized cells
     - 108,849
     - 110,737
     - 111,676
     - 113,213
   * - static IR drop, power
     - 0.70%, 278.5 mW
     - 0.71%, 277.8 mW
     - 0.72%, 290.8 mW
     - 0.79%, 288.1 mW
   * - mutants, control
     - 24 of 30, 19 of 20
     - 23 of 30, 19 of 20
     - 24 of 30, 19 of 20
     - 23 of 30, 19 of 20

The "before" columns are those of runs ``signoff-16ch-base`` and ``signoff-16ch-final``. The new
survivor lies in the loop arbiter's grant (a constant bit inverted, so a grant of channel 10 also
masks channel 13 for one cycle), which delays one take by a cycle and changes no output of the
locked testbench. The loop engine unit bench's two-channel rounds, added for it, fail on a copy
of the RTL with that change (run ``loop-bench-pairs``). The mutant draw follows the design, so the
other survivors are those of the runs before.

Not run here: the record runs' figures were not compared with a second run, and the ``--release``
bars were not run, since the mutant check fails them.
