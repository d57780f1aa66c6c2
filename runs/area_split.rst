Cells and busy cycles by function in the solver and the loop engine
===================================================================

At release 1.0 the solver and the loop engine hold 76,368 of the base revision's 105,891
synthesized cells (50,826 and 25,246 without their SRAM wrappers). This run splits both units by
function and gives, for each function, its synthesized cells, their cell area at ss_100C_1v60,
its flops and the ``clk_core`` cycles of an epoch at 20 channels in which it is busy. Both figures
come from commands that can be run again on a reworked solver or loop engine, so that the rework
can be compared with these figures.

Run ``area-split-1`` was made on commit 230b5b3, whose RTL and testbench are those of release 1.0
(073f619).

Grouping the cells
------------------

``make function-cells`` builds both revisions' units netlists (the synthesis of ``make units``,
which keeps every module as a group of cells and optimizes across their borders) and runs
``scripts/function_cells.py`` on them. The script flattens the netlist into cells and nets, and
reads each cell's area, its output pins and whether it is a flop from the slow Liberty of
sky130_fd_sc_hd. Only standard cells are counted, so the SRAM macros are left out. Its rules are
kept in one table at the top of the script:

* A cell inside an instance that a rule names (``u_solver/g_lane[0].u_mul``,
  ``u_loop_engine/u_fll/u_cordic`` and so on) belongs to that rule's function. The deepest
  named instance above the cell wins, so the FLL's CORDIC is split from the rest of the FLL.
* In the levels that no instance rule covers (the solver's own level, the solve engine's own
  level and the loop engine's own level), each flop goes by its register name. For example,
  ``product_q`` bits 0 to 71 go to lane 0, ``tags`` to the tag pipeline, ``regs`` to the
  engine's register file.
* Every other cell of those levels goes with the function of the nearest flop or ruled cell
  along its output cone, where distance is counted in cells passed. That placed 11,255 of the
  solver's cells in the base revision and 12,741 in the final one, and 1,235 and 1,226 of the
  loop engine's. A cell whose nearest loads belong to two functions at the same depth is left
  unattributed.

The script stops with the names when a unit's instance (``u_solver``, ``u_loop_engine``) is
missing, when an instance or an own-level register matches no rule, when one matches two
rules, or when no cell of a unit matched a function. A function whose rules match nothing is
printed as absent, as the residual pipeline is in the base revision. A reworked unit therefore
needs its new or renamed submodules and registers added to the table before the script runs.

The unattributed share is 624 cells in the base revision's solver and 633 in the final one (1.2% of
its cells, 0.7% of its area), and 90 and 84 in the loop engine (0.4% of its cells and 0.2% of its
area). In the final revision, 169 of the solver's 633 are the saturation of the solution words
(``vel_fix``, ``drift_fix``), which feed both the aid filters and the operands of lane 0. A further
61 lie between the aid dot product and lane 0, and 60 between lanes 0 and 1. In the loop engine, 79
of the 84 reach the lock detector and the discriminators at the same depth. No cell reached only
other units or the block's ports, and none drove nothing.

Because the cone decides, some rows hold logic that their name does not suggest:

* Lane 0 holds the solver's lane operand multiplexer, which chooses between the solve engine,
  the aid scaling, the residual pass and the delta stream (1,105 cells by cone in the base
  revision, 1,134 in the final). Lanes 1 to 3 take 35 to 107 cells by cone.
* The register file holds its 912 flops and their write multiplexers (3,715 cells by cone). Its
  read multiplexers go with the registers that they reach first: the adder's input registers,
  the product exponent register, and the float-to-fixed step's registers.
* The program ROM and the residual pass's carry-save rows are optimized into their parents'
  levels, so they are counted by cone with ``word_q`` and the residual registers.
* The loop filters' row is the loop engine's own level, whose gains and adds (1,215 cells)
  were placed by cone.

Optimization across borders moves some cells between neighbouring functions from one revision to
the other. The multiplier lanes differ by up to 83 cells and the floating-point adder by 169
between the revisions, although their RTL is the same.

