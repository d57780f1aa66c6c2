Rows in the macro channels
==========================

Sign-off's slack and electrical checks on the routed layouts (solver RTL of commit 14cbe25, no
rows outside the spine) failed on the SRAMs' data pins in both revisions:

::

  base   fail capacitance/func/ss_100C_1v60: 471 pins over; worst ring_1.u_sram/dout1[31] 101.5 fF (at most 27.56)
  final  fail capacitance/func/ss_100C_1v60: 465 pins over; worst ring_0.u_sram/dout0[22] 94.34 fF (at most 27.56)
  final  fail slew/func/ss_100C_1v60: 2 pins over; worst ring_1.u_sram/din0[29] 1.699 ns (at most 1.5)

The data buses leave each macro along its north and south edges, up to 683 um from the spine. The
channels and edge strips held no rows, so no buffer could stand near a pin, and every ``dout``
wire ran along the channel to its wrapper register at the spine's edge. The flow's own repair
reported the same drivers and left them.

The floorplan now lays rows along each channel over the macro's width, 10 um clear of the macro
edges, under a soft blockage. Global placement keeps logic out of them (39 cells after
legalization in the final revision), and repair puts buffers beside the pins (644 cells after
electrical repair). The edge strips stay routing-only. Utilization still counts the spine's rows
alone. The first run of the same setup also failed 39 ports that met logic with no buffer, so the
placement repair stage now buffers every input and output first.

.. list-table::
   :header-rows: 1

   * - revision
     - channel rows
     - capacitance (pins over)
     - slew (pins over)
     - port buffers
     - global route overflow (tracks)
   * - base
     - no
     - 471
     - 0
     - 39 ports
     - 879
   * - base
     - yes
     - 0
     - 2
     - pass
     - 270
   * - final
     - no
     - 465
     - 2
     - 39 ports
     - 614
   * - final
     - yes
     - 0
     - 0
     - pass
     - 303

The global route overflow fell as well, because the buses now leave the channels as buffered nets
that the router spreads over the spine's edge. The two slew misses left in the base revision are
the SRAM clock pins of ``prompt_fifo`` (1.689 ns), whose ``clk1`` lies at the far corner of the
macro on the same leaf net as ``clk0``. The clock tree stage now puts a clock buffer at each SRAM
clock pin.

Not checked: DRC and LVS of the cells in the channels, and whether the channel rows' taps keep
every cell within 15 um of a tap.
