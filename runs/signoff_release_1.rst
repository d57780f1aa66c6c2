First sign-off run from a clean checkout
========================================

``make signoff`` was started in a fresh clone of commit 72177a2 with ``--record``. It rebuilt both
revisions from the RTL to GDS, passed the own reports (outline, clocks, scan shift, four-state
resets, views, pins) and ran the whole sign-off command on the base revision in 40 minutes.
The final revision's run was stopped after ten minutes, because the testbench had changed in the
meantime, and the whole ``make signoff`` was started again on the later commit.

Base revision
-------------

::

   SIGNOFF OPEN tdcp-base (not signed off): 27 passed; open: mutants; not applicable: lock,
   frozen, rebuilt, levels, faults, record

Every check but one passed, among them gate-level simulation, equivalence, crossings, routing,
antennas, IR drop, DRC (236 rules, no marker), LVS and timing in both modes at all three
corners. The only open check was the mutant score, which the pending list still carried: 25 of
30 over all modules against the bar of 85%. The testbench changes of commit dcd51af took it to
27 of 30 in the base revision and 26 of 30 in the final one, and the pending row was removed.

.. list-table:: Main figures, base revision, commit 72177a2
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, ss_100C_1v60
     - +0.708 ns
   * - hold slack, worst over corners (ff_n40C_1v95)
     - +0.103 ns
   * - clock latency, clk_core mean at ss
     - 3.874 ns, skew at the registers 0.339 ns
   * - port-register skew, clk_core at ss
     - 0.075 ns against the 0.5 ns limit
   * - clock-pin slew at tt
     - 129.1 ps against 150 ps
   * - IR drop, each rail
     - 0.070% (1.25 mV) against 3%
   * - power at tt, workload activity
     - 291.4 mW, 130.7 mW of it counted in the macros
   * - DRC markers, router violations, opens
     - 0, 0, 0
   * - synthesized and placed cells
     - 105,891 and 119,113
   * - lines and branches covered
     - 95.0% and 90.9%
