Chip integration
================

``tdcp`` is delivered as one flat hard block with ten SRAM macros, in two revisions (``base``
and ``final``) that share the outline, the pins and the routing layers. The outline, pins and
layers are frozen at base sign-off, so the final revision changes only the inside of the block.
The ports and registers are given in the Interface chapter, and the floorplan with the
derivation of its sizes in the specification, section Floorplan. Both revisions are routed and
streamed to GDS in the outline below. Release 1.0 is built from commit 073f619 (run
``release-1.0``) at 8 channels. The figures below are those of the 16-channel layouts of commit
b3915e0 (runs ``signoff-bound-base`` and ``signoff-bound-final``), which are not a release.

Outline
-------

The macros stand in two columns along the west and east edges, and the standard cells fill the
spine between them.

.. list-table::
   :header-rows: 1

   * - item
     - as built
   * - die
     - 2,207.30 x 2,465.28 um (5.44 mm2), portrait, aspect 1.12
   * - core
     - 2,187.30 x 2,445.28 um, about 10 um inside each die edge
   * - spine (placeable area)
     - 984 um wide between the macro columns
   * - utilization over the spine
     - 57.8% (final) and 56.1% (base) after placement, 63.1% and 60.6% after routing
   * - macro orientation
     - west column MY, east column R0

The final layouts of the two revisions have the same die, the same 1,095 rows and the same
171 pins (Layout report scripts on bad inputs, section Outline comparison). The outline, pins and
layers are frozen with the RTL (specification, section RTL freeze).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
     - in ``shift``
   * - ``clk_core``
     - 108 MHz (9.259 ns)
     - SoC clock, the same clock as the timebase that drives ``epoch_mark``
     - 25 MHz
   * - ``clk_ahb``
     - 54 MHz (18.518 ns)
     - AHB fabric clock
     - 25 MHz
   * - ``clk_adc``
     - 27 MHz (37.037 ns)
     - on-die ADC, sent with the sample data
     - 25 MHz

The three clocks are asynchronous to each other, and all crossings inside the block are
synchronized. No clock needs a phase relation to another at the block boundary. The chip must
deliver ``epoch_mark`` synchronous to ``clk_core``, because it is timed as a ``clk_core`` input.

The block's clock trees are built. The tables give the delay from each clock pin to the block's
registers on the routed layouts at 16 channels (run ``release-bound-own``, the layouts of the
sign-off runs), extracted with the kit's rules for each corner (``make REV=<rev> clock-report``).
The port registers lie within 0.10 ns of their clock's mean at every corner, and no clock pin's
slew at tt passes 150 ps (worst 142.3 ps). The SRAM clock pins come after the ``clk_core``
register mean by 0.09 to 0.52 ns at ss, 0.05 to 0.29 ns at tt and 0.03 to 0.18 ns at ff. The SRAMs
have a typical timing view only, so their clock-pin figures at ss and ff are estimates.

.. list-table:: ``clk_core`` register latency, min, mean and max (ns)
   :header-rows: 1

   * - corner
     - base
     - final
   * - ss_100C_1v60
     - 4.746, 4.856, 5.009
     - 3.945, 4.065, 4.152
   * - tt_025C_1v80
     - 2.637, 2.693, 2.772
     - 2.199, 2.254, 2.311
   * - ff_n40C_1v95
     - 1.746, 1.788, 1.833
     - 1.449, 1.496, 1.538

.. list-table:: Mean latency of the other clocks (ns)
   :header-rows: 1

   * - clock
     - base, ss
     - base, tt
     - base, ff
     - final, ss
     - final, tt
     - final, ff
   * - ``clk_ahb``
     - 1.864
     - 1.042
     - 0.688
     - 1.720
     - 0.956
     - 0.641
   * - ``clk_adc``
     - 1.407
     - 0.800
     - 0.536
     - 1.825
     - 1.033
     - 0.694

The ``clk_core`` latency is set by cell delay. In the layouts of run record Clock tree latency of
clk_core, every register was 9 to 12 clock buffers and gates behind the pin. The two revisions' means lie 0.29 to
0.79 ns apart, now with the final revision's earlier. The tree builder chooses its clusters from
the placement, and fixing the cluster size in both moved their latencies the other way without
making them alike (run record Sixteen channels, section Clock tree), so a later layout of either
revision can move it. The chip's clock tree is balanced for the revision that it holds, and the
timing models of section Views give each revision's latency to the top.

Resets
------

All three resets are active low and asserted asynchronously.

.. list-table::
   :header-rows: 1

   * - reset
     - release
     - reaches
   * - ``rst_core_n``
     - Synchronized inside. The core leaves reset on the second ``clk_core`` rising edge after
       the pin rises.
     - the ADC and AHB domains
   * - ``rst_adc_n``
     - Synchronized inside, on the second ``clk_adc`` rising edge.
     - the core domain
   * - ``rst_ahb_n``
     - Must be released synchronously to ``clk_ahb`` by the SoC, as for HRESETn. It is timed as a
       ``clk_ahb`` input with recovery and removal checks.
     - the core domain

