Loop engine
===========

The loop engine closes the carrier and code loops of every channel. It takes one dump per cycle
from the channels, runs the PLL, FLL and DLL discriminators, the lock detector and the loop
filters, writes the channel's new state word, and broadcasts the loop update. When prompt
records are enabled it also writes a two-word record per dump into the prompt FIFO. The engine
is a single pipeline without stalls, 18 cycles from the take to the loop update.

.. list-table:: Modules
   :header-rows: 1

   * - module
     - function
   * - ``loop_engine``
     - pipeline control, operand delays, loop filters, state writes, update bus, and the three
       instances of ``chan_mux``: ``u_dump_mux`` for the six correlator sums and ``fresh``,
       ``u_late_mux`` for ``loop_int``, ``code_rate``, ``aided`` and ``fresh``, and
       ``u_prompt_mux`` for the prompt word of a record
   * - ``loop_arbiter``
     - round-robin choice among the pending channels
   * - ``loop_pll``
     - Costas fold of the prompt and its CORDIC
   * - ``loop_fll``
     - 12-bit normalization, dot and cross products, fold and CORDIC
   * - ``loop_dll``
     - early and late magnitudes and the normalized discriminator
   * - ``loop_cordic``
     - pipelined atan2 in vectoring mode, two iterations per cycle
   * - ``loop_divider``
     - pipelined restoring divider, two quotient bits per cycle
   * - ``loop_lock``
     - lock test and lock count
   * - ``loop_prompt_writer``
     - prompt records and their queue, FIFO write pointer, ``DUMPS`` and ``PROMPT_DROPS``
   * - ``loop_delay``
     - register delay line

Pipeline
--------

Cycle 0 is the cycle in which ``dump_take`` is high. The arbiter chooses the channel in cycle -1
from ``dump_pending`` and registers the choice, so ``dump_take``, ``dump_take_ch``, the
multiplexer select and the read of state word a on port 1 all come from one register in cycle 0.
The six correlator sums and the dump's ``fresh`` bit leave ``u_dump_mux`` and word a leaves its SRAM
wrapper in registers in cycle 2, where the datapath starts. The table gives the work done in each
cycle, whose results are registered at its end.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - -1
     - round-robin choice, registered as the take
   * - 0
     - ``dump_take``, select of ``u_dump_mux``, read of word a
   * - 2
     - fresh select of word a, PLL fold, 12-bit normalization of the prompt, absolute values of
       the early, late and prompt sums
   * - 3
     - PLL CORDIC leading one and scaling, FLL dot and cross products, DLL maximum and minimum
       with ``E`` and ``Lt``, lock sum and dominance
   * - 4
     - PLL CORDIC iterations 0 and 1, FLL fold, ``|E - Lt|`` and ``E + Lt``, lock amplitude test
   * - 5
     - PLL iterations 2 and 3, FLL CORDIC leading one and scaling, DLL quotient bits 15 and 14,
       lock count
   * - 6
     - prompt record decision, ``DUMPS`` count, word a written on port 0, PLL iterations 4 and
       5, FLL iterations 0 and 1, DLL quotient bits 13 and 12
   * - 7
     - ``events.fifo_drop`` for a dropped record
   * - 10
     - PLL iterations 12 and 13 with the partial angle of directions 0 to 11
   * - 11
     - PLL iteration 14 and the angle
   * - 12
     - ``ep`` registered, FLL iterations 12 and 13 with the partial angle, DLL quotient bits 1
       and 0
   * - 13
     - FLL iteration 14 and the angle, sign of ``ed``, read of word b, select of ``u_late_mux``
   * - 14
     - ``ef`` and ``ed`` registered, the four gain terms formed
   * - 15
     - word b and the dump's ``loop_int``, ``code_rate``, ``aided`` and ``fresh`` registered,
       fresh select of word b, ``loop_int'``, ``loop_prop``, ``code_int'`` and ``code_rate``
       formed
   * - 16
     - results registered, word b written on port 0
   * - 17
     - first bus register stage
   * - 18
     - ``lup_valid`` and the update fields, from the second bus register stage

