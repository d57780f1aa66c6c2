Four-state reset simulation
===========================

``make four-state`` runs the RTL of a revision in a small bench of its own (``tests/four_state``)
in four states, with the SRAM models of the testbench and the kit's clock gate model. The clocks
run at their functional periods, the ADC clock 0.003% slow so that the domains drift. All
three resets are asserted from power-up, and the checks are armed eight ``clk_adc`` cycles later,
once every synchronizer has acted. From then on ``ahb_readyout``, ``ahb_resp`` and ``irq`` are
checked at every falling edge of ``clk_ahb``, and ``dma_valid`` and ``dma_last`` at every falling
edge of ``clk_core``, through the rest of the run. Internal state is seen only through these
outputs.

After the first release, the bench asserts ``rst_core_n``, ``rst_adc_n`` and ``rst_ahb_n`` each
alone and then all together, each for 24 ``clk_adc`` cycles, and runs 7 us after each release.
Throughout, the host writes ``CONTROL`` (solution and prompt records on), ``IRQ_ENABLE`` and a
short ``SAMPLES_EXPECTED``, reads registers, makes three erroneous transfers (a half-word size, an
unaligned address, a write to a reserved offset), reads a channel register and a ring entry, and
clears ``IRQ_STATUS``. An epoch mark comes every 300 ``clk_core`` cycles, so that every epoch fails
its sample count and raises ``irq``, and ``dma_ready`` is high in three cycles of four at random. A
run in which no record word or ``irq`` edge was seen fails, so that a silent design cannot pass.

Both revisions pass in under a second:

::

  power-up: 0 unknown values
  rst_core_n: 0 unknown values
  rst_adc_n: 0 unknown values
  rst_ahb_n: 0 unknown values
  all resets: 0 unknown values
  194 transfers (52 errors), 96 record words seen, 12 irq edges
  2114 clk_ahb and 4229 clk_core cycles checked
  four-state: 5 passed, 0 failed

Bad input
---------

A copy of the RTL under ``build/`` had one line taken out of the reset branch of the record
stream, so that ``space``, its count of free output slots, powers up unknown. The outputs stay
known until the first solution record starts. The unknown count then reaches ``issue`` and the
read pipeline, and ``dma_valid`` turns unknown. No later reset clears it, since none resets
``space``:

::

  dma_valid is x at 3120.6 ns, power-up
  power-up: 515 unknown values
  all resets: 322 unknown values
  four-state: 0 passed, 5 failed

The record stream's own assertion on its skid buffer fired on the same unknowns.

.. list-table::
   :header-rows: 1

   * - RTL
     - phases passed
     - unknown control values
     - time (s)
   * - base
     - 5 of 5
     - 0
     - 0.6
   * - final
     - 5 of 5
     - 0
     - 0.7
   * - base, ``space`` without reset
     - 0 of 5
     - 3,007
     - 0.8

Not checked: channels are left disabled, so no prompt record and no loop update is made, and the
solver stays disabled, so no solution or aided rate is formed. An unknown that only those paths
could carry to an output is not exercised. Netlists are not run in four states here.
