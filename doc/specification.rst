wakarusa-tdcp specification
===========================

wakarusa-tdcp is the time-differenced carrier tracking block of a GNSS velocity receiver. It
tracks up to ``NUM_CHANNELS`` GPS L1 C/A or BeiDou B1I signals from 2-bit I/Q samples at
27 MS/s, differences every channel's carrier phase between 1 ms epochs, and solves velocity and
receiver clock drift by weighted least squares once per epoch. The solution aids every channel's
carrier rate within the same epoch. The block runs at 108 MHz on sky130hd as one flat level with
ten SRAM macros. Two revisions are built from one source tree: ``base``, and ``final``, which
adds integrity monitoring to the solver. Ports, registers and records are given in the
interface chapter.

.. contents::
   :local:

Data flow
---------

Samples cross from ``clk_adc`` into ``clk_core`` in the sample interface and reach every
channel in the same cycle. Each channel wipes off its carrier and code and accumulates early,
prompt and late correlations, which it dumps once per code period (1 ms). The loop engine takes
one dump per cycle, runs the discriminators, loop filters and lock detector, and writes the new
rates back to the channel. At each epoch mark the phase-delta unit snapshots every carrier
phase in one cycle, forms the phase change since the last epoch, stores it in the epoch ring
and streams it to the solver. The solver forms the normal equations, solves for velocity and
drift, and writes an aided carrier rate to every channel. The host reads and writes everything
over AHB-Lite, and solution and prompt records leave on the record stream.

.. list-table:: Units
   :header-rows: 1

   * - unit
     - module
     - memories
     - clocks
   * - sample interface
     - ``sample_if``
     -
     - ``clk_adc``, ``clk_core``
   * - channel, one per tracked signal
     - ``channel``
     -
     - ``clk_core``
   * - loop engine
     - ``loop_engine``
     - ``loopst_a``, ``loopst_b``, ``prompt_fifo`` (write)
     - ``clk_core``
   * - phase-delta unit
     - ``phase_delta``
     - ``ring_0`` to ``ring_3``
     - ``clk_core``
   * - solver
     - ``solver``
     - ``los_0``, ``los_1``, ``sol_fifo`` (write)
     - ``clk_core``
   * - host interface
     - ``host_if``
     -
     - ``clk_ahb``, ``clk_core``
   * - record stream
     - ``dma_stream``
     - ``prompt_fifo``, ``sol_fifo`` (read)
     - ``clk_core``