The engine is 18 cycles from the take to the loop update (28 in release 1.0). The DLL divider
takes cycles 5 to 12, two quotient bits in each, and the sign of ``ed``, registered with the
numerator in cycle 4, is carried beside it for 8 cycles. Each operand that a late stage needs is
carried only from where it is formed to where it is used, or read again where it is used:

* ``loop_int``, ``code_rate``, ``aided`` and ``fresh`` of the dump are taken a second time, through
  ``u_late_mux`` selected in cycle 13. The prompt word of a record is taken through
  ``u_prompt_mux`` when the record's turn at the FIFO's port comes (see Prompt records), so the
  dump register is read up to three times.
* Word b (the code integrator) is read on its own port-1 enable and address in cycle 13, and word
  a is written in cycle 6, as soon as the lock count is known. The two state memories therefore
  have an address of their own on each port.
* The normalized prompt is carried from cycle 3 to 6 and the lock state from 6 to 16 (``locked``
  only), ``ep`` from 12 to 15, and the channel index and valid bit to each stage that writes.

Reads late in the pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~

A channel's dump register loads, and its ``dump_pending`` bit rises, only at a code epoch of
that channel. A code epoch needs a whole code, at least 1,023 chips, and the code NCO moves at most
one chip per sample and one sample per cycle. Arming a channel restarts its chip index at 0, so
the first epoch after arming is also a whole code away. The dump register therefore holds from
the take until long after the latest read of a prompt word (cycle ``2 PROMPT_SLOTS + 5``, 21 at
16 channels), and every later read returns the values of the first.

The same spacing means that a channel is taken again only after its writes of cycles 6 and 16,
so neither state word is read while a write of the same channel is in flight, and no forwarding
is needed. ``loop_engine`` asserts the condition that both arguments rest on: in each of the 13
cycles after a take, and of the ``2 PROMPT_SLOTS + 5`` cycles after a take that carries a prompt
record, the channel's ``dump_pending`` is low. A new dump raises the bit, so the assertion fails
on a dump register that changes before the late read, and on any take of the same channel before
cycle 15. Both simulators check it in every bench that runs the engine.

Discriminators
--------------

Number formats
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - value
     - format
   * - ``ep``, ``ef``
     - 16 bits signed, 2^-16 cycle
   * - ``ed``
     - 17 bits signed, 2^-16 chip, from -32768 to 32768
   * - ``E``, ``Lt``
     - 20 bits unsigned
   * - normalized prompt
     - 12 bits signed per component
   * - ``dot``, ``cross``
     - 25 bits signed
   * - CORDIC ``x``
     - 21 bits unsigned
   * - CORDIC ``y``
     - 22 bits signed, ``23 - i`` bits before iteration ``i >= 1``
   * - CORDIC ``z``
     - 20 bits, 2^-20 cycle, modulo 2^20
   * - filter terms and results
     - 32 bits, two's complement, sums wrap modulo 2^32

CORDIC
~~~~~~

``loop_cordic`` computes ``atan2(y, x)`` for ``x >= 0`` in 9 cycles from its input register.
The PLL instance takes a 20-bit ``x`` and the FLL instance a 24-bit ``x``, each with a ``y`` one
bit wider and signed.

1. When ``x`` and ``y`` are both 0 the result is 0.
2. ``m = x | (y >= 0 ? y : ~y)``, and ``p`` is the position of the highest one of ``m`` (0 when
   ``m`` is 0). Both components are multiplied by 2^(18 - p), where a right shift rounds toward
   minus infinity. The larger component then has its highest one at bit 18.
3. There is no pre-rotation. The discriminators fold the vector into the right half-plane
   (``x`` is ``|ip|`` or ``|dot|``), so it lies within 90 degrees of the x axis, inside the
   99.9 degrees that the iterations can reach.
4. ``z`` starts at 8, half a unit of the result.
5. Iterations ``i = 0`` to 15, with ``d = +1`` when ``y >= 0`` and ``d = -1`` otherwise:
   ``x' = x + d (y >>> i)``, ``y' = y - d (x >>> i)``, ``z' = z + d A(i)``.
   Shifts are arithmetic.
