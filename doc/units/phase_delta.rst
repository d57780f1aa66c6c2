Phase-delta unit
================

``phase_delta`` registers the epoch mark, drives the snapshot strobe, counts samples between
accepted strobes, forms each channel's phase delta against the previous ring entry, writes the
new entry and streams the deltas to the solver. It holds no SRAM itself and uses ``ring_0`` to
``ring_3`` through their wrappers: port 0 for the unit's own reads and writes, port 1 for host
reads. Cycle numbers below count from the cycle in which ``snap_en`` is high (cycle 0).

Strobe and acceptance
---------------------

``epoch_mark`` is registered once. ``snap_en`` is that register ANDed with the inverse of
``busy``, so both inputs of the gate are flops and the strobe reaches every channel's clock
gate early in the cycle. ``busy`` is set at the end of cycle 0 and cleared in the cycle after
``solve_done``, provided the unit's own write pass and any replay have finished. A
``solve_done`` that arrives before that is remembered until they have. A registered mark seen
while ``busy`` is high is dropped. ``DROPPED_MARKS`` counts it (saturating at 65535) and
``events.mark_dropped`` pulses in the next cycle.

The first accepted epoch after reset is number 0. Each later one adds 1, wrapping at 16 bits.
Epoch ``e`` writes slot ``e[3:0]`` with tag ``e[7:4]`` and reads the previous entry from slot
``(e - 1)[3:0]``. For epoch 0 after reset this is slot 15 with tag 15, whose ring mask bit is
clear, so no delta of that epoch is valid.

Sample count
------------

The counter adds every ``smp_valid`` of group 0. At acceptance its value becomes ``n`` of the
new epoch and the counter restarts at the sample of cycle 0, so ``n`` counts the samples in the
cycles from the previous strobe cycle up to the cycle before this one. This matches a channel
that advances its phase at the edge that ends the sample's cycle, so a sample in the strobe
cycle belongs to the next epoch. The counter saturates at 131071 instead of wrapping, to
prevent a long gap between marks from looking like a good count.

.. list-table:: Epoch header pipeline
   :header-rows: 1

   * - cycle
     - action
   * - 0
     - ``snap_en`` high. At its end the snapshots, ``epoch``, ``LAST_SAMPLES`` and the slot
       registers load.
   * - 1
     - ``n - N`` from ``LAST_SAMPLES`` and ``cfg.samples_expected``, 18-bit two's complement.
   * - 2
     - ``-T <= n - N <= T`` with ``T = cfg.samples_tolerance``, two parallel compares.
   * - 3
     - ``ep_start`` high with ``ep_number``, ``ep_samples_ok`` and ``ep_samples_diff``.
       ``events.epoch_invalid`` pulses if the count is out of range.

The three header outputs hold through the epoch, so the solver can also read them later. At
the next acceptance ``ep_number`` changes in cycle 1, ``ep_samples_diff`` in cycle 2 and
``ep_samples_ok`` in cycle 3.

Delta pipeline
--------------

Channels are launched in order 0 to ``NUM_CHANNELS - 1``. A launch in cycle ``R`` selects the
channel on the snapshot multiplexer (``chan_mux``) and reads the previous entry on port 0 in
the same cycle. The pipeline never stalls. Its output goes into a 4-entry stream buffer, and a
credit counter allows a launch only while an entry is free for it, counting entries in flight
as taken.

.. list-table:: Stages of one channel
   :header-rows: 1

   * - cycle
     - stage
     - work
   * - R
     - launch
     - port 0 read at ``{previous slot, channel}``, multiplexer select
   * - R+2
     - a
     - ``phase[31:0] - previous[31:0]`` with borrow out, flags of the snapshot and of the
       previous word 3
   * - R+3
     - b
     - ``phase[63:32] - previous[63:32] - borrow`` as one 33-bit subtract, previous-entry check
   * - R+4
     - c
     - range check of the 64-bit difference, validity, new entry
   * - R+5
     - write
     - port 0 write at ``{slot, channel}`` of all four words, push into the stream buffer
   * - R+6
     -
     - item visible on ``dlt_valid``

Each of stages a and b holds exactly one 32-bit carry-propagate subtract. The first launch is in
cycle 1, when the snapshots are loaded, so the first delta is offered in cycle 7. A write
occupies port 0 in cycle ``R+5``, and a launch is held off in any cycle in which a write is
due, so reads and writes never share the port.

Formats and validity
--------------------

