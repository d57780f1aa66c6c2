Solver
======

The solver takes each epoch's delta stream, forms the weighted normal equations as exact integer
sums, solves them in a small floating-point engine that runs a fixed microprogram, and writes an
aided carrier rate to every channel. In the final revision it also replays the stream, forms the
residuals and the chi-square, and can exclude one channel and solve again. The unit holds two
pipelined multipliers (lane W, 42 x 42, and lane N, 36 x 18), two sum adders that update the
normal-equation sums in place, one floating-point adder, a reciprocal seed table, the aid filter
with one adder for its four accumulators, a dot-product unit for the aided rates and the writer
side of ``sol_fifo``.

``model/solver.py`` is the bit-accurate reference. It also generates ``solver_pkg`` (float format
constants, microprogram word layout, seed table) and ``solver_program`` (the microprogram ROM) with
``python3 model/solver.py --rom``, from the issue cycles in ``model/solver_schedule.txt`` (section
Solve), and the unit bench cases with ``--vectors``.

Epoch sequence
--------------

``snap_en`` restarts the 16-bit epoch cycle counter, which reads 0 in the ``snap_en`` cycle and
saturates at 0xFFFF. When the commit bit is set in that cycle, the LOS buffers swap, the front-valid
bit sets and the commit bit clears. A ``los_commit`` pulse in the same cycle leaves the commit bit set
for the next strobe.

``ep_start`` latches the epoch number, ``n - N``, the reciprocal source ``N_r`` and the
short-epoch bit (both described under aid scaling), and the solver, aiding, integrity and record
enables, and clears every sum. The sequencer then runs these states.

.. list-table::
   :header-rows: 1

   * - state
     - work
     - next
   * - idle
     - waits for ``ep_start``
     - drain when the solver is disabled, the front buffer is not valid or the sample count failed,
       else accumulate
   * - drain
     - ``dlt_ready`` is held high and the stream is discarded
     - finish after the ``dlt_last`` beat
   * - accumulate
     - one channel per 7-cycle slot into the normal-equation sums
     - accumulate flush after the ``dlt_last`` beat
   * - accumulate flush
     - waits 19 cycles after the last slot start, so that the sums have settled when the
       microprogram first reads them
     - finish with code 2 when fewer than four channels are used, else solve
   * - solve
     - runs the microprogram (240 cycles plus 4 of start-up)
     - replay when integrity applies to the first solve, else finish
   * - replay
     - pulses ``replay_req`` once, then takes the replayed stream into the residual pipeline, one
       channel per 4-cycle slot
     - residual flush after the ``dlt_last`` beat
   * - residual flush
     - waits 25 cycles after the last slot start for the chi-square
     - finish when the test passes or five channels are used, else exclude
   * - exclude
     - fetches the worst channel's LOS words and runs it through the accumulation pipeline with
       its terms subtracted, then waits 19 cycles after its slot start
     - solve, marked as the second solve
   * - finish
     - writes the status, pulses ``events.solution`` or ``events.no_solution``, and starts the aid
       filter's update or clears the filter
     - scale when a solution was formed and aiding is enabled, else record
   * - scale
     - filters the solution and scales it for the aid unit (18 cycles)
     - aid
   * - aid, aid flush
     - one channel every second cycle, then waits for channel ``NUM_CHANNELS - 1`` to leave the bus
     - record
   * - record
     - pushes or drops the 8-word record when records are enabled
     - done
   * - done
     - pulses ``solve_done``
     - idle

Integrity applies when ``tdcp_rev_pkg::INTEGRITY`` is 1, ``cfg.integrity_en`` was set at
``ep_start`` and at least five channels are used. In the base revision the residual pipeline,
the chi-square and the worst-channel registers are not generated, and the replay, residual flush
and exclude states are never entered.

Observation and used channels
-----------------------------

The LOS words of channel k are read from the front buffer at ``{k, word}``. All arithmetic below
is on integers, with ``floor`` rounding toward minus infinity and ``sat_n`` clamping to the
signed n-bit range.

.. list-table::
   :header-rows: 1

   * - quantity
     - definition
     - unit
   * - ``y_full``
     - ``delta - pred * 2^16 - (n - N) * rate``, exact, 52 bits
     - 2^-32 cycle
   * - ``y``
     - ``sat_42(floor(y_full / 2^2))``, so the range is about +-2048 cycles
     - 2^-30 cycle
   * - used
     - ``dlt_ok`` set, weight not 0, and ``dlt_ch`` equal to the solver's own count of beats
     -

A used observation that ``sat_42`` clips fails the solve (code 3), because the sums then hold
another epoch's observation and no solution of them can be shown to meet the accuracy.

The solver pairs each beat with the LOS words of its own beat count, which starts at 0 for the
stream and for the replay. A beat whose ``dlt_ch`` differs from that count is not used, so that its
delta never meets another channel's line of sight. The mismatch shows as a channel missing from the
used mask of the status and the record. The replay takes the used mask of the first pass, and a
mismatched replay beat is left out of the chi-square.

Normal-equation sums
--------------------

Every used channel adds its terms to exact integer sums. The drift column is kept separately for
GPS (``g``) and BeiDou (``b``) channels, so that the drift coefficient enters only once, in the
float domain.

.. list-table::
   :header-rows: 1

   * - sum
     - terms
     - width
   * - ``ahh_ij`` (ij = 00, 01, 02, 11, 12, 22)
     - ``w h_i h_j``
     - 54
   * - ``swg_i``, ``swb_i``
     - ``w h_i`` of GPS and of BeiDou channels
     - 38
   * - ``wg``, ``wb``
     - ``w``
     - 22
   * - ``bh_i``
     - ``w h_i y``
     - 79
   * - ``yg``, ``yb``
     - ``w y``
     - 64

Each sum is one register of its own width, 961 bits in all, and is changed only by the adder of
the lane whose products it takes. The number of a sum is its source number in the convert
operation (section Solve).

.. list-table::
   :header-rows: 1

   * - adder
     - sums
     - lower part
     - upper part
   * - W
     - ``ahh00``, ``ahh01``, ``ahh02``, ``bh_i``, ``yg``, ``yb``
     - 40 bits
     - 39 bits
   * - N
     - ``ahh11``, ``ahh12``, ``ahh22``, ``swg_i``, ``swb_i``, ``wg``, ``wb``
     - 27 bits
     - 27 bits

