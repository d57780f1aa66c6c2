Hand-off views, model check and abstract check
==============================================

The views of both revisions were written from the routed layouts of the fifth release run
(release-5, commit 68aae00), copied into the build folder with their times kept. The sources of
the checkout are newer than those layouts, so ``make views`` was given the final database, GDS and
netlist as old files (``-o``) to keep the flow from starting, and ``LAYOUT_THREADS=4``.

Each revision now has functional timing models at ss, tt and ff, shift-mode models at ss and ff
(``tdcp_shift_ss_100C_1v60.lib``, ``tdcp_shift_ff_n40C_1v95.lib``), the parasitics of each
corner, ``tdcp_func.sdc`` and ``tdcp_shift.sdc`` as timed, and the abstract. The shift sessions
read the parasitics that the functional session of their corner extracted, so both modes are timed
on one extraction.

.. list-table::
   :header-rows: 1

   * - step
     - base (s)
     - final (s)
   * - ``make views``, five model sessions, 4 threads
     - 103
     - 115
   * - ``make -j4 model-check``, eight sessions of one thread
     - 94
     - 83
   * - ``make abstract-check``, both revisions
     - 6
     -
   * - ``make pin-table``, both revisions
     - 1
     -

Abstract
--------

The abstract was written with every occupied layer blocked over the whole block, met5 included,
which buried the ``VPWR`` and ``VGND`` stripes that the top must reach. The views script now cuts
the met5 obstruction out of the written LEF and leaves met1 to met4 covered. The routed DEF holds
no signal route on met5, and each of its 176 met5 stripes lies inside a supply pin shape of the
abstract, so nothing of the block is left unguarded on met5.

.. list-table::
   :header-rows: 1

   * - LEF
     - obstructed layers
     - met5 supply shapes open
   * - release-5
     - nwell, pwell, li1, met1 to met5
     - 0 of 528
   * - this run
     - nwell, pwell, li1, met1 to met4
     - 528 of 528

``make abstract-check`` compares each abstract with its routed DEF (size against the die area, and
each pin's name, direction, layer and shapes placed by the DEF's position and orientation) and the
two abstracts with each other. Both revisions pass with 171 pins each and identical abstracts:

::

  build/views/base/tdcp.lef: 171 pins against build/base/final/tdcp.def, size 2207.3 x 2465.28 um, 528 supply shapes open on met5, 176 stripes, obstructions on li1, met1, met2, met3, met4, nwell, pwell
  build/views/final/tdcp.lef: 171 pins against build/final/final/tdcp.def, size 2207.3 x 2465.28 um, 528 supply shapes open on met5, 176 stripes, obstructions on li1, met1, met2, met3, met4, nwell, pwell
  abstract check: 0 faults

Model check
-----------

``make REV=<rev> model-check`` times each model in a wrapper with the block's ports and the
flat routed netlist of the same revision with the corner's SPEF, both with the mode's SDC and
without driving cells, as the views are written. For every port it compares the worst setup and
hold slack of an input and the worst maximum and minimum slack of an output, so a difference is
the error of the model's setup, hold or clock-to-output arc on that port's worst path. The port
budgets are taken from the clock pins in both sessions, because the model has no registers for
the SDC's mean arrival to refer to. Slow and fast corners of both modes are checked.

A port passes if the model's slack is within 20 ps of the block's. The inputs agree within 1.7 ps,
since both sides see an ideal input slew at the first index of the model's tables. The outputs
differ by up to 10.3 ps at ss, because the SDC's 20 fF load falls between the output tables'
points at 2.1 fF and 33.5 fF and the delay is interpolated linearly there. The tolerance is twice
that error and well below the hold uncertainty of 50 ps. A port that the block times and the model
does not, or the reverse, fails at once.

.. list-table:: Largest model-minus-block slack difference over all groups but the resets (ps)
   :header-rows: 1

   * - revision
     - inputs
     - outputs
     - faults
   * - base
     - -1.7 (``ahb_sel``, shift, ff)
     - -9.6 (``dma_data[8]``, shift, ss)
     - 0
   * - final
     - -1.4 (``dma_ready``, shift, ss)
     - -10.3 (``dma_data[29]``, shift, ss)
     - 0

