# wakarusa-tdcp

wakarusa-tdcp is the time-differenced carrier tracking block of a GNSS velocity receiver. It tracks
GPS L1 C/A and BeiDou B1I signals from 2-bit I/Q samples at 27 MS/s, differences every channel's
carrier phase between 1 ms epochs, solves velocity and receiver clock drift by weighted least
squares once per epoch, and aids every channel's carrier rate within the same epoch. It runs at
108 MHz on sky130hd as one flat block with ten SRAM macros, in two revisions from one source tree:
`base`, and `final`, which adds integrity monitoring (residuals, a chi-square test, exclusion of the
worst channel and one re-solve). The block is built with `NUM_CHANNELS` = 16; release 1.0 was
built with 8.

<img src="doc/layout.png" width="300" alt="routed layout of the base revision">

The layout (base revision, `make layout-picture`) shows the two SRAM columns on the west and east
edges and the standard-cell spine between them, with the ADC pins on the west edge and every other
pin on the south edge.

## Status

**Since release 1.0** (figures from commit b3915e0, runs named in `runs/runs.csv`). The solver and
the loop engine were reworked to free area for more channels, with every result that the testbench
compares exact (run records Solver area recovery and Loop engine area, first pass), and a second
solver round holds the solve program to fewer working registers (run record Fifteen channels after
the first area round). Each channel presents its registers to the host interface unregistered, and
`NUM_CHANNELS` is 16 (run record Sixteen channels). Writes to channel registers are posted over
AHB (run record Posted channel writes). Global placement keeps the cells beside each met4 strap and
at the mouth of each channel between two SRAMs at a lower density, so that both revisions route
with no global-route overflow.

Four faults were then mended, and the layouts were made again after the last of them:

- `LOOP_GAINS` resets to 0x0947_2A2B, the gains of the loop engine chapter's Default gains table,
  where the old value lost lock at 45 dB-Hz (run record Reset value of LOOP_GAINS).
- The loop engine takes one dump per cycle with prompt records enabled, where it took one every
  second cycle; the record headers wait in a queue for the FIFO's port and the prompt word is read
  late from the channel's dump register (run record Loop engine take rate with prompt records).
- The solve refuses (code 3) every solution that it cannot prove within 2^-10 m/s and 2^-12 cycles
  of the exact weighted least-squares solution. The bound is proved from every operation's
  worst-case error, the factors' backward error and a trace check on the computed inverse
  (solver chapter, section Accuracy bound). An earlier first-order estimate with an empirical
  factor had accepted solutions 1.004e-3 m/s and 2.99 m/s off. To pass ordinary epochs the solve
  now carries a 42-bit mantissa and takes the observations in 2^-30 cycle. A used observation
  that the solver's range clips also fails the solve (run record Proved accuracy bound of the
  solve). Over 96,000 random geometries with small weights, 0 accepted solutions miss the
  accuracy, no accepted error exceeds 0.114 of its bound, and 154 of the 88,205 within the old
  pivot ratio are refused (817 with the earlier test). No 20-channel epoch and no epoch of the
  testbench is refused (run solver-bound).
- The clk_core to clk_adc max delay and hold false path, which matched no path, are gone, and a
  check fails on any exception that matches no path (run record Crossing exceptions).

Both revisions were laid out in the frozen outline with the same 171 pins. In a clean clone of
commit b3915e0 with the lock beside it, `SIGNOFF_FLAGS=--record make signoff` rebuilt both from
the RTL, passed every own step, 21 of 21, and ran the whole sign-off command on each revision,
which renews `runs/signoff.csv` (runs release-bound-own, signoff-bound-base and
signoff-bound-final). Every check passed except the mutants, so the verdict is SIGNOFF OPEN on
both revisions, and release 1.1 is not made. The ECO stage of the flow, which repairs the routed
database's last violations, is part of every layout, and no other ECO script or patch was needed,
so none is kept. CI (`.ci/run`) passed 20 of 20 steps in a clean clone of commit f89d25f with an
empty HOME (run ci-16, 25 minutes). On b3915e0 it had failed the base revision's floorplan
check, whose utilization range then ended at 58% (run ci-15). The commits after f89d25f change
the README, the documents and the run records only.

