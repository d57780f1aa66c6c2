Routed layouts of both revisions
================================

Both revisions were rebuilt from synthesis on the solver RTL of commit 14cbe25, with rows in the
macro channels, buffers at the ports and at the SRAM clock pins, and delay cells at the reset
synchronizers' first pairs. The outline, rows and all 171 pins of the two final DEFs are the same.
Figures up to global routing rest on placement estimates; the last two rows rest on extraction
with the platform's rules. Utilization counts the spine's rows alone.

.. list-table:: Base revision (105,697 synthesized cells)
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - cells
     - utilization
   * - placed
     - -0.147
     - -0.15
     - 0.060
     - 146,075
     - 57.1%
   * - placement timing repair
     - 0.768
     - 0
     - 0.155
     - 147,983
     - 57.8%
   * - clock tree, repaired
     - 0.200
     - 0
     - 0.150
     - 153,206
     - 59.8%
   * - global route, before repair
     - 0.085
     - 0
     - 0.050
     - 153,206
     - 59.8%
   * - global route, repaired
     - 0.578
     - 0
     - 0.150
     - 155,321
     - 60.5%
   * - routed, before the ECO
     - 0.658
     - 0
     - 0.125
     - 155,667
     - 60.6%
   * - final
     - 0.658
     - 0
     - 0.143
     - 155,853
     - 60.6%

.. list-table:: Final revision (107,752 synthesized cells)
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - cells
     - utilization
   * - placed
     - -0.326
     - -1.74
     - n/a
     - 147,993
     - 58.8%
   * - placement timing repair
     - 0.699
     - 0
     - n/a
     - 151,293
     - 59.5%
   * - clock tree, repaired
     - 0.836
     - 0
     - 0.150
     - 154,963
     - 61.6%
   * - global route, before repair
     - 0.114
     - 0
     - 0.060
     - 154,963
     - 61.6%
   * - global route, repaired
     - 0.674
     - 0
     - 0.129
     - 156,460
     - 62.4%
   * - routed, before the ECO
     - 0.774
     - 0
     - 0.128
     - 156,831
     - 62.4%
   * - final
     - 0.774
     - 0
     - 0.137
     - 157,031
     - 62.5%

Hold before the tree is timed on ideal clocks and is not shown for the final revision. Global
routing left 225 tracks of overflow on the base revision and 308 on the final one, against the
capacity less the reserve of 0.35, 0.25, 0.1 and 0.1 on met1 to met4, and every overflowing gcell
edge still had free tracks. In the final revision the overflow gathers along the south edge and at
the spine's south-east corner beside ``ring_3``, in 100 um bins of 27 to 45% cell density. Of the
named nets listed on those gcell edges, 502 entries belong to the solver's register file
(``u_solver.u_engine``) and 26 to ``ahb_wdata``, so the crowding comes from the register file's
wide read multiplexers rather than from cell density. Detailed routing, the ECO's route and the final check found no
violation and no antenna fault in either revision. The ECO added 174 (base) and 188 (final) hold
buffers and routed 367 and 394 nets again.

Sign-off's slack and electrical checks, each revision in its own folder:

::

  base   PASS  electrical   19 of 19 items passed
         FAIL  slack        47 of 48 items passed
                fail setup/shift/ss_100C_1v60: -1.7045 ns (at least 0), rst_core_n to u_host_if.u_ahb_slave.state[2]$_DFFE_PN0P_/D; 38 of 54726 endpoints miss
         figures: period_ns=9.259 setup_slack_ns=-1.7045 hold_slack_ns=0.12292
  final  PASS  electrical   19 of 19 items passed
         FAIL  slack        47 of 48 items passed
                fail setup/shift/ss_100C_1v60: -0.19104 ns (at least 0), rst_core_n to u_host_if.u_ahb_slave.ahb_rdata[22]$_DFFE_PN0P_/D; 34 of 57093 endpoints miss
         figures: period_ns=9.259 setup_slack_ns=-0.19104 hold_slack_ns=0.13204

Functional setup and hold pass at all three corners in both revisions. The one miss is the shift
mode's reset bound described in the record on reset paths in shift mode.

Not checked: DRC, LVS, antenna, routing, power and IR drop by sign-off, and the clocks check, none
of which were run on these layouts. The GDS was streamed with KLayout (597 and 604 cells) but not
read by a DRC deck. The global route overflow was not brought to zero.
