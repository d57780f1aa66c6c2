Interface
=========

This chapter gives what is seen at the ports of ``tdcp`` and in its registers. Cycle counts are in
``clk_core`` cycles unless a clock is named. Reset values are given for every register. All
numbers are two's complement unless they are called unsigned.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 10 66

   * - port
     - dir
     - clock
     - function
   * - ``clk_core``
     - in
     -
     - Core clock, 108 MHz (9.259 ns).
   * - ``rst_core_n``
     - in
     - async
     - Core reset, active low. Synchronized inside, so the core leaves reset on the second
       ``clk_core`` rising edge after the pin rises.
   * - ``clk_adc``
     - in
     -
     - ADC sample clock, 27 MHz. Every rising edge carries one sample.
   * - ``rst_adc_n``
     - in
     - async
     - ADC-side reset, active low, synchronized inside.
   * - ``adc_i[1:0]``, ``adc_q[1:0]``
     - in
     - ``clk_adc``
     - 2-bit samples. Bit 1 is the sign (1 is negative), bit 0 the magnitude (1 is 3, 0 is 1),
       so a sample takes the values -3, -1, +1 and +3.
   * - ``clk_ahb``
     - in
     -
     - AHB-Lite clock, 54 MHz.
   * - ``rst_ahb_n``
     - in
     - ``clk_ahb``
     - AHB reset, active low, released synchronously by the SoC. Resets the AHB side directly.
   * - ``ahb_sel``, ``ahb_addr[13:0]``, ``ahb_trans[1:0]``, ``ahb_write``, ``ahb_size[2:0]``,
       ``ahb_wdata[31:0]``, ``ahb_ready``
     - in
     - ``clk_ahb``
     - AHB-Lite slave inputs (HSEL, HADDR, HTRANS, HWRITE, HSIZE, HWDATA, HREADY).
   * - ``ahb_readyout``, ``ahb_resp``, ``ahb_rdata[31:0]``
     - out
     - ``clk_ahb``
     - AHB-Lite slave outputs (HREADYOUT, HRESP, HRDATA), each straight from a register.
   * - ``irq``
     - out
     - ``clk_ahb``
     - Interrupt, active high level, registered on ``clk_ahb``.
   * - ``dma_valid``, ``dma_data[31:0]``, ``dma_last``
     - out
     - ``clk_core``
     - Record stream to the SoC's DMA, each straight from a register.
   * - ``dma_ready``
     - in
     - ``clk_core``
     - The DMA takes the word when ``dma_valid`` and ``dma_ready`` are both high at a rising edge.
   * - ``epoch_mark``
     - in
     - ``clk_core``
     - Epoch mark from the timebase, a pulse of exactly one ``clk_core`` cycle, once a
       millisecond.
   * - ``scan_en``, ``scan_mode``
     - in
     - shift
     - Scan shift enable and scan mode. Both are held low in functional operation.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - shift
     - Scan chain inputs and outputs. The outputs read 0 in functional operation until the chains
       are stitched in the layout.

AHB-Lite transfers
------------------

A transfer starts in the address phase when ``ahb_sel``, ``ahb_trans[1]`` and ``ahb_ready`` are
high at a rising edge of ``clk_ahb``. IDLE and BUSY transfers get an OKAY response with no wait.
Every access is a 32-bit word access: a transfer whose ``ahb_size`` is not 2, or whose address
is not a multiple of 4, gets an ERROR response and has no effect. Write data is taken in the
first cycle of the data phase.

A write to a register of a channel below ``NUM_CHANNELS`` is posted. It gets an OKAY response
with no wait state while a two-entry queue on the ``clk_ahb`` side has room, and takes effect in
the core domain later. With ``clk_ahb`` at 54 MHz, a posted write takes effect at most 8
``clk_core`` cycles after its OKAY, counted from the ``clk_ahb`` edge that ends the OKAY cycle to
the ``clk_core`` edge at which the channel register loads. A host can therefore program every
channel at one write every three ``clk_ahb`` cycles. Every other transfer crosses to
``clk_core`` by a four-phase request/acknowledge handshake, which starts only once the queue is
empty, so its data phase holds ``ahb_readyout`` low for about 10 ``clk_ahb`` cycles, and longer
behind posted writes.
Accesses take effect in the order in which they were made, and a read returns the result of
every write before it.

The OKAY response is one cycle with ``ahb_readyout`` high and ``ahb_resp`` low, with the read data
on ``ahb_rdata``. The ERROR response takes two cycles, ``ahb_resp`` high with ``ahb_readyout`` low
in the first and high in the second, as AHB-Lite requires.

A transfer gets an ERROR response in these cases:

* the size or alignment is not a word,
* the address is in no region of the map, or names a channel at or above ``NUM_CHANNELS``,
* a write to a read-only region (the ring, the read-only registers),
* a write to the LOS back buffer while the commit bit is set,
* the core domain is in reset when the transfer starts, or enters reset before it completes,
  as seen on ``clk_ahb`` two edges after ``rst_core_n`` falls (a posted write excepted).

A posted write is answered before it takes effect, so it never gets ERROR. The AHB side sees a
core reset two ``clk_ahb`` edges after ``rst_core_n`` falls, so a channel write that starts in
that time can still be posted. Every posted write that the core has not performed when
``rst_core_n`` falls is discarded. After ``rst_ahb_n`` falls, the core can still start a queued
write for two core edges (three if a synchronizer flop resolves late), and discards the rest.

Writes to the read-only global registers are errors, but writes to reserved bits of writable
registers are ignored, and reserved bits read 0.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - byte address
     - region
     - access
   * - 0x0000 to 0x007C
     - global registers
     - see below
   * - 0x0800 + 0x40 x k + 4 x r
     - register r (0 to 10) of channel k
     - see below
   * - 0x1000 + 16 x k + 4 x j
     - LOS back buffer, word j (0 to 3) of channel k
     - write only; reads return 0
   * - 0x2000 + 4 x (128 x s + 4 x k + m)
     - ring entry of slot s (0 to 15) and channel k, word m (0 to 3)
     - read only

Global registers
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 14 48

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x54444350
     - Block identifier.
   * - 0x004
     - ``VERSION``
     - RO
     -
     - [15:8] ``NUM_CHANNELS``, [7:0] revision (1 base, 2 final).
   * - 0x008
     - ``CONTROL``
     - RW
     - 0
     - [0] solver enable, [1] aiding enable, [2] integrity enable (final revision only, reads 0
       in the base), [3] prompt records enable, [4] solution records enable.
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - [0] epoch busy, [1] last epoch's sample count valid, [2] LOS front valid, [3] LOS front
       index, [4] commit pending.
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - One enable for each bit of ``IRQ_STATUS``.
   * - 0x014
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] solution formed, [1] epoch gave no solution, [2] epoch mark dropped, [3] epoch sample
       count out of tolerance, [4] a record was dropped at a full FIFO. Writing 1 clears a bit.
       An event in the same cycle as the clearing write leaves the bit set.
   * - 0x018
     - ``LOS_COMMIT``
     - RW
     - 0
     - Writing 1 to bit 0 sets the commit bit, writing 0 has no effect. Reads [0] commit pending.
   * - 0x01C
     - ``SAMPLES_EXPECTED``
     - RW
     - 27000
     - [16:0] expected samples between accepted epoch marks.
   * - 0x020
     - ``SAMPLES_TOLERANCE``
     - RW
     - 2
     - [7:0] allowed difference from the expected count.
   * - 0x024
     - ``CHI2_THRESHOLD``
     - RW
     - 0xFFFFFFFF
     - Chi-square threshold, unsigned, cycles squared with 16 fraction bits, times weight. Read
       when the epoch's test is decided, so a write while ``STATUS`` bit 0 is set may apply to
       the epoch in progress.
   * - 0x028
     - ``PIVOT_FLOOR``
     - RW
     - 0x00010000
     - Smallest LDL pivot accepted, unsigned, in units of weight times raw ``h`` squared (the
       integer products ``w hx hx`` and alike). The drift row counts its coefficient as 16,384
       raw ``h`` units. 0 acts as 1. Read when the epoch's solve converts it, so a write while
       ``STATUS`` bit 0 is set may apply to the epoch in progress.
   * - 0x02C
     - ``LOOP_GAINS``
     - RW
     - 0x0947_2A2B
     - [4:0] PLL proportional shift (11), [9:5] PLL integral shift (17), [14:10] FLL shift (10),
       [19:15] DLL proportional shift (14), [24:20] DLL integral shift (20), [28:25] lock
       threshold (4).
   * - 0x030
     - ``LOCK_MIN_AMP``
     - RW
     - 0
     - [15:0] least prompt amplitude for the lock test.
   * - 0x040
     - ``EPOCH``
     - RO
     - 0
     - [15:0] number of the last accepted epoch.
   * - 0x044
     - ``DROPPED_MARKS``
     - RO
     - 0
     - [15:0] epoch marks dropped because the previous epoch was busy, saturating.
   * - 0x048
     - ``LAST_SAMPLES``
     - RO
     - 0
     - [16:0] samples counted in the last accepted epoch.
   * - 0x04C
     - ``RING_MASK``
     - RO
     - 0
     - [15:0] ring slots written since reset.
   * - 0x050 to 0x05C
     - ``VEL_X``, ``VEL_Y``, ``VEL_Z``, ``DRIFT``
     - RO
     - 0
     - Last solution. Velocity in m/s and drift in L1 cycles per epoch, 16 fraction bits.
   * - 0x060
     - ``CHI2``
     - RO
     - 0
     - Chi-square of the last test (final revision), format as ``CHI2_THRESHOLD``. Each channel's
       squared residual is truncated to 16 fraction bits before it is weighted, so ``CHI2`` lies
       below the exact weighted sum by less than the sum of the used weights. 0 when no test
       ran.
   * - 0x064
     - ``SOL_INFO``
     - RO
     - 0
     - [31:24] solution code, [23:16] channels used, [15:8] excluded channel (0xFF for none).
   * - 0x068
     - ``SOL_EPOCH``
     - RO
     - 0
     - [15:0] epoch of the last solution record.
   * - 0x06C
     - ``SOLVE_CYCLES``
     - RO
     - 0
     - [31:16] cycles from the registered strobe to the velocity register write, [15:0] cycles
       from the registered strobe to the last aided-rate write.
   * - 0x070
     - ``SOL_DROPS``
     - RO
     - 0
     - [15:0] solution records dropped at a full FIFO, saturating.
   * - 0x074
     - ``PROMPT_DROPS``
     - RO
     - 0
     - [15:0] prompt records dropped at a full FIFO, saturating.
   * - 0x078
     - ``DUMPS``
     - RO
     - 0
     - [15:0] dumps processed by the loop engine, wrapping.
   * - 0x07C
     - ``RECORDS``
     - RO
     - 0
     - [15:0] records sent on the stream, wrapping.

