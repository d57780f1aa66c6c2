Host interface internals
========================

``host_if`` is made of two halves joined by a four-phase handshake and a queue of posted writes.
``ahb_slave`` runs on ``clk_ahb`` and answers the AHB-Lite bus. ``host_regs`` runs on
``clk_core`` and holds the global registers, the interrupt status and the access engine that
reaches the channels, the LOS back buffer and the ring. All crossing signals pass through
``sync_2ff``, except the held address and data and the queue entries, which are stable whenever
the other side samples them.

.. list-table:: Signals between the halves
   :header-rows: 1

   * - signal
     - from
     - width
     - meaning
   * - ``req``
     - ``clk_ahb``
     - 1
     - Request level, synchronized into ``clk_core``.
   * - ``req_addr``
     - ``clk_ahb``
     - 12
     - Byte address bits [13:2] of the transfer, held, no reset.
   * - ``req_write``
     - ``clk_ahb``
     - 1
     - Direction, held, no reset.
   * - ``req_wdata``
     - ``clk_ahb``
     - 32
     - Write data, held, no reset.
   * - ``ack``
     - ``clk_core``
     - 1
     - Acknowledge level, synchronized into ``clk_ahb``.
   * - ``ack_rdata``, ``ack_error``
     - ``clk_core``
     - 33
     - Read data and error flag, loaded before ``ack`` rises, no reset.
   * - ``ready``
     - ``clk_core``
     - 1
     - The core side is out of both resets and takes requests, synchronized into ``clk_ahb``.
   * - ``irq_line``
     - ``clk_core``
     - 1
     - Registered OR of ``IRQ_STATUS`` and ``IRQ_ENABLE``, synchronized into ``clk_ahb``.
   * - ``post_entry``
     - ``clk_ahb``
     - 2 x 41
     - Queued posted writes, address bits [10:2] and data, no reset.
   * - ``post_gray``
     - ``clk_ahb``
     - 2
     - Gray-coded write pointer of the queue, synchronized into ``clk_core``.
   * - ``post_read_gray``
     - ``clk_core``
     - 2
     - Gray-coded read pointer of the queue, synchronized into ``clk_ahb``.

AHB side
--------

A transfer is accepted at a rising edge of ``clk_ahb`` with ``ahb_sel``, ``ahb_trans[1]`` and
``ahb_ready`` high. NONSEQ and SEQ are treated alike. The address and direction are taken into a
staging register at that edge, and in the first data-phase cycle they are copied with
``ahb_wdata`` into the held registers. The held registers load in no other cycle.

.. list-table:: AHB states
   :header-rows: 1

   * - state
     - ``ahb_readyout``
     - ``ahb_resp``
     - action
   * - ``IDLE``
     - 1
     - 0, or 1 in the second ERROR cycle
     - Accepts a transfer. A wrong size or alignment, or ``core_rst_ahb_n`` low, goes to
       ``ERROR`` without a request. A write that can be posted stays here and completes at
       once.
   * - ``DATA``
     - 0
     - 0
     - Loads the held registers. Raises ``req`` when allowed, else goes to ``REQUEST``.
   * - ``REQUEST``
     - 0
     - 0
     - Waits until ``req`` may rise.
   * - ``WAIT``
     - 0
     - 0
     - ``req`` is high. On ``ack`` it drops ``req`` and either completes with OKAY (loading
       ``ahb_rdata``) or goes to ``ERROR``.
   * - ``ERROR``
     - 0
     - 1
     - First ERROR cycle. The second is ``IDLE`` with ``ahb_resp`` still high.

``req`` may rise only when the queue of posted writes is empty, the synchronized ``ack`` is low and
the synchronized ``ready`` is high,
and only after ``ready`` has been seen low since ``rst_ahb_n`` was released. The last condition is
needed because the core side drops ``ready`` some core cycles after the pin falls, so a high level
sampled just after a short reset can be older than that reset. The synchronizer's own reset value
is not a sample, so ``ready`` is taken as seen low only from the second ``clk_ahb`` edge after
the release. In ``DATA``, ``REQUEST`` and ``WAIT``, a low ``core_rst_ahb_n`` ends the transfer
with ERROR and drops ``req``. ``irq`` is the synchronized ``irq_line`` registered once more.

Posted writes
~~~~~~~~~~~~~