Every SRAM is instantiated through ``sram_256x32`` or ``sram_512x32``, every clock gate through
``clock_gate`` (the kit's ``sdlclkp``), and every synchronizer through ``sync_2ff`` or
``reset_sync``.

Sizing
------

``NUM_CHANNELS`` in ``tdcp_pkg`` sets the size. It is accepted from 8 to 24. Channels are grouped
by four (``GROUP_SIZE``) for the sample repeaters and the multiplexer trees. The plan put the base
revision at about 81,000 cells and the final at about 88,000, with ``NUM_CHANNELS`` set to the
count that comes nearest. Every accepted count was larger, so release 1.0 was built at 8, the
smallest (Design review, R22). The first round of area recovery in the solver and the loop engine
(section Area for more channels) brought 15 channels into the same outline, a second solver round
and a channel read path without a register in each channel made room for a sixteenth, and
``NUM_CHANNELS`` is now 16. Release 1.0 measured:

.. list-table:: Size of release 1.0 at 8 channels (run ``release-5``)
   :header-rows: 1

   * - figure
     - base
     - final
     - final less base
   * - cells after synthesis, SRAMs left out
     - 105,891
     - 108,822
     - 2,931 (2.8%)
   * - cells placed and routed, with taps, scan, clock tree and repair buffers, without fill
     - 118,667
     - 121,562
     - 2,895 (2.4%)
   * - standard-cell area (um2)
     - 1,422,250
     - 1,454,230
     - 31,980 (2.2%)

The synthesis that keeps each module as a group of cells (``make units``, run ``units-1``) splits
the synthesized cells by unit. A unit's count includes its SRAM wrappers. Logic is optimized across
the borders in that run, as in the flat one, so the totals are equal and a few hundred cells can
move between neighbouring units from one revision to the other.

.. list-table:: Synthesized cells by unit (run ``units-1``)
   :header-rows: 1

   * - unit
     - base
     - final
   * - solver, with the LOS buffers and the solution FIFO
     - 51,024
     - 53,572
   * - loop engine, with its state memories and the prompt FIFO
     - 25,344
     - 25,099
   * - eight channels
     - 23,915
     - 24,607
   * - phase-delta unit, with the four rings
     - 2,722
     - 2,691
   * - host interface
     - 1,539
     - 1,550
   * - record stream
     - 473
     - 480
   * - sample interface
     - 268
     - 259
   * - reset synchronizers and the top's buffers
     - 606
     - 564
   * - total
     - 105,891
     - 108,822

A channel takes about 3,000 cells. The first synthesis gave 39,280 more cells at 20 channels than
at 8 (142,262 against 102,982 for the base, run ``synth-size``), about 3,300 a channel with the
sample repeaters and multiplexer trees. The solver and the loop engine take nearly three quarters
of the block, mostly in fully pipelined datapaths and their operand delay
registers. The final revision's share is given in section Integrity monitoring.

Run ``area-split-1`` splits the solver and the loop engine by function (run record Cells and busy
cycles by function in the solver and the loop engine). Each flop goes with its submodule or its
register name, and each other cell of a module's own level with the nearest register that its
output reaches. Cells whose nearest registers belong to two functions are not attributed: 624 of
the solver's (633 in the final revision) and 90 of the loop engine's (84). Busy cycles are the most
``clk_core`` cycles in any accepted epoch at 20 channels, out of 108,000, in which a function takes
or holds an operand. A row that joins several functions gives the busiest of them, and the final
revision's figures include the epoch with an exclusion and a second solve. The loop engine takes a
dump in 20 cycles of an epoch at 20 channels, one for each channel.

.. list-table:: Solver by function (run ``area-split-1``, cells at 8 channels)
   :header-rows: 1

   * - function
     - cells, base
     - cells, final
     - busy cycles, base
     - busy cycles, final
   * - four multiplier lanes
     - 17,686
     - 17,686
     - 156
     - 258
   * - solve engine: adder, register file, normalization, conversions, microprogram
     - 11,546
     - 11,356
     - 212
     - 424
   * - normal-equation sums
     - 9,032
     - 8,969
     - 86
     - 94
   * - operand delay registers: observation, LOS stage registers, tag pipeline
     - 1,557
     - 1,655
     - 100
     - 224
   * - residual pipeline
     - absent
     - 2,193
     - absent
     - 100
   * - aid filters, scaling, dot product and bus
     - 8,796
     - 9,162
     - 47
     - 47
   * - sequencer, LOS buffer control, records and status
     - 1,585
     - 1,720
     - 392
     - 740
   * - SRAM wrappers and cells not attributed
     - 822
     - 831
     - 88
     - 130

.. list-table:: Loop engine by function (run ``area-split-1``, cells at 8 channels)
   :header-rows: 1

   * - function
     - cells, base
     - cells, final
     - busy cycles, base
     - busy cycles, final
   * - two CORDICs, PLL and FLL
     - 11,708
     - 11,690
     - 460
     - 460
   * - DLL divider
     - 2,900
     - 2,891
     - 440
     - 440
   * - other discriminator logic and lock detector
     - 4,307
     - 4,110
     - 460
     - 460
   * - loop filters
     - 1,584
     - 1,577
     - 120
     - 120
   * - delay lines
     - 2,650
     - 2,650
     - 560
     - 560
   * - arbiter, dump multiplexer and prompt writer
     - 2,007
     - 1,998
     - 60
     - 60
   * - SRAM wrappers and cells not attributed
     - 188
     - 183
     - 80
     - 80

Area for more channels
~~~~~~~~~~~~~~~~~~~~~~

The requirements plan 20 channels. A channel costs 3,345 synthesized cells and 42,770 um2 of placed
cell area with its scan flops and its share of the sample repeaters and multiplexer trees: the base
revision of release 1.0 built at 12 channels placed 171,080 um2 more than at 8, at 63.4% of the
spine (run ``place-12ch``). The final revision at 8 channels places 1,395,683 um2, 58.1% of the
spine, so 20 channels at 58% need about 513,000 um2 back from the rest of the block. That is 57%
of the 902,000 um2 that the solver and the loop engine take when placed (532,228 and 266,038 um2
synthesized in the base revision, and 16,653 flops that scan enlarges by 6.26 um2 each), or about
40,100 of their 76,072 synthesized cells.

The first round of rework takes area from what the busy figures above show idle for most of the
epoch, and keeps every result exact. The units' chapters give the schedules and the reasons each
change is exact.

.. list-table:: First round, base revision, synthesized cells
   :header-rows: 1

   * - part
     - change
     - release 1.0
     - estimate
   * - solver multipliers
     - two lanes in place of four, one 36 x 36 and one with an 18-bit Booth operand; 7 cycles a
       channel for the sums and 4 for the replay
     - 16,101
     - 6,900
   * - normal-equation sums
     - sums held in place behind one adder per lane, read by the conversions through the same
       multiplexers
     - 8,373
     - 2,300
   * - aid filters
     - one adder for the four, once an epoch
     - 1,551
     - 650
   * - solver module logic
     - tags carried only as deep as they are read
     - 7,068
     - 6,300
   * - loop engine CORDICs
     - two iterations a cycle, the rotation directions in place of an angle register
     - 11,708
     - 8,600 to 9,800
   * - DLL divider
     - two quotient bits a cycle
     - 2,900
     - 2,500
   * - loop engine operand delays
     - 18 cycles from the take to the update in place of 28, the dump's rates and state word b
       read late
     - 2,650
     - 580

Solve engine, aid unit and the rest stay as they are in this round. The solver is expected at
33,000 cells and the loop engine at 19,500 to 20,500, together about 26,000 cells and 300,000 um2
placed less, the cost of seven channels. The first round therefore reaches about 15 channels at
58% in the final revision, not 20 (Design review, R32). What remains idle is the aid unit's
partial-product rows, which work every second cycle, the solve engine's four 32-entry operand
read multiplexers, which serve about 210 cycles an epoch, and the solver's module logic.

The tables above keep the busy cycles of release 1.0. Run ``area-split-2`` counts them again
after the first round at 20 channels (run record Cells and busy cycles by function in the solver
and the loop engine, section After the first area round). Both multiplier lanes now take a
product in every cycle of the accumulation, and each CORDIC is busy for 180 cycles an epoch.

``NUM_CHANNELS`` is set after the first round from a placement: the largest count at which the
final revision places at no more than 58% of the spine, with the base near 54%. After the first
round the block synthesizes to 85,553 cells (base) and 88,411 (final) at 8 channels, 20,338 and
20,411 fewer than release 1.0. At 14 channels the final revision placed at 56.4% and the base at
54.5% (run ``place-14ch``), and at 15 the final placed at 57.9% (run ``place-15ch``), so
``NUM_CHANNELS`` was set to 15, since a sixteenth channel would have taken the final revision to
about 59.4%. The
posted-write queue of the host interface, added later, took the final revision to 58.2% and left
the base at 56.4% (run ``place-posted``), and the correction of its reset race (Design review,
R39) to 58.3% and 56.6% (runs ``layout-strap-final`` and ``layout-strap-base``).

A second round in the solve engine lets the reciprocal seed and the fixed-point results share the
adder's first read port and holds the microprogram to 13 working registers in place of 19, with
the same 209 cycles and the same results (the solver's chapter, sections Solve and Area). It
takes 29,846 um2 (base) and 29,955 um2 (final) from the synthesized solver (run
``solver2-units``). The final revision's placed cell area falls from 1,399,660 to 1,369,144 um2,
from 58.3% to 57.0% of the spine, and the base revision's from 1,359,484 to 1,328,483 um2, from
56.6% to 55.3% (runs ``solver2-place-before-final``, ``solver2-place-final``,
``solver2-place-before-base`` and ``solver2-place-base``).

A sixteenth channel then placed the final revision at 58.5% (run ``place-16ch-first``). Each channel
held its own 32-bit read register, loaded every cycle from the register that ``chr_addr`` selects,
although the host interface reads one channel at a time and registers the result again in each group
of four. The channels now present their registers unregistered, and each group's stage takes the
selected one in the cycle in which the channel's own register was loaded, so a read returns the same
values at the same time (the host interface's and the channel's chapters). That removes 512 flops at
16 channels, and ``NUM_CHANNELS`` is 16: the final revision places at 57.8% and the base at 56.1%
(runs ``place-16ch-final`` and ``place-16ch-base``), 1,389,150 and 1,347,263 um2. A seventeenth
channel would add about 1.5 points and place the final revision near 59.3%.

Synthesis keeps 1.0 ns of extra setup margin on ``clk_core`` (run ``synth-margin``), every flop
becomes a scan flop, and taps, the clock tree and the repair buffers are added in the layout, so
the final revision's cells take 1.40 mm2 when placed and 1.45 mm2 when routed, against the plan's
1.09 mm2. The spine is therefore 984 um
wide rather than the planned 770 um (section Floorplan).

Sample interface
----------------

Every rising edge of ``clk_adc`` registers one sample (``adc_i``, ``adc_q``) and writes it into
an 8-deep FIFO with Gray-coded pointers. The read side pops a sample whenever the FIFO is not
empty, registers it, and drives it to each channel group through one more register stage per
group. A group sees ``smp_valid`` high for one cycle per sample, with ``smp_i``, ``smp_q`` and
``smp_time``. Every group sees the same sample in the same cycle.

``smp_time`` is a 16-bit count of the samples delivered since the core left reset; the first
sample after reset has time 0.

The write side writes only while both ``rst_adc_n`` and the ADC-domain copy of ``rst_core_n``
are released, so its pointer stays at zero while the core is in reset. An ADC reset resets the
write side at once and the read side through its synchronized copy, and no sample is delivered
while either side is in reset.

Channel
-------

Each channel holds a carrier NCO, a code NCO with its code generators, six correlators, a dump
register, a snapshot register and its rate registers.

Start
~~~~~

Writing ``CTRL.enable`` from 0 to 1 arms the channel. Arming clears the accumulators, the dump
and overrun flags, ``locked``, ``aided`` and the lock run, sets ``fresh``, and latches the
system and PRN. An armed channel starts on the sample whose ``smp_time`` equals ``START``: its
carrier phase is 0, its code generator is at chip 0 with the code phase fraction 0, and that
sample is the first one accumulated. Clearing ``enable`` stops the channel at once and clears
``started``, ``locked`` and ``aided``.

Carrier NCO
~~~~~~~~~~~

The carrier phase is a 64-bit count of cycles with 32 fraction bits. On every sample of a
started channel it advances by ``carr_inc`` sign-extended to 64 bits. ``carr_inc`` is a
register that takes, every cycle, the sum

``carr_inc = loop_prop + (aided ? aid_rate : loop_int)``

so a change of a rate term reaches the NCO one cycle later. All rates are in 2^-32 cycles per
sample, so 1 Hz is 159.07 units.

The carrier replica uses the top three fraction bits ``n = phase[31:29]``:

.. list-table::
   :header-rows: 1

   * - n
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - cos
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1
     - 1
     - 2
   * - sin
     - 1
     - 2
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1

With the sample ``(i, q)``, the wiped-off values are ``mi = i*cos + q*sin`` and
``mq = q*cos - i*sin``, each from -9 to +9 (the table never has both entries at 2). The phase
used for a sample is the phase before that sample's advance.

Code NCO and generators
~~~~~~~~~~~~~~~~~~~~~~~

The code phase fraction is a 32-bit unsigned count of 2^-32 chips. On every sample it advances
by ``code_rate``; a carry out is a chip boundary. The code length ``L`` is 1023 for GPS L1 C/A
and 2046 for BeiDou B1I, and the chip index runs from 0 to ``L - 1``.

The generator keeps three chips: ``prev``, ``cur`` (the prompt chip, index ``c``) and ``next``
(index ``c + 1`` modulo ``L``). At a chip boundary they shift by one. At start, ``cur`` and
``prev`` are chip 0 and ``next`` chip 1. With ``f`` the top bit of the code phase fraction:

* early chip = ``f ? next : cur``
* prompt chip = ``cur``
* late chip = ``f ? cur : prev``

so early and late are half a chip either side of prompt. A chip value of 0 correlates as +1 and
1 as -1.

GPS L1 C/A codes are the Gold codes of the GPS interface specification (IS-GPS-200, section
3.3.2.3): G1 = 1 + x^3 + x^10, G2 = 1 + x^2 + x^3 + x^6 + x^8 + x^9 + x^10, both registers all
ones at chip 0, and the chip is G1 xor the G2 phase selector taps of the PRN (PRN 1 to 32). As a
check, the first ten chips of PRN 1 are octal 1440 and of PRN 2 octal 1620.

BeiDou B1I codes are those of the BeiDou open service interface control document (section on
the B1I ranging code): G1 = 1 + x + x^7 + x^8 + x^9 + x^10 + x^11,
G2 = 1 + x + x^2 + x^3 + x^4 + x^5 + x^8 + x^9 + x^11, both registers loaded with 01010101010 at
chip 0, truncated to 2046 chips, and the chip is G1 xor the G2 phase assignment taps of the PRN
(PRN 1 to 37).

A PRN outside the table gives the code of the lowest PRN.

Correlators and dump
~~~~~~~~~~~~~~~~~~~~

On every sample of a started channel, each of the six 20-bit accumulators adds its wiped-off
value times its chip's sign: ``ie += se*mi``, ``qe += se*mq``, and likewise prompt and late.
The accumulators cannot overflow within a code period.

On the sample whose chip boundary takes the prompt chip index from ``L - 1`` to 0 (a code
epoch), the six sums including that sample are copied to the dump register together with
``loop_int``, ``code_rate``, ``aided``, ``fresh`` and the system; the accumulators restart at 0
with the next sample, and ``dump_pending`` is set. A code epoch while ``dump_pending`` is still
set overwrites the dump and sets the overrun flag. The loop engine takes a dump by broadcasting
``dump_take`` with the channel index; ``dump_pending`` clears in the next cycle. The dump
register then holds for the rest of the code period.

Loop updates
~~~~~~~~~~~~

A loop update for a started channel writes ``loop_prop`` and ``code_rate`` and ``locked``, and
clears ``fresh``. It writes ``loop_int`` only when ``lup_int_we`` is set and the channel is not
aided.

Aiding
~~~~~~

An aid write for a channel that is started, locked and has ``CTRL`` bit 16 set writes
``aid_rate`` and sets ``aided`` in the same cycle, so from the next cycle the NCO uses the aid in
place of ``loop_int``. The channel stays aided until ``CTRL`` bit 16 is cleared, the channel is
disabled, the lock detector drops, or two accepted snapshots pass without an aid write. When an
enabled channel leaves the aided state, ``loop_int`` takes the value of ``aid_rate`` in the same
cycle, so the NCO rate does not step.

Snapshot
~~~~~~~~

The snapshot register loads through its own clock gate, whose enable is ``snap_en``, at the
rising edge that ends the cycle in which ``snap_en`` is high. It takes the carrier phase and the
flags ``enabled``, ``aided``, system and ``track_ok``. ``track_ok`` is set when the channel is
started and locked now, and was locked at the previous snapshot without dropping lock since and
without being armed again since. The lock run flag that this needs is set at each snapshot where
the channel is locked, and cleared when lock drops or the channel is armed.

Loop engine
-----------

The loop engine takes one dump per cycle, chosen round-robin among the pending channels, in a
pipeline of 18 cycles from the take to the loop update. The dump arrives through a pipelined
multiplexer tree: one register stage for each group of four channels and one at the engine. The
correlator sums are taken at the take, and ``loop_int``, ``code_rate``, ``aided`` and ``fresh``
are taken again through a second tree where the filters need them, which is exact because a
channel's dump register holds for at least a whole code (1,023 samples) after its take. State
word a is read on port 1 of ``loopst_a`` at the take and written on port 0 as soon as the lock
count is known, and word b is read on port 1 of ``loopst_b`` where the code filter needs it and
written on port 0 at the last stage, each memory at its own address. For a ``fresh`` dump the
engine uses the initial state word instead of the stored one. The engine broadcasts the loop
update and pushes a prompt record when prompt records are enabled.

State word
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - initial
   * - a[11:0]
     - previous prompt I, normalized
     - 0
   * - a[23:12]
     - previous prompt Q, normalized
     - 0
   * - a[27:24]
     - lock count
     - 0
   * - a[28]
     - locked
     - 0
   * - a[29]
     - previous prompt valid
     - 0
   * - b[31:0]
     - code rate integrator
     - the dump's ``code_rate``

Discriminators
~~~~~~~~~~~~~~

Angles are in units of 2^-16 cycle. ``atan2`` is computed by a pipelined CORDIC in vectoring
mode whose exact iteration count, word width and rounding are stated with the loop engine's
reference model, and which is within 2 units of the true angle.

* PLL: ``ep = atan2(qp * sgn(ip), |ip|)``, a Costas discriminator in (-0.25, 0.25] cycle.
  ``sgn(0)`` is +1.
* FLL: with the previous and current prompt normalized to 12 bits (both components shifted
  right by the same amount until they fit), ``dot = pi*ci + pq*cq``, ``cross = pi*cq - pq*ci``
  and ``ef = atan2(cross * sgn(dot), |dot|)`` in cycles per epoch. ``ef`` is 0 when the
  previous prompt is not valid.
* DLL: with ``mag(i, q) = max(|i|, |q|) + min(|i|, |q|)/2`` (truncated), ``E = mag(ie, qe)``,
  ``Lt = mag(il, ql)``, ``ed = (E - Lt) / (2 (E + Lt))`` in units of 2^-16 chip, rounded toward
  zero, and 0 when ``E + Lt`` is 0.
* Lock: a dump is good when ``|ip| >= 2|qp|`` and ``|ip| + |qp| >= LOCK_MIN_AMP``. A good dump
  adds 1 to the lock count (up to 15), any other takes 2 away (down to 0). ``locked`` sets when
  the count reaches the lock threshold and clears when it reaches 0.

Loop filters
~~~~~~~~~~~~

With ``g(e, s) = (e * 256) >>> s`` (arithmetic shift, sign-extended to 32 bits):

* ``loop_prop = g(ep, pll_kp_shift)``
* ``loop_int' = loop_int + g(ep, pll_ki_shift) + g(ef, fll_kf_shift)``, written only when the
  dump was taken from an unaided channel
* ``code_int' = code_int + g(ed, dll_ki_shift)``
* ``code_rate = code_int' + g(ed, dll_kp_shift)``

At the reset value of ``LOOP_GAINS`` the loops are equivalent, at the 1 ms update, to a
second-order PLL of 16.8 Hz noise bandwidth with damping 0.91, an FLL assist that removes 10% of
the frequency error per epoch, and a second-order DLL of 5.5 Hz noise bandwidth with damping 0.32,
whose proportional path alone gives 1.6 Hz (run ``loop-gains-reset``). The shift rounds toward
minus infinity, so an integrator does not move for a small positive error. The loop engine's
chapter, section Default gains, gives that dead band and the closed-loop figures of its reference
model.

Phase-delta unit
----------------

``epoch_mark`` is registered once; that register is the registered strobe. The strobe is
accepted when the core is out of reset and the previous epoch is no longer busy. ``snap_en`` is
the registered strobe gated by that condition, and it drives every snapshot clock gate, so every
snapshot register loads at the end of the strobe's cycle. An epoch mark that is not accepted is
dropped and counted.

The sample counter counts ``smp_valid`` of group 0 between accepted strobes, which is exactly
the number of NCO advances between the two snapshots. At acceptance the count ``n`` of the
epoch is compared with ``SAMPLES_EXPECTED`` (``N``): the epoch is valid when
``|n - N| <= SAMPLES_TOLERANCE``. ``n - N`` is passed to the solver.

The first accepted epoch after reset is number 0 and is written to slot 0; epoch ``e`` uses slot
``e mod 16`` and tag ``e[7:4]``. After acceptance the unit reads each channel's snapshot through
a pipelined multiplexer tree and the previous entry from the ring's port 0 at slot
``(e - 1) mod 16``, forms ``delta = phase - previous phase`` (64 bits), writes the new entry, and
streams the channel to the solver. When the previous slot's bit is clear in the ring mask, the
previous phase counts as 0, so an entry never depends on what the SRAM held before reset. A delta is valid when all of these hold:

* the epoch is valid,
* the snapshot's ``track_ok`` is set,
* the previous slot's bit is set in the ring mask, and the previous entry's tag is that of
  epoch ``e - 1`` and its enabled flag is set,
* the 64-bit difference fits in 48 bits.

Channels are streamed in order 0 to ``NUM_CHANNELS - 1`` with ``dlt_valid``/``dlt_ready``, the
last with ``dlt_last``. Every channel is streamed, valid or not. The ring mask bit of the slot is
set when the pass completes. The epoch stays busy until the solver reports ``solve_done``. In
the final revision the solver can ask for a replay, and the unit then streams the same epoch's
deltas again from port 0 with ``dlt_replay`` set.

Host ring reads use port 1.

Solver
------

The solver forms the weighted normal equations of each epoch from the delta stream and the front
LOS buffer, solves them, and writes every channel's aided rate. It synthesizes to 35,312 cells in
the base revision and 38,575 in the final, without the LOS buffers and the solution FIFO (run
``solver-area-1``), against 50,826 and 53,374 at release 1.0 (run ``solver-area-0``).

Observation
~~~~~~~~~~~

For channel ``k`` with LOS words ``h = (hx, hy, hz)``, weight ``w``, predicted advance ``p`` and
nominal rate ``f``, and with ``n - N`` from the phase-delta unit, the observation is

``y = delta - p - (n - N) * f``

in cycles. The last term corrects the prediction for an epoch that holds one sample more or less
than expected, because each NCO advanced by its own rate on every sample. The model is

``y = h . v + a * d``

with ``v`` the receiver velocity in m/s, ``d`` the receiver clock drift in L1 cycles per epoch,
and ``a`` the drift coefficient of the channel's system: 1 for GPS L1 and 1561.098/1575.42 for
BeiDou B1I, because an oscillator offset moves each carrier in proportion to its frequency.

A channel is used when its delta is valid and its weight is not 0. With fewer than four used
channels, no solution is formed.

Solve
~~~~~

The solver accumulates ``A = sum w g g^T`` and ``b = sum w g y`` with ``g = (hx, hy, hz, a)``
on two pipelined multipliers, 7 cycles per channel, into exact integer sums, and solves
``A x = b`` by LDL decomposition with four reciprocals. The solution ``x = (vx, vy, vz, d)`` is
held with 16 fraction bits. For ``|v|`` up to 5,000 m/s and ``|d|`` up to 60 cycles per epoch,
every solution that the solver gives agrees with the exact weighted least-squares solution of the
same integer inputs within 2^-10 m/s and 2^-12 cycles.

No solution is formed (code 3) when a pivot is below ``PIVOT_FLOOR`` or when the solve cannot be
shown to meet that accuracy. The observations enter the sums in 2^-30 cycle, and the solve
carries a 42-bit mantissa. Its rounding error grows with the condition of ``A``, which the pivots
do not bound, because one small weight among four or five channels leaves every pivot large and
``A`` nearly singular. From the factors, the solution and the sums, the solver therefore forms
for each unknown a bound on its distance from the exact solution, which holds for every geometry
and every ``PIVOT_FLOOR`` as long as no value leaves the exponent range, and refuses the solution when the bound exceeds the accuracy above
(the solver's chapter, section Accuracy bound). In a run of the model (run ``solver-bound``), the
test refused none of 96,000 epochs of 20 channels with weights from 1 to 65535, and 5,671 of
96,000 random geometries of 4 to 16 channels with a fifth of the weights from 1 to 20, 154 of
them among the 88,205 whose smallest pivot is at least 1/4096 of the largest diagonal entry of
``A``. No accepted solution was more than 0.11 of the bound away from the exact one. A used
observation beyond the solver's range of about 2,048 cycles also fails the solve (code 3).

Integrity monitoring (final revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With integrity enabled and at least five used channels, the solver asks for a replay of the
deltas, forms each used channel's residual ``r = y - g . x`` and ``chi2 = sum w r^2`` (cycles
squared, 16 fraction bits, saturating), and compares it with ``CHI2_THRESHOLD``. When the test
fails with six or more used channels, the channel with the largest ``w r^2`` (the lowest index on
a tie) is excluded: its terms are taken out of ``A`` and ``b``, and the system is solved once
more without a second test. When it fails with five, no solution is formed.

At the built 16 channels the final revision synthesizes to 111,686 cells, 2,827 (2.6%) more
than the base revision's 108,859, and places 41,887 um2 (3.1%) more, where the plan allowed 7,000
cells (81,000 to 88,000; runs ``place-16ch-final`` and ``place-16ch-base``). The replay, residuals and chi-square run on the
solver's own multiplier lanes and solve engine, so the revision adds only the residual datapath
(the ``g . x`` sum, the weighted square and the chi-square sum), the replay rings, the
worst-channel search, and the exclusion and second-solve control. Nearly all of the difference
lies in the solver, 3,263 cells at 8 channels (run ``solver-area-1``); synthesis optimizes the
rest of the two revisions differently by a few hundred cells either way.

Aiding
~~~~~~

The deltas are differences of the NCO's own phase, so a solution returns the rate at which the
NCOs ran over the last epoch, the loop's proportional term included. Written straight into
``aid_rate``, the aid would take up that term at full gain one epoch late, which puts the
closed-loop pole at 1.013 with the default gains and loses lock within about 200 ms. The solver
therefore filters the solution before aiding, with one accumulator for each of ``vx``, ``vy``,
``vz`` and ``d`` that keeps ``AID_SHIFT`` (5) extra fraction bits:

``acc' = acc + x - (acc >>> AID_SHIFT)``, and the aid uses ``x_f = acc' >>> AID_SHIFT``

This places the pole at 0.974. The accumulator is loaded with ``x << AID_SHIFT`` at the first
solution after reset and after any epoch without a solution. ``VEL_X`` to ``DRIFT`` and the
solution record keep the unfiltered solution.

After a solution, the solver scales once per epoch ``v' = v_f * 2^32 / N`` and the two drift
terms ``d'_gps = d_f * 2^32 / N`` and ``d'_bds = a_bds * d'_gps``. The scaling is exact for every ``N`` from 1,024 to 131,071, so
epochs from about 38 us to 4.85 ms can be aided. Then, for each channel in order, it
writes

``aid_rate = f + hx*v'x + hy*v'y + hz*v'z + d'_sys``

rounded to 2^-32 cycles per sample, within 4 units of the exact value. Every channel gets a write
after a solution; the channel itself decides whether to take it. The path from the scaled
velocity register to a channel's ``aid_rate`` register takes at most 9 cycles: LOS address
register, SRAM read, SRAM output register, partial products, reduction with the nominal rate and
drift, carry-propagate add, two aid bus stages and the write. Because the path needs three LOS
words for each channel (``hx hy``, ``hz``, and the nominal rate) and the buffer has two ports,
the writes are issued every second cycle.

LOS buffers
~~~~~~~~~~~

``los_0`` and ``los_1`` are the two halves of a double buffer. The host writes the back buffer
through port 0. Writing ``LOS_COMMIT`` sets the commit bit; at the next accepted strobe with the
commit bit set, the buffers swap, the front-valid bit sets, and the commit bit clears. Without a
valid front buffer no solution is formed.

Records
~~~~~~~

After each accepted epoch the solver pushes one solution record when solution records are
enabled, also when no solution was formed. ``solve_done`` is reported when the record is pushed
and the last aided rate written.

Epoch timeline
--------------

All counts start at the cycle of ``snap_en`` and end with the last aided-rate write.
``SOLVE_CYCLES`` gives, for every epoch, the cycle of the solution write in its upper half and
that of the last aided rate in its lower half. At most 1,000 cycles are allowed at 20 channels,
in both revisions.

The delta stream with the normal equations (7 cycles a channel), the residual pass (4) and the
aided rates (2) grow with the channel count. The solve (240 cycles, 31 of them for the accuracy
test), the exclusion of the worst channel, the aid scaling (18 cycles) and the 9-cycle write path
do not.

.. list-table:: Worst epoch measured, in ``clk_core`` cycles
   :header-rows: 1

   * - channels
     - base
     - final, no exclusion
     - final, exclusion and second solve
     - run
   * - 16 (built)
     - 438
     - 533
     - 805
     - ``solver-bound-bench``
   * - 20
     - 474
     - 585
     - 857
     - ``solver-bound-solve-bound``
   * - 24
     - 510
     - 637
     - 909
     - ``solver-bound-solve-bound``

Between the measured sizes the base revision adds 9 cycles a channel and the final revision 13.
At that rate the final revision with an exclusion stays within the bound up to 31 channels,
beyond the 24 that ``NUM_CHANNELS`` accepts. The solution is written 41 cycles before the last
aided rate at 8 channels, 55 at 15, 57 at 16, 65 at 20 and 73 at 24. The testbench fails any accepted epoch that is
still busy 1,000 cycles after its mark, and ``make solve-bound`` repeats the workload and
integrity runs at 20 and 24 channels against the same bound.

Host interface
--------------

The AHB-Lite slave on ``clk_ahb`` passes each transfer to the core-side register file by a
four-phase request/acknowledge handshake. The address, direction and write data are held in
``clk_ahb`` registers that no reset clears while the request is raised, so the core always reads
stable values. The core performs the access (a register, a channel register through the channel
bus, a LOS write, or a ring read through the phase-delta unit), returns the read data and an
error flag, and raises the acknowledge.

Writes to channel registers are posted, because the handshake takes about 12 ``clk_ahb`` cycles
a transfer and a host arms all channels with four writes each inside a start window of some
hundred samples. The slave answers such a write with no wait state and queues its address and
data in a two-entry FIFO with Gray-coded pointers. The core takes queued writes ahead of any
request, and the slave raises a request only once the queue is empty, so accesses keep their
order. A channel write has no error case once its channel number is checked on the ``clk_ahb``
side, which is what allows the early OKAY.

The interrupt status is kept in the core domain. Its masked OR crosses to ``clk_ahb`` through a
``sync_2ff`` and is registered onto ``irq``.

Record stream
-------------

``dma_stream`` reads both FIFOs on their port 1. The writers and the reader exchange pointers
with a wrap bit. Solution records take precedence over prompt records, records are never
interleaved, and the outputs come straight from registers.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period (ns)
     - crossings
   * - ``clk_core``
     - 9.259
     -
   * - ``clk_ahb``
     - 18.518
     - four-phase handshake with held address and data; posted channel writes through a
       two-entry Gray-pointer FIFO; the core side's ready level and the
       interrupt through ``sync_2ff``
   * - ``clk_adc``
     - 37.037
     - Gray-pointer FIFO into ``clk_core``

The three clocks are asynchronous. Each domain's own reset is asserted asynchronously and
released on its clock by ``reset_sync``; ``rst_ahb_n`` is already released on ``clk_ahb`` by
the SoC and is used directly. A reset entering another domain passes through ``reset_sync``
with synchronous assertion as well as release: its first pair of flops catches and stretches
even a short pulse, and two more flops assert it on that domain's edge, so running logic there
never sees an asynchronous change. In scan mode every reset follows its pin.

Scan
----

Scan is full, with ``scan_en`` and ``scan_mode``. Every clock gate's test enable is ``scan_en``,
and in scan mode every reset follows its pin. There are 16 chains, 14 on ``clk_core`` and one on
each other clock, and no chain crosses a clock domain. Shift runs at 25 MHz on all three clocks.

Floorplan
---------

The block is one flat level with a rectangular outline. The ten SRAMs stand in two columns along
the west and east core edges. The standard cells are placed in the spine between the columns,
apart from the repair buffers in the macro channels. Both revisions share the outline, the
1,095 rows and the 171 pins. Signals route on met1 to met4, and met5 carries the power grid alone.

.. list-table:: Outline as built
   :header-rows: 1

   * - item
     - value
   * - core
     - 2,187.30 x 2,445.28 um
   * - die
     - 2,207.30 x 2,465.28 um, 5.44 mm2, aspect 1.12
   * - spine
     - 984 um wide, 898 rows
   * - edge strips
     - 13.80 um (west) and 10.00 um (east), routing only
   * - channels
     - about 60 um, 73.8 um below ``los_0`` and ``ring_1``, 197 rows for repair buffers

Sizes
~~~~~

The spine is sized from the final revision placed on a wider trial spine (run ``spine-984``). Its
cells other than taps take 1,349,063 um2, and the taps take 1.70% of the rows at the 14 um tap
distance, so a placement at 58% needs 1,349,063 / (0.58 - 0.017) = 2.40 mm2 of rows. Over the
2,436.8 um of full-width row height in the spine this is 983.4 um, and the spine is set to
984 um.

The core width is the sum of the two strips, the west column (479.78 um), the spine and the east
column (683.1 um), 2,186.88 um, rounded up to whole 0.46 um sites. The core height is set by the
east column, whose five macros of 416.54 um and six channels of 60 um take 2,442.70 um, rounded
up to 899 rows of 2.72 um. The die adds about 10 um on each side. At 5.44 mm2 and an aspect of
1.12 it is under the 7 mm2 limit and within the aspect range of 1 to 1.4.

Macro columns
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - column
     - macros, north to south
     - macro size (um)
     - orientation
   * - west
     - ``loopst_a``, ``loopst_b``, ``los_0``, ``los_1``, ``sol_fifo``
     - 479.78 x 397.5
     - MY
   * - east
     - ``prompt_fifo``, ``ring_0``, ``ring_1``, ``ring_2``, ``ring_3``
     - 683.1 x 416.54
     - R0

The west column is mirrored so that in both columns port 0's address, select and write-enable pins
face the spine and port 1's address and select pins face the strip (Design review, R2). The macros
are stacked from the south edge about 60 um apart. Each top edge is then moved to the nearest point
0.8 um above a multiple of 6.9 um from the die origin, because columns at other offsets overflowed
at the SRAM pins in routing. The channels between macros come to 57.90 um in the west column and
59.56 um in the east, apart from the channels below ``los_0`` (71.70 um) and ``ring_1``
(73.36 um). These two carry a port 0 data field of the macro above and a port 1 data field of the
macro below, about 106 nets, and overflowed global routing where they meet the spine; their extra
two gcell rows come from the spare height at each column's north end, 150.76 um above
``loopst_a`` and 46.38 um above ``prompt_fifo``.

The spine's rows start 20 um and a macro width from each core edge, at 510.14 and 1,493.62 um.
Each column then steps out from them to the next multiple of 6.9 um, the gcell grid of global
routing: the west column's east edge stands at 503.70 um, which leaves a routing-only gap of
6.44 um beside the spine. With the rows starting at the macro edge, the gcell column there was
mostly macro, and the wires leaving the channels overflowed it (run ``route-overflow``, second
round). The east column steps one gcell further, to 1,504.20 um, a gap of 10.58 um. The ring's
four macros each hold 32 bits of one 128-bit entry, so the read and write buses of all four run
north and south along the spine's east edge to the phase-delta unit, the only way past the east
column, and the east 100 um of the spine carried 16 to 19 vertical routes per gcell column against
7 to 14 further west; the extra gcell column holds no cells (run ``route-overflow``, third round).
The edge strips narrow to 13.80 um (west) and 10.00 um (east), from the 20 um of Design review,
R2.

The floorplan check holds each inset to that stepped-out position within 0.5 um, each top edge to
the grid within 0.01 um and each channel between macros to 60 um, or 73.8 um below ``los_0`` and
``ring_1``, within half the 6.9 um grid.

Strips and channels
~~~~~~~~~~~~~~~~~~~

The strips between the columns and the core edges are hard blockages and hold no rows, so they
carry routing only. Each channel, between macros and at both ends of a column, holds rows over the
macro's width, kept 10 um clear of the macro edges, under a soft blockage. Global placement keeps
logic out of these rows, and timing repair puts the buffers of the SRAM data pins there (Design
review, R21). The channels were planned as routing-only (Design review, R1). They now hold 197
rows and 304,032 um2 beside the spine's 2,402,209 um2, and utilization still counts the spine's
rows alone. The buffers that placement puts beside the SRAM input pins are fixed there, since
repair after the clock tree otherwise placed them again in the spine.

Pins
~~~~

The six ADC pins (``adc_i``, ``adc_q``, ``clk_adc``, ``rst_adc_n``) are on met3 on the west edge,
in the channel between ``loopst_b`` and ``los_0``, so that they reach the sample interface at the
spine's west edge. They are centred at 1,409.75 um, the middle of that channel when the pins were
frozen; the taller channel below ``los_0`` has since moved the channel up by 13.8 um. The other
163 signal pins are on met2 on the south edge at a 4.14 um pitch, grouped by interface and
centred on the spine (Chip integration, section Pins). The north and east edges have no pins. The supply pins are the met5 straps of the power grid.

Channel groups
~~~~~~~~~~~~~~

The spine holds the solver in its southern third, next to ``los_0``, ``los_1``, ``sol_fifo`` and the
south pins, and the loop engine in the north-west beside ``loopst_a`` and ``loopst_b``. The channels
fill the middle and the north between them, and the phase-delta unit sits at the east edge beside
the rings. No region or fence is used: the placer arranges the channels by their nets. At 16
channels (run ``layout-16ch-base``, base revision) the four groups take the four quarters of the
spine's northern two thirds: channels 0 to 3 in the west around x = 820 to 860 um and
y = 1,240 to 1,300 um, 4 to 7 north of them around y = 1,840 um, 8 to 11 in the east around
x = 1,280 um and y = 1,860 um, and 12 to 15 south of those around y = 1,270 um (medians of each
channel's cells). Each group's register stage of the sample bus, the dump and late multiplexer
trees, the snapshot tree and the channel read is placed at its group, so every bus crosses the
spine in two register stages whatever the channel count. Each channel's dump registers lean
towards the loop engine, which spreads a channel's registers over up to 1,400 um of the spine's
height. The epoch strobe and the rate buses reach all 16 channels from one register within the
cycle, as does the channel read address, whose selected register returns to its group's stage in
the same cycle. The sign-off slack checks pass in both revisions at 16 channels (runs
``signoff-bound-base`` and ``signoff-bound-final``).

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch per net (um)
   * - met1
     - rails along the row edges
     - 0.48
     - 5.44
   * - met4
     - north-south straps over the spine, strips and channels, broken at each macro
     - 1.6
     - 427.8
   * - met5
     - east-west straps across the whole die, 88 per net, the supply pins
     - 1.6
     - 27.6

``VPWR`` and ``VGND`` straps alternate, half a pitch apart. Vias join met1 to met4 and met4 to
met5, and each SRAM's met4 supply ring is joined to the met5 straps that cross it.

Every met1 rail meets each met4 strap in a stack of vias whose 1.6 um pads take met2 and met3
tracks, so a gcell column with a strap has a third to a half less routing both ways. With the
straps at 27.14 um per net, about half of the gcell columns held a strap and most of global
routing's overflow lay in them, while static IR drop was 0.07% of the supply; at 108.56 um per net
the last tracks over still lay in or beside a strap's column (run ``route-overflow``, second and
third rounds). The straps now stand 427.8 um apart for each net, 62 gcells, with the two nets
31 gcells apart, so that each strap lies inside one gcell column. The spine holds four, ``VPWR``
at 679.77 and 1,107.57 um and ``VGND`` at 893.67 and 1,321.47 um, about 170 um from its edges,
where the channel buses turn. A met1 rail beside a macro then runs up to 386 um from the spine's
edge to a strap of its own net; the channels' rows are fed by the straps that cross them as well.

Utilization
~~~~~~~~~~~

Utilization is the standard-cell area, with taps and scan flops and without fill or decap, over
the spine's rows. It is measured after detailed placement and before timing repair. At 16
channels the final revision places at 59.9% and the base at 58.2% of the 2,402,209 um2 of rows
(run ``ci-15``, floorplan check), and routing raises them to 64.1% and 62.9% (run
``layout-bound``). The solve's 42-bit mantissa and observations in 2^-30 cycle took 1.3 and 1.4
points (solver chapter, section Accuracy test), so both revisions now place above the targets of
58% for the final and about 54% for the base. The floorplan check holds both revisions to at
most 60%, and both route with no overflow.
Release 1.0, at 8 channels, placed
the final revision at 58.1% and the base at 56.3% (run ``release-5``;
58.3% and 56.5% of the 2,394,587 um2 that the rows had before the columns stepped out, run
``place-10``), inside the floorplan check's ranges of that time, 55 to 60% (final) and 50 to 58% (base).
Timing repair, the clock tree and the hold ECO raise it to 62.4% and 61.1% in the routed layouts
(run ``release-5``), below the 74% at which a comparable block failed to route (Design review,
R1). Global placement swells cells where its route estimate passes 75% of the tracks. Global
routing ends with no overflow in either revision: its route after the timing repair leaves one
track over the routing reserve in each, on one layer of a gcell edge whose other layer in that
direction has a free track, and the stage's layer repair moves a net across to that layer (run
``route-overflow``, fourth round). Where both layers of an edge are full, as in the met4 strap
columns of the final revision at 15 channels, the stage then moves the cells on the smaller side
of a crossing net across the edge (run record Global-route overflow at the loop engine's buses,
fifth round). Global placement holds the cells within 17.25 um of each met4 strap to a density of
0.42, the placement density scaled by the 14 of 22 horizontal tracks that a strap's gcell edges
keep, and since then no edge beside a strap has been over after the timing repair (sixth round).
At 16 channels one track stayed over in the final revision, in the corridor beside ``ring_2``'s
top corner, where the SRAM's read-data buffers in the channel rows reach their registers at the
spine's edge. Global placement now holds the spine within 34.5 um of each channel's mouth to the
same density, and the layer repair clears what the timing repair leaves there (run record Sixteen
channels). Detailed routing ends with no violation.

RTL freeze
----------

The RTL of both revisions is frozen at commit 44381a8. From then on an RTL change needs a reason
from a sign-off report, a design-review finding or a failing test, and its commit records that
reason. The solver and the loop engine were reopened after release 1.0 to recover area for more
channels (section Area for more channels), under the same rule that every result the testbench
compares stays exact. The host interface was reopened at 15 channels because the testbench's
``epochs`` run failed, to post channel writes (section Host interface), and once more for a reset
race in the posted-write queue that a review found and a unit-bench part showed (Design review,
R39). The channel and the host interface's read path were reopened for the sixteenth channel, to
take out each channel's read register (section Area for more channels). The outline, the pins and the routing layers are frozen with the RTL, so the final revision
changes only the inside of the block.

.. list-table:: Frozen outline
   :header-rows: 1

   * - item
     - value
   * - die
     - 2,207.30 um wide and 2,465.28 um high, 5,441,613 um2, aspect 1.117
   * - core
     - 2,187.30 x 2,445.28 um, about 10 um inside each die edge
   * - spine rows
     - 898 rows of 983.48 um, 2,402,209 um2 (2,394,587 um2 until the columns stepped out, when
       tap insertion shortened 743 rows beside the macros by four sites)
   * - pins
     - 171, as listed in Chip integration, section Pins
   * - layers
     - met1 to met4 for signals, met4 and met5 for the power grid, met5 straps as supply pins

The cell area that fixed the outline was measured on the placed layouts of commit 72177a2 (run
``place-10``): 1,395,795 um2 in the final revision, which is 58.3% of the spine's rows, and
1,351,784 um2 (56.5%) in the base.