| target | specification | base | final | run |
|---|---|---|---|---|
| setup at ss_100C_1v60, 5% OCV, 3% uncertainty, sign-off | slack >= 0 at 9.259 ns, every mode and corner | +0.214 ns | +0.624 ns | signoff-bound |
| hold at ss, tt and ff, sign-off | slack >= 0 | +0.087 ns | +0.131 ns | signoff-bound |
| slew, capacitance, fanout; antenna; router DRC, opens, shorts | pass | pass | pass | signoff-bound |
| global route before detailed routing | no overflow | none | none | layout-bound, release-bound-own |
| static IR drop, 8 mW per SRAM (estimate) | at most 3% | 0.73% | 0.92% | signoff-bound |
| power at tt, workload activity | | 286.3 mW | 286.0 mW | signoff-bound |
| DRC and LVS of the GDS | clean | clean | clean | signoff-bound |
| placed utilization of the spine | final 58%, base near 54% | **58.2%** | **59.9%** | ci-15 |
| outline | frozen | 2,207.30 x 2,465.28 um | same outline and 171 pins | release-bound-own |
| synthesized cells, sign-off count | | 113,861 | 115,971 | signoff-bound |
| epoch strobe to last aided-rate write | at most 1,000 cycles | 438 at 16, 474 at 20, 510 at 24 | 805 at 16 (exclusion), 857 at 20, 909 at 24 | signoff-bound, release-bound-own |
| testbench on the RTL and both netlists | every run passes | 9 of 9 | 9 of 9 | signoff-bound |
| coverage of lines and branches | 90% | 96.3% and 93.3% | 98.1% and 96.4% | signoff-bound |
| mutants caught | 26 of 30, 14 of 20 in control | **23 of 30**, 19 of 20 | **24 of 30**, 19 of 20 | signoff-bound |
| `clk_core` latency at ss, clock report | | 4.75 to 5.01 ns | 3.95 to 4.15 ns | release-bound-own |
| timing models against the flat block; abstract check | within 20 ps; pins and size equal | pass | pass | release-bound-own |
| equivalence, scan shift (16 chains), four-state resets, floorplan targets, exceptions | pass | pass | pass | ci-16, release-bound-own |

Open:

- Mutants, 23 of 30 in the base revision and 24 of 30 in the final against a bar of 26, and 19
  of 20 in control in both
  (`signoff/pending`). Four survivors are those of release 1.0's draw or the first area round: the
  solver adder's normalizer node and the read-capture enables of two SRAM wrappers, which no
  output sees (design review, R28), and a bit of the FLL CORDIC's angle-table sum, which the loop
  engine's unit bench catches. The AHB slave's synchronized `ready` stuck at 1 where it allows a
  posted write or a request loses channel writes. The AHB side reopens four `clk_ahb` edges after
  `rst_core_n` rises, while the core raises `ready` 16 `clk_core` cycles after its own reset ends,
  and a channel write made in between is posted, answered OKAY and emptied from the queue without
  being performed. No run of the locked testbench writes a channel in that window, and the host
  interface unit bench catches it. The solve engine's saturation of its fixed-point results is
  reached by no run of the locked testbench, and the solver unit bench's saturation epoch catches
  it. In the base revision only, the loop arbiter's grant with one constant bit inverted also
  masks channel 13 for a cycle when channel 10 is taken, which delays one take by a cycle and changes no output of the locked
  testbench; the loop engine unit bench's two-channel rounds catch it. In the control draw, the
  solve engine's `busy` condition stuck at 1 steps the microprogram while idle, which changes no
  output because every solve starts the program afresh; the solver unit bench's schedule check
  catches it. The testbench is locked and the design is not changed for a mutant, so this stays
  open and release 1.1 cannot be made.
- The accuracy bound assumes that no value of a passing solve falls below the 12-bit exponent
  range. Overflow is excluded, underflow is not shown (design review, R50). The model's runs saw
  exponents from -132 to 83 in accepted solves (run solver-bound).
- The 42-bit solve places the base revision at 58.2% of the spine and the final at 59.9% (run
  ci-15), over the targets of about 54% and 58%. Both route with no overflow, and the floorplan
  check now holds both to at most 60%.
- The requirements plan 20 channels; the block holds 16. The first round shed about 26% of the
  two units' cells, not the half that 20 channels need (design review, R32), and the second solver
  round and the unregistered channel read each made room for about one channel more. A
  seventeenth channel would place the final revision near 59.3% of the spine, over the 58% that
  set the count (run record Sixteen channels), and the final revision now places at 59.9% with the
  record queue and the 42-bit solve (run ci-15).