Counting busy cycles
--------------------

``make busy`` runs the testbench's workload and integrity runs of both revisions at 20 channels,
from a copy of ``tdcp_pkg`` with ``NUM_CHANNELS`` set to 20, as ``make solve-bound`` does, in four
states. The file list adds ``tests/busy/probe.sv``, a module bound into ``tdcp`` that reads the
design's signals by their hierarchical names. The testbench is not changed, and every run must
end with ``BENCH PASS``. An epoch runs from one ``snap_en`` to the next, and it is accepted when
the solver streams its deltas (state ``S_ACC``). The solver's counts stop at ``solve_done``. The
loop engine's counts run over the whole epoch, so only epochs that the next strobe closes are
counted. ``scripts/busy_table.py`` prints, for every function and run, the most busy cycles in
any accepted epoch and the mean over the run's accepted epochs. The tables below give the most.

.. list-table:: What the probe counts as busy in the solver
   :header-rows: 1

   * - function
     - a cycle in which
   * - multiplier lanes
     - the lane multiplexer gives the lane an operand pair: a multiply of the solve engine or an
       aid-scaling step (lane 0 only), or a valid tag at an offset that feeds the lane
   * - floating-point adder
     - the engine's program word holds an add
   * - engine register file
     - the program word reads it, or a result is written
   * - engine product normalization
     - a product is written back (``mul_valid_q[3]``)
   * - engine conversions
     - the program word holds an integer-to-float or a float-to-fixed step
   * - microprogram and fetch
     - the engine is busy
   * - normal-equation sums
     - any of the 17 accumulators adds a part
   * - observation and weighted-row registers
     - a valid tag stands at offset 1, 2, 5, 6 or 7
   * - LOS stage registers
     - a delta is taken or the next channel's LOS words are captured
   * - tag pipeline
     - any of the 24 tags is valid
   * - residual pipeline
     - any tag is valid during the residual pass
   * - sequencer
     - the solver's state is not idle
   * - LOS buffer control
     - a LOS buffer is read or the host writes
   * - aid filters
     - the filters start or add their high halves
   * - aid scaling
     - the state is ``S_SCALE``
   * - aid dot product
     - a channel is in the aid tag pipeline (``aid_tag_q``)
   * - aid sequence and bus
     - a channel is issued or is on one of the two bus stages
   * - records and status
     - the state is ``S_RECORD``
   * - SRAM wrappers
     - a port of ``los_0``, ``los_1`` or ``sol_fifo`` is enabled

In the loop engine, the valid bits of the take, tag and update delay lines give each dump's
place, in cycles after the arbiter takes it (cycle 0) up to the update bus (cycle 28). A
function is busy in a cycle in which some dump is within its span: the arbiter at cycle 0, the
dump multiplexer from 0 to 2, the PLL from 2 to 21, the DLL from 2 to 23, the FLL and the other
discriminator logic from 2 to 24, the lock detector from 2 to 6, the filters from 21 to 26, the
filter operand delay lines from 2 to 25 and the other delay lines from 1 to 28. The CORDICs and
the divider have no valid bit of their own, so they are counted over their discriminator's span,
which is a few cycles longer than their own pipelines. The prompt writer is busy when a dump
reaches it, and the SRAM wrappers when a port of ``loopst_a``, ``loopst_b`` or ``prompt_fifo``
is enabled.

Results
-------

The workload run's epochs are 108,000 cycles long (1 ms). Its 5 accepted epochs gave solver figures
and 4 of them gave loop engine figures. The integrity run's epochs are 27,000 to 27,233 cycles long
(13 accepted epochs, 12 closed), and its worst final-revision epoch excludes a channel and solves
again. The base revision's integrity run gave the same most busy cycles as its workload run in every
row but the loop engine's SRAM wrappers (40 against 80, because it writes no prompt records), so it
is left out of the tables. Area is the synthesized cell area in um2. Busy cycles are the most in any
accepted epoch at 20 channels, out of 108,000 in a 1 ms epoch.

