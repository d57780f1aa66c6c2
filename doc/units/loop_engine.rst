Loop engine
===========

The loop engine closes the carrier and code loops of every channel. It takes one dump per cycle
from the channels, runs the PLL, FLL and DLL discriminators, the lock detector and the loop
filters, writes the channel's new state word, and broadcasts the loop update. When prompt
records are enabled it also writes a two-word record per dump into the prompt FIFO. The engine
is a single pipeline without stalls, 28 cycles from the take to the loop update.

.. list-table:: Modules
   :header-rows: 1

   * - module
     - function
   * - ``loop_engine``
     - pipeline control, operand delays, loop filters, state write, update bus
   * - ``loop_arbiter``
     - round-robin choice among the pending channels
   * - ``loop_pll``
     - Costas fold of the prompt and its CORDIC
   * - ``loop_fll``
     - 12-bit normalization, dot and cross products, fold and CORDIC
   * - ``loop_dll``
     - early and late magnitudes and the normalized discriminator
   * - ``loop_cordic``
     - pipelined atan2 in vectoring mode
   * - ``loop_divider``
     - pipelined restoring divider
   * - ``loop_lock``
     - lock test and lock count
   * - ``loop_prompt_writer``
     - prompt records, FIFO write pointer, ``DUMPS`` and ``PROMPT_DROPS``
   * - ``loop_delay``
     - register delay line

Pipeline
--------

Cycle 0 is the cycle in which ``dump_take`` is high. The arbiter chooses the channel in cycle -1
from ``dump_pending`` and registers the choice, so ``dump_take``, ``dump_take_ch``, the
multiplexer select and the read of both state words on port 1 all come from one register in
cycle 0. The dump leaves ``chan_mux`` and the state words leave the SRAM wrappers in registers
in cycle 2, where the datapath starts.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - -1
     - round-robin choice, registered as the take
   * - 0
     - ``dump_take``, multiplexer select, state word read
   * - 2
     - fresh select of the state word, PLL fold, 12-bit normalization of the prompt, absolute
       values of the early, late and prompt sums
   * - 3
     - PLL CORDIC leading one, FLL products, DLL maximum and minimum, lock sum and dominance
   * - 4
     - PLL CORDIC scaling, FLL dot and cross, DLL magnitudes ``E`` and ``Lt``, lock amplitude
       test
   * - 5
     - PLL CORDIC step 0, FLL fold, ``|E - Lt|`` and ``E + Lt``, lock count
   * - 6
     - prompt record decision, ``DUMPS`` count, FLL CORDIC leading one, DLL divider step for
       quotient bit 15
   * - 7, 8
     - record header and second word on port 0 of ``prompt_fifo``
   * - 9
     - ``prompt_wptr`` covers the new record
   * - 21
     - ``ep`` registered, PLL integral term formed
   * - 22
     - ``loop_int + g(ep, pll_ki_shift)``, DLL quotient registered
   * - 23
     - ``ed`` registered, DLL integral term formed
   * - 24
     - ``ef`` registered, FLL term formed, ``code_int'`` and the DLL proportional term formed
   * - 25
     - ``loop_int'``, ``loop_prop`` and ``code_rate`` formed
   * - 26
     - results registered, both state words written on port 0
   * - 27
     - first bus register stage
   * - 28
     - ``lup_valid`` and the update fields, from the second bus register stage

The operands that the filters need late (the dump's ``loop_int``, the code integrator, the
normalized prompt and the lock state) are carried in delay lines beside the discriminators. A
new dump can enter in every cycle. The next dump of the same channel arrives a code period
later, so the state word read never meets a pending write for the same channel and no
forwarding is needed.

Arbiter
~~~~~~~

The request vector is ``dump_pending`` with the channel of the current take masked, because its
pending bit clears only in the next cycle. The arbiter grants the lowest requesting channel
above the last granted one, and the lowest requesting channel overall when there is none above
it.

While prompt records are enabled, the cycle after each take is left without a take, because
port 0 of ``prompt_fifo`` takes one word per cycle and each record has two. The engine then
serves one dump every second cycle, 40 cycles for 20 channels at once. The enable is sampled at
the choice and travels with the dump, so a record is formed only for dumps taken while the
enable was set.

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
   * - CORDIC ``x``, ``y``
     - 22 bits signed
   * - CORDIC ``z``
     - 20 bits signed, 2^-20 cycle
   * - filter terms and results
     - 32 bits, two's complement, sums wrap modulo 2^32

CORDIC
~~~~~~

``loop_cordic`` computes ``atan2(y, x)`` for ``x >= 0`` in 18 cycles. The PLL instance takes a
20-bit ``x`` and the FLL instance a 24-bit ``x``, each with a ``y`` one bit wider and signed.

1. When ``x`` and ``y`` are both 0 the result is 0.
2. ``m = x | (y >= 0 ? y : ~y)``, and ``p`` is the position of the highest one of ``m`` (0 when
   ``m`` is 0). Both components are multiplied by 2^(18 - p), where a right shift rounds toward
   minus infinity. The larger component then has its highest one at bit 18.
