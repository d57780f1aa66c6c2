Accuracy of the solve
=====================

Four used channels, one of them at weight 2, gave solutions up to 494 times the accuracy bound
away from the exact weighted least-squares solution, bit for bit as the solver chapter's
arithmetic. The smallest pivot was 1/618 of the largest diagonal entry of ``A``, and the
specification promised 2^-10 m/s and 2^-12 cycles down to 1/4096. The solve carries a 36-bit mantissa and loses about
``cond(A) 2^-35`` of the largest unknown, and the condition of ``A`` (1.87e7 here) is not bounded
by the pivots when one small weight sits among four or five channels.

The model's accuracy run did not show it. It drew only 20-channel epochs, each velocity axis up
to 5,000 m/s, and it did not fail on a miss. It now also runs the four-channel geometry and random
geometries with small weights, and exits with an error on any accepted solution over the bound.
On the old program (run ``solver-accuracy-before``) it failed::

    example: 400 epochs, ... accepted 400, ... 400 accepted over the bound (400 within the ratio), worst error 493.736 of the bound
    small: 4000 epochs, 3696 with the pivot ratio within 4096; accepted 3999, ... 120 accepted over the bound (0 within the ratio), worst error 4339.851 of the bound

Fix
---

A wider mantissa needs 7 more bits for the worst miss within the pivot ratio and 13 for the worst
beyond it, and would still leave the error unbounded, so the solve engine instead refuses (code 3)
a solution whose first-order rounding bound ``(12 * 2^-35)^2 (A^-1)_kk tr(diag(A) A^-1) sum a_jj
x_j^2`` exceeds the accuracy of any unknown. The bound is formed from ``L``, the four reciprocals
and the solution, on the existing lanes. The factor 12 is twice the worst ratio of error to
estimate, 6.0, that a scratch script measured on 91,773 random geometries of the small-weight kind
before the test was built (run ``solver-accuracy-calibration``). The model's run now prints that
ratio, and it saw 5.4 at most.

The new unit bench epoch with the four-channel geometry fails on the old engine and ROM with
10 checks in each revision (code 0 and solution events where code 3 is expected). The bench's
saturation epoch had to change, because the test refuses lines of sight shortened 2048 times; six
orthogonal lines of sight at 600,000 m/s still saturate the fixed-point results and pass the test.
A copy of the engine without that saturation fails 3 checks in each revision, where the old epoch,
which saturated three velocities, failed 9.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
     - run
   * - program length, working registers
     - 209 cycles, 13
     - 235 cycles, 14
     - ``solver-accuracy-schedule``
   * - four-channel geometry, 9,600 epochs
     - 400 of 400 over the bound (4,000 run)
     - 9,600 refused
     - ``solver-accuracy``
   * - small weights, 96,000 geometries: accepted, over the bound
     - 95,945, 3,041 (20 within 4096)
     - 88,050, 0
     - ``solver-accuracy``
   * - small weights: refused by the test within 4096
     - 0 of 88,223
     - 817 of 88,223
     - ``solver-accuracy``
   * - 20 channels, 96,000 epochs: refused, worst error of the bound
     - 0.063 (4,000 run)
     - 0, 0.115
     - ``solver-accuracy``
   * - unit bench, worst ``SOLVE_CYCLES`` at 16 channels
     - 408, 740
     - 434, 792
     - ``solver-accuracy-unit``
   * - solve bound at 20 channels, base and final with exclusion
     - 443, 795
     - 469, 847
     - ``solver-accuracy-solve-bound``
   * - solve bound at 24 channels
     - 479, 847
     - 505, 899
     - ``solver-accuracy-solve-bound``
   * - synthesized solver, base and final
     - 349,698 and 385,874 um2
     - 353,365 and 391,025 um2
     - ``solver-accuracy-units``

The testbench's bit-exact reference follows the test. On 3,000 epochs of the random kind, 264 of
them refused, it agreed with the model in every code and solution word, and the old reference
differed in 263.

The testbench on the RTL passed all nine runs in each revision (run ``solver-accuracy-bench``), so
the test refused none of its epochs. The sign-off
command's lock check failed in both, on ``tb/tdcp_tb_pkg.sv``, whose locked copy now has another
``LOOP_GAINS_RESET`` than this tree. That file was not changed here.

Not run: the layouts, so the placed utilization with the test is not known, and the netlist
simulation, coverage and mutants of the testbench.