An adder takes one operand per cycle with the number of its sum. It registers the operand,
inverted for a subtraction, and in the next cycle reads the lower part of the sum through its
read multiplexer, adds the operand and a carry in (1 for a subtraction) and writes the part back,
keeping the carry. In the cycle after, it does the same for the upper part with that carry.
A sum narrower than the lower part (``wg``, ``wb``) has no upper write. Every sum takes one
operand per channel, at a fixed offset of the slot, so a sum is never read while its own update
is still in the adder. The operand is the lane's product sign-extended to the adder's width, or
the weight for ``wg`` and ``wb``, and only the sum's own bits are written, so the result is the
exact sum modulo 2^width, as in the model.

While an adder is idle, its read multiplexers are addressed by the convert operation's source
field instead, and the selected sum, sign-extended, is the convert operand. ``PIVOT_FLOOR`` and
``N_r`` join the sums there as sources 19 and 20. The microprogram reads only after the last
update has left both adders (section Pipelines).

Float format
------------

A float is a 42-bit two's complement mantissa ``m`` and a 12-bit two's complement exponent ``e``
with the value ``m * 2^e``. A result is normalized so that ``m[41]`` differs from ``m[40]``. Zero is
``m = 0, e = -2048``. Exponents wrap modulo 2^12, which no realistic epoch reaches. Each operation
first forms an exact integer ``S`` with a scale ``2^s`` and then normalizes it: with ``c`` the
number of bits below the sign bit of a ``W``-bit ``S`` that equal the sign bit, the mantissa is
the top 42 bits of ``S << c`` (the dropped bits are truncated, which is a floor) and the exponent
is ``s + W - 42 - c``.

.. list-table::
   :header-rows: 1

   * - operation
     - exact integer and scale
     - latency
   * - convert an integer sum ``X`` with offset ``k``
     - ``S = X`` sign-extended to 80 bits, ``s = k``
     - 3
   * - multiply
     - ``P = m_a m_b`` (84 bits); the mantissa is ``P >> 40`` when ``P[83:81]`` are equal, ``P >> 41``
       when ``P[83:82]`` are equal, else ``P >> 42``, and the exponent ``e_a + e_b`` plus that
       shift; zero when either mantissa is 0
     - 5
   * - add, subtract
     - the operand with the smaller exponent is shifted right arithmetically by the exponent
       difference (at most 63) after both are extended by 3 guard bits, then
       ``S = a +- b`` in 46 bits with ``s = max(e_a, e_b) - 3``
     - 5
   * - reciprocal seed of a positive ``D``
     - mantissa ``T[m[39:32]] * 2^31`` with ``T[i] = round(2^19 / (513 + 2i))`` (halves round up),
       exponent ``-e - 81``
     - 1
   * - fixed-point result with shift ``k``
     - ``floor(m * 2^(e + k))``, with ``e + k`` first clamped to -63..15, saturated to 36 bits on
       either shift
     - 2

Latency is the number of cycles from issue to the first cycle in which the result can be read.

Solve
-----

The system is assembled in these units: ``g = (hx, hy, hz, 2^14 a)`` with ``h`` in its raw LOS
units and ``a`` the drift coefficient (1, or 1561.098/1575.42 for BeiDou B1I), and the right-hand
side in units of 2^-22 cycle. The unknown is then ``x = (vx, vy, vz, 256 d)`` with ``v`` in m/s and
``d`` in L1 cycles per epoch.

.. list-table::
   :header-rows: 1

   * - entry
     - formed as
   * - ``A_ij``, i, j < 3
     - ``cvt(ahh_ij, 0)``
   * - ``A_i3``
     - ``cvt(swg_i, 14) + cvt(swb_i, 0) * K1``
   * - ``A_33``
     - ``cvt(wg, 28) + cvt(wb, 0) * K2``
   * - ``b_i``, i < 3
     - ``cvt(bh_i, -8)``
   * - ``b_3``
     - ``cvt(yg, 6) + cvt(yb, -8) * K1``

The constants ``K1 = 2^14 a_bds``, ``K2 = 2^28 a_bds^2`` and ``KA = a_bds`` are the exact values
truncated to the float format (``solver_pkg`` lists them, with 2.0 for the reciprocal and the five
constants of the accuracy test).

The microprogram factors ``A = L D L^T`` column by column with ``E_ij = L_ij D_j``:
``D_j = A_jj - sum L_jk E_jk``, ``E_ij = A_ij - sum L_ik E_jk`` and ``L_ij = E_ij R_j``, where the
sums run over k < j and are subtracted one product at a time in increasing k. ``R_j`` is the seed
of ``D_j`` refined twice by ``r' = r (2 - D r)``, each step as multiply, subtract from 2, multiply.
Then ``z_i = b_i - sum L_ik z_k``, ``u_i = z_i R_i`` and
``x_i = u_i - sum L_ki x_k`` with k running down from 3.

Each pivot is checked as ``D_j - F`` with ``F = cvt(max(PIVOT_FLOOR, 1), 0)``. A negative result
fails the solve (code 3). The units of the check are those of ``A`` above: weight times raw
``h`` squared, with the drift row and column scaled by 2^14, so the drift pivot is compared as if
the drift coefficient were 16384 raw units. A floor of 0 acts as 1, so a zero or negative pivot
always fails.

The accuracy test (specification, section Solve) uses the same check; section Accuracy bound
proves what it bounds. With ``N_ij = -(L^-1)_ij`` below the diagonal, ``N_i,i-1 = L_i,i-1``,
``N_20 = L_20 - L_21 L_10``, ``N_31 = L_31 - L_32 L_21`` and ``N_30 = L_30 - L_31 L_10 - L_32
N_20``. Then