6. The result is ``z >>> 4``, so it is rounded to the nearest 2^-16 cycle, halves upward.

The gain of the iterations is not removed because only the angle is used.

The first cycle finds the leading one and scales both components. Each of the next seven cycles
runs two iterations on ``x`` and ``y``, the second taking its direction from the ``y`` that the
first produced. The last cycle forms ``y`` after iteration 14 only, because iteration 15 needs
nothing but its direction, and no later value of ``x`` or ``y`` is used.

``z`` is never held per stage. Each stage carries the direction bits ``b(i)`` (1 when
``d = +1``), and the angle is their sum

``z = 8 + sum d(i) A(i) = (8 - sum A(i)) + sum b(i) 2 A(i)  (mod 2^20)``

with ``8 - sum A(i) = 757660`` modulo 2^20. Beside iterations 12 and 13 the constant and the
terms of ``b(0)`` to ``b(11)`` are added as three table sums of four bits each, and the last cycle
adds the terms of ``b(12)`` to ``b(15)``, which are below 256 together. The result is forced to 0
when both inputs were 0.

``x`` never decreases (``d (y >>> i)`` is never negative) and stays below 2^21, so it is held
in 21 bits without a sign. The vector's length after scaling is below 2^19 sqrt(2), and the
iterations multiply it by at most 1.6468 and add less than 2 per iteration in rounding, so ``x``
stays below 1,221,100.

``y`` before iteration ``i`` (``y(i)``) is formed and held in ``23 - i`` signed bits for
``i >= 1``, from 22 bits for ``y(1)`` down to 8 bits for ``y(15)``. With ``s = x(i) >> i``,
``y(i+1) = y(i) - d s`` and ``|y(i+1)| = ||y(i)| - s|``. Iteration 0 leaves
``|y(1)| <= x(1)``. If ``|y(i)| <= (x(i) >> (i - 1)) + i - 1``, then ``|y(i)| <= 2 s + i``, so
``|y(i+1)| <= s + i <= (x(i+1) >> i) + i``. With the bound on ``x`` this gives
``|y(i)| <= (1221100 >> (i - 1)) + i - 1``, which is below ``2^(22 - i)`` for every ``i`` from 1
to 15. Since the bound holds, a sum formed modulo ``2^(23 - i)`` is the full value, and the
reference model asserts the width at every iteration.

.. list-table:: ``A(i) = round(atan(2^-i) / 2 pi * 2^20)``
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - A(i)
     - 131072
     - 77376
     - 40884
     - 20753
     - 10417
     - 5213
     - 2607
     - 1304
   * - i
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - A(i)
     - 652
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5

Against the exact angle the largest error is 1.03 units of 2^-16 cycle, over 200,000 random
inputs of every magnitude per instance and every input with both components below 48. The
check is part of the reference model.

PLL
~~~

``loop_pll`` forms ``x = |ip|`` and ``y = qp`` with the sign of ``ip`` flipped in, and
``sgn(0) = +1``. A prompt with ``ip = 0`` and ``qp < 0`` gives -16384, which is the same Costas
point as +16384 and is left as it is. Near the two ends the result can pass 16384 in magnitude
by the CORDIC error.

FLL
~~~

The current prompt is normalized by the least right shift ``s`` from 0 to 8 for which both
``ip >>> s`` and ``qp >>> s`` lie in -2048 to 2047. The shift rounds toward minus infinity. The
normalized prompt is stored in the state word for the next dump. When the previous prompt is
not valid, the previous components are replaced by 0, so ``dot`` and ``cross`` are 0 and
``ef`` is 0. Each of ``dot`` and ``cross`` is formed from its two products in one cycle, as one
sum of partial products, and fits 25 signed bits exactly. The fold into the right half-plane
uses ``sgn(0) = +1`` as in the PLL.

DLL
~~~

