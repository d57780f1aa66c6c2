Clock-domain crossings of the routed base revision
==================================================

Sign-off's crossing search was run on the first routed base revision with no ``[[crossing]]``
entry, to get the list of crossings:

::

  FAIL  crossings    1 of 2 items passed, 69 s
        fail unlisted/func: 132 crossings with no [[crossing]] entry: rst_adc_n (asynchronous) to
        u_adc_reset.stage[1] (clk_adc), ...

The 132 crossings fall into eleven groups, and each got an entry in the sign-off configuration:

.. list-table::
   :header-rows: 1

   * - from
     - into
     - scheme
   * - sample FIFO Gray write pointer and run flag (``clk_adc``)
     - ``u_write_sync`` (``clk_core``)
     - synchroniser
   * - AHB request (``clk_ahb``)
     - ``u_req_sync`` (``clk_core``)
     - synchroniser
   * - acknowledge and interrupt line (``clk_core``)
     - ``u_ack_sync``, ``u_irq_sync`` (``clk_ahb``)
     - synchroniser
   * - FIFO entries (16 bits)
     - ``out_i``, ``out_q``
     - qualified
   * - held address, direction and write data (45 bits)
     - ``addr_q``, ``write_q``, ``wdata_q``
     - qualified
   * - held read data and error flag (33 bits)
     - ``ahb_rdata``, ``ahb_readyout``, ``ahb_resp``, ``state``
     - qualified
   * - ``rst_core_n``, ``rst_ahb_n``, ``rst_adc_n``
     - the six ``reset_sync`` first pairs
     - reset, functional mode only
   * - the three reset pins
     - every domain through the synchronizers' scan bypass
     - other, shift mode only

The second run passes every item:

::

  PASS  crossings    13 of 13 items passed, 74 s
        note: listed with a reason, and not verified: other/rst_core_n

Not checked: the search does not cover the shift mode's paths, Gray coding, or the stability of
the held words, which rest on the testbench.
