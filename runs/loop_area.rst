Loop engine area, first pass
============================

Release 1.0 was built at 8 channels because the solver and the loop engine take nearly three
quarters of the block. Run ``loop-area-0`` counted the loop engine of release 1.0 (commit
``c6adb53``) at 25,246 cells, 266,038 um2 and 7,226 registers in the base revision, from
``make units`` with each module kept. Two CORDICs of 16 one-iteration stages took 2,100 of the
registers, each stage holding x, y and a 20-bit angle. The divider had 16 one-bit stages. The
pipeline was 28 cycles deep, so the dump's ``loop_int``, the code integrator, the normalized
prompt and the lock state were carried through about 20 register stages, 2,617 registers in all.

Changes
-------

The pipeline is now 18 cycles from the take to the loop update. The reference manual's Loop
engine chapter gives the cycles and the argument that each change is exact.

* The CORDIC runs two iterations per cycle. It carries one direction bit per iteration and sums
  the angle table over those bits at the end, forms ``y`` before iteration ``i`` in ``23 - i``
  signed bits and holds ``x`` in 21 bits without a sign.
* The divider forms two quotient bits per cycle. The DLL forms ``E`` and ``Lt`` in the cycle of
  the comparison, and the FLL forms ``dot`` and ``cross`` in the cycle of the products.
* ``loop_int``, ``code_rate``, ``aided`` and ``fresh`` are read a second time from the dump
  registers through a second multiplexer tree in cycle 13, and word b on its own port-1 address
  in cycle 13. Word a is written in cycle 6 and word b in cycle 16, each memory at its own
  port-0 address, so ``rtl/tdcp.sv`` wires the two addresses apart.
* An assertion in ``loop_engine`` holds the condition behind the late reads: in each of the 13
  cycles after a take, the channel's ``dump_pending`` is low.

Results
-------

``make units`` at commit ``ed20a5e`` (run ``loop-area-1``), counted by part with a script that
reads the kept hierarchy and the slow Liberty's cell areas:

.. list-table:: Loop engine, cells, area (um2) and registers
   :header-rows: 1

   * - revision
     - release 1.0 (``loop-area-0``)
     - ``loop-area-1``
     - change in area
   * - base
     - 25,246, 266,038, 7,226
     - 20,579, 175,328, 3,091
     - -34%
   * - final
     - 25,000, 264,462, 7,226
     - 20,589, 174,532, 3,091
     - -34%

The two CORDICs went from 52,100 to 31,000 um2 each and the operand delays from 52,815 to
11,154 um2. The divider's cells rose from 2,900 to 3,131 while its area fell from 28,474 to
22,678 um2, because its two steps in one cycle are built as faster adders. The whole block
synthesized to 100,586 cells (base) and 104,147 (final), against 105,901 and 108,832, and
synthesis met ``clk_core`` by its layout estimate with the latest path outside the engine::

  loop-area-1 base:  [FLOW-040] 100586 cells, 21121 of them registers, area 3429514.0; the clock
                     of 9.26 ns is met with 0.20 ns to spare
  loop-area-1 final: [FLOW-040] 104147 cells, 21964 of them registers, area 3470329.4; the clock
                     of 9.26 ns is met with 0.12 ns to spare

Twelve more channels, for 20, take about 39,600 cells (3,300 each, run ``synth-size``), which
the solver and the engine, 76,368 cells together in release 1.0's base revision (run
``units-1``), would have to give up to keep the block near its 8-channel size. This pass removes
4,667 cells and 90,710 um2 from the engine, 6% of the pair's cells and 34% of the engine's area,
so it covers about an eighth of that need by cell count. The solver is outside this pass.

The engine's stages were also timed in the same synthesis without wire loads, with the 1.278 ns
of extra setup margin, and compared with release 1.0's engine in the same report (base):

.. list-table:: Slack of the tightest engine stages without wire loads (ns)
   :header-rows: 1

   * - stage
     - release 1.0
     - ``loop-area-1``
   * - CORDIC iterations (one, then two per cycle)
     - 0.72
     - 1.32
   * - FLL products (then products with dot and cross)
     - 1.17
     - 0.90
   * - divider steps (one, then two per cycle)
     - 1.36
     - 1.36
   * - filter sums (two, then three terms)
     - 1.73
     - 1.51