* ``G_k = R_k + sum (N_ik N_ik) R_i`` over i from k + 1 to 3, the diagonal of ``(L D L^T)^-1``,
* ``T = S_3 G_3 + S_2 G_2 + S_1 G_1 + S_0 G_0``, added in that order, and checked as ``KT - T``,
* ``X_123 = (S_3 x_3) x_3 + (S_2 x_2) x_2 + (S_1 x_1) x_1``, added in that order,
* ``V = cvt(yg, 6)^2 + (cvt(yb, -8)^2) K2``, the squares of the two parts of ``b_3``,
* ``Q = T X_123 + ((G_3 V) KQ2 + S_3 KQ3)`` and ``Y = ((T S_0) x_0) x_0``,
* and each unknown is checked as ``(KV - G_k Q) - G_k Y`` for k = 0 to 2 and
  ``(KD - G_3 Q) - G_3 Y``,

with ``S_k = cvt(ahh_kk, 0)`` for k = 0 to 2 and ``S_3 = cvt(wg, 28) + cvt(wb, 28)``, which is
above ``A_33`` by at most 1.8% (``a_bds^2`` is 0.982). The sums are converted once more, so that
the first ones need not be held to the end of the program. ``KV``, ``KD``, ``KT``, ``KQ2`` and
``KQ3`` are formed by the model from the bound (section Accuracy bound). A negative result of any
check gives code 3.

The outputs of the microprogram are fixed-point values (``fix`` with its shift):

.. list-table::
   :header-rows: 1

   * - result
     - formed as
     - format
   * - ``VEL_X``, ``VEL_Y``, ``VEL_Z``
     - ``sat_32(fix(x_i, 16))``
     - m/s, 16 fraction bits
   * - ``DRIFT``
     - ``sat_32(fix(x_3, 8))``
     - cycles per epoch, 16 fraction bits
   * - ``rn``
     - ``fix(R_N, 48)``, with ``R_N`` the refined reciprocal of ``cvt(N_r, 0)``
     - 2^-48 per sample
   * - ``rnb``
     - ``fix(R_N * KA, 48)``
     - as ``rn``

``N_r`` is derived from ``N = cfg.samples_expected`` at ``ep_start``, as given under aid scaling.

The operations run on one multiply lane, the adder and one lane for convert, seed and
fixed-point operations, and each of the three issues at most one operation a cycle. The engine
has four operand read ports, two for the multiplier and two for the adder. The seed and the
fixed-point result read their operand on the adder's first port, so a cycle that issues one of
them together with an addition must read the same register there, as the pivot check and the
seed of the same pivot do.

A list scheduler that issues the operation with the longest remaining path first sets the program
length at 240 cycles. Within that length, ``scripts/solver_schedule.py`` has the CP-SAT solver of
OR-Tools place every operation so that the fewest results are held at once, and writes the issue
cycles to ``model/solver_schedule.txt``. The solver proves 14 the least (run
``solver-bound-schedule``). Without the accuracy test the program took 209 cycles and 13
registers, where the list schedule held 19. The test's operations up to ``T``, ``X_123`` and
``Q`` fill free multiplier and adder cycles of the factorization and the substitutions, and its
last 27 cycles follow ``x_0``, which is ready in cycle 213. The model checks the issue cycles
for ready operands, one issue per unit and cycle and the shared port, and gives each result a
register that is free once the last reader of its previous value has issued. The operations and
their order of evaluation do not depend on the schedule, so every result is the same for any
valid one.

The engine reads its operands from a 32-entry table that holds the 14 working registers, the
nine constants and zeros above them, so every value of a 5-bit source field names an entry. The
convert operation names its integer source by the same field. Sources 0 to 18 are the sums,
which the solver reads through the sum adders' multiplexers (section Normal-equation sums), 19
is the pivot floor and 20 is ``N_r``, and every other number reads 0. Each source is
sign-extended from its own width (22, 38, 54, 64 or 79 bits), and the pivot floor (32 bits) and
``N_r`` (21 bits) are zero-extended, to the 80 bits of the convert. No operation reads a working
register before the program has written it in the same solve, so the registers have no reset.

Accuracy bound
--------------

The accuracy test refuses a solution unless the arithmetic above can be shown to give it within
2^-10 m/s and 2^-12 cycles of the exact weighted least-squares solution ``x*`` of the full
observations (specification, section Solve). It bounds the solve's value ``x^`` before the
fixed-point result, which saturates beyond 2^15 m/s or cycles, outside the specified range, and it
takes every used observation as unclipped, as the solve fails otherwise. The bound below uses only the operations'
worst-case errors, the exact integer sums and values that the program computes, so it holds for
every geometry, every weight and every ``PIVOT_FLOOR``, however near ``A`` is to singular. The
figures are formed with exact fractions by ``accuracy_figures`` in ``model/solver.py``, which also
writes the test's constants.

Operations. A truncation of a normalized value to 42 bits loses less than 2^-40 of it, and the
addition's pre-shift, which drops bits only when the exponents differ by 4 or more, loses less
than 1/7 of that again. Every multiply, convert, constant and addition therefore returns
``v (1 + d)`` with ``|d| <= u = (8/7) 2^-40 (1 + 2^-30)``, and ``gamma_m = m u / (1 - m u)``
bounds ``m`` such factors. With ``s_i = sqrt(A_ii)`` and ``S = diag(s)``, ``A`` is the exact
matrix with the exact drift coefficient.

Reciprocals. The seed gives ``|1 - D r_0| <= e_0 = 0.0023728`` over every mantissa, and each
refinement step gives ``|1 - D r'| <= e^2 + (1 + e)^2 u + gamma_2 (1 + e^2 + (1 + e)^2 u)``, so the
refined ``R_j`` has ``|1 - D_j R_j| <= rho = 33.5 u``. The bound uses ``D~_j = 1 / R_j``, the
pivot that ``R_j`` is exactly the reciprocal of, so that ``rho`` enters only the diagonal.

1. Assembly. The converted entries differ from ``A`` by ``|dA| <= gamma_4 s s^T``: each entry
   of the velocity block by ``u |A_ij|``, each drift entry by ``gamma_4`` of the sum of the
   absolute GPS and BeiDou parts, which Cauchy-Schwarz bounds by ``s_i s_3``. ``b_0`` to ``b_2``
   are within ``u`` of their exact sums. ``b_3`` is within ``gamma_4 (|b_g| + |b_b|)`` of its
   sum, with ``b_g = 2^6 yg`` and ``b_b = 2^-8 2^14 a yb`` its two parts.