3. There is no pre-rotation. The discriminators fold the vector into the right half-plane
   (``x`` is ``|ip|`` or ``|dot|``), so it lies within 90 degrees of the x axis, inside the
   99.9 degrees that the iterations can reach.
4. ``z`` starts at 8, half a unit of the result.
5. Iterations ``i = 0`` to 15, one per cycle, with ``d = +1`` when ``y >= 0`` and ``d = -1``
   otherwise:
   ``x' = x + d (y >>> i)``, ``y' = y - d (x >>> i)``, ``z' = z + d A(i)``.
   Shifts are arithmetic.
6. The result is ``z >>> 4``, so it is rounded to the nearest 2^-16 cycle, halves upward.

The gain of the iterations is not removed because only the angle is used.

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

Against the exact angle the largest error is 1.02 units of 2^-16 cycle, over 200,000 random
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
``ef`` is 0. The fold into the right half-plane uses ``sgn(0) = +1`` as in the PLL.

DLL
~~~

``E`` and ``Lt`` follow the specification, with ``min/2`` truncated. The numerator
``N = |E - Lt|`` and the denominator ``D = E + Lt`` enter ``loop_divider``, which gives
``q = floor(N * 2^15 / D)`` in 16 cycles. The first step sets quotient bit 15 when ``N >= D``,
and each later step doubles the remainder and subtracts ``D`` when it fits. A denominator of 0
is replaced by 1 (the numerator is then 0 too), so ``q`` is 0. ``ed`` is ``-q`` when
``E < Lt`` and ``q`` otherwise, which is the quotient rounded toward zero.

Lock detector
~~~~~~~~~~~~~

The test and the count follow the specification. After the count update, ``locked`` clears when
the count is 0, sets when the count is at or above the lock threshold, and holds otherwise. A
threshold of 0 therefore makes ``locked`` equal to a nonzero count.

Loop filters
------------

``g(e, s)`` sign-extends ``e * 256`` to 32 bits and shifts it right arithmetically by ``s``, so
it rounds toward minus infinity. The sums are formed in this order, each in its own cycle, and
wrap modulo 2^32 without saturation:

* ``loop_int' = (loop_int + g(ep, pll_ki_shift)) + g(ef, fll_kf_shift)``
* ``loop_prop = g(ep, pll_kp_shift)``
* ``code_int' = code_int + g(ed, dll_ki_shift)``
* ``code_rate = code_int' + g(ed, dll_kp_shift)``

``lup_int_we`` is set when the dump was taken from an unaided channel. ``loop_int'`` is formed
in either case, and the channel drops it when the bit is clear.

The ``cfg`` fields are read in the cycle in which each is used. Gains changed while dumps are in
flight can reach those dumps in part.

State word
----------

Both words are written on port 0 in cycle 26 at the channel's address.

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

The writer keeps its own head pointer with a wrap bit above the 9-bit address. A record fits
when ``(head - prompt_rptr) mod 1024`` is 510 or less. It then writes the header in cycle 7 at
the head and the second word in cycle 8 at the head plus 1, and the head advances by 2.
``prompt_wptr`` is the head delayed by two cycles, so the reader sees a record only after the
macro has taken its second word, and a read of that word can never meet its write.

A record that does not fit is dropped. ``PROMPT_DROPS`` then increments up to 65535 and
``events.fifo_drop`` is high for one cycle (cycle 7). The other event bits are 0.

``DUMPS`` counts every dump in cycle 6 and wraps. The record header carries bits [7:0] of
``DUMPS`` after this dump is counted, so the first dump after reset carries 1, and ``locked``
after this dump's update.

Default gains
-------------

The reset value of ``LOOP_GAINS`` was run in closed loop with the reference model
(``model/loop_closed_loop.py``) against a GPS L1 C/A signal with a prompt amplitude of 6000,
an initial code error of 0.25 chip and, where named, noise for 45 dB-Hz. The phase and code
figures are taken after the first 500 ms of a 3 s run.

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

Every case pulls in and stays locked without a slip. The continuous equivalents of the default
gains are these:

* PLL: noise bandwidth 16.8 Hz with damping 0.91.
* FLL: 10% of the frequency error is removed per epoch, which is less than the quarter that the
  specification states. A shift of 8 would remove 41%.
* DLL: noise bandwidth 5.5 Hz with damping 0.32. The proportional path alone gives 1.6 Hz. A DLL
  integral shift of 23 would give 2.1 Hz with damping 0.91.

Because ``g`` rounds toward minus infinity, an integrator does not move for a small positive
error. The PLL integrator ignores ``ep`` from 0 to 511 (up to 2.8 degrees), which sets the
residual phase error of the noise-free runs. The DLL integrator ignores ``ed`` from 0 to 4095
(up to 1/16 chip), which lets the code error wander within about 0.07 chip.
