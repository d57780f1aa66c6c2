Sample interface
================

``sample_if`` moves the ADC samples from ``clk_adc`` into ``clk_core`` and hands each sample to
every channel group in the same cycle. The crossing is ``sample_fifo``, an 8-entry FIFO with
4-bit Gray pointers (three address bits and a wrap bit).

Data path
---------

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - stage
     - clock
     - work
   * - capture
     - ``clk_adc``
     - ``adc_i`` and ``adc_q`` are registered at every edge.
   * - write
     - ``clk_adc``
     - The captured sample is written to the entry at the write pointer, and the pointer
       advances, at the next edge.
   * - crossing
     - ``clk_core``
     - The Gray write pointer and the write side's running flag pass through one 5-bit
       ``sync_2ff``.
   * - read
     - ``clk_core``
     - When the pointers differ, the entry at the read pointer is popped into the output
       register and the read pointer advances.
   * - groups
     - ``clk_core``
     - One register stage for each group of ``GROUP_SIZE`` channels takes the output register,
       with ``smp_time``.

The core clock is four times the ADC clock and the read side can pop in every cycle, so the FIFO
never holds more than two samples and has no full flag. The per-group registers carry the
``keep`` attribute so that synthesis does not merge them, because each copy is placed beside
its own group.

``smp_valid`` rises at the fourth ``clk_core`` edge after the ``clk_adc`` edge that writes the
sample: two edges for the synchronizer, one for the pop into the output register and one for the
group stage. A synchronizer flop that resolves late adds one edge. The write edge comes one ADC
period, four core cycles, after the edge that captures the sample at the pins, so ``smp_valid``
rises at the eighth core edge after the capture edge, seven to eight core cycles after it. The
phase-delta unit counts a sample in the epoch that an ``epoch_mark`` pulse closes when
``smp_valid`` is high before the registered strobe's cycle. At the ports, a sample therefore
counts in that epoch when the pulse's cycle begins at the eighth core edge after the capture edge
or later. It needs the ninth when a synchronizer flop resolves late, or when an ADC period a
little longer than four core cycles ends just after the fifth core edge.

``smp_time`` counts the samples delivered at the group stage since the core left reset. The
count is taken there rather than at the pop, because a sample that an ADC reset holds back in
the group registers in its first cycle never reaches a channel.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``adc_rst_n``
     - Clears the write pointer and the running flag at once.
   * - ``core_rst_adc_n``
     - Clears the write pointer and the running flag at the next ``clk_adc`` edge and blocks the
       entry write in its first cycle, so the write pointer stays at 0 while the core is in
       reset.
   * - ``adc_rst_core_n``
     - Clears the synchronizer at once, and the read side, the output register and the group
       registers at the next ``clk_core`` edge. ``smp_valid`` is gated with it, so a sample
       already in the group registers is held back from its first cycle.
   * - ``core_rst_n``
     - Clears the read side, the output register, the group registers and ``smp_time`` at once.

Each register has a single asynchronous reset, that of its own clock domain. The other domain's
reset arrives through ``reset_sync`` with synchronous assertion, so it is used as a synchronous
clear. A reset formed as the AND of two reset registers of one clock could pulse when one rises
as the other falls, so no such reset is used.

The read side opens only after it has seen the write side's running flag low and then high
again since its own reset, and it holds its read pointer at 0 while the flag is low. This keeps
the two pointers aligned after any reset. The synchronizer is not cleared by ``core_rst_n``,
so a core reset shorter than an ADC period still waits for the write side to be held and
restarted, and a stale write pointer is never taken for new samples.

A sample already written when the ADC reset arrives can still be delivered within the
synchronizer delay, at most four core cycles after the write side's reset. After that, no sample
is delivered until both sides have left reset and the write side has written again.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lint, ``verilator --lint-only -Wall``
     - clean
   * - bench, normal flow, ADC resets (long and 4 ns), core resets (long and 6 ns), both
       overlapping
     - 19 checks passed. In the normal flow, 1,987 samples, every ``smp_valid`` at the fourth
       core edge after its write edge, and at the eighth after its capture edge (1,974) or the
       ninth (13), 7.01 to 8.01 core cycles (run ``sample-if-latency``).
   * - synthesis at 9.259 ns, slow corner, registers kept
     - 350 cells, 189 registers. Worst register-to-register slack -0.23 ns with wires
       estimated from the area (the 16-bit ``smp_time`` increment), +0.44 ns by the layout
       estimate.

The bench drives the pins through the same reset synchronizers as the top, with the ADC clock
0.2% slow so that its phase sweeps across the core clock. It checks that every group sees the
same sample, that ``smp_time`` counts from 0 without a gap, that each run between resets is a
contiguous run of the ADC samples, and that no sample leaves while a side is in reset. In the
normal flow it times every sample from the ``clk_adc`` edge that writes it to the core edge at
which ``smp_valid`` rises. The 13 samples at the ninth edge after capture are those whose ADC
period, 4.0065 core cycles in the bench, ended just after the fifth core edge.