2. Factors. With ``L``, ``D~`` and ``E`` as computed, the column recurrences give
   ``A~ = L D~ L^T + F`` with ``|F| <= gamma_4 |L| D~ |L^T| + rho (1 + gamma_3) diag(D~)``, where
   ``A~`` is the converted matrix. Every ``D~_j`` is positive, because a pivot below the floor
   fails, so ``(L D~ L^T)_ii <= kappa A_ii`` with ``kappa = (1 + gamma_4) / min((1 - rho)(1 -
   gamma_3), 1 - gamma_4)``, and ``(|L| D~ |L^T|)_ij <= kappa s_i s_j``.
3. Substitutions. The forward and back substitutions and ``u_i = z_i R_i`` give
   ``b~ = (L D~ L^T + G) x^`` with ``|G| <= ((1 + gamma_3)^2 (1 + gamma_1) - 1) |L| D~ |L^T|``.
4. Backward error. Together, ``A (x~ - x^) = E x^ - db`` with ``x~ = A^-1 b`` the exact solution of
   the truncated observations, ``|E| <= alpha s s^T + beta S^2`` after the rounding of ``b_0`` to
   ``b_2`` is moved into ``E`` through ``|b~_i| <= (1 + gamma_7) kappa s_i sum_j s_j |x^_j|``,
   and ``db`` the error of ``b_3`` alone. Here ``beta = rho (1 + gamma_3) kappa`` and ``alpha``
   collects the rest, ``4 alpha + beta = c_1 = 97.5 u``.
5. Forward error. For each unknown, with ``G_k = (A^-1)_kk``, ``Lambda`` the largest eigenvalue
   of ``S A^-1 S`` and ``X = sum_j A_jj x^_j^2``,
   ``|x~_k - x^_k| <= sqrt(G_k) (c_1 sqrt(Lambda X) + gamma_4 sqrt(G_3) (|b_g| + |b_b|))``.
   The truncation of each observation to 2^-30 cycle moves the solution by
   ``|x*_k - x~_k| < sqrt(G_k) 2^-22 sqrt(S_3)`` with ``S_3 = (wg + wb) 2^28``, and the output
   truncation by less than 2^-16. Cauchy-Schwarz with weights 1, 1/32 and 1/32 for the three
   terms turns their sum into one quadratic form, so that no square root is needed.
6. Inverse. ``G_k`` and ``Lambda`` belong to the exact ``A``. The program forms ``G^_k`` by
   forward substitution of the ``k``-th unit vector through ``L``, so ``G^_k`` is within
   ``gamma_5`` of ``(P_k^-1)_kk`` for ``P_k = (L + dL_k) D~ (L + dL_k)^T``, ``|dL_k| <= gamma_2
   |L|``, which differs from ``A`` by at most ``eta = 81.5 u`` in the norm scaled by ``S``. With
   ``T^ = sum_k S_k G^_k`` and ``tau = eta c_T T^`` (``c_T`` the rounding of ``T^``, 1 + 1.1e-11),
   ``tau <= 1/64`` gives ``Lambda <= c_T T^ / (1 - tau)`` and
   ``G_k <= G^_k (1 - 2 tau) / ((1 - 3 tau)(1 - gamma_5))``. The program checks
   ``KT - T^`` with ``KT = (1 - gamma_2) / (64 eta c_T)``, about 1.84e8.

The test is then, for each unknown,

``G^_k (T^ X^ + KQ2 G^_3 V + KQ3 S_3) <= K_k``, with ``V = b_g^2 + b_b^2``,

formed as ``K_k - G^_k (T^ X^_123 + C) - G^_k ((T^ S_0 x_0) x_0)`` with ``X^_123`` the sum of the
other three terms of ``X`` and ``C = KQ2 G^_3 V + KQ3 S_3``, where ``K_k`` is 2^-10 - 2^-16 m/s or
2^-12 - 2^-16 cycles, squared, over the product of every factor above, and ``KQ2`` and ``KQ3``
are the weights of the second and third term relative to the first. Each factor that the program
rounds is taken at its worst: ``K_k`` and ``KT`` are truncated down, ``KQ2`` and ``KQ3`` are taken
just above their values, ``S_3 = cvt(wg, 28) + cvt(wb, 28)`` is not below ``A_33``, and every
product and sum of positive terms is within ``gamma_5`` of its value. A subtraction keeps the sign
of its exact result, so a check that passes has passed for the exact values of its operands.

Exponents. The bound assumes that no value leaves the 12-bit exponent range. For a solve that
passes, no value overflows: with every pivot at least 1, every entry of ``A`` below 2^54 and every
entry of ``b`` below 2^70, the entries of ``L`` stay below 2^217, ``|x^|`` below 2^830 and ``T^`` below 2^814, and with ``T^``
within the trace check every product of the test stays below 2^1780. That no value of a passing
solve falls below 2^-2048 is not shown: values that small need long chains of cancellations, and
the model's runs (section Accuracy) give the smallest exponents that they saw.

Aid filter and scaling
----------------------

The aid is formed from a filtered copy of the solution, while ``VEL_X`` to ``DRIFT`` and the record
keep the solution itself. Each of the four unknowns has a 37-bit accumulator that holds the 32-bit
solution value (16 fraction bits) with ``AID_SHIFT`` = 5 more fraction bits:

``acc' = acc + x - (acc >>> 5)``, and the filtered value is ``x_f = acc' >>> 5``

with ``x`` the saturated 32-bit value of ``VEL_X``, ``VEL_Y``, ``VEL_Z`` or ``DRIFT``. A load writes
``x << 5``. The accumulator stays within -2^36 and 2^36 - 32 for any input, so it needs no
saturation, and ``x_f`` fits in 32 bits.

The filter changes only in the finish state of an epoch that had ``ep_start``:

.. list-table::
   :header-rows: 1

   * - epoch
     - filter
   * - solution (code 0 or 1), filter loaded
     - update
   * - solution, filter not loaded (after reset or after an epoch without a solution)
     - load
   * - no solution (codes 2 to 7)
     - cleared, so the next solution loads it