Verification
------------

* ``tests/unit/loop_engine``: 11,246 checks passed, 0 failed, in Verilator and in the
  simulator, with the update at 18 cycles, word a at 6 and word b at 16 after the take.
* The locked testbench through the sign-off command (``--only bench``): 14 of 14 runs passed
  in both revisions, ``bench_solve_cycles`` 312 (base) and 373 (final) as in release 1.0.
* ``make solve-bound``: every run passed with release 1.0's figures, 384 and 408 cycles (base, 20
  and 24 channels), 493 and 533 (final workload), 732 and 772 (final integrity).

The sign-off command's bench, coverage and mutant checks at commit ``ed20a5e`` (run
``loop-bench-1``, ``--only lock,design,bench,coverage,mutants`` on 4 cores) passed in both
revisions:

.. list-table::
   :header-rows: 1

   * - revision
     - lines, branches covered
     - mutants caught, control
     - release 1.0
   * - base
     - 95.5%, 92.1%
     - 26 of 30, 20 of 20
     - 95.5%, 92.0%, 27 of 30
   * - final
     - 97.7%, 95.4%
     - 26 of 30, 20 of 20
     - 97.7%, 95.4%, 27 of 30

Three survivors are release 1.0's (``solver_norm.sv:31`` and the read captures of ``los_0`` and
``ring_1``). The new one is in the CORDIC's angle table::

  survivor 3 (all): rtl/loop_cordic.sv:35: bit 4 of the value after 'sum = sum + ZW'(2 *
  TABLE[first + k]);' stuck at 1 in 'sum + ZW'(2 * TABLE[first + k])', in the logic of
  u_loop_engine.u_fll.u_cordic.z_partial

It moves ``ef`` by one unit of 2^-16 cycle for some direction patterns. The locked testbench checks
the FLL term against the range of true angles that the recorded prompts allow, widened by the
CORDIC error, so it cannot see one unit of ``ef``. The unit bench compares ``loop_int`` exactly:
with the same change made by hand in a copy of the RTL (pin A of the second addition of the first
table sum, FLL instance only), it failed at once with
``FAIL 1585: round 2 ch 6 loop_int 44b2da22 expected 44b2d9a2``.

The assertion was seen to fail on two bad inputs, copies of the unit bench outside the
repository. With ``dump_pending`` left high after every 97th cycle's take, Verilator stopped at
``Assertion failed in tb.dut.g_hold_early[1]`` and the simulator printed
``rtl/loop_engine.sv:250: [ProcAssertFail] concurrent assertion failed``. With a channel's
``dump_pending`` raised again 11 cycles after its take, Verilator stopped at
``Assertion failed in tb.dut.g_hold_late[5]`` and the simulator failed at line 254. With the
bit raised again 14 cycles after the take, in the last round, neither simulator fired the
assertion, and only the bench's own checks failed on the extra take.

Both revisions were also taken through the layout at commit ``aee2794`` (``make final`` with 4
layout threads, run ``loop-layout-1``) and through the sign-off command's slack and electrical
checks (``--only slack,electrical``). The electrical check passed in both. The slack check passed
in the base revision and failed in the final one on a removal path in shift mode, outside the
engine::

  base:  figures: period_ns=9.259 setup_slack_ns=0.50813 hold_slack_ns=0.14066
  final: fail removal/shift/ss_100C_1v60: -0.007 ns (at least 0), rst_core_n to
         u_dma_stream.dma_valid$_DFFE_PP0P_/RESET_B; 4 of 4969 endpoints miss, by 0.016 ns in all
  final: figures: period_ns=9.259 setup_slack_ns=0.18956 hold_slack_ns=-0.007

The worst setup paths lie in a channel (base, ``carr_inc`` to ``phase_lo``) and in the solver
(final, ``u_weight``), so every engine path has at least that much slack. Release 1.0 signed off
with 0.788 ns (base) and 0.576 ns (final). The removal miss is not mended here.

Not checked: the equivalence check, the gate-level runs and the other sign-off groups, which the
next whole sign-off run covers. The top-level testbench does not
repeat release 1.0's trace cycle for cycle, because each loop update reaches its channel 10 cycles
earlier. The unit table of the specification (run ``units-1``) still gives release 1.0's counts.