A write is posted when its address is in the channel region with a channel field below
``NUM_CHANNELS``, its size and alignment are right, ``core_rst_ahb_n`` and the synchronized
``ready`` are high, ``ready`` has been seen low since the last ``rst_ahb_n``, and the queue has
room, counting a write that is in its data phase. The slave then keeps ``ahb_readyout`` high, so
the data phase is one cycle, and at its end writes address bits [10:2] and ``ahb_wdata`` into the
entry at the write pointer and advances the pointer. A write that cannot be posted only because
the queue is full or ``ready`` is low takes the handshake instead, behind the queue.

The write pointer is cleared while ``core_rst_ahb_n`` is low and keeps its value over
``rst_ahb_n``. The read pointer resets with ``core_rst_n``, and while ``ready`` is low it follows
the synchronized write pointer, which empties the queue without performing it. The core-side
synchronizer of the write pointer resets with ``core_rst_n``. ``ready`` is low through a core
reset and its 15-cycle hold-off, and from two core edges after ``rst_ahb_n`` falls until at least
four core cycles after ``ahb_rst_core_n`` rises, so a pointer that moves or is sampled in a reset
is always emptied before the engine may start. Queued writes are lost in either reset, as the
Interface chapter states.

The write pointer is not cleared by ``rst_ahb_n`` because the cleared value could reach the core
through its synchronizer one edge before ``ahb_rst_core_n`` does, by skew or a late-resolving
flop, and the core would then see an entry where there is none and perform an old one. A second
part of the unit bench delays ``rst_ahb_n`` into the core side's reset synchronizer by up to 5 ns
against the queue at each pointer value and checks that no channel write follows; the earlier
design, which cleared the pointer, failed it.

The synchronizer is not reset by ``ahb_rst_core_n``, because synthesis then treats ``rst_ahb_n``
as a reset of ``clk_core`` registers and times it against the core clock, which it cannot meet.

Core side
---------

The engine starts when it is idle and ``ready`` is high, with a queued posted write if the
synchronized write pointer differs from the read pointer, or else with the synchronized ``req``.
At that edge it copies the queue entry, or the held address, direction and write data, into
``addr_q``, ``write_q`` and ``wdata_q``, which drive the channel, LOS and ring buses directly, so
the held registers and the entry are read in exactly one cycle. A posted write runs through
``DECODE`` and ``EXECUTE`` like any channel write, without ``ack``, and advances the read pointer
at the end of ``EXECUTE``.

.. list-table:: Access pipeline, cycles counted from the start edge
   :header-rows: 1

   * - cycle
     - state
     - work
   * - 0
     - ``IDLE``
     - Copy of the held values. ``chr_addr`` changes at the end of this cycle.
   * - 1
     - ``DECODE``
     - Region, channel range, write permission and commit-pending checks, registered with a
       one-hot select of the global register. Each channel group's stage takes its member's
       ``chr_data``, which presents the addressed register in this cycle, and holds it until the
       next access reaches this state.
   * - 2
     - ``EXECUTE``
     - Global write, global read into ``ack_rdata``, error flag. Requests ``chw_valid``,
       ``los_wr_valid``, ``los_commit`` or ``ring_rd_req`` for cycle 3.
   * - 3
     - ``SELECT``
     - Channel reads only: the group result is selected into ``ack_rdata``.
   * - 3 onward
     - ``RING``
     - Ring reads only: waits for ``ring_rd_ack`` and takes ``ring_rd_data`` with it.
   * - last
     - ``DONE``
     - ``ack`` is high until the synchronized ``req`` falls.

An access that needs no channel or ring data raises ``ack`` at the end of cycle 2, a channel read
at the end of cycle 3. ``execute`` is a registered copy of the ``EXECUTE`` state, and the global
read uses an AND-OR tree on the registered one-hot select, so no stage holds the state decode or
the address decode together with the 32-way read. The channel read is selected in two register
stages: one for each group of ``GROUP_SIZE`` channels, which takes its member's unregistered
``chr_data`` in cycle 1, and ``ack_rdata`` in cycle 3. A channel read returns the values that the
registers hold in cycle 1 and raises ``ack`` at the end of cycle 3. The group stage's path runs from
``addr_q`` to every channel's multiplexer and back within the cycle, and it is the one stage that
holds the address decode together with a read multiplexer.