``E`` and ``Lt`` follow the specification, with ``min/2`` truncated. The numerator ``N = |E - Lt|``
and the denominator ``D = E + Lt`` enter ``loop_divider``, which gives ``q = floor(N * 2^15 / D)``
in 8 cycles. The first step sets quotient bit 15 when ``N >= D``, and each later step doubles the
remainder and subtracts ``D`` when it fits. Each cycle runs two steps, the second on the remainder
that the first left, and the last cycle keeps no remainder. A denominator of 0 is replaced by 1 (the
numerator is then 0 too), so ``q`` is 0. ``ed`` is ``-q`` when ``E < Lt`` and ``q`` otherwise, which
is the quotient rounded toward zero.

Lock detector
~~~~~~~~~~~~~

The test and the count follow the specification. After the count update, ``locked`` clears when
the count is 0, sets when the count is at or above the lock threshold, and holds otherwise. A
threshold of 0 therefore makes ``locked`` equal to a nonzero count.

Loop filters
------------

``g(e, s)`` sign-extends ``e * 256`` to 32 bits and shifts it right arithmetically by ``s``, so
it rounds toward minus infinity. A term fits in 25 signed bits and is held in 25 bits. The sums
wrap modulo 2^32 without saturation, so the order of their terms does not change the result.
Each sum of three terms is formed in one cycle:

* ``loop_int' = (loop_int + g(ep, pll_ki_shift)) + g(ef, fll_kf_shift)``
* ``loop_prop = g(ep, pll_kp_shift)``
* ``code_int' = code_int + g(ed, dll_ki_shift)``
* ``code_rate = code_int' + g(ed, dll_kp_shift)``

``lup_int_we`` is set when the dump was taken from an unaided channel. ``loop_int'`` is formed
in either case, and the channel drops it when the bit is clear.

The ``cfg`` fields are read in the cycle in which each is used: the lock fields in cycles 4 and 5,
the integral, FLL and DLL proportional shifts in cycle 14 and ``pll_kp_shift`` in cycle 15. Gains
changed while dumps are in flight can reach those dumps in part, within a window of up to 15 cycles
after the take (25 in release 1.0).

State word
----------

Word a is written on port 0 of ``loopst_a`` in cycle 6 and word b on port 0 of ``loopst_b`` in
cycle 16, each at the channel's address.

.. list-table::
   :header-rows: 1

   * - bits
     - written value
   * - a[11:0], a[23:12]
     - the current prompt I and Q, normalized
   * - a[27:24], a[28]
     - the new lock count and ``locked``
   * - a[29]
     - 1
   * - a[31:30]
     - 0
   * - b
     - ``code_int'``

Prompt records
--------------

The writer decides on each record in cycle 6. It keeps its own head pointer with a wrap bit
above the 9-bit address, and a record fits when ``(head - prompt_rptr) mod 1024`` is 510 or
less. The head then advances by 2 at once, which reserves the record's two words, and the
record's channel, ``locked`` and count enter a queue of ``PROMPT_SLOTS`` entries. A record that
does not fit is dropped. ``PROMPT_DROPS`` then increments up to 65535 and ``events.fifo_drop``
is high for one cycle (cycle 7). The other event bits are 0.

Port 0 of ``prompt_fifo`` is the only write port and takes one word per cycle, so the records
leave the queue in the order of the takes, one in every two cycles. The record at the front
selects its channel on ``u_prompt_mux``, the header is on the port two cycles later, and the
prompt word, which leaves the multiplexer then, is on the port in the cycle after the header.
The words go to consecutive addresses from 0 upward, modulo 512. ``prompt_wptr`` advances by 2
in the cycle after the second word is on the port, so the reader sees a record only after the
macro has taken its second word, and a read of that word can never meet its write.

A record that finds the queue empty selects its channel in cycle 6 itself, so its header is
written in cycle 8, its prompt word in cycle 9, and ``prompt_wptr`` covers it in cycle 10. A
channel is taken again only after a whole code, so a burst holds at most ``NUM_CHANNELS`` takes,
and while they arrive one per cycle the port writes half of them. ``PROMPT_SLOTS`` is therefore
``(NUM_CHANNELS + 1) / 2``, 8 at 16 channels, and the writer asserts that a record reaches a
full queue only in a cycle in which one leaves. With all 16 channels taken in 16 consecutive
cycles, the last record waits 15 cycles, selects its channel in cycle 21 after its own take and
is written in cycles 23 and 24.