The phase is 64 bits of cycles with 32 fraction bits. The delta is the 64-bit difference
modulo 2^64, taken as two's complement, and it fits when bits 63 to 47 are all equal. The
stored and streamed delta is always the low 48 bits of the difference, also when it is not
valid. When the previous slot's ring mask bit is clear, the previous phase is taken as 0 and the
delta equals the phase. Such a slot has not been written since reset, and after power-up its
SRAM words can hold any value, which would otherwise reach the entry and the stream. A delta is
valid when all of these hold:

* the epoch's sample count is in range,
* the snapshot's ``track_ok`` is set,
* the previous slot's ring mask bit was set at acceptance,
* the previous entry's tag equals bits 7 to 4 of ``e - 1`` and its enabled flag is set,
* the difference fits in 48 bits.

The new entry follows the ring entry table of the interface chapter (section "Ring entry").
Word 3 bit 26 (channel locked throughout the epoch) is the snapshot's ``track_ok``, and bit 25 is
the epoch's sample-count result. The ring mask bit of the slot is set at the end of the cycle
that writes the last channel.

Delta stream
------------

``dlt_ch`` and ``dlt_last`` come from a counter that advances with every accepted item, so
channels leave in order and ``dlt_last`` marks ``NUM_CHANNELS - 1``. ``dlt_delta``, ``dlt_ok``
and ``dlt_system`` come from the head of the stream buffer. Every channel is streamed, valid or
not. ``dlt_replay`` is 0 in the first pass of an epoch.

In the final revision a ``replay_req`` pulse while ``busy`` is high starts a second pass once
the first pass has been written and fully taken. The replay reads the epoch's own slot on port
0 and pushes word 2 and word 3 straight into the stream buffer at ``R+2``, so the delta, ok
flag and system are the stored ones and nothing is recomputed or written. ``dlt_replay`` is 1
for the whole pass. More than one replay per epoch is served. In the base revision
``replay_req`` is ignored, which lets synthesis remove the replay path.

Cycle budget
------------

With ``dlt_ready`` always high the pass takes 47 cycles for 20 channels, from ``snap_en`` to the
last delta taken, because a launch needs a cycle free of writes. At the solver's pace of 5
cycles per channel the buffer keeps ahead of the solver and the pass ends at about cycle 107,
inside the 128 cycles of the epoch timeline.

Host ring reads
---------------

``ring_rd_req`` latches ``ring_rd_addr`` (``{slot, channel, word}``). The read is issued on
port 1 as soon as its slot is not the one being written in the current epoch. From the end of
cycle 0 to the end of the cycle that writes the last channel, reads of the epoch's slot are
held, and afterwards they return the new entry. A read issued in cycle 0 itself returns the old
entry, because it completes before the first write. An unheld read is acknowledged 3 cycles
after it is issued, with ``ring_rd_ack`` high for one cycle and ``ring_rd_data`` from a
register. Only one host read may be outstanding, as the host interface guarantees.

Status and events
-----------------

.. list-table::
   :header-rows: 1

   * - field
     - source
     - reset
   * - ``status.epoch``
     - number of the last accepted epoch
     - 0
   * - ``status.dropped_marks``
     - marks dropped while busy, saturating
     - 0
   * - ``status.last_samples``
     - ``n`` of the last accepted epoch, saturating at 131071
     - 0
   * - ``status.last_epoch_valid``
     - sample-count result of the last epoch, valid from cycle 3
     - 0
   * - ``status.busy``
     - from acceptance to the end of the epoch
     - 0
   * - ``status.ring_mask``
     - slots whose write pass completed since reset
     - 0
   * - ``events.mark_dropped``
     - one cycle per dropped mark
     - 0
   * - ``events.epoch_invalid``
     - one cycle in cycle 3 of an epoch whose count is out of range
     - 0

The other event bits are 0. Every control flop resets on ``rst_n``. The pipeline data, the
stream buffer and the slot registers have no reset, because each is written before it is read.

Verification
------------

The reference model is the Python model of the phase-delta rules. It produces the vector files
of the unit testbench, which check every streamed delta, every replayed delta, every ring write,
random host reads racing the write pass, the status after each epoch and the whole ring at the
end, on both revisions. The scenarios include dropped marks, samples in the strobe cycle, two
core resets with stale entries that pass every check but the ring mask, corrupted tags and
enabled flags, differences at the 48-bit limits, and a count that saturates.