Other offsets below 0x080 are reserved: reads return 0, writes are errors.

Channel registers
-----------------

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 8 62

   * - r
     - name
     - access
     - reset
     - fields
   * - 0
     - ``CTRL``
     - RW
     - 0
     - [0] enable, [1] system (0 GPS L1 C/A, 1 BeiDou B1I), [13:8] PRN, [16] aiding allowed.
   * - 1
     - ``START``
     - RW
     - 0
     - [15:0] sample time at which an armed channel starts.
   * - 2
     - ``CARR_RATE``
     - RW
     - 0
     - Carrier integrator ``loop_int``, 2^-32 cycles per sample. Writes are ignored while the
       channel is enabled.
   * - 3
     - ``CODE_RATE``
     - RW
     - 0
     - Code rate, unsigned, 2^-32 chips per sample. Writes are ignored while enabled.
   * - 4
     - ``STATUS``
     - RO
     - 0
     - [0] enabled, [1] started, [2] locked, [3] aided, [4] fresh, [5] locked since the last
       snapshot, [6] dump overrun (cleared by enabling), [7] dump pending.
   * - 5
     - ``CARR_INC``
     - RO
     - 0
     - The NCO increment in use.
   * - 6
     - ``AID_RATE``
     - RO
     - 0
     - Last aided rate written by the solver.
   * - 7
     - ``LOOP_INT``
     - RO
     - 0
     - Loop filter integrator term.
   * - 8
     - ``LOOP_PROP``
     - RO
     - 0
     - Loop filter proportional term.
   * - 9, 10
     - ``SNAP_LO``, ``SNAP_HI``
     - RO
     - 0
     - Carrier phase at the last snapshot, cycles with 32 fraction bits.

Offsets 11 to 15 are reserved: they read 0 and ignore writes, with an OKAY response. Writes to
read-only channel registers are ignored.

LOS table
---------

Each channel has four words in each LOS buffer. The host writes them into the back buffer.

.. list-table::
   :header-rows: 1

   * - word
     - [31:16]
     - [15:0]
   * - 0
     - ``hx``
     - ``hy``
   * - 1
     - ``hz``
     - weight, unsigned; 0 leaves the channel out of the solve
   * - 2
     - predicted carrier advance over the epoch without receiver motion, cycles with 16 fraction
       bits
     -
   * - 3
     - nominal carrier rate, 2^-32 cycles per sample
     -

``hx``, ``hy`` and ``hz`` are the line-of-sight unit vector scaled by the epoch length over the
channel's carrier wavelength, in units of 2^-22 cycles per epoch for 1 m/s, so that the carrier
advance due to a receiver velocity ``v`` is ``h . v`` cycles. The sign is chosen by the host so
that a velocity toward the satellite adds to the advance.

Ring entry
----------

.. list-table::
   :header-rows: 1

   * - word
     - contents
   * - 0
     - carrier phase at the snapshot, bits [31:0]
   * - 1
     - carrier phase at the snapshot, bits [63:32]
   * - 2
     - delta, bits [31:0]
   * - 3
     - [31:28] tag (bits [7:4] of the epoch number), [27] delta valid, [26] channel locked
       throughout the epoch, [25] sample count valid, [24] system, [23] aided, [22] enabled,
       [21:16] reserved, [15:0] delta bits [47:32]