``DUMPS`` counts every dump in cycle 6 and wraps. The record header carries bits [7:0] of
``DUMPS`` after this dump is counted, so the first dump after reset carries 1, and ``locked``
after this dump's update.

Area
----

Run ``loop-area-1`` synthesized both revisions at eight channels with each module kept and
counted the engine's cells, area and registers by part. Run ``loop-area-0`` did the same for
release 1.0. Areas are in um2 and include no scan.

.. list-table:: Cells, area and registers by part
   :header-rows: 1

   * - part
     - base, release 1.0
     - base
     - final, release 1.0
     - final
   * - ``u_pll.u_cordic``
     - 5,855, 52,107, 1,046
     - 4,340, 31,489, 364
     - 5,819, 52,031, 1,046
     - 4,491, 32,251, 364
   * - ``u_fll.u_cordic``
     - 5,853, 52,447, 1,054
     - 4,285, 30,958, 364
     - 5,871, 52,346, 1,054
     - 4,278, 30,895, 364
   * - ``u_dll.u_divider``
     - 2,900, 28,474, 766
     - 3,131, 22,678, 366
     - 2,891, 28,487, 766
     - 3,103, 22,665, 366
   * - rest of ``u_dll``
     - 1,152, 10,849, 274
     - 1,197, 9,634, 188
     - 1,159, 10,811, 274
     - 1,194, 9,654, 188
   * - rest of ``u_fll``
     - 2,738, 22,444, 243
     - 3,094, 24,714, 147
     - 2,546, 21,183, 243
     - 2,841, 22,149, 147
   * - operand delays and update bus
     - 2,650, 52,815, 2,617
     - 554, 11,154, 552
     - 2,650, 52,817, 2,617
     - 553, 11,151, 552
   * - ``u_dump_mux`` and ``u_late_mux``
     - 1,530, 20,671, 563
     - 1,549, 20,902, 571
     - 1,531, 20,680, 563
     - 1,558, 20,970, 571
   * - gain terms, sums and selects
     - 1,694, 15,965, 369
     - 1,604, 13,753, 245
     - 1,679, 15,904, 369
     - 1,740, 14,774, 245
   * - lock, prompt writer, arbiter, PLL fold
     - 874, 10,264, 294
     - 825, 10,045, 294
     - 854, 10,200, 294
     - 831, 10,022, 294
   * - total
     - 25,246, 266,038, 7,226
     - 20,579, 175,328, 3,091
     - 25,000, 264,462, 7,226
     - 20,589, 174,532, 3,091

The engine is 18% smaller in cells, 34% in area and 57% in registers. Most of the registers went
with the CORDIC angle registers, half of the CORDIC and divider stages, and the operand delays. The
cell counts fall less than the area because the x and y additions all stay, and two of them in one
cycle are built as faster adders. The rest of ``u_fll``, where the dot and cross products now take
one cycle, grew by 356 cells in the base revision.

In the same run, timed without wire loads and with the 1.278 ns of extra setup margin that
synthesis keeps, the tightest engine stages in the base revision are the dot and cross products
(0.90 ns to spare), the CORDIC pairs (1.32 ns), the divider pairs (1.36 ns) and the three-term
filter sums (1.51 ns). The tightest engine stage of release 1.0 in the same report was a single
CORDIC iteration with 0.72 ns. Synthesis meets ``clk_core`` in both revisions by its layout
estimate, and its latest path lies outside the engine.

Every change keeps each loop update, state word and record equal to release 1.0 for the same
dump and state words:

* The CORDIC runs the same iterations. Taking two per cycle only removes the register between
  them. The angle is the same integer sum of ``+A(i)`` and ``-A(i)`` modulo 2^20, which does not
  depend on the order of its terms. ``x`` and ``y`` after iteration 15 and ``x`` after iteration
  14 were never used. ``x`` is never negative, so its sign bit was always 0, and ``y`` is formed
  only in bits that the bound under CORDIC shows it never leaves.