- `clk_core` latency is 4.75 to 5.01 ns at ss in the base revision and 3.95 to 4.15 ns in the
  final (run release-bound-own), 0.8 ns apart at the means. In the layouts before the four
  mends the final revision was the later one, with one tree level more. The tree builder sets its clusters from the placement, and
  a fixed cluster size moved the two latencies the other way without making them alike (run record
  Sixteen channels, section Clock tree). Taking out the tree's first branch buffer lowered setup in
  three of three pairs of runs at 15 channels (run record Clock tree latency of clk_core). At 16
  channels, taking out the final tree's single buffer under the root brought its registers 0.20 ns
  earlier, still 0.47 ns after the base, but left one track of global-route overflow (run record
  Sixteen channels, section Clock tree). The chip balances its tree for the revision that it holds.
- The testbench's `epochs` run fails at 20 and 24 channels on its own schedule: it writes the LOS
  table after 1,000 cycles of waiting and 5N ring reads, so the commit reaches the core 382 and
  1,110 cycles after the next mark, and at 24 channels its arming writes also come too late. The
  core held back none of its LOS writes, and the schedule fits up to 17 channels (run record
  Posted channel writes, section Epochs run at 20 and 24 channels). It passes at the built 16.
- The `loops` run fails under the project's four-state simulator and passes under the sign-off
  command's two-state simulation. The cause is in the locked testbench: it indexes its 65,536-entry
  sample history with a signed size cast, which is negative from sample 98,304 on, so four-state
  simulation drops those writes and reads X. A copy with the index cast unsigned passed in both
  revisions at 15 and at 16 channels (run record The loops run in four-state simulation). The
  testbench is locked, so it is not applied.

**Release 1.0** of both revisions is built from commit 073f619. In a clean clone of that commit,
`make signoff` rebuilt both revisions from the RTL to GDS in the same frozen outline with identical
pins, built every hand-off view and passed the own checks (18 of 18). The sign-off command refuses
`--release` and `--record` in one run, so the record was written first by `--record` runs of the
bench and power groups (figures unchanged), and the whole sign-off command with `--release` then
gave SIGNOFF PASS on `tdcp-base` and on `tdcp-final`, 29 checks each, on the same build (run
release-1.0, run record Release 1.0 of both revisions). CI (`.ci/run`) passed 18 of 18 steps on the same commit in
another clean clone with an empty HOME (run ci-6). The layouts equal those of run release-5
(commit 68aae00), since the flow did not change. The RTL is frozen (specification, section RTL
freeze). The figures below name their run in `runs/runs.csv`, whose row gives the commit.

| target | specification | base | final | run |
|---|---|---|---|---|
| setup at ss_100C_1v60, 5% OCV, 3% uncertainty, sign-off | slack >= 0 at 9.259 ns, every mode and corner | +0.788 ns | +0.576 ns | release-1.0 |
| hold at ss, tt and ff, 50 ps uncertainty, sign-off | slack >= 0 | +0.120 ns | +0.134 ns | release-1.0 |
| slew, capacitance, fanout | kit and SDC limits | pass | pass | release-1.0 |
| antenna, routing (router DRC, opens, shorts) | none | pass | pass | release-1.0 |
| global route before detailed routing | no overflow | none | none | release-1.0, ci-6 |
| clock-pin slew at tt, port-register skew at ss | at most 150 ps; within 0.5 ns for clk_core | 108.3 ps, 0.037 ns | 108.5 ps, 0.041 ns | release-1.0 (clock report) |
| static IR drop per rail, 8 mW per SRAM (estimate) | at most 3% | 0.921% | 0.757% | release-1.0 |
| DRC and LVS of the GDS | clean | clean | clean | release-1.0 |
| utilization over the placeable spine, placed | final 58%, base near 54% | 56.3% | 58.1% | release-1.0, ci-6 (56.5% and 58.3% at place-10, which fixed the outline) |
| outline | rectangle, aspect 1 to 1.4, under 7 mm2 | 2,207.30 x 2,465.28 um, 5.44 mm2, aspect 1.117 | same outline and 171 pins | place-10, release-1.0 |
| cells | about 81,000 base, 88,000 final | 105,891 synthesized, 118,667 placed | 108,822 synthesized, 121,562 placed | release-1.0, units-1 |
| epoch strobe to last aided-rate write, 20 channels | at most 1,000 cycles | 384 (408 at 24) | 732 with an exclusion and second solve (772 at 24) | solve-bound |
| the same at 8 channels, every testbench run | at most 1,000 cycles | 312 | 612 with an exclusion, 373 without | release-1.0 |
| testbench on the RTL, exact solve comparison | every run passes | 9 of 9 | 9 of 9 | release-1.0 |
| coverage of lines and branches | 90% | 95.5% and 92.0% | 97.7% and 95.4% | release-1.0 |
| mutants caught | 85% of all, 70% in control | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 | release-1.0 |
| scan shift through all 16 chains, four-state resets | pass | pass | pass | release-1.0 |
| equivalence of the routed netlist with the RTL | pass | pass | pass | release-1.0 (sign-off), ci-6 |
| timing models against the flat block, ss and ff, both modes | within 20 ps | 10 ps at most | 10 ps at most | release-1.0 (model check) |
| abstract against the routed DEF and between revisions | pins and size equal, met5 supply pins open | pass | pass, equal to base | release-1.0 (abstract check) |