.. list-table:: Solver (run ``area-split-1``, units netlists at 8 channels, busy cycles at 20)
   :header-rows: 1

   * - function
     - cells, base
     - cells, final
     - area, base
     - area, final
     - flops, base
     - flops, final
     - busy, base workload
     - busy, final workload
     - busy, final integrity
   * - multiplier lane 0
     - 5,972
     - 6,032
     - 59,393
     - 60,364
     - 843
     - 843
     - 156
     - 196
     - 258
   * - multiplier lane 1
     - 4,572
     - 4,655
     - 49,385
     - 49,882
     - 843
     - 843
     - 80
     - 120
     - 124
   * - multiplier lane 2
     - 4,729
     - 4,661
     - 50,397
     - 50,146
     - 843
     - 843
     - 60
     - 100
     - 103
   * - multiplier lane 3 (18-bit Booth operand)
     - 2,413
     - 2,338
     - 26,905
     - 26,786
     - 518
     - 518
     - 60
     - 80
     - 83
   * - floating-point adder
     - 3,171
     - 3,002
     - 26,174
     - 25,776
     - 361
     - 361
     - 41
     - 41
     - 82
   * - engine register file
     - 4,627
     - 4,610
     - 50,971
     - 51,019
     - 912
     - 912
     - 140
     - 140
     - 280
   * - engine product normalization
     - 524
     - 503
     - 4,631
     - 4,433
     - 76
     - 76
     - 58
     - 58
     - 116
   * - engine conversions and fixed results
     - 2,683
     - 2,667
     - 27,325
     - 27,282
     - 456
     - 456
     - 27
     - 27
     - 54
   * - microprogram and fetch
     - 541
     - 574
     - 4,064
     - 4,213
     - 65
     - 65
     - 212
     - 212
     - 424
   * - normal-equation sums
     - 9,032
     - 8,969
     - 95,453
     - 95,020
     - 1,941
     - 1,941
     - 86
     - 86
     - 94
   * - observation and weighted-row registers
     - 780
     - 786
     - 12,343
     - 12,706
     - 321
     - 321
     - 62
     - 124
     - 129
   * - LOS stage registers
     - 614
     - 612
     - 13,978
     - 13,970
     - 416
     - 416
     - 40
     - 80
     - 82
   * - tag pipeline
     - 163
     - 257
     - 3,921
     - 5,781
     - 155
     - 224
     - 100
     - 200
     - 224
   * - residual pipeline
     - absent
     - 2,193
     - absent
     - 32,915
     - absent
     - 773
     - absent
     - 100
     - 100
   * - sequencer and epoch parameters
     - 469
     - 539
     - 5,122
     - 5,559
     - 121
     - 122
     - 392
     - 501
     - 740
   * - LOS buffer control and host writes
     - 109
     - 112
     - 2,048
     - 2,073
     - 63
     - 63
     - 80
     - 120
     - 122
   * - aid filters
     - 1,659
     - 1,713
     - 15,049
     - 15,350
     - 161
     - 161
     - 2
     - 2
     - 2
   * - aid scaling
     - 484
     - 476
     - 12,492
     - 12,447
     - 398
     - 398
     - 18
     - 18
     - 18
   * - aid dot product
     - 6,545
     - 6,866
     - 55,190
     - 56,928
     - 521
     - 521
     - 44
     - 44
     - 44
   * - aid sequence and bus
     - 108
     - 107
     - 1,948
     - 1,936
     - 86
     - 86
     - 47
     - 47
     - 47
   * - records and status
     - 1,007
     - 1,069
     - 11,885
     - 12,301
     - 327
     - 327
     - 10
     - 10
     - 10
   * - SRAM wrappers (los_0, los_1, sol_fifo)
     - 198
     - 198
     - 5,126
     - 5,120
     - 165
     - 165
     - 88
     - 128
     - 130
   * - not attributed (reaches two functions at the same depth)
     - 624
     - 633
     - 3,552
     - 3,631
     - 0
     - 0
     -
     -
     -
   * - total
     - 51,024
     - 53,572
     - 537,354
     - 575,636
     - 9,592
     - 10,435
     -
     -
     -
   * - of which placed by output cone
     - 11,255
     - 12,741
     -
     -
     -
     -
     -
     -
     -