The filter is updated also when aiding is disabled, because the solution is still a valid sample
of the receiver's motion. An epoch mark that the phase-delta unit drops never reaches the solver
and leaves the filter as it is. The four accumulators share one adder and are updated in the
order ``vx``, ``vy``, ``vz``, ``d``. Accumulator i adds its lower 18 bits with their carries i
cycles after the finish state and its upper 19 bits one cycle later, so each filtered value is
ready in the scale step that first reads it. A load writes all four in the finish state.

The scale state then forms, on lane W, one product per cycle. An epoch is short when ``N`` is
below 8,192. The reciprocal is then taken of ``N_r = 16 N``, so that ``rn`` keeps at least 31 bits
over the whole aided range, and the product shifts ``p`` below are 4 smaller. Otherwise
``N_r = N``. An ``N`` below 1,024 is scaled as 1,024.

.. list-table::
   :header-rows: 1

   * - quantity
     - formed as
     - format
   * - ``v'_i``
     - ``floor(x_f,i * rn / 2^p)``, ``p`` = 38, or 34 in a short epoch, 32 bits
     - 2^-32 cycle per sample per raw ``h`` unit, 16 fraction bits
   * - ``d'_gps``, ``d'_bds``
     - ``floor(x_f,3 * rn / 2^p)`` and ``floor(x_f,3 * rnb / 2^p)``, ``p`` = 16, or 12 in a short
       epoch, both modulo 2^48
     - 2^-32 cycle per sample, 16 fraction bits
   * - ``3 v'_i`` and ``-v'_i``
     - ``v'_i * 3`` and ``v'_i * -1``, 34 bits
     - as ``v'_i``

.. list-table:: Reciprocal ranges
   :header-rows: 1

   * - ``N``
     - ``N_r``
     - ``rn``
   * - 1,024 to 8,191
     - ``16 N``
     - 2^44 / N, from 2^31 to 2^34
   * - 8,192 to 131,071
     - ``N``
     - 2^48 / N, from 2^31 to 2^35 - 1

``rn`` and ``rnb`` are positive and, after the fixed-point saturation, at most 2^35 - 1, so they
enter the multiplier as 36-bit operands unchanged. ``v'_i`` fits 32 bits because ``rn`` is at most
2^34 in a short epoch. ``d'`` is kept modulo 2^48 because the aided rate is taken modulo 2^32 after
the division by 2^16. Products leave lane W five cycles after issue. The scale state issues in
steps 1 to 5 and 7 to 12, writes the results in steps 6 to 17, and moves to aid after step 17. The
product field for ``v'_i`` and ``d'`` is selected by the latched short-epoch bit, one multiplexer
level behind the product register.

The written rate differs from ``f + (sum h_i x_f,i / 2^22 + a x_f,3) * 2^16 / N`` (in 2^-32 cycle
per sample, with ``a`` = 1 or ``a_bds``) by the final rounding (0.5 units), the floor of each ``v'_i``
(``sum |h_i| / 2^16``, below 1.5 units) and the error of the reciprocals. ``rn`` is within 2.2 and
``rnb`` within 3.2 units of their exact values for every ``N`` of the aided range. Because both
keep at least 31 bits, this term stays below 1.1 units for any aided rate within half a cycle per
sample. ``python3 model/solver.py --aid-sweep 20000 --seed 3`` draws random epoch lengths, 16-bit
line-of-sight components, filtered velocities over the full 32-bit range and filtered drifts up to
that limit, and saw at most 1.8 units. The unit
bench compares every aided rate with the formula and fails above 4 units.

Accuracy
--------

``python3 model/solver.py --accuracy COUNT --seed S --jobs J`` compares every solution with the
exact rational weighted least-squares solution of the same integer inputs and fails when an
accepted solution is more than 2^-10 m/s or 2^-12 cycles off, or more than its proved bound
before the output truncation. It runs five sets:

* COUNT epochs of 20 channels above 5 degrees elevation, GPS and BeiDou mixed, with weights from 1
  to 65535, ``|v|`` up to 5,000 m/s in a random direction and ``|d|`` up to 60 cycles,
* COUNT / 10 epochs of the four-channel geometry of the table below at up to 300 m/s,
* COUNT random geometries of 4 to 16 channels at up to 300 m/s, with a fifth of the weights
  from 1 to 20,
* the two four-channel epochs of the second table, with their observations and pivot floors.

For every accepted solution it also gives the largest error of an unknown before the output
truncation as a share of the bound that the test proved for it, and the range of the exponents of
every value of the solve. Run ``solver-bound`` (COUNT 96,000, 6 processes, 6 minutes) gave:

.. list-table::
   :header-rows: 1

   * - set
     - epochs
     - accepted
     - refused, pivot floor
     - refused, accuracy test
     - worst error, of 2^-10 m/s or 2^-12 cycles
     - worst error, of the proved bound
   * - 20 channels
     - 96,000
     - 96,000
     - 0
     - 0
     - 0.063
     - 0.114
   * - four channels
     - 9,600
     - 0
     - 0
     - 9,600
     -
     -
   * - small weights
     - 96,000
     - 90,272
     - 57
     - 5,671
     - 0.062
     - 0.091
   * - epoch A
     - 1
     - 1
     - 0
     - 0
     - 0.013
     - 0.015
   * - epoch B
     - 1
     - 0
     - 0
     - 1
     -
     -

The 20-channel epochs reached ``|v|`` of 4,999.8 m/s and ``|d|`` of 60.0 cycles. In the
small-weight set, 88,205 geometries have their smallest pivot within 1/4096 of the largest
diagonal entry, and the test refused 154 of them. The exponents of accepted solves stayed between
-132 and 83.

.. list-table:: Four-channel geometry (PIVOT_FLOOR at reset)
   :header-rows: 1

   * - channel
     - ``hx``
     - ``hy``
     - ``hz``
     - weight
     - system
   * - 0
     - -16229
     - 17890
     - 5671
     - 35570
     - GPS
   * - 1
     - -16723
     - 17049
     - 23385
     - 7911
     - BeiDou
   * - 2
     - 5457
     - -6170
     - -22960
     - 2
     - GPS
   * - 3
     - 3412
     - -2575
     - -18732
     - 62705
     - BeiDou