Closed in this release: the solve bound measured at 20 and 24 channels in both revisions, the
testbench's exact comparison and completion check (run record Solve bound at 20 and 24 channels),
the shift-mode timing models, the model and abstract checks and the generated pin table (run record
Hand-off views), the worst paths in the release records, and the integration notes.

Open items:

- The sparser straps, taken for global routing, raised static IR drop from 0.084% and 0.138% to
  0.921% (base) and 0.757% (final), at the spine's edges, far from the nearest strap. It passes
  the 3% limit, but leaves about 2% of the supply for the chip's drop to the block's met5 straps
  (Chip integration, section Power).
- `clk_core` reaches the registers 4.0 to 4.3 ns after the pin at ss in the base revision and 3.6
  to 3.8 ns in the final one, so the chip balances its tree for the revision that it holds.
  Removing the tree's first branch buffer saved 0.17 to 0.27 ns in both, but cost 0.068 ns of base
  setup in one run, within the flow's run-to-run spread, and was not taken (run record Clock tree
  latency of clk_core). Deciding it needs several runs to sign-off.
- The timing models cannot hold the bounds on the reset ports and read them up to 3.8 ns looser
  than the block, so the top takes the reset budgets from the block's SDC. The tt models are not
  compared with the block.
- The route after the timing repair still ends one track over in each revision, on one layer of a
  gcell edge whose other layer has a free track; the routing stage's layer repair moves one net
  across and clears it (run record Global-route overflow at the loop engine's buses, fourth round).
  The repair needs the layout tool's trial and per-net layer commands, wrapped in
  `tools/layout_hooks.tcl`; a layout tool without them leaves the track, and the flow check then
  fails. On other placements of equal quality (placer seeds 2 and 3) the repair cleared 3 and 4
  tracks but left 2 of 13 at a macro corner where both layers were full.
- Mutants that survive in both revisions: the normalizer node of the solver's adder, which no run
  reaches, and the read-capture enables of the `los_0` and `ring_1` wrappers after writes, which no
  output sees (design review, R28).
- The block has more cells than planned. At the smallest accepted channel count, 8, the base
  revision synthesizes to 105,891 cells, because the solver and the loop engine are fully
  pipelined datapaths of about 51,000 and 25,000 cells (the specification's Sizing section).

## Using the repository

The test command is `make ci`, which `.ci/run` calls. For both revisions it runs the testbench,
coverage and mutants through the sign-off command, runs the workload and integrity runs at 20 and
24 channels against the solve bound, lays the revision out through routing, holds
the placed layout to the floorplan and scan targets, runs the sign-off command's early check,
holds the routed layout to the flow's slack, DRC and antenna results, checks that every timing
exception of each mode matches a path of the routed layout, proves the last netlist
equal to the RTL, shifts a pattern through every scan chain, and runs a four-state simulation of
each reset; last it compares the two revisions' outlines and pins.

| command | what it does |
|---|---|
| `make REV=base synth` | synthesis of one revision into `build/base/synth/` |
| `make REV=base units` | the synthesized cells of each unit |
| `make function-cells` | the synthesized cells, cell area and flops of each function of the solver and the loop engine, both revisions |
| `make REV=base place` | floorplan, power grid, scan, placement |
| `make REV=base final` | timing repair, clock tree, routing, fill, ECO, final database, DEF, netlist and GDS |
| `signoff run signoff/tdcp.toml -D rev=base` | the whole sign-off of one revision (32 to 41 minutes a revision at 16 channels, runs signoff-16ch) |
| `make REV=base picture` | the layout picture |
| `make REV=base check-floorplan` | floorplan, pin, macro and scan targets on the placed design |
| `make REV=base bench` | the testbench, coverage and mutants through the sign-off command |
| `make REV=base equivalence` | the last netlist of the flow against the RTL |
| `make REV=base scan-shift` | a pattern through every scan chain of the stitched netlist |
| `make REV=base four-state` | no unknown control output after each reset |
| `make REV=base views` | the hand-off views: LEF abstract, Liberty for each corner in the functional mode and at ss and ff in shift, SPEF for each corner, SDC of both modes, netlist and GDS, in `build/views/base/` |
| `make REV=base model-check` | each timing model at ss and ff in both modes against the flat routed block, port by port |
| `make abstract-check` | both abstracts against their routed DEF and each other |
| `make pin-table` | the pin table of the integration notes, from the routed DEF |
| `make scan-table` | the scan chain table of the integration notes, from the scan report of each placed layout |
| `make REV=base check-exceptions` | every timing exception of each mode, read with that mode's SDC, must match a path of the routed layout |
| `python3 model/loop_closed_loop.py --check` | the 45 dB-Hz closed-loop cases of the loop engine chapter's Default gains table at the RTL's reset value of `LOOP_GAINS`, held to that table (the loop engine's unit bench runs it too) |
| `python3 model/solver.py --accuracy 96000 --seed 1 --jobs 6` | the solve against exact weighted least squares over five sets of epochs, failing on any accepted solution off the specified accuracy or beyond the bound that the test proved for it (6 minutes, run solver-bound) |
| `tests/unit/<unit>/run.sh` | the unit bench of one unit, with the cases that the models generate into `tests/cases/` where it takes them |
| `make solve-bound` | the testbench's workload and integrity runs at 20 and 24 channels against the 1,000-cycle bound |
| `make busy` | the busy cycles of each function of the solver and the loop engine in every accepted epoch of the workload and integrity runs at 20 channels, both revisions |
| `make REV=base clock-report` | clock latency and skew at the port registers and SRAM clock pins, and clock-pin slew |
| `make REV=base outline-report` | outline, aspect ratio and utilization over the spine |
| `make REV=base congestion-picture` | the gcell edges that global routing leaves over the routing reserve, as `doc/congestion_base.png` (none in the signed-off layouts, so none is committed) |
| `make ci` | all of the above that continuous integration runs, for both revisions |
| `make signoff` | both revisions from scratch to GDS, the own reports, the views and their checks, and the whole sign-off command for each (`SIGNOFF_FLAGS=--release` for a release), outside CI; in run release-1.0 the layouts, own checks and views took 36 minutes and the sign-off command about an hour a revision |

`build/` holds every output and is never committed. Outputs are kept per revision.

The block is one flat level, so flat timing across a hierarchy has nothing to join, and no script
is written for it; the sign-off command times the flat layout.

Tools needed: the `signoff` command installed on the machine, which is the project's sign-off (only
SIGNOFF PASS signs a revision off), and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` names with their versions and the steps they run. OpenROAD, KLayout, Verilator
and the sky130 process kit with its SRAM macros are used where they lie. Only a new solve program
needs OR-Tools' `sat_runner` (`SAT_RUNNER` names it when it is not on the path).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file; `tdcp_rev_base_pkg.sv` and `tdcp_rev_final_pkg.sv` select the revision |
| `tb/` | the self-checking top-level testbench and the SRAM simulation models |
| `tests/` | unit benches and the test inputs that the project writes (`tests/cases/`) |
| `model/` | reference models in Python, bit-accurate for the loop engine, phase-delta unit and solver, and the closed-loop aiding model |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | the layout stages as OpenROAD Tcl, with their settings |
| `tools/` | the tool layer: synthesis script, make include, layout tool hooks, tool notes |
| `scripts/` | floorplan, clock, outline and CI checks, and the solve engine's schedule |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `designs/` | the design description of each revision |
| `doc/` | specification, interface, unit chapters, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