Address decode
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - region
     - address bits
     - channel field
     - other fields
   * - global registers
     - [13:7] = 0
     -
     - offset [6:2]
   * - channel registers
     - [13:11] = 001
     - [10:6]
     - register [5:2]
   * - LOS back buffer
     - [13:12] = 01
     - [11:4]
     - word [3:2]
   * - ring
     - [13] = 1
     - [8:4]
     - slot [12:9], word [3:2]

``chw_ch`` is bits [10:6], ``chw_addr`` and ``chr_addr`` are bits [5:2], ``los_wr_addr`` is
bits [9:2] and ``ring_rd_addr`` is bits [12:2]. A channel field at or above ``NUM_CHANNELS``
gives ERROR in all three channel regions.

The ring region is decoded with a slot stride of 128 words, as in the address map of the
Interface chapter, the layout that ``ring_rd_addr`` (slot, channel and word in 4, 5 and 2 bits)
implies.

Choices the specification leaves open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Channel register offsets 11 to 15 read 0 and ignore writes, with an OKAY response. No
  ``chw_valid`` is sent for them.
* Reads of the LOS back buffer return 0 with an OKAY response, because reads are not among the
  ERROR cases.
* A write of ``LOS_COMMIT`` with bit 0 low is an OKAY transfer with no effect.
* A handshaken write returns 0 on ``ahb_rdata``, and a posted write leaves it unchanged, because
  ``ahb_rdata`` loads only when the core answers a handshaken transfer. An ERROR response that
  the core gave returns 0, and one given by the AHB side alone (a wrong size or alignment, or the
  core domain in reset) leaves ``ahb_rdata`` unchanged.
* ``CHI2`` is passed through from the solver in both revisions.

Handshake and resets
--------------------

.. list-table::
   :header-rows: 1

   * - event
     - behaviour
   * - ``rst_ahb_n`` low
     - The AHB side is idle at once, ``req`` is low and ``irq`` is low. The held registers keep
       their values. After release, ``req`` waits for ``ready`` to be seen low and then high.
   * - ``ahb_rst_core_n`` low
     - ``ack`` and ``ready`` clear and no new access starts. An access that has already started
       runs to its end, including its write or its ring read, and is never acknowledged. The
       hold-off count is set back to 11 if it is higher, so ``ready`` returns no earlier than five
       cycles after ``ahb_rst_core_n`` rises.
   * - ``core_rst_n`` low
     - The engine, the registers and the request pulses reset, and ``ready`` is low. After
       release the hold-off counts 15 cycles, ``ready`` rises one cycle later and the engine then
       takes ``req``.
   * - ``core_rst_ahb_n`` low
     - Every transfer accepted meanwhile gets ERROR without a request, and a transfer already
       waiting on the core ends with ERROR.

The 15-cycle hold-off covers the time that ``core_rst_ahb_n`` needs to reach the AHB state
machine. Without it, a request that the AHB side raised just before it saw a short core reset
would be performed by the core after the reset and still be answered with ERROR.

After an AHB reset the request is held back by ``ready`` alone, not by a count of ``clk_ahb``
edges, so the rule holds for any ratio of the two clocks. ``ready`` falls no later than four core
edges after ``rst_ahb_n`` falls (two for ``reset_sync``, one more if its first flop resolves late,
and the ``ready`` register). It rises no earlier than nine core edges after ``rst_ahb_n`` rises
(four for ``reset_sync``, four of hold-off and the register). The low level therefore lasts at
least the reset pulse plus four core cycles. After a one-cycle pulse at least 55 ns of it follow
the release, so the AHB side samples it at least twice at 54 MHz.

``rst_ahb_n`` must be low across at least one rising edge of ``clk_ahb``. The orphaned access
then samples the held registers no later than two core edges after the reset asserts, while the
next transfer loads them no earlier than two ``clk_ahb`` edges after it.

Interrupts
----------

``IRQ_STATUS`` takes the OR of ``pd_events``, ``sv_events`` and ``le_events`` every cycle. A
clearing write takes effect in cycle 2 of its access, and an event in that cycle leaves its bit
set. ``irq_line`` is registered from ``IRQ_STATUS & IRQ_ENABLE`` one cycle later and reaches
``irq`` three ``clk_ahb`` edges after that.

Cycle budget
------------

Each handshaken transfer passes two synchronizers in each direction, and a back-to-back transfer
also waits for the previous handshake to return to zero and for the queue to empty. A queue entry
is free again about six ``clk_ahb`` cycles after it was written, so two entries keep up with a
master that writes every three cycles or more. A master that writes every cycle or every other
cycle waits for an entry after its second write. A ring read adds the latency of the phase-delta
unit. The first transfer after a reset also waits for ``ready``.