Its smallest pivot is 1/618 of the largest diagonal entry and the condition number of ``A`` is
1.87e7.

.. list-table:: Two four-channel epochs, with ``y`` in 2^-24 cycle
   :header-rows: 1

   * - epoch
     - ``PIVOT_FLOOR``
     - channels as ``(hx, hy, hz)``, weight, system, ``y``
   * - A
     - 0x0001_0000
     - (-7748, -20586, -1405), 3, GPS, 1838453; (-5449, -12275, -17475), 64002, BeiDou, 3934834;
       (-9635, 13109, -14870), 64770, BeiDou, 3752890; (12528, 14188, -11550), 62242, BeiDou,
       2431811
   * - B
     - 1
     - (15308, 12494, 9764), 2, GPS, 8; (-20533, 7411, 3045), 9, BeiDou, -26;
       (8099, 20226, -3334), 20025, BeiDou, -11; (-11678, -1859, 18602), 13995, BeiDou, -5

The condition number of ``A`` in epoch B is 1.2e15. Epoch A's solution is 0.013 of the accuracy
away from the exact one, and epoch B is refused. The unit bench runs both epochs.

Integrity
---------

The replay pass takes the 32-bit ``VEL`` and ``DRIFT`` values of the first solve and, for each used
channel:

* ``gsum = 8 (hx vx + hy vy + hz vz) + C d`` with ``C = 2^25`` for GPS and 33249392
  (``round(2^25 a_bds)``) for BeiDou, in 2^-41 cycle,
* ``r = sat_36(floor(y / 2^6) - floor(gsum / 2^17))`` in 2^-24 cycle,
* ``r2 = min(floor(r^2 / 2^32), 2^35 - 1)`` in cycles squared with 16 fraction bits,
* ``q = w r2``, and ``CHI2 = min(sum q, 2^32 - 1)``.

The worst channel is the first used channel with the largest ``q``. The test fails when
``CHI2 > CHI2_THRESHOLD``. With six or more used channels the worst channel's sums are subtracted
exactly, using its ``y`` kept from the replay, and the system is solved once more; the record then
has code 1, the excluded channel, one channel fewer in the used count and mask, and the ``CHI2`` of
the test. A failed pivot or accuracy test in the second solve gives code 3 with the exclusion
still reported.

Pipelines
---------

A channel's beat is taken in the last cycle of its slot, and the slot starts in the next cycle
(offset 0). The accumulation and the exclusion use 7-cycle slots, the replay 4-cycle slots, and
the slot phase starts again at the first slot of each pass. ``dlt_ready`` is high only in the
last cycle, once the channel's four LOS words have been read (words 0 and 1 in the last cycle of
the slot before, words 2 and 3 one cycle later). Each lane issues at offsets that differ modulo
the slot length, so slots never collide.

Every lane takes its operands in cycle 0, registers them, forms the Booth radix-4 partial
products and reduces them by three carry-save levels in cycle 1, reduces them to two rows by
three more levels in cycle 2, and adds them in cycle 3 in parts of at most 24 bits, each part for
a carry in of 0 and of 1. In cycle 4 the carries select the parts, which takes two multiplexer
levels, and the product is registered in the lane's product register or used by the solve
engine. The sign extension of each partial product is replaced by its inverted sign bit and one
constant row, and each row's negation bit sits in the empty low bits of the next row. Lane W
multiplies two 42-bit operands and serves the solve engine, the accumulation, the aid scaling,
the residual square and the drift term. Lane N multiplies only by a weight, a line-of-sight component or ``n - N``,
so its Booth operand is 18 bits and its product 54 bits.

The 14 products of a channel are split seven to a lane. ``w h_i y`` is formed as
``(w h_i) y`` on lane W, 33 x 42 bits, and ``w h_i h_j`` as ``(w h_i) h_j``. Both are exact
integer products, as in the model.

.. list-table:: Accumulation slot
   :header-rows: 1

   * - offset
     - lane W
     - lane N
     - other work
   * - 0
     -
     - ``(n - N) rate``
     -
   * - 1 to 3
     -
     - ``w h_i``
     - ``delta - pred * 2^16`` at 1 and 2
   * - 5
     -
     -
     - ``w`` into ``wg`` or ``wb`` (adder N), ``y_full`` in two steps at 5 and 6
   * - 6 to 8
     -
     -
     - ``w h_i`` registered and into ``sw`` (adder N)
   * - 7
     - ``(w hx) hx``
     -
     - ``y`` saturated
   * - 8
     - ``w y``
     -
     -
   * - 9 to 11
     - ``(w h_i) y``
     -
     -
   * - 11 to 13
     - ``(w hx) hy``, ``(w hx) hz`` at 12 and 13
     - ``(w hy) hy``, ``(w hy) hz``, ``(w hz) hz``
     -
   * - 12 to 18
     -
     -
     - products into their sums, ``w y`` at 13, ``w h_i y`` at 14 to 16
   * - 19
     -
     -
     - microprogram started, its first read two cycles later
   * - 20
     -
     -
     - upper parts of the last sums written

``h`` and ``w`` are held in stage a for offsets 0 to 6 and in stage b for offsets 7 to 13. Each
``w h_i`` register is written at offset 6 to 8 and read until offset 13, and ``y`` from offset 8
to 11, so every operand register is written again only after its last read.

.. list-table:: Residual slot
   :header-rows: 1

   * - offset
     - lane W
     - lane N
     - other work
   * - 0
     - ``hx vx``
     - ``(n - N) rate``
     -
   * - 1
     - ``C d``
     - ``hy vy``
     -
   * - 2
     -
     - ``hz vz``
     -
   * - 5 to 7
     -
     -
     - ``hx vx`` registered, then ``8 hx vx + 8 hy vy + C d`` and ``8 hz vz`` compressed to two
       rows, ``y`` formed as above
   * - 7, 8
     -
     -
     - ``gsum`` added in two halves
   * - 9, 10
     -
     -
     - ``r`` and its saturation
   * - 11
     - ``r r``
     -
     -
   * - 16
     -
     -
     - ``r2``
   * - 19
     -
     - ``w r2``
     -
   * - 24
     -
     -
     - chi-square and worst channel updated

