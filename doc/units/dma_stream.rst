Record stream
=============

``dma_stream`` reads whole records from ``sol_fifo`` and ``prompt_fifo`` on their port 1 and
sends them on ``dma_valid``, ``dma_data`` and ``dma_last``. Each FIFO is a ring in its SRAM
with a write pointer owned by its writer (the solver or the loop engine) and a read pointer
owned by this unit, each one bit wider than the address so that a full FIFO can be told from an
empty one.

Record selection
----------------

A FIFO holds a whole record when ``wptr - rptr`` is at least the record length: 8 words in
``sol_fifo`` and 2 in ``prompt_fifo``. Each FIFO holds records of one kind only, so the length
follows from the FIFO and the type byte of the first word is not decoded. Both comparisons
are registered every cycle.

When no record is being read, the unit selects ``sol_fifo`` if it holds a whole record, and
otherwise ``prompt_fifo`` if that does. The selected record's words are then read one per
cycle, in order, before another record can be selected, so records never interleave. Because
the registered comparisons trail the read pointer by a cycle, a record is selected only after a
cycle without a read. Two cycles separate the last read of one record from the first read of
the next.

A selected record is committed. If the sink stalls, the output register and buffer hold up to
four words and one more record can be selected behind them, so at most three prompt records
can leave ahead of a solution record that became whole after they were selected.

Read pointers
-------------

``rptr`` advances in the cycle in which the word is read from the SRAM, not when it is sent. The
writer therefore sees the room as soon as the word is in this unit's buffer. This is safe
because the word has left the SRAM, and the four words that the unit can hold are counted
before a read is issued.

Word path
---------

.. list-table::
   :header-rows: 1

   * - cycle
     - action
   * - 0
     - ``p1_en`` with ``p1_addr = rptr``, ``rptr`` advances
   * - 2
     - the wrapper's read register holds the word
   * - 3
     - the word is in ``dma_data``, or in the buffer if the output register is full

A read is issued only while a credit counter shows room. The counter starts at 4, loses one
for each read and regains one for each word taken (``dma_valid`` and ``dma_ready`` high at a
rising edge). The room is the output register plus a 3-entry buffer, which covers the 4-cycle
round trip from a read to the word being taken, so a record leaves at one word per cycle while
``dma_ready`` stays high. Words leave the buffer from entry 0 and the others shift down.

The output register loads when it is empty or its word is being taken. It loads the buffer
head if the buffer holds a word, otherwise the arriving word. ``dma_last`` travels with each
word and is set on the last word of a record. Once ``dma_valid`` is high, ``dma_valid``,
``dma_data`` and ``dma_last`` hold until the word is taken, and ``dma_ready`` reaches no SRAM
pin.

Status and reset
----------------

``status`` counts the records whose last word has been taken, wrapping at 16 bits, and is
read by the host as ``RECORDS``. ``rst_n`` clears the read pointers, the credit counter, the
buffer count, ``dma_valid`` and ``status``, so nothing is valid during reset and the FIFOs
restart empty together with their writers' pointers. The buffer words and ``dma_data`` have no
reset.

Verification
------------

The unit testbench drives both FIFOs from record writers that advance their pointers one word
at a time and drop records that do not fit. It checks every word against the records written,
the position of ``dma_last``, the hold of a stalled word, the drops of a stalled sink, the
solution-first order after a stall (at most three prompt records ahead), one word per cycle
inside a record with ``dma_ready`` high, ``status``, and a reset with records in flight.
