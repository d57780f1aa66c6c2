Loop engine take rate with prompt records
=========================================

With prompt records enabled the loop engine took a dump only every second cycle: the arbiter
blanked its grant in the cycle after every take that carried a record, to leave the prompt FIFO's
one write port to the record's second word. With sixteen channels dumping in one sample the
sixteenth update reached its channel about 30 cycles after the first, where the specification's
one dump per cycle gives 15. The unit bench held the fault in place: one of its checks required
that takes with records enabled never come back to back.

Fix
---

The arbiter grants every cycle. The prompt writer still decides at the take whether a record has
room, reserves its two words there and counts a drop there, and its header fields (channel,
locked, dump count, 14 bits) wait in a queue of ``PROMPT_SLOTS`` = ``(NUM_CHANNELS + 1) / 2``
entries while the port writes one record every two cycles. A channel is taken again only after a
whole code, so a burst holds at most ``NUM_CHANNELS`` takes and at most half of them wait. The
prompt word is not queued: it is read from the channel's dump register through a third copy of
the dump multiplexer when the record's turn comes, because that register holds for a whole code.
Assertions stop a simulation that overfills the queue or loads a new dump before the late read.
The reader's write pointer still covers a record only after both words are in the macro.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
     - run
   * - takes of 16 channels pending at once, records enabled
     - one every 2 cycles
     - one every cycle
     - ``loop-bench-takes-old``, ``loop-bench-takes-mended``
   * - loop engine, final revision, synthesized
     - 21,797 cells, 191,862 um2
     - 22,777 cells, 202,165 um2
     - ``loop-records-units-before``, ``loop-records-units``
   * - prompt word queued instead (not taken)
     -
     - 22,941 cells, 208,329 um2
     - ``loop-records-units``
   * - final revision after routing, this change alone
     - 57.8% of the spine
     - 58.4%, no overflow
     - ``loop-records-layout``

The unit bench now raises rounds of all channels, one channel of each group and the four
channels of one group in one cycle with records enabled, and checks each take in consecutive
cycles in round-robin order, each record's two words in take order with its header and prompt
word, and the write pointer. On the old RTL it failed 327 checks, every one a take two cycles
after the one before. Each new check was also seen to fail on a scratch fault in a copy of the
RTL (write pointer one cycle early, prompt word halves swapped, a fixed-priority arbiter, a
channel's records dropped).

Not checked: the unit bench loads the next round's dump values about 22 cycles after a round's
last take, one cycle more than the late read needs, so a bench with tighter rounds would show
wrong prompt words before the hold assertion fires. In the block the dump register holds for a
whole code.