The replay reads the weight of ``w r2`` from a 4-entry ring written at offset 3, and the worst
channel's ``y`` from a 4-entry ring written at offset 9. Four slots later, the earliest that the
same entry can be written again, is offset 19 (at the end of the cycle that reads the weight)
and offset 25 (after the chi-square stage at 24). Each stage that needs the channel counts the
replay's slots from the start of the pass, because the replay takes every channel in order.

The tag that follows each channel through the pipelines holds its valid, last, used, system and
subtract bits, each only up to the last offset that reads it. A channel that is not used keeps
its slot, and its zero used bit disables the sum writes.

The sums are read by the microprogram only after the last update has left both adders. The
flush waits for offset 19, and the engine reads its first source two cycles after its start, at
offset 21, when the upper parts written at offset 20 have settled. The first convert of each sum
in the present program comes later still. A program that read the last sums earlier, or a
shorter flush, would read a half-written sum. The unit bench fails on that and on two slots that
drive one lane or one adder in the same cycle.

Each aided rate follows a 9-cycle path, counted from the cycle in which the LOS address register
presents words 0 and 1 of channel k. Word 3 (the nominal rate) is read on port 0 in the next
cycle.

.. list-table:: Aid path
   :header-rows: 1

   * - cycle
     - stage
   * - 1
     - LOS address register (words 0 and 1)
   * - 2
     - SRAM read (word 3 requested)
   * - 3
     - SRAM output register, Booth radix-8 partial products of ``h_i v'_i`` with ``d'_sys`` and the
       sign constant, three compressor levels down to seven rows
   * - 4
     - four compressor levels with ``rate * 2^16 + 2^15`` down to two rows
   * - 5
     - carry-propagate add of bits [23:0], bits [23:16] and the carry kept
   * - 6
     - carry-propagate add of bits [47:24], the first aid bus stage
   * - 7
     - second aid bus stage, ``aid_valid``, ``aid_ch`` and ``aid_rate`` leave in cycle 8
   * - 9
     - the channel's ``aid_rate`` register

The radix-8 digits of ``h_i`` select ``v'_i``, ``2 v'_i``, ``3 v'_i`` or ``4 v'_i`` and invert it
for a negative digit, with the negation bit in the next digit's row. The sixth digit of a 16-bit
``h_i`` is -1, 0 or 1 and selects the stored ``-v'_i`` for -1, so that it needs no negation bit.
Each product thus takes six rows, and the three products, the drift term and the constant row
make 20.

The written value is ``(floor((rate * 2^16 + sum h_i v'_i + d'_sys + 2^15) / 2^16)) mod 2^32``,
which depends only on the sum modulo 2^48.
Every channel from 0 to ``NUM_CHANNELS - 1`` gets a write, whatever its delta, with ``sys`` the
system reported for it in the epoch's stream.

Cycle budget
------------

The stream takes 7 cycles per channel, the replay 4 and the aided rates 2. The rest does not
grow with the channel count: the solve (244 cycles from the start of the microprogram to the
finish state), the finish state with filtering and scaling (19), the 9-cycle write path, the
prefetch of the first channel and the flush waits. The exclusion and second solve take about 270
cycles.

.. list-table:: Worst ``SOLVE_CYCLES`` measured, counted from ``snap_en``
   :header-rows: 1

   * - channels
     - bench
     - base
     - final, no exclusion
     - final, exclusion and second solve
     - run
   * - 16
     - unit bench
     - 439
     -
     - 802
     - ``solver-bound-unit``
   * - 16
     - top-level bench
     - 438
     - 533
     - 805
     - ``solver-bound-bench``
   * - 20
     - top-level bench
     - 474
     - 585
     - 857
     - ``solver-bound-solve-bound``
   * - 24
     - top-level bench
     - 510
     - 637
     - 909
     - ``solver-bound-solve-bound``

Between 20 and 24 channels the base revision adds 9 cycles a channel and the final revision 13,
as the slot lengths give. The unit bench offers the stream at once and raises ``ep_start`` four
cycles after ``snap_en``, and its final-revision figure is an epoch with an exclusion.

Area
----

At release 1.0 the four multipliers and the seventeen sums took more than half of the solver.
Two lanes now do the work of four, the sums are plain registers behind two adders, the convert
operation reads the sums through the adders' multiplexers instead of a 21-entry table of its
own, the four aid filters share one adder, and the tag pipeline carries each field only as deep
as it is read. The channel's line-of-sight words and weight stay in stage b for the second half
of the accumulation slot, because both LOS ports either read or hold the next channel's words
then.

The figures are from hierarchical synthesis (``make units``), counting the solver without its
SRAM wrappers, with the area before scan. Run ``solver-area-0`` synthesized release 1.0 and run
``solver-area-1`` this design. Synthesis met ``clk_core`` in both revisions.

.. list-table:: Base revision
   :header-rows: 1

   * - part
     - cells, 1.0
     - cells
     - um2, 1.0
     - um2
     - flops, 1.0
     - flops
   * - multiplier lanes
     - 16,101
     - 7,162
     - 170,948
     - 76,020
     - 2,773
     - 1,231
   * - normal-equation sums
     - 8,373
     - 3,897
     - 91,457
     - 42,419
     - 1,940
     - 1,149
   * - solve engine
     - 11,371
     - 10,685
     - 112,624
     - 108,283
     - 1,870
     - 1,870
   * - aid unit
     - 6,362
     - 6,208
     - 53,955
     - 53,511
     - 521
     - 521
   * - aid filters
     - 1,551
     - 960
     - 14,295
     - 9,766
     - 160
     - 157
   * - solver module logic
     - 7,068
     - 6,400
     - 88,949
     - 80,358
     - 2,163
     - 1,841
   * - solver
     - 50,826
     - 35,312
     - 532,228
     - 370,356
     - 9,427
     - 6,769

