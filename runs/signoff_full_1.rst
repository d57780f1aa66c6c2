First whole sign-off run, base revision
=======================================

``signoff run signoff/tdcp.toml -D rev=base`` ran on the routed base layout of commit 6982275
(with the shift-mode crossing bound already in the SDC) in 42 minutes on eight cores. It gave
SIGNOFF FAIL with 20 checks passed. The layout side passed whole: placement, macros, grid,
routing, antenna, parasitics, electrical, corners, constrained, exceptions, power, ir, drc and
lvs, and the logic checks equiv, rtl and crossings.

::

  PASS  equiv        6 of 6 items passed
  PASS  crossings    13 of 13 items passed
  PASS  electrical   19 of 19 items passed
  PASS  routing      6 of 6 items passed
  PASS  power        5 of 5 items passed
  PASS  ir           2 of 2 items passed
  PASS  rtl          7 of 7 items passed
  PASS  lvs          11 of 11 items passed
  PASS  drc          3 of 3 items passed, 2506 s
  figures: setup_slack_ns=0.532 hold_slack_ns=0.123 power_mw=295.2 ir_drop_pct=0.070
           placed_cells=119087 synth_cells=105687 die_area_um2=5.4416e+06 clock_slew_ps=728.9

What failed, and what followed:

* bench, coverage, mutants, gatesim, goals: the testbench of that commit failed several runs
  (the loop gains' reset value and aid formula it expected predate the specification's change, a
  reset pulse ended off a clock edge, short epochs hit the aid scaling limit, and the truth check
  of the velocity was too tight for some noise draws). The bench, the host interface and the
  solver were corrected after this run; coverage and mutants need a passing bench to run at all,
  and the goal ``bench_solve_cycles`` comes from the bench.
* structure: ``ahb_trans[0]`` is unread by design (NONSEQ and SEQ are served alike) and is now
  listed with its reason.
* slack: the only miss was the pending row itself, since the crossing bound change had closed
  shift-mode setup; the row was removed.
* sdc: the reset and scan ports, and the functional ports in shift mode, had no port entry; they
  now have entries, and the early check passes.
* clocks: 164 clock pins had 728.85 ps of slew at the typical corner, on a leaf that also drove
  the long wire to an SRAM clock buffer. This goes to the clock tree stage.
* record: ``runs/signoff.csv`` is written with ``--record`` once a run is worth recording.

Not checked by this run: density (the kit's density rules are not asked for), and the inside of
the SRAM macros, which are the kit's black boxes.