* The divider runs the same restoring steps in the same order, two per cycle.
* ``dot`` and ``cross`` are exact integers in both forms, and so are ``E`` and ``Lt``.
* The filter sums wrap modulo 2^32, so forming three terms at once gives the old result.
* The dump fields and word b read late equal those read at the take, as argued under Reads late
  in the pipeline, and the assertion there stops any bench that breaks the argument.
* Word a is written earlier with the same value. Its next read comes at the channel's next take.

Each loop update reaches its channel 10 cycles earlier than in release 1.0, so the NCO takes the
new rates sooner. A run of the top-level testbench therefore does not repeat release 1.0's
carrier phases, deltas and solutions cycle for cycle, while its exact checks, which compare
against references formed from the block's own values, pass as before. An update still in
flight when its channel is armed and started again clears the new ``fresh`` flag, so the next
dump of that channel uses the old state words. That was already so in release 1.0, and the
window is now 18 cycles instead of 28.

Run ``loop-records-units`` synthesized the final revision at 16 channels with each module kept,
before and after the arbiter took a dump in every cycle with prompt records enabled and the
writer gained its record queue.

.. list-table:: Cells, area (um2) and flops of the parts that changed, final revision
   :header-rows: 1

   * - part
     - before
     - after
   * - ``u_dump_mux``, ``u_late_mux`` and ``u_prompt_mux``
     - 2,886, 37,800, 945
     - 3,399, 44,336, 1,110
   * - tag, prompt and update delay lines
     - 439, 8,904, 438
     - 311, 6,329, 310
   * - ``u_prompt_writer``
     - 379, 5,042, 147
     - 547, 7,973, 220
   * - engine
     - 21,797, 191,862, 3,578
     - 22,777, 202,165, 3,688

The engine grows by 10,303 um2, of which 6,892 lie in these three parts and the rest in parts
whose RTL did not change. The block grows by 313 cells and 6,226 um2, and synthesis meets
``clk_core`` with 0.09 ns to spare by its layout estimate (0.05 ns before).

Default gains
-------------

The reset value of ``LOOP_GAINS`` was run in closed loop with the reference model
(``model/loop_closed_loop.py``, seed 7, run ``loop-gains-reset``) against a GPS L1 C/A signal
with a prompt amplitude of 6000, an initial code error of 0.25 chip and, where named, noise for
45 dB-Hz. The phase and code figures are taken after the first 500 ms of a 3 s run.

.. list-table::
   :header-rows: 1

   * - case
     - first lock (ms)
     - phase rms, max (deg)
     - half-cycle slips
     - code error, max (chip)
   * - 10 Hz offset
     - 3
     - 2.7, 3.7
     - 0
     - 0.068
   * - 40 Hz offset
     - 37
     - 0.1, 0.1
     - 0
     - 0.068
   * - 10 Hz offset, 2 m/s^2
     - 3
     - 6.1, 8.4
     - 0
     - 0.068
   * - 10 Hz offset, 45 dB-Hz
     - 3
     - 3.5, 10.1
     - 0
     - 0.074
   * - 10 Hz offset, 2 m/s^2, 45 dB-Hz
     - 3
     - 7.5, 14.8
     - 0
     - 0.073
   * - -25 Hz offset, -2 m/s^2, 45 dB-Hz
     - 189
     - 3.6, 10.8
     - 0
     - 0.073

Every case pulls in and stays locked without a slip. The continuous equivalents of these gains
are given in the specification, section Loop filters. The loop engine's unit bench runs the three
45 dB-Hz cases again at the reset value that the RTL holds
(``model/loop_closed_loop.py --check``) and fails when a case locks later, slips, or ends with a
larger phase or code error than its row of the table.

Because ``g`` rounds toward minus infinity, an integrator does not move for a small positive
error. The PLL integrator ignores ``ep`` from 0 to 511 (up to 2.8 degrees), which sets the
residual phase error of the noise-free runs. The DLL integrator ignores ``ed`` from 0 to 4095
(up to 1/16 chip), which lets the code error wander within about 0.07 chip.