Every group passes in both revisions: ADC inputs, AHB inputs, AHB outputs, irq, DMA inputs and
outputs, epoch mark and scan. ``scan_en`` and ``scan_mode`` are held by case analysis in both
modes and ``ahb_trans[0]`` drives no cell, so those ports have no arc in either view. The full
tables per group, mode and corner are generated into the integration notes' fragments for each
revision.

The reset ports are listed but not judged. In the functional SDC, ``rst_core_n`` and
``rst_adc_n`` are bounded by ``set_max_delay -ignore_clock_latency`` from the port, and the models
read them 958 to 1207 ps looser than the block at ss. ``rst_ahb_n`` in both modes, and ``rst_adc_n`` in
shift mode, reach ``clk_core`` under bounds that name a ``-to`` clock, which the models leave out
and replace by the clocks' own relation. A setup arc referred to the clock pin cannot hold a bound
that ignores the clock latency, and in every case the models read these ports looser than the
block, not tighter:

.. list-table:: Largest reset setup slack difference, model minus block (ps)
   :header-rows: 1

   * - revision
     - func ss
     - func ff
     - shift ss
     - shift ff
   * - base
     - +2111
     - +372
     - +3802
     - +1103
   * - final
     - +1870
     - +451
     - +3392
     - +1112

The reset hold slacks agree within 2.5 ps.

Pin table
---------

``make pin-table`` writes every pin of the routed layouts with its direction, side, layer, centre
and clock domain. It reads both revisions and stops if their pins or die differ. The domain is the
clock that the functional SDC sets the port's delay against. ``rst_core_n`` and ``rst_adc_n``,
which that SDC bounds only by a maximum delay, take the clock of their shift-mode input delay and
are marked as asserted asynchronously. The table holds 171 pins, with the supply pins given as 88
met5 stripes each across the block.

Bad inputs
----------

Each check was run on inputs with one known fault, and each script exited 1.

Model check with the setup arc of ``dma_ready`` deleted from the base revision's functional ss
model:

::

  FAIL func ss_100C_1v60 dma_ready setup: block 5.212430, model INF: the model has no arc
  model check base: tolerance 20 ps, 1 faults; table in build/bad/arc/model_check.rst

Model check with the first ``cell_rise`` table of ``irq`` in the base revision's functional ff
model raised by 0.1 ns:

::

  FAIL func ff_n40C_1v95 irq clock to output, max: block 8.2125 ns, model 8.1076 ns, -104.9 ps
  model check base: tolerance 20 ps, 1 faults; table in build/bad/delay/model_check.rst

Abstract check on the release-5 abstract of the base revision, whose met5 obstruction covers the
supply pins:

::

  FAIL build/views/base/tdcp.lef: met5 obstruction (0.0, 0.0, 2207.3, 2465.28) covers VPWR at (2205.7, 2328.48, 2207.3, 2330.08)
  abstract check: 1 faults

Abstract check with the ``dma_ready`` pin of the base abstract moved up by 0.1 um, against the
base DEF and the final abstract:

::

  FAIL build/bad/lef/tdcp_moved_pin.lef: pin dma_ready shapes differ, LEF only [('met2', (747.2, 0.1, 747.34, 0.49))], DEF only [('met2', (747.2, 0.0, 747.34, 0.49))]
  FAIL pin dma_ready differs between build/bad/lef/tdcp_moved_pin.lef and build/views/final/tdcp.lef
  abstract check: 2 faults

Not checked
-----------

- The tt models are written but not compared with the block.
- The models are compared at the SDC's output load and an ideal input slew only, and on each
  port's worst path. An arc to a register that is not the port's worst endpoint is not seen.
- The reset ports' setup arcs, which read up to 3.8 ns looser than the block (above). The top
  must take those budgets from the block's SDC.
- The abstract check compares pins, size and obstructions. Antenna figures and the via shapes
  under the met5 stripes are not compared.
- ``make signoff`` was not run as a whole, since it includes the whole sign-off command. Its new
  steps (``model-check-base``, ``model-check-final``, ``abstract``) were run by hand as above.
- No top has read the views.