A reset entering another domain is asserted two edges and released four edges of that domain's
clock after the pin changes. A reset therefore reaches the other domains only while their clocks
run. Every clock must run while a reset is asserted, and for at least four edges after its
release, to avoid leaving part of the block out of reset.

No release order is required. Transfers on AHB-Lite get an ERROR response until the core side
has left reset, which is four ``clk_ahb`` edges after ``rst_core_n`` rises. Samples and epoch
marks that arrive before the core leaves reset are ignored. The host can poll ``ID`` until it
reads 0x54444350 to find the end of the reset. At power-up the resets can be released in any
order once all three clocks run. The usual order is ``rst_ahb_n`` with the AHB fabric, then
``rst_core_n`` and ``rst_adc_n``.

Each reset alone acts at the ports as follows. The effect on the registers inside is given in the
Interface chapter, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset asserted alone
     - ports
   * - ``rst_core_n``
     - ``dma_valid`` and ``dma_last`` fall at once, and records in flight are dropped. ``irq``
       falls on the third ``clk_ahb`` edge, since the interrupt status clears. Once the reset
       reaches the AHB side, two ``clk_ahb`` edges after the pin, a transfer in progress or a new
       one ends with a two-cycle ERROR response. Posted channel writes that the core has not
       yet performed are dropped. ``adc_i``, ``adc_q``, ``epoch_mark`` and ``dma_ready`` are
       ignored.
   * - ``rst_adc_n``
     - No output changes. ``adc_i`` and ``adc_q`` are ignored and their samples are lost, so the
       epoch in progress fails its sample count unless the loss is within ``SAMPLES_TOLERANCE``
       (Interface, section Resets).
   * - ``rst_ahb_n``
     - ``ahb_readyout`` rises, ``ahb_resp`` reads OKAY, ``ahb_rdata`` reads zero and ``irq``
       falls at once. Posted channel writes that the core has not yet started are dropped. The
       record stream and the core keep running.

In scan mode each reset follows its pin.

Crossings
---------

Every crossing between the three clocks lies inside the block, and none leaves it. Each input
port is sampled only by registers of the clock that its budget names (section Port timing), and
each output comes from a register of that clock, so the chip needs no synchronizer at the
block's pins.

.. list-table::
   :header-rows: 1

   * - from, to
     - signals
     - scheme
   * - ``clk_adc``, ``clk_core``
     - sample FIFO write pointer (Gray) and run flag
     - two-flop synchronizer; the FIFO words are read only once the pointer shows them written
   * - ``clk_ahb``, ``clk_core``
     - register request, with address, direction and write data held
     - request level through a two-flop synchronizer; the held words are taken after it
   * - ``clk_ahb``, ``clk_core``
     - posted channel writes, two entries with a Gray write pointer
     - two-flop synchronizer; an entry is read only once the pointer shows it written
   * - ``clk_core``, ``clk_ahb``
     - acknowledge, core ready and interrupt level, with read data and error flag held
     - two-flop synchronizers; the held words are taken after the acknowledge
   * - ``clk_core``, ``clk_ahb``
     - read pointer of the posted writes (Gray)
     - two-flop synchronizer
   * - pins, each domain
     - ``rst_core_n``, ``rst_adc_n``, ``rst_ahb_n``
     - asserted at once (or in two edges where a reset enters another domain) and released
       through two-flop synchronizers

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - place
   * - west
     - ``clk_adc``, ``rst_adc_n``, ``adc_i[1:0]``, ``adc_q[1:0]`` (6 pins)
     - met3
     - y from 1,399.10 to 1,420.18 um, on the channel between ``loopst_b`` and ``los_0``
   * - south
     - ``clk_core``, ``rst_core_n``, ``clk_ahb``, ``rst_ahb_n``, the ``ahb_`` ports, ``irq``,
       the ``dma_`` ports, ``epoch_mark`` and the ``scan_`` ports (163 pins)
     - met2
     - x from 606.51 to 1,372.41 um, at a 4.14 um pitch
   * - north, east
     - none, these edges face the pad ring
     -
     -

Positions are pin centres from the die's lower-left corner. The south pins are centred on the
spine in seven groups, with 20 um between groups:

.. list-table:: South pin groups, west to east
   :header-rows: 1

   * - group
     - ports
   * - 1
     - ``dma_valid``, ``dma_last``, ``dma_data[31:0]``, ``dma_ready``
   * - 2
     - ``epoch_mark``
   * - 3
     - ``clk_core``, ``rst_core_n``
   * - 4
     - ``clk_ahb``, ``rst_ahb_n``, ``ahb_sel``, ``ahb_trans[1:0]``, ``ahb_write``,
       ``ahb_size[2:0]``, ``ahb_addr[13:0]``, ``ahb_ready``
   * - 5
     - ``ahb_wdata[31:0]``
   * - 6
     - ``ahb_readyout``, ``ahb_resp``, ``ahb_rdata[31:0]``, ``irq``
   * - 7
     - ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``

Signals route on met1 to met4 inside the block, and the chip must not route over the block on
any layer. Each input drives a register or a synchronizer in its first stage of logic, and each
output comes straight from a register.

Power
-----

The supply pins are ``VPWR`` and ``VGND``. They are met5 straps that run from the west to the
east edge across the whole block and connect to the met4 straps in the spine, strips and channels,
to the met1 rails, and to the met4 supply ring of each macro. Each net has 88 straps, 1.6 um wide
at a 27.6 um pitch, and the two nets alternate 13.8 um apart. The lowest ``VGND`` strap is centred
24.68 um and the lowest ``VPWR`` strap 38.48 um above the die's lower edge. The chip joins the
met5 straps at the west and east edges of the block.

The limit on static IR drop is 3% per rail, measured from the block's met5 straps, with 8 mW for
each SRAM. That SRAM power is an estimate on a typical-only model. The drop in the chip grid up
to the straps adds to the drop inside the block, so the two must be shared out against the
chip's limit. On the testbench's sustained workload at tt_025C_1v80 the base revision draws
286.3 mW and the final 286.0 mW, about 160 mA at 1.8 V. The static drop inside the block is at
most 0.729% (13.13 mV) in the base revision and 0.918% (16.52 mV) in the final (runs
``signoff-bound-base`` and ``signoff-bound-final``). At 8 channels it sat at the ends of the met1
rails beside the macro columns, which run up to 386 um to a met4 strap of their own net (run
``release-5``); its place at 16 channels was not read. That
leaves about 2% of the supply for the chip's grid up to the block's met5 straps.

Port timing
-----------

The external delays below are the budgets that the chip must meet at the pins. The time left
inside the block is the clock period less the external delay and the setup uncertainty (3% of
the period). The ADC budget counts from ``clk_adc`` at its pin, because the ADC launches the data
with the clock that it sends, and the time left inside also covers the insertion delay of
``clk_adc``. The other budgets count from the mean clock arrival at the block's
registers, so the chip must balance its clock tree to the block's registers with the insertion
delay of section Clocks, which the timing models of section Views carry.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay (ns)
     - left inside (ns)
   * - ``adc_i``, ``adc_q`` (in)
     - ``clk_adc``
     - 14.8
     - 21.1
   * - ``ahb_`` inputs and ``rst_ahb_n`` (in)
     - ``clk_ahb``
     - 9.3
     - 8.66
   * - ``ahb_readyout``, ``ahb_resp``, ``ahb_rdata``, ``irq`` (out)
     - ``clk_ahb``
     - 8.3
     - 9.66
   * - ``dma_valid``, ``dma_data``, ``dma_last`` (out)
     - ``clk_core``
     - 4.2
     - 4.78
   * - ``dma_ready`` (in)
     - ``clk_core``
     - 3.7
     - 5.28
   * - ``epoch_mark`` (in)
     - ``clk_core``
     - 4.6
     - 4.38

The minimum external delay is 0 ns at all ports, and hold uncertainty is 50 ps. Each port is
driven by a ``sky130_fd_sc_hd__buf_2`` and loaded with 20 fF. Setup and hold are checked at
ss, 1.60 V, 100 C with 5% OCV, and hold also at ff, 1.95 V, -40 C. ``rst_core_n`` and
``rst_adc_n`` are asynchronous and have no budget. In ``shift`` the scan ports have an external
delay of 2.0 ns on the clock of their chain.

Scan
----

Scan is full. ``scan_mode`` is held high through a test and ``scan_en`` is high while shifting.
Both must be held low in functional operation. In scan mode the resets follow their pins, and
``scan_en`` enables all clock gates through their test inputs. Shift runs at 25 MHz, and the tester
drives all three clock pins.

There are 16 chains, on ``scan_in[15:0]`` and ``scan_out[15:0]``. No chain crosses a clock
domain, so each clock can be pulsed alone in capture. The chains are stitched in the layout, so
``scan_out`` reads 0 in the RTL and only the netlist shifts. The table is generated by ``make
scan-table`` from the scan report of each placed layout (``place/scan_chains.rpt``), here those of
run ``release-bound-own``. The chains are stitched by location, so their lengths can change by a few
flops with each layout.

.. include:: generated/scan_chains.rst