.. list-table:: Wait cycles of ``clk_ahb`` at 54 MHz, unit bench, seeds 1 to 5
   :header-rows: 1

   * - transfer
     - wait cycles
   * - posted channel write with room in the queue
     - 0
   * - register, channel or LOS transfer with the queue empty, pipelined or not
     - at most 10
   * - the same behind posted writes
     - at most 11
   * - burst of 30 channel writes, one every cycle
     - 10 writes wait, at most 10 cycles
   * - burst of 30 channel writes, one every two cycles
     - 10 writes wait, at most 9 cycles
   * - burst of 30 channel writes, one every three or four cycles
     - 0
   * - first transfer after both resets are released at start-up
     - 10
   * - first write after an ``rst_ahb_n`` pulse of one to three cycles
     - at most 11
   * - first write after ``core_rst_ahb_n`` rises again
     - at most 12

A posted write moves the queue's write pointer at the ``clk_ahb`` edge that ends its OKAY cycle.
Counting the first ``clk_core`` edge after it as the first, the pointer passes the synchronizer
at the second, the engine starts at the third, and after ``DECODE`` and ``EXECUTE`` the
``chw_valid`` cycle ends at the sixth, where the channel register loads. A write that fills the
queue, posted in the ``clk_ahb`` cycle after another one, arrives two core cycles behind it,
while the engine takes one posted write every three, so it loads at the seventh edge. A
synchronizer flop that resolves late, or a ``clk_ahb`` a little faster than half of
``clk_core``, adds one edge. A handshaken access starts only with the queue empty and the AHB
side accepts nothing while it runs, so none can delay a posted write, and the eighth edge is the
worst case. This gives the bound of the Interface chapter, section AHB-Lite transfers. In the
unit bench at 54 MHz, ``chw_valid`` of a posted write follows its OKAY by at most 6.97
``clk_core`` cycles, and by at most 5.9 when the queue was empty (run ``host-if-posted-bound``,
seed 1). The bench checks every posted write at 54 MHz against the bound.

Verification
------------

``model/host_if_model.py`` models the register map from the Interface chapter and writes one
vector file per revision into ``tests/cases``. The bench in ``tests/unit/host_if`` runs them
through a pipelined AHB-Lite master with idle, BUSY and other-slave cycles and withdrawn
transfers after an ERROR, with stand-ins for the channels, the LOS buffer and the ring. It checks
every response, the read data, and each one-cycle request that a transfer sends to the other
units. Directed parts cover the interrupt clear against an event, every ``cfg`` field,
``rst_ahb_n`` pulsed at each point of a write handshake and during a long ring read, and
``rst_core_n`` during traffic, each followed by a transfer in the first cycle after the reset
ends.

A further part pulses ``rst_ahb_n`` for one, two and three ``clk_ahb`` cycles at 16 phases
against ``clk_core``, with nothing in flight or with a write or a read of ``CHI2_THRESHOLD`` cut
at some point of its handshake. Each pulse is followed by a write in the first cycle after the
reset and a read back. The part runs once at the specified 54 MHz and once with ``clk_ahb`` at
144 MHz, faster than the core, where a count of ``clk_ahb`` edges would no longer cover the
synchronizers. A monitor checks throughout that ``req`` never rises before ``ahb_rst_core_n`` has
risen after the last fall of ``rst_ahb_n``. ``run.sh`` builds and runs both revisions and takes
``SEED``.

A posted write may take effect after its OKAY, but its ``chw_valid`` must come exactly once, in
order and with its data, before the next handshaken transfer completes. Directed parts run
posted writes into an empty and a full queue at one to four cycles a write, mix them with reads,
LOS and global writes and ERROR cases, and read the values back from a channel stand-in that keeps
them. Both resets are asserted at 16 phases with posted writes queued, at 54 and 144 MHz, and a
queued write may then be performed no later than five core edges after ``rst_ahb_n`` falls and
never after ``rst_core_n`` falls.

In one part the channel stand-in presents a new value of every register in every ``clk_core``
cycle and keeps a record of them. Every channel read, single, in back-to-back bursts or right
after a posted write to the same register, must return the value presented in its ``DECODE``
cycle, three cycles before ``ack`` rises. A group stage that loaded one cycle late failed every
such read.