.. list-table:: Loop engine (run ``area-split-1``, units netlists at 8 channels, busy cycles at 20)
   :header-rows: 1

   * - function
     - cells, base
     - cells, final
     - area, base
     - area, final
     - flops, base
     - flops, final
     - busy, base workload
     - busy, final workload
     - busy, final integrity
   * - arbiter
     - 89
     - 88
     - 922
     - 910
     - 23
     - 23
     - 20
     - 20
     - 20
   * - dump multiplexer
     - 1,530
     - 1,531
     - 20,671
     - 20,680
     - 563
     - 563
     - 60
     - 60
     - 60
   * - PLL CORDIC
     - 5,855
     - 5,819
     - 52,107
     - 52,031
     - 1,046
     - 1,046
     - 400
     - 400
     - 400
   * - FLL CORDIC
     - 5,853
     - 5,871
     - 52,447
     - 52,346
     - 1,054
     - 1,054
     - 460
     - 460
     - 460
   * - DLL divider
     - 2,900
     - 2,891
     - 28,474
     - 28,487
     - 766
     - 766
     - 440
     - 440
     - 440
   * - other discriminator logic
     - 3,992
     - 3,802
     - 34,452
     - 33,132
     - 558
     - 558
     - 460
     - 460
     - 460
   * - lock detector
     - 315
     - 308
     - 3,148
     - 3,114
     - 83
     - 83
     - 100
     - 100
     - 100
   * - loop filters
     - 1,584
     - 1,577
     - 15,310
     - 15,328
     - 369
     - 369
     - 120
     - 120
     - 120
   * - filter operand delay lines
     - 2,127
     - 2,127
     - 42,223
     - 42,220
     - 2,095
     - 2,095
     - 480
     - 480
     - 480
   * - tag, prompt and update delay lines
     - 523
     - 523
     - 10,594
     - 10,599
     - 522
     - 522
     - 560
     - 560
     - 560
   * - prompt writer
     - 388
     - 379
     - 5,130
     - 5,122
     - 147
     - 147
     - 20
     - 20
     - 20
   * - SRAM wrappers (loopst_a, loopst_b, prompt_fifo)
     - 98
     - 99
     - 2,887
     - 2,890
     - 97
     - 97
     - 80
     - 80
     - 40
   * - not attributed (reaches two functions at the same depth)
     - 90
     - 84
     - 561
     - 492
     - 0
     - 0
     -
     -
     -
   * - total
     - 25,344
     - 25,099
     - 268,924
     - 267,353
     - 7,323
     - 7,323
     -
     -
     -
   * - of which placed by output cone
     - 1,235
     - 1,226
     -
     -
     -
     -
     -
     -
     -

At 20 channels the loop engine takes a dump in 20 cycles of an epoch, one for each channel and
code period. A dump holds each part for one cycle a stage, so its busiest parts, the delay
lines, hold dumps in 560 of 108,000 cycles, and the two CORDICs, 11,708 cells in the base
revision, in 400 and 460. In the integrity run's shorter epochs the loop engine's means are a
quarter of the most.

