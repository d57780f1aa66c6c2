Solver area recovery
====================

At release 1.0 the solver took 50,826 synthesized cells in the base revision, more than half of
them in four multiplier lanes and seventeen carry-save sums, each lane and sum fully pipelined
and used at most once every four cycles. Twenty channels in the same outline need the solver and
the loop engine together to shed about half of their area. The design is described in the
solver's unit document (sections Normal-equation sums, Pipelines and Area).

Change
------

* Two lanes instead of four. Lane W (36 x 36) serves the solve engine, the aid scaling, the
  residual square and the drift term, lane N (36 x 18) every product by a weight, a
  line-of-sight component or ``n - N``. The 14 products of a channel take a 7-cycle slot, the 7
  of the replay a 4-cycle slot. ``w h_i y`` is formed as ``(w h_i) y`` on lane W, so lane N
  keeps its 36-bit operand.
* The 19 sums are plain registers (931 bits), changed in place by one adder per lane, lower
  part and upper part in consecutive cycles. The convert operation reads them through the same
  multiplexers, which replaces the engine's own 21-entry source table.
* The four aid filters share one adder and are updated one after another, each in time for the
  scale step that reads it.
* The product registers hold 126 bits instead of 288, the tag fields are kept only as deep as
  they are read, and the weight ring exists only in the final revision, whose replay needs it,
  with four entries instead of eight, as has the y ring of the excluded channel.
* The unit bench fails when two slots drive one lane or one sum adder in the same cycle, or when
  the solve engine converts a sum while an adder still writes one.

Results
-------

Hierarchical synthesis (``make units``) of release 1.0 (run ``solver-area-0``, commit c6adb53)
and of this design (run ``solver-area-1``), counted with a script in the build folder from the
netlist's modules and the slow corner's cell areas, without the SRAM wrappers:

.. list-table:: Solver after synthesis
   :header-rows: 1

   * - revision
     - cells
     - area (um2)
     - flops
   * - base, release 1.0
     - 50,826
     - 532,228
     - 9,427
   * - base
     - 35,312
     - 370,356
     - 6,769
   * - final, release 1.0
     - 53,374
     - 570,516
     - 10,270
   * - final
     - 38,575
     - 407,309
     - 7,546

Synthesis met ``clk_core`` in both revisions. The base revision's log gave ``the clock of 9.26
ns is met with 0.14 ns to spare`` with the latest path in the loop engine, and the final
revision's ``met with 0.17 ns to spare`` with the latest path into the aid unit's first
reduction stage, which this change leaves alone. The whole design synthesized to 90,852 cells
(base) and 93,652 (final), against 105,891 and 108,822. The split by part is in the unit
document.

A first build of the final revision kept 8-entry weight and y rings for the replay and gave
39,497 solver cells and 7,754 flops, with 0.06 ns to spare on the observation's first
subtraction (``stage_a_pred`` to ``y_first_q``, unchanged since release 1.0). Four entries are
enough, because an entry is written again four slots later, after its last read. The figures
above are from the design with four entries.

The results that the testbench compares exactly did not change. Both revisions pass the unit
bench (``solver-unit-1``: 1,504 and 1,472 checks) and every run of the locked testbench at 8
channels in the simulator but ``loops`` (``solver-bench-8``, see Checks). ``make solve-bound``
passes at 20 and 24 channels (``solver-solve-bound``):

::

  solve-bound: base, 20 channels, workload: 443 cycles, bound 1000: pass (23 s)
  solve-bound: base, 20 channels, integrity: 443 cycles, bound 1000: pass (19 s)
  solve-bound: base, 24 channels, workload: 479 cycles, bound 1000: pass (31 s)
  solve-bound: base, 24 channels, integrity: 479 cycles, bound 1000: pass (17 s)
  solve-bound: final, 20 channels, workload: 554 cycles, bound 1000: pass (19 s)
  solve-bound: final, 20 channels, integrity: 795 cycles, bound 1000: pass (17 s)
  solve-bound: final, 24 channels, workload: 606 cycles, bound 1000: pass (27 s)
  solve-bound: final, 24 channels, integrity: 847 cycles, bound 1000: pass (21 s)

.. list-table:: Worst solve cycles, snap to last aided rate
   :header-rows: 1

   * - channels
     - base, 1.0
     - base
     - final with exclusion, 1.0
     - final with exclusion
   * - 8
     - 312
     - 335
     - 612
     - 639
   * - 20
     - 384
     - 443
     - 732
     - 795
   * - 24
     - 408
     - 479
     - 772
     - 847

The sign-off command's design, bench, coverage and mutants groups (``make bench``, runs
``solver-bench-base`` and ``solver-bench-final``) passed in both revisions. Its lock group
printed ``there is no ../shared/lock, so nothing was compared``, so the lock was not checked
here, and ``tb/`` has no change on this branch.

.. list-table:: Coverage and mutants against release 1.0
   :header-rows: 1

   * - figure
     - base, 1.0
     - base
     - final, 1.0
     - final
   * - mutants caught
     - 27 of 30
     - 27 of 30
     - 27 of 30
     - 27 of 30
   * - control mutants caught
     - 20 of 20
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - lines covered (%)
     - 95.5
     - 95.8
     - 97.7
     - 97.8
   * - branches covered (%)
     - 92.0
     - 92.3
     - 95.4
     - 95.7
   * - ``bench_max_solve_cycles``
     - 312
     - 335
     - 612
     - 639

The three survivors of both revisions were known at release 1.0: the normalizer node of the
engine's adder (``solver_norm.sv:31``) and the read capture of ``los_0`` and ``ring_1``. No new
survivor lies in the solver. One mutant of each revision was judged equivalent: in the base
revision a residual-pass operand select that the base revision never reaches, in the final
revision a load enable of the residual sum register whose value is read only in its own slot.

Checks
------

The unit bench was seen to fail on three bad designs, each a throwaway copy in the build folder:

.. list-table::
   :header-rows: 1

   * - change
     - unit bench, base revision
   * - third BeiDou ``sw`` term routed into the second sum (``SUM_SWB + 1`` at offset 8)
     - ``664 passed, 600 failed``
   * - microprogram started at offset 18 instead of 19
     - ``convert of source 0 while a sum adder is busy``, 29 schedule faults, ``614 passed, 626
       failed``
   * - accumulation slot of 6 cycles instead of 7
     - ``two slots drive one lane or adder``, 651 schedule faults, ``404 passed, 476 failed``

Each run ended on ``solver bench failed``.

The ``loops`` run of the testbench fails in the simulator with 48 errors in both revisions,
the same 48 lines on release 1.0 (commit c6adb53) as on this design. The sign-off command runs
the testbench in Verilator, where ``loops`` passes in both revisions, so the failure belongs to
the simulator and the loop bench, not to the solver.

Not done in this round: sharing the aid unit's partial-product rows, any change to the solve
engine beyond its convert read, layout, and equivalence of the new netlist.