During shift the tester holds ``scan_mode`` and ``scan_en`` high and the three resets high
(inactive), since in scan mode each reset pin drives its domain's flops directly. The other
inputs may change, because no flop takes them while ``scan_en`` is high, and the outputs other
than ``scan_out`` toggle with the chains' contents.

What the chip provides
----------------------

- ``clk_core``, ``clk_ahb`` and ``clk_adc`` at the frequencies of section Clocks, running while a
  reset is asserted and for at least four edges after its release.
- ``epoch_mark`` synchronous to ``clk_core``, within the budget of section Port timing, from the
  timebase that ``clk_core`` also drives. The block does not synchronize it.
- ``rst_ahb_n`` released synchronously to ``clk_ahb``.
- ``scan_mode`` and ``scan_en`` held low in functional operation, and the three resets held high
  during shift.
- The port budgets of section Port timing, with the chip's clock tree balanced to the insertion
  delay of section Clocks at each corner.
- No routing over the block on any layer, and the supply joined to the met5 straps at the west and
  east edges, with the IR-drop share of section Power.

Views
-----

``make REV=base views`` (or ``REV=final``) writes the hand-off views of a revision under
``build/views/<rev>/`` from the routed database of ``make REV=<rev> final``. None of them is
committed, since every one is rebuilt from the repository.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - GDS
     - ``tdcp.gds``
     - full layout with the SRAM macros merged
   * - LEF
     - ``tdcp.lef``
     - abstract with the outline, the signal pins with their antenna data, the met5 supply
       straps as ``VPWR`` and ``VGND`` pins, and met1 to met4 (with li1 and the wells) blocked
       over the whole area. met5 carries no obstruction, so the top's grid can reach the straps.
   * - Liberty, functional mode
     - ``tdcp_ss_100C_1v60.lib``, ``tdcp_tt_025C_1v80.lib``, ``tdcp_ff_n40C_1v95.lib``
     - timing model of the ports in ``func``, one file for each corner
   * - Liberty, shift mode
     - ``tdcp_shift_ss_100C_1v60.lib``, ``tdcp_shift_ff_n40C_1v95.lib``
     - timing model of the ports in ``shift``, for timing scan shift through the block
   * - netlist
     - ``tdcp.v``
     - Verilog of the routed block with scan chains and clock tree
   * - SPEF
     - ``tdcp_<corner>.spef``
     - parasitics of the routed block for each corner
   * - SDC
     - ``tdcp_func.sdc``, ``tdcp_shift.sdc``
     - the constraints of each mode as timed, with the port budgets' reference pins resolved. The
       source SDC of both modes is in ``constraints/``.

Each timing model is written in a session of its own, with only that corner's cell library
loaded, because with several corners loaded the fast model takes the slow clock-to-output and
hides hold misses at the top. The parasitics of each corner come from the kit's extraction rules
for it (maximum at ss, nominal at tt, minimum at ff), as in sign-off, and the shift model of a
corner reads the functional session's parasitics. The models leave the ports' driving cell out,
so that the top's own drivers are counted once. The SRAMs have a typical view only, so the SRAM
arcs inside the ss and ff models rest on that view with a 10% derate and are estimates.

The models cannot hold the bounds on the reset ports. ``rst_core_n`` and ``rst_adc_n`` are
bounded by a maximum delay that ignores the clock latency, and ``rst_ahb_n`` (and ``rst_adc_n`` in
shift) by bounds to a named clock. A setup arc that refers to the clock pin cannot express either,
so the models read these ports up to 3.8 ns looser than the block. The top must take the reset
budgets from the block's SDC (section Port timing), not from the models.

``make REV=<rev> model-check`` times each model at ss and ff in both modes against the flat routed
block with the same parasitics and SDC, port by port, and fails if a port's worst setup, hold or
clock-to-output slack differs by more than 20 ps. The inputs agree within 2 ps. The outputs differ
by up to about 10 ps at ss, because the SDC's 20 fF load falls between two points of the model's
tables and is interpolated. The tolerance is twice that error and well below the 50 ps hold
uncertainty. The tables below are generated by the check in the release run, for each revision;
the reset rows are listed and not judged.

.. include:: generated/model_check_base.rst

.. include:: generated/model_check_final.rst

``make abstract-check`` compares each abstract with its routed DEF (size, and each pin's name,
direction, layer and shapes) and the two revisions' abstracts with each other, and checks that
met1 to met4 are blocked over the whole block and every met5 supply shape is open.

``make signoff`` writes the views again with each release and runs both checks.

Pin table
~~~~~~~~~

The table is generated from the routed DEF of both revisions by ``make pin-table``, which stops if
the revisions' pins or dies differ. The clock domain is the clock that the functional SDC sets the
port's delay against. ``rst_core_n`` and ``rst_adc_n`` take the clock of their shift-mode delay and
are asserted asynchronously.

.. include:: generated/pins.rst
