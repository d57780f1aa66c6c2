Release run at 16 channels
==========================

The release procedure of release 1.0 was run on commit a963218 (``NUM_CHANNELS`` = 16), in a
fresh clone with no build folder and the locked testbench and limits beside it (run
``release-16ch``). Release 1.1 was not made, because the sign-off command's mutant check fails
under ``--release``, which admits no open item.

::

   git clone <repository> tdcp && cd tdcp
   SIGNOFF_FLAGS="--release" make signoff

The record in ``runs/signoff.csv`` came from the ``--record`` runs ``signoff-16ch-base`` and
``signoff-16ch-final`` on the layouts of commit caa0f19, whose flow and netlists this commit
shares, so no record run was needed first.

Own steps
---------

``make signoff`` laid out both revisions from the RTL side by side (09:35 to 09:40, 8 threads
each) and passed the own steps, 18 of 18: solve bound at 20 and 24 channels, layouts, outline,
clocks, scan shift, four-state resets, views and model check of each revision, identical pins,
the abstract check and the pin table (09:40 to 09:59). Every figure of the clock report equals
that of runs ``clock-16ch-base`` and ``clock-16ch-final``, and the regenerated pin table and
model-check tables differ from the committed ones only in their commit stamp, so they were
committed again from this run.

.. list-table:: Solve bound of the testbench (cycles from the epoch strobe to the last aided-rate write)
   :header-rows: 1

   * - channels
     - base, workload
     - base, integrity
     - final, workload
     - final, integrity
   * - 20
     - 443
     - 443
     - 554
     - 795
   * - 24
     - 479
     - 479
     - 606
     - 847

Sign-off
--------

The whole sign-off command then ran with ``--release`` on each revision in turn (base 09:59 to
10:36, final 10:36 to 11:13). In each, 29 checks passed, the lock check and the record check
(16 of 16 figures within 2% of the record) among them, and only the mutant check failed:

::

   SIGNOFF FAIL tdcp-base (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL tdcp-final (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

The control draw passed (19 of 20). The six survivors of the main draw and the one of the control
draw are those of runs ``signoff-16ch-base`` and ``signoff-16ch-final``, listed in
``signoff/pending`` with their reasons. A pending row does not count under ``--release``.

.. list-table:: Main figures of the release run
   :header-rows: 1

   * - figure
     - base
     - final
   * - setup slack, worst over modes and corners
     - +0.405 ns
     - +0.322 ns
   * - hold slack, worst over modes and corners
     - +0.132 ns
     - +0.135 ns
   * - workload power
     - 278.5 mW
     - 290.8 mW
   * - synthesized cells
     - 108,849
     - 111,676
   * - cell area of the routed layout
     - 1.411 mm2
     - 1.469 mm2
   * - solve cycles, testbench
     - 407
     - 502
   * - mutants, main draw (bar 26 of 30)
     - 24
     - 24

The bench's nine runs took 46 s together, over the 40 s for which the command warns that gate
simulation and mutants grow slow.

Not done
--------

No ``--record`` run was made, and no release was tagged. CI was not run on this commit; its last
run passed on bc02f83 (run ``ci-11``), and the commits since change documents only.
