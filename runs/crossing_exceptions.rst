Crossing exceptions
===================

The common constraints gave a max delay of one core period and a hold false path from
``clk_core`` to ``clk_adc`` for the sample FIFO's read pointer and the core reset's synchronized
copy. Neither crosses: the read pointer never leaves ``clk_core``, because the FIFO has no full
test, and the core reset reaches the ``clk_adc`` and ``clk_ahb`` synchronizers from its pin. On
the base layout of commit a76c7fc the timer found no path from ``clk_core`` to ``clk_adc`` in the
functional mode. In the shift mode the exception covered only ``rst_core_n``, whose budget there
is given on ``clk_core``, into the ``clk_adc`` reset synchronizer and the FIFO's write side.

Fix
---

The exception is gone, and each remaining crossing comment names what crosses, as the
integration notes' crossing table does. In the shift mode the ``rst_core_n`` paths into
``clk_adc`` are now timed with setup and removal checks (+34.5 ns and +1.71 ns on that layout at
ss without parasitics).

``make check-exceptions`` reads the routed DEF with each mode's SDC in a session of its own and
fails on an exception that matches no path. CI runs it on both revisions. On the base layout of
commit a76c7fc with the earlier common SDC it failed::

    FAIL  old_common.sdc:64: matches no path (max): set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_adc]
    FAIL  old_common.sdc:65: matches no path (max): set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_adc]
    exceptions, func mode: 9 passed, 2 failed

With the current constraints it passes 9 of 9 exceptions in the functional mode and 7 of 7 in
shift on both layouts of run ``layout-accuracy``.
