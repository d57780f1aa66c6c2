Second whole sign-off run, base revision
========================================

``signoff run signoff/tdcp.toml -D rev=base`` ran on the routed base layout of route-8 (commit
a84f9a4: the host ready handshake, the start-state fixes and the exact aid scaling in the RTL, the
SRAM clock branches in the tree) with the testbench of commit 6bf09df. Every check that finished
passed except two:

::

  PASS  bench        13 of 13 items passed
  PASS  structure    7 of 7 items passed
  PASS  crossings    14 of 14 items passed
  FAIL  antenna      0 of 1 items passed
          fail nets: 2 nets break an antenna rule: net38792 on met4 at los_1.u_sram/din0[18] (ratio 2356.67, at most 400.00), net38820 on met4 at los_1.u_sram/din0[2] (ratio 7561.33, at most 400.00)
  PASS  equiv        6 of 6 items passed
  PASS  coverage     3 of 3 items passed
  PASS  slack        48 of 48 items passed
  PASS  clocks       22 of 22 items passed
  FAIL  sdc          21 of 22 items passed
          fail input_delay/shift: adc_i[0], adc_i[1], adc_q[0] and 1 more: [-1.388, 13.41] ns against the mean clock arrival at ss_100C_1v60 (min at most 0, max at least 14.8)
  PASS  routing      6 of 6 items passed
  PASS  gatesim      16 of 16 items passed
  PASS  power        5 of 5 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          11 of 11 items passed
  PASS  rtl          7 of 7 items passed

KLayout's DRC deck finished with no marker (drc/main.lyrdb holds no item), but the run did not
reach its verdict: after the DRC step and during the mutant step, a first trial of the CI script
in a fresh clone, whose build folder was still a tracked link to the same cache, rewrote the
synthesis netlist that the run was reading, and the run ended without a report. The build folder
is no longer tracked. The mutant figure comes instead from the separate mutant run of the
testbench with its loops run (25 of 30 over all modules, 19 of 20 in control logic).

The two failures were fixed afterwards: the shift-mode SDC now times the ADC pins from the mean
clock arrival (the SDC check then passed 22 of 22 on the same layout), and every SRAM input whose
net runs more than 15 um is buffered beside its pin (run record on the antenna rule at the SRAM
inputs; sign-off's antenna check then passed on both revisions).

Not run on the layouts with those buffers: DRC, LVS, power, IR drop, gate-level simulation and
equivalence, which the next whole run of each revision covers.