.. list-table:: Final revision
   :header-rows: 1

   * - part
     - cells, 1.0
     - cells
     - um2, 1.0
     - um2
     - flops, 1.0
     - flops
   * - multiplier lanes
     - 16,083
     - 7,335
     - 171,643
     - 76,981
     - 2,773
     - 1,231
   * - normal-equation sums
     - 8,283
     - 3,929
     - 90,968
     - 42,170
     - 1,940
     - 1,149
   * - solve engine
     - 11,240
     - 10,794
     - 112,285
     - 107,830
     - 1,870
     - 1,870
   * - aid unit
     - 6,709
     - 6,607
     - 55,657
     - 55,138
     - 521
     - 521
   * - aid filters
     - 1,602
     - 987
     - 14,581
     - 10,052
     - 160
     - 157
   * - solver module logic
     - 9,457
     - 8,923
     - 125,380
     - 115,139
     - 3,006
     - 2,618
   * - solver
     - 53,374
     - 38,575
     - 570,516
     - 407,309
     - 10,270
     - 7,546

The base revision's solver is 30% smaller in cells and area and has 28% fewer flops. The final
revision's has 28% fewer cells, 29% less area and 27% fewer flops. The final revision keeps the
weight ring of the replay, which the base revision no longer needs, so the revisions now differ
by 3,263 solver cells. Logic is optimized across the module borders, so a part's count can move
by about a hundred cells from one revision to the other without a change to it.

Half of the solver's release 1.0 area, the share that twenty channels ask of it, is not reached:
the base revision has shed about 15,500 of the 25,400 cells that half would be. What remains is
led by the solve engine (about 10,700 cells, with a 19-entry register file read through five
32-entry multiplexers), the aid unit and the operand registers of the aid scaling (about 390
flops). The second round (below) reduces the solve engine.

The aid unit issues a write every second cycle, so its partial-product rows idle half the time.
They stay unshared, because splitting the rows over two cycles needs either a tenth cycle on the
path from the scaled velocity register to the carrier-rate register or a deeper reduction in its
fourth cycle. In run ``solver-area-0`` the final revision's latest path ended in that
unit's first reduction stage, with 0.09 ns to spare.

Second round
~~~~~~~~~~~~

The second round changes only the solve engine's program and read ports (section Solve). The
seed and the fixed-point results read the adder's first port, so the engine's fifth 48-bit read
multiplexer is gone, and the program holds 13 working registers in place of 19 at the same 209
cycles. The operations and their order are those of the first round, so every result is the
same, and ``SOLVE_CYCLES`` does not change. The figures are from ``make function-cells`` at 15
channels, on the first round (run ``solver2-units-before``) and on this design (run
``solver2-units``). The solve engine's rows are the floating-point adder, the register file, the
product normalization, the conversions and fixed results, and the microprogram.

.. list-table:: Second round at 15 channels
   :header-rows: 1

   * - part
     - base, first round
     - base
     - final, first round
     - final
   * - solve engine, cells
     - 10,955
     - 8,078
     - 10,772
     - 8,144
   * - solve engine, um2
     - 108,158
     - 81,105
     - 108,460
     - 81,385
   * - engine register file, flops
     - 912
     - 624
     - 912
     - 624
   * - solver, cells
     - 36,579
     - 33,566
     - 39,014
     - 36,215
   * - solver, um2
     - 380,002
     - 350,156
     - 415,741
     - 385,786

The solver lost 29,846 um2 in the base revision and 29,955 um2 in the final, of which the solve
engine's rows account for about 27,000. Most of the rest is in lane W's row (3,179 um2 in the
base revision), because the multiplier's two read multiplexers first reach that lane's operand
registers and are counted there. The flat synthesis gives 3,026 cells fewer in the base revision
and 2,751 in the final, and meets ``clk_core`` by 0.10 and 0.14 ns, where the first round met it
by 0.004 and 0.08 ns (runs ``solver2-synth-base`` and ``solver2-synth-final``).

Accuracy test
~~~~~~~~~~~~~

The accuracy test (section Solve) takes 31 program steps, one working register and five constants.
Its bound needs the 42-bit mantissa and the observations in 2^-30 cycle, which widen lane W to
42 x 42 bits, the working registers and the floating-point adder by 6 bits, the sums of ``b`` by
6 bits and the convert to 80 bits. ``make function-cells`` at 16 channels gives, against the
36-bit solve with the earlier test (runs ``solver-accuracy-units`` and ``solver-bound-units``):

.. list-table:: Solver at 16 channels, synthesized
   :header-rows: 1

   * - figure
     - base, before
     - base
     - final, before
     - final
   * - cells
     - 33,896
     - 37,080
     - 36,631
     - 40,115
   * - area, um2
     - 353,365
     - 383,746
     - 391,025
     - 423,510

Lane W (7,396 cells and 75,175 um2 in the base revision) and the engine register file (756 flops)
take most of the growth. The flat synthesis of the block grows from 110,737 to 113,634 cells
(base) and from 113,213 to 116,496 (final).

Status and records
------------------

.. list-table::
   :header-rows: 1

   * - field
     - written
   * - ``sol_code``, ``used``, ``excluded``, ``sol_epoch``, ``chi2``, ``vel_cycles``
     - in the finish state of every epoch that had an ``ep_start``
   * - ``vel_x`` to ``drift``
     - in the finish state, only with a solution
   * - ``solve_cycles``
     - when channel ``NUM_CHANNELS - 1`` leaves the aid bus, or in the finish state when no aid is
       written
   * - ``front_valid``, ``front_index``, ``commit_pending``
     - every cycle, one cycle behind the buffer state
   * - ``sol_drops``
     - when a record is dropped, saturating

When several codes apply, the first of 7, 6, 5, 2, 3, 4 is given. Codes 5 to 7 report 0 used
channels and an empty mask. Without a solution, record words 1 to 4 are 0. ``CHI2`` is 0 when no
test ran. ``vel_cycles`` is the counter in the finish state, also for epochs without a solution.

A record is pushed when ``sol_wptr - sol_rptr`` is at most 248, one word per cycle from the
address ``sol_wptr``, and ``sol_wptr`` advances by 8 one cycle after the last word is written.
Otherwise ``sol_drops`` increments and ``events.fifo_drop`` pulses. With aiding disabled
(``CONTROL`` bit 1 at ``ep_start``) no aided rate is written.

LOS buffers
-----------

A host write is registered and lands on port 0 of the back buffer in the next cycle, so it never
meets the solver's reads, which use the front buffer only. Reset clears the front-valid bit, the
front index and the commit bit; the SRAM contents survive.
