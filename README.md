# wakarusa-tdcp

wakarusa-tdcp is the time-differenced carrier tracking block of a GNSS velocity receiver. It tracks
GPS L1 C/A and BeiDou B1I signals from 2-bit I/Q samples at 27 MS/s, differences every channel's
carrier phase between 1 ms epochs, solves velocity and receiver clock drift by weighted least
squares once per epoch, and aids every channel's carrier rate within the same epoch. It runs at
108 MHz on sky130hd as one flat block with ten SRAM macros, in two revisions from one source tree:
`base`, and `final`, which adds integrity monitoring (residuals, a chi-square test, exclusion of the
worst channel and one re-solve). The block is built with `NUM_CHANNELS` = 8.

<img src="doc/layout.png" width="300" alt="routed layout of the base revision">

The layout shows the two SRAM columns on the west and east edges and the standard-cell spine
between them, with the ADC pins on the west edge and every other pin on the south edge.

## Status

The design is **not signed off**. Both revisions are synthesized, placed, routed and streamed to GDS
in the same outline with identical pins. The whole sign-off command has run twice on the base
revision: every layout and logic check passed across the two runs, DRC and LVS included, and the
items the second run still found (two antenna nets and one shift-mode port budget) were fixed and
checked again by the command's own checks. A whole run of each revision on the current layout, and
SIGNOFF PASS, are still to come. The figures below name their run in `runs/runs.csv`, whose row
gives the commit.

| target | specification | base | final | run |
|---|---|---|---|---|
| setup at ss_100C_1v60, 5% OCV, 3% uncertainty, sign-off | slack >= 0 at 9.259 ns, every mode and corner | +0.673 ns | +0.626 ns | signoff-ant-2 |
| hold at ss, tt and ff, 50 ps uncertainty, sign-off | slack >= 0 | +0.128 ns | +0.128 ns | signoff-ant-2 |
| slew, capacitance, fanout | kit and SDC limits | pass | pass | signoff-ant-2 |
| antenna, routing (router DRC, opens, shorts) | none | pass | pass | signoff-ant-2 |
| clock-pin slew at tt, port-register skew | at most 150 ps; within 2% or 300 ps | 118 ps, pass | 112 ps, pass | signoff-full-2, signoff-layout-1 |
| static IR drop per rail, 8 mW per SRAM | at most 3% | 0.07% | not run | signoff-full-1 |
| DRC and LVS of the GDS | clean | clean | not run | signoff-full-1, signoff-full-2 |
| utilization over the placeable spine, placed | final 58%, base near 54% | 56.1% | 57.9% | spine-984 |
| outline | rectangle, aspect 1 to 1.4, under 7 mm2 | 2,207.3 x 2,465.3 um, 5.44 mm2, aspect 1.12 | same outline and 171 pins | route-8 |
| cells | about 81,000 base, 88,000 final | 105,687 synthesized, 119,087 placed | about 107,900 synthesized | signoff-full-1, route-8 |
| epoch strobe to last aided-rate write | at most 1,000 cycles | 312 | 373 | testbench workload |
| testbench on the RTL | every run passes | 9 of 9 | 9 of 9 | seeds 1 to 10, random starts |
| coverage of lines and branches | 90% | pass | not run | signoff-full-2 |
| mutants caught | 26 of 30, and 14 of 20 in control | 25 of 30, 19 of 20 | not run | mutant run of the loops bench |
| equivalence, scan shift, four-state resets | pass | pass | pass | equivalence-1, scan-shift-1, four-state-1 |

Open items, each also in `signoff/pending` where the sign-off command judges it:

- Mutants: 25 of 30 are caught in the draw over all modules, one short of the bar. The survivors
  are a low bit of the DLL divider inside the noise tolerance, a normalizer node and an aid-filter
  bit of the solver whose effects stay under the aid check's 4 units, and the read-capture enables
  of two SRAM wrappers after writes, which no output sees.
- No whole sign-off run has yet covered the layouts with the SRAM input buffers, and none has run
  on the final revision; DRC, LVS, IR drop and power of those layouts are therefore unchecked.
- Global routing ends with 500 to 630 tracks over the routing reserve, all on edges with free
  tracks; detailed routing is clean.
- The block has more cells than planned. At the smallest accepted channel count, 8, the base
  revision synthesizes to about 106,000 cells, because the loop engine and the solver are fully
  pipelined datapaths of about 24,000 and 50,000 cells (the specification's Sizing section).
- RTL freeze has not been declared, so the outline is not frozen yet.
- The hand-off views LEF, Liberty and SPEF are not produced yet.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. For both revisions it runs the testbench,
coverage and mutants through the sign-off command, lays the revision out through routing, holds
the placed layout to the floorplan and scan targets, runs the sign-off command's early check,
holds the routed layout to the flow's slack, DRC and antenna results, proves the last netlist
equal to the RTL, shifts a pattern through every scan chain, and runs a four-state simulation of
each reset; last it compares the two revisions' outlines and pins.

| command | what it does |
|---|---|
| `make REV=base synth` | synthesis of one revision into `build/base/synth/` |
| `make REV=base place` | floorplan, power grid, scan, placement |
| `make REV=base final` | timing repair, clock tree, routing, fill, ECO, final database, DEF, netlist and GDS |
| `signoff run signoff/tdcp.toml -D rev=base` | the whole sign-off of one revision, about 45 minutes |
| `make REV=base picture` | the layout picture |
| `make REV=base check-floorplan` | floorplan, pin, macro and scan targets on the placed design |
| `make REV=base bench` | the testbench, coverage and mutants through the sign-off command |
| `make REV=base equivalence` | the last netlist of the flow against the RTL |
| `make REV=base scan-shift` | a pattern through every scan chain of the stitched netlist |
| `make REV=base four-state` | no unknown control output after each reset |
| `make REV=base views` | the hand-off views: LEF abstract, Liberty and SPEF for each corner, SDC, netlist and GDS, in `build/views/base/` |
| `make REV=base clock-report` | clock latency and skew at the port registers and SRAM clock pins, and clock-pin slew |
| `make REV=base outline-report` | outline, aspect ratio and utilization over the spine |
| `make REV=base congestion-picture` | the gcell edges over the routing reserve after global routing, as `doc/congestion_base.png` |
| `make ci` | all of the above that continuous integration runs, for both revisions |
| `make signoff` | both revisions from scratch to GDS, the own reports, the views, and the whole sign-off command for each; about two hours, outside CI |

`build/` holds every output and is never committed. Outputs are kept per revision.

The block is one flat level, so flat timing across a hierarchy has nothing to join, and no script
is written for it; the sign-off command times the flat layout.

Tools needed: the `signoff` command installed on the machine, which is the project's sign-off (only
SIGNOFF PASS signs a revision off), and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names with their versions and the steps they run. OpenROAD, KLayout, Verilator
and the sky130 process kit with its SRAM macros are used where they lie.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file; `tdcp_rev_base_pkg.sv` and `tdcp_rev_final_pkg.sv` select the revision |
| `tb/` | the self-checking top-level testbench and the SRAM simulation models |
| `tests/` | unit benches and the test inputs that the project writes (`tests/cases/`) |
| `model/` | reference models in Python, bit-accurate for the loop engine, phase-delta unit and solver, and the closed-loop aiding model |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | the layout stages as OpenROAD Tcl, with their settings |
| `tools/` | the tool layer: synthesis script, make include, tool notes |
| `scripts/` | floorplan, clock, outline and CI checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `designs/` | the design description of each revision |
| `doc/` | specification, interface, unit chapters, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