The solver is busy for at most 392 cycles of an epoch in the base revision and 740 in the final
one, with an exclusion and a second solve (the sequencer's row). These lie 8 cycles above the
solve cycles of run ``solve-bound`` (384 and 732), which count from the strobe to the last aided
rate, while the sequencer counts from the epoch start to the end of the record. The four
multiplier lanes, 17,686 cells in both revisions, are busy for 60 to 156 cycles in the base
revision and 83 to 258 in the final one. The normal-equation sums (9,032 cells) add in 86 to 94
cycles, the aid dot product (6,545 cells) is busy for 44 and the aid filters (1,659 cells) for 2.

``make function-cells`` printed, for the solver's first rows and totals:

::

  function                                  base cells    area um2   flops   final cells    area um2   flops
  multiplier lane 0                              5,972      59,393     843         6,032      60,364     843
  multiplier lane 1                              4,572      49,385     843         4,655      49,882     843
  reaches two functions at the same depth          624       3,552       0           633       3,631       0
  total                                         51,024     537,354   9,592        53,572     575,636  10,435
  of which placed by output cone                11,255                            12,741

and ``make busy`` printed, for the epochs and the first rows:

::

                                          base-workload   base-integrity   final-workload  final-integrity
  accepted epochs (solver, loop engine)            5, 4           13, 12             5, 4           13, 12
  epoch length, cycles                          108,000    27,000-27,233          108,000    27,000-27,233
  solver
    multiplier lane 0                         156 (141)        156 (147)        196 (173)        258 (168)

The unit totals equal those of run ``units-1``: 51,024 and 53,572 cells for the solver, 25,344
and 25,099 for the loop engine.

Bad inputs
----------

Each check was run once on a bad input and failed with exit status 1:

* ``function_cells.py`` on the base netlist with ``u_aid`` renamed ``u_aid_rows`` printed
  ``function_cells: instances that no rule covers: u_solver/u_aid_rows``.
* On the base netlist with the ``tags`` registers renamed ``tagz``, it printed
  ``function_cells: registers of u_solver that no rule names: tagz``.
* On the base netlist with ``u_solver`` renamed, it printed ``function_cells:
  build/bad/no_solver.v: no instance u_solver, so the solver cannot be split``, and on the first
  5 MB of the netlist ``function_cells: no module tdcp in build/bad/truncated.v``.
* ``busy_table.py`` on the probe's lines from the testbench's ``regs`` run, which solves no
  epoch, printed ``busy_table: base-regs: no accepted epoch (0 for the solver, 0 for the loop
  engine)``.
* On the workload log without its probe lines it printed ``busy_table: x: build/bad/noprobe.log
  holds no probe lines``, on the same log with the aid filters' line set to 0 ``busy_table: x:
  busy in no cycle: aid filters``, and on a missing log the file error.

A probe line that names a signal which the design no longer has stops the simulator at
elaboration, which was seen on a small bound module with a misspelt name.

Not checked
-----------

* The probe's conditions were written from the RTL's multiplexers and enables. They were checked
  against other figures only where one exists: 20 dumps an epoch at 20 channels, and the
  sequencer's count against the solve cycles of run ``solve-bound``.
* The CORDICs and the divider are counted over their discriminators' spans, not over their own
  pipelines.
* 24 channels were not run, and the netlist was not simulated.
* Area and cells are those of synthesis at 8 channels. Scan, the clock tree and repair buffers,
  which the layout adds, are not split by function.
* A reworked unit needs its rows in the script's table and its lines in the probe written again,
  since both name submodules, registers and internal signals.
* The sign-off command's lock group, run on this checkout, judged nothing. The testbench files
  were not changed.

Running it again
----------------

``make function-cells`` (about 20 s once both units netlists exist, and about 30 s for each
synthesis on three threads with ``SYNTH_THREADS=3``) prints the cell table, and ``make busy``
(102 s on three threads with ``CHECK_THREADS=3``) prints the busy table and fails if any run
fails or if the probe finds nothing to count. ``BUSY_CHANNELS`` sets another channel count.
``function_cells.py --cones`` also lists the cells placed by output cone, by level and function.

After the first area round
--------------------------

The first area round reworked the solver (two multiplier lanes, sums held in place behind one
adder per lane, one adder for the four aid filters, 4-entry replay rings) and the loop engine
(18 cycles from the take to the update, two CORDIC iterations and two quotient bits a cycle, a
second dump multiplexer read late), as the run records Solver area recovery and Loop engine area,
first pass describe. The probe still named the four lanes, the seventeen accumulators, the tag
array and the 28-cycle delay lines, so ``make busy`` stopped at elaboration in every run:

::

  tests/busy/probe.sv:74: error: tags is not declared in the scope that the path reaches
  tests/busy/probe.sv:103: error: g_filter is not declared in the scope that the path reaches
  tests/busy/probe.sv:138: error: u_take_valid is not declared in the scope that the path reaches

The probe was written again with one condition for each solver and loop engine row of
``scripts/function_cells.py``, under the same function names, so that the busy table and the
cell table of ``make function-cells`` line up. ``busy_table.py`` now takes its rows from that
script and fails when a log lacks one of them or holds a function that the script does not list.
Run ``area-split-2`` was made on commit 6286198 with the new probe and table script. The RTL and
the testbench are those of that commit, and the flow is otherwise as described above.

.. list-table:: What the probe counts as busy in the solver after the first round
   :header-rows: 1

   * - function
     - a cycle in which
   * - multiplier lane W
     - the solve engine issues a multiply, the scale state issues (steps 1 to 5 and 7 to 12), or
       a tag stands at an offset that feeds the lane: 0, 1 or 11 in the replay, 7 to 13 in the
       accumulation and the exclusion
   * - multiplier lane N
     - a tag stands at 0 to 2 or 19 in the replay, or at 0 to 3 or 11 to 13 in the accumulation
       and the exclusion
   * - floating-point adder, product normalization, conversions, microprogram, register file
     - as in run ``area-split-1``
   * - normal-equation sums
     - either sum adder adds a lower or an upper part (``low_en_q``, ``high_en_q``)
   * - observation and weighted-row registers
     - a tag stands at offset 1, 2, 5, 6 or 7, or at 8 outside the replay
   * - LOS stage registers
     - a channel is taken, its prefetched LOS words are captured, or stage b is loaded (offset 6
       outside the replay)
   * - tag pipeline
     - any tag is valid
   * - residual pipeline
     - any tag is valid in the replay or its flush
   * - sequencer
     - the state is not idle
   * - LOS buffer control and host writes
     - a registered LOS read enable or a host write
   * - aid filters
     - the filter starts in the finish state, or one of the four upper halves is added
   * - aid scaling, aid dot product, aid sequence and bus
     - as in run ``area-split-1``
   * - records and status
     - the state is finish (status written) or record
   * - SRAM wrappers
     - a port of ``los_0``, ``los_1`` or ``sol_fifo`` is enabled

In the loop engine, the valid bits of the take and of the delay lines ``u_valid_6``,
``u_valid_13``, ``u_valid_16`` and ``u_update_valid`` give each dump's cycle after the take, from
0 to 18. A function is busy when some dump is in a cycle of its span, taken from the pipeline
table of the loop engine chapter:

.. list-table:: Spans in the loop engine, in cycles after the take
   :header-rows: 1

   * - function
     - span
   * - arbiter
     - -1 (a grant)
   * - dump multiplexers
     - 0 and 1 (``u_dump_mux``), 13 and 14 (``u_late_mux``)
   * - PLL CORDIC
     - 3 to 11
   * - FLL CORDIC
     - 5 to 13
   * - DLL divider
     - 5 to 12
   * - other discriminator logic
     - 2 to 13 (folds, FLL products, DLL magnitudes, the sign of ``ed``)
   * - lock detector
     - 2 to 5
   * - loop filters
     - 14 and 15
   * - operand delay lines
     - 4 to 16 (normalized prompt, ``ep``, ``locked``)
   * - tag, prompt and update delay lines
     - 1 to 18
   * - prompt writer
     - 6, and 7 when a record is written
   * - SRAM wrappers
     - a port of ``loopst_a``, ``loopst_b`` or ``prompt_fifo`` is enabled

Unlike run ``area-split-1``, the CORDICs and the divider are counted over their own stages, and
the dump multiplexers over their register stages only. Registers that load at every slot
boundary whether or not a channel is in the slot (stage b, and the residual pipeline's registers
during the accumulation) are counted only when they hold a channel's work.

Results after the first round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make busy`` passed in both revisions in 50 s on four threads. Every run ended with
``BENCH PASS``, no busy condition was unknown in any cycle, and the epochs were those of run
``area-split-1``:

::

                                                       base-workload   base-integrity   final-workload  final-integrity
  accepted epochs (solver, loop engine)                         5, 4           13, 12             5, 4           13, 12
  epoch length, cycles                                       108,000    27,000-27,233          108,000    27,000-27,233
  solver
    multiplier lane W (36 x 36)                            209 (195)        209 (202)        269 (243)        334 (230)
  loop engine
    arbiter                                                  20 (20)           20 (5)          20 (20)           20 (5)
    PLL CORDIC                                             180 (180)         180 (45)        180 (180)         180 (45)

.. list-table:: Busy cycles by function at 20 channels, most in any accepted epoch (run ``area-split-2``)
   :header-rows: 1

   * - function
     - base, workload
     - base, integrity
     - final, workload
     - final, integrity
   * - multiplier lane W (36 x 36)
     - 209
     - 209
     - 269
     - 334
   * - multiplier lane N (18-bit Booth operand)
     - 140
     - 140
     - 220
     - 227
   * - floating-point adder
     - 41
     - 41
     - 41
     - 82
   * - engine register file
     - 140
     - 140
     - 140
     - 280
   * - engine product normalization
     - 58
     - 58
     - 58
     - 116
   * - engine conversions and fixed results
     - 27
     - 27
     - 27
     - 54
   * - microprogram and fetch
     - 212
     - 212
     - 212
     - 424
   * - normal-equation sums
     - 146
     - 146
     - 146
     - 159
   * - observation and weighted-row registers
     - 101
     - 101
     - 163
     - 169
   * - LOS stage registers
     - 41
     - 41
     - 81
     - 84
   * - tag pipeline
     - 153
     - 153
     - 261
     - 287
   * - residual pipeline
     - absent
     - absent
     - 102
     - 102
   * - sequencer and epoch parameters
     - 451
     - 451
     - 562
     - 803
   * - LOS buffer control and host writes
     - 80
     - 80
     - 120
     - 122
   * - aid filters
     - 5
     - 5
     - 5
     - 5
   * - aid scaling
     - 18
     - 18
     - 18
     - 18
   * - aid dot product
     - 44
     - 44
     - 44
     - 44
   * - aid sequence and bus
     - 47
     - 47
     - 47
     - 47
   * - records and status
     - 11
     - 11
     - 11
     - 11
   * - SRAM wrappers (los_0, los_1, sol_fifo)
     - 88
     - 88
     - 128
     - 130
   * - arbiter
     - 20
     - 20
     - 20
     - 20
   * - dump multiplexers
     - 80
     - 80
     - 80
     - 80
   * - PLL CORDIC
     - 180
     - 180
     - 180
     - 180
   * - FLL CORDIC
     - 180
     - 180
     - 180
     - 180
   * - DLL divider
     - 160
     - 160
     - 160
     - 160
   * - other discriminator logic
     - 240
     - 240
     - 240
     - 240
   * - lock detector
     - 80
     - 80
     - 80
     - 80
   * - loop filters
     - 40
     - 40
     - 40
     - 40
   * - operand delay lines
     - 260
     - 260
     - 260
     - 260
   * - tag, prompt and update delay lines
     - 360
     - 360
     - 360
     - 360
   * - prompt writer
     - 40
     - 20
     - 40
     - 20
   * - SRAM wrappers (loopst_a, loopst_b, prompt_fifo)
     - 120
     - 80
     - 120
     - 80

The first twenty rows are the solver's and the last twelve the loop engine's. No row is 0 and
none fills its epoch. The busiest, the final revision's sequencer with an exclusion, takes 803
of 27,000 cycles.

The loop engine takes 20 dumps an epoch, one for each channel, and every row is 20 times its
span: 9 cycles for each CORDIC, 8 for the divider, 18 for the tag and update delay lines. In the
workload runs, whose means equal the most, no two dumps were in one span in any epoch. The
prompt writer and the SRAM wrappers take one and two cycles more a dump in the workload runs,
which write prompt records. In the integrity run's quarter-length epochs the means are a quarter
of the most.

In the accumulation both lanes take a product in every cycle, seven to a lane in each 7-cycle
slot, which gives 140 cycles for the stream. Lane W adds the solve engine's 58 multiplies and the
11 of the aid scaling (209). The final revision's replay adds three products a channel to lane W
and four to lane N (60 and 80), and the exclusion adds one slot to each lane and a second solve
to lane W. The sum adders work in 146 cycles, from offset 6 of the first channel to offset 20 of
the last. In the base revision the tag pipeline runs for 153 cycles (19 slots of 7 and the 20
offsets of the last channel), and in the final revision the residual pipeline runs for 102 (19
slots of 4 and 26 offsets). The sequencer lies 8 cycles above the ``SOLVE_CYCLES`` of
run ``solver-solve-bound`` at 20 channels (443, 554 and 795), as in run ``area-split-1``. The
solve engine's rows equal those of release 1.0, since its RTL did not change. The aid filters
are busy for 5 cycles, the start in the finish state and the four upper halves.

.. list-table:: Busiest epoch of the final revision, release 1.0 (``area-split-1``) and now
   :header-rows: 1

   * - function
     - release 1.0
     - after the first round
   * - multiplier lanes
     - 258, 124, 103 and 83 (four lanes)
     - 334 and 227 (two lanes)
   * - normal-equation sums
     - 94
     - 159
   * - sequencer
     - 740
     - 803
   * - PLL and FLL CORDIC
     - 400 and 460
     - 180 and 180
   * - DLL divider
     - 440
     - 160
   * - operand delay lines
     - 480
     - 260
   * - tag, prompt and update delay lines
     - 560
     - 360

Release 1.0 counted the CORDICs and the divider over their discriminators' spans and the sums
while any of the 17 accumulators held a part, so those rows compare the work, not the
definitions. The sequencer is longer because the stream now takes 7 cycles a channel instead of
4.

Bad inputs after the first round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each check was run once on a bad input and failed:

* The probe with ``high_step_q`` of the aid filter misspelt ``high_steps_q`` stopped the simulator
  at elaboration in every run (``tests/busy/probe.sv:107: error: high_steps_q is not declared in
  the scope that the path reaches``), ``run.sh`` printed ``the testbench failed (exit 1, no
  verdict)`` for each, the table printed ``busy_table: base-workload:
  build/busy/base-20/workload.log holds no probe lines``, and ``make busy`` failed.
* The probe with the aid scaling's condition joined to ``stage_a_weight[0]``, which holds no
  value until the first take, printed ``BUSY unknown condition: solver 0000x000000000000000
  loop engine 000000000000`` as an error, and the simulator exited with 1 although the
  testbench passed. The table then printed ``busy_table: x: a busy condition was unknown in
  240572 cycles``.
* ``busy_table.py`` on the final workload log without its aid filters line printed
  ``busy_table: x: no probe line for solver: aid filters``, and with the aid scaling's most
  figure removed ``busy_table: x: unparsed probe line: BUSY solver | aid scaling | | 14``.

All exited with status 1 (``make busy`` with 2).

Not checked after the first round
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The conditions were written from the RTL. They were checked against the schedules of the
  solver and loop engine chapters and against ``SOLVE_CYCLES``, not against a second count.
* ``make function-cells`` was not run again, so this run has no cell column. The cells by function
  after the first round are those of run ``units-3``, at 15 channels.
* Only 20 channels were run. ``NUM_CHANNELS`` is 15 in the package, and 24 channels were not run.
  The netlists were not simulated.