A host read of a slot whose entry the phase-delta unit is writing in the current epoch waits
until that epoch's write pass is complete, so a word never mixes two entries. An entry can still
be overwritten 16 epochs later between two word reads. To read an entry safely, the host reads
word 3, then the other words, then word 3 again, and repeats if the tag has changed.

Record stream
-------------

Records are sent whole, with ``dma_last`` high on the last word. Solution records go first when
both kinds are waiting. Once ``dma_valid`` is high, it stays high and ``dma_data`` and
``dma_last`` hold until the word is taken.

.. list-table::
   :header-rows: 1

   * - record
     - word
     - contents
   * - prompt (2 words)
     - 0
     - [31:24] 0x50, [20:16] channel, [8] locked after this dump, [7:0] ``DUMPS`` after this
       dump, modulo 256
   * -
     - 1
     - [31:16] prompt I, [15:0] prompt Q, each the 20-bit sum shifted right by 4
   * - solution (8 words)
     - 0
     - [31:24] 0x53, [23:16] solution code, [15:0] epoch
   * -
     - 1 to 4
     - ``VEL_X``, ``VEL_Y``, ``VEL_Z``, ``DRIFT`` of this epoch's solution, or 0 when no
       solution was formed (the registers then keep the last solution)
   * -
     - 5
     - ``CHI2``
   * -
     - 6
     - [31:24] excluded channel (0xFF for none), [23:16] channels used, [15:0] cycles to the last
       aided-rate write
   * -
     - 7
     - [23:0] mask of the channels used

Solution codes: 0 solution, 1 solution after excluding one channel, 2 fewer than four usable
channels, 3 pivot below the floor, accuracy test failed or an observation out of range
(specification, section Solve), 4
chi-square test failed with five channels, 5 sample count out of tolerance, 6 LOS front buffer not
valid, 7 solver disabled.

When a FIFO has no room for a whole record, the new record is dropped, its drop counter
increments and ``IRQ_STATUS`` bit 4 is set. The loop engine and the solver never wait for the
stream.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - host ring read of the slot that the current epoch is writing
     - The read waits (``ahb_readyout`` low) until the write pass of the epoch is complete, then
       returns the new entry.
   * - LOS back-buffer write against the swap
     - A write while the commit bit is set gets an ERROR and is not performed, so no write lands
       in a buffer that is swapping.
   * - commit bit against the registered strobe
     - The swap happens at the first accepted strobe at which the commit bit is already set; a
       commit write in the strobe's own cycle waits for the next epoch.
   * - AHB access while the core is in reset
     - ERROR response, no effect.
   * - host write to an enabled channel's rate registers against a loop or aid update
     - The host write is ignored while the channel is enabled, so there is no race. ``CTRL`` and
       ``START`` writes take effect at once.
   * - aid write against loop write to the same channel in the same cycle
     - Both take effect: the aid writes ``aid_rate`` and the loop writes ``loop_prop`` and the
       code rate. ``loop_int`` is not written while the channel is aided. A loop update in the
       cycle of the aid write that sets ``aided`` still writes ``loop_int``.
   * - epoch mark while the previous epoch is busy
     - The mark is dropped, ``DROPPED_MARKS`` increments and ``IRQ_STATUS`` bit 2 is set. The
       sample count runs on, so the next accepted epoch fails its count.
   * - ``dma_ready`` low until a FIFO fills
     - New records of that FIFO are dropped and counted. When ``dma_ready`` returns, the stored
       records are sent whole and in order.
   * - ``IRQ_STATUS`` clear against a new event
     - The event wins and the bit stays set.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - ``rst_core_n``
     - All core registers take their reset values, every channel is disabled, the FIFOs and the
       record stream empty, and validity flags clear (ring mask, LOS front valid). The SRAM
       contents are kept. The AHB side answers every transfer with ERROR while the core is in
       reset and for the synchronizer delay after, the ADC FIFO's write side holds its pointer
       at zero, and epoch marks and samples are ignored.
   * - ``rst_adc_n``
     - Samples stop and the FIFO empties on both sides. The samples of the reset are lost, so
       the epoch in progress fails its sample count unless the loss is within
       ``SAMPLES_TOLERANCE``.
   * - ``rst_ahb_n``
     - The AHB slave and ``irq`` return to idle at once. The core side of the handshake is reset
       by a synchronized copy. An access that the core has already started completes without an
       acknowledge, posted writes that it has not started are discarded, and the first transfer
       after the reset is served normally.
