Design review
=============

The plan of ``tdcp`` was reviewed against its requirements by reviewers who had no part in it. Each
fault below was shown with a concrete case, and the specification carries the fix unless the row
says otherwise. R1 to R13 come from the review of the first plan, R14 to R18 from the review of the
specification, R19 from the later change of the aiding path, and R20 from the closed-loop model.
R21 was found by sign-off's electrical check on the first routed layouts, R22 by the first
synthesis, and R23 and R24 by the testbench. R25 to R31 were found by reading the design, its runs
and its documents after the fifth sign-off run (commit 7506699). R32 to R38 come from the review
of the plan to recover area in the solver and the loop engine for more channels, by a reviewer
with no part in it, who worked cases through the plan against release 1.0's RTL and reference
model and then read the RTL that followed. R39 to R43 come from a review of the posted channel
writes of the host interface by a reviewer with no part in them, who worked reset, ordering and
pointer cases through the documents and the RTL and ran the unit bench and a bench of its own with
reset skew. R44 to R46 come from a review of the channel read path without per-channel registers,
made for the sixteenth channel, by a reviewer with no part in it, who compared the old and new
host interface and channels cycle by cycle in a bench of its own over eight seeds and timed the
new path on the final revision's layout. R47 to R50 come from a review of the solve's accuracy
bound by a reviewer with no part in it, who checked the proof against the model's arithmetic on
random and edge-case operations and searched the model for an accepted solution beyond its bound.
Testbench runs are named by their
``+test`` argument and flow runs by the name under which they are recorded (for example
``route-6``).

All nine runs of the testbench pass in both revisions, on seeds 1 to 10 from random start
states (commit 44381a8), and again through the sign-off command after the exact comparison was
added (``bench-solve``). A row whose covering run fails stays open until that run passes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The 58% utilization counted the channels between macros as placement area (0.43 of
       1.88 mm2). An east channel carries about 75 macro nets on 80 met3 tracks, so the spine
       reached 73% after placement and 80 to 85% after the clock tree and repair, above the 74%
       at which a comparable block failed to route.
     - high
     - The channels and the 20 um edge strips are routing-only hard blockages, and utilization
       is measured over the spine alone. The core grows to about 1,972 x 2,443 um. R21 later put
       rows for repair buffers in the channels, and R22 widened the spine to 984 um.
     - Floorplan check, 80 of 80 on the placed layouts of both revisions, with utilization over
       the spine at 56.3% (base) and 58.1% (final) and the strip and channel blockages in place
       (``ci-5``). Both revisions route with no router or antenna violation
       (``release-5``). Global routing ends with no overflow in either revision, down from 174
       and 246 tracks, the last track of each moved to the free layer of its edge by the
       routing stage's layer repair (``route-overflow``, fourth round).
   * - R2
     - With the macro columns flush to the core edge, the port 1 address and select pins of
       each macro faced the edge with about 10 um of room. No kit cell meets their 0.04 ns
       transition limit beyond about 90 um of wire.
     - medium
     - A 20 um routing strip between each column and the core edge, the west column in MY and
       the east column in R0, and a macro pin exception that puts the SDC's transition limit
       in place of 0.04 ns. The strips later narrowed to 13.80 um (west) and 16.90 um (east)
       when the columns stepped out to the gcell grid, and the east strip to 10.00 um when that
       column stepped one gcell further (specification, Macro columns); with the die's 10 um
       margin the port 1 pins keep about 24 and 20 um of room.
     - Floorplan check of orientations, insets and top edges, 80 of 80. Both revisions route with
       no router or antenna violation, and sign-off's electrical check passes 19 of 19 on both
       routed revisions with the narrower strips (``release-5``).
   * - R3
     - Once the LOS read, the products, a scaling multiply and the nominal rate were counted, the
       9-cycle aiding path needed 10 to 12 stages, and a 16-row reduction left 0.45 ns for wire
       at the slow corner.
     - high
     - The host scales each LOS vector by its carrier wavelength, the solver scales the velocity
       once per epoch, both ports of the front buffer are read together, and no stage holds more
       than four full-adder levels.
     - In every solved aided epoch of ``workload``, ``dynamics``, ``reset_core`` and
       ``reset_adc`` the bench holds the aiding step, from the velocity write to the last aided
       rate, to 18 + 2N + 9 cycles for N channels and ``SOLVE_CYCLES`` to 1,000. Of these runs only
       ``workload`` passes (R23). Routed timing at the slow corner meets ``clk_core`` in both
       revisions (+0.658 ns base, +0.774 ns final, ``route-6``). Sign-off's slack check passes on
       the routed base revision now that each mode bounds its crossings by its own period.
   * - R4
     - A 64-bit snapshot and a 64-bit delta filled the 128-bit ring entry and left no room for
       flags. Reading the previous snapshot needed a port that the write or the host already
       held.
     - medium
     - The entry holds a 64-bit snapshot, a 48-bit delta and 16 bits of flags with the epoch tag.
       Port 0 reads the previous entry and writes the new one in each paced channel slot, and
       the host reads on port 1.
     - The host reads every channel's ring entry, flags and tag included, and checks it against
       the model in every epoch of the tracking runs (``workload``, ``dynamics``, ``integrity``,
       ``reset_core``, ``reset_adc``) and in ``epochs``.
   * - R5
     - The cycle budget of the final revision was mis-added (758, not 740).
     - medium
     - The budgets are stated per revision. After R19 they are at most 430 cycles for the base
       and 780 for the final revision at 20 channels, against the bound of 1,000.
     - ``SOLVE_CYCLES`` measured by ``+test=workload`` in both revisions and held to 1,000 by the
       sign-off goal.
   * - R6
     - After a 1 m/s step the aid and the loop filter's integrator both carried the same
       frequency correction (closed-loop pole at 1.010 for the 15 Hz loop), and the phase error
       reached 0.85 cycle in 400 ms. The first aid write also moved every NCO by hundreds of
       hertz.
     - high
     - An aided channel's NCO uses ``aid_rate`` in place of ``loop_int``, which is not written
       while the channel is aided, and a channel leaving the aid copies ``aid_rate`` into
       ``loop_int``. The gain of the aid is the subject of R20.
     - Closed-loop model run (``model/closed_loop.py``). Its pre-fix loop moves the NCO by 474 Hz
       at the first aid write and loses lock at once. ``dynamics`` runs a 1 m/s step and a
       2 m/s2 ramp with lock held and every prompt record within the lock test
       (``|I| >= 2|Q|``). ``workload`` and ``dynamics`` check each channel's first aid write
       against its ``LOOP_INT``.
   * - R7
     - The deltas contain each satellite's own motion (up to 800 m/s), which four unknowns cannot
       absorb. A 20-satellite sky gave a 249 m/s velocity error and failed the chi-square test in
       each epoch.
     - high
     - Each channel's LOS entry holds four words: the scaled LOS vector and weight, the predicted
       carrier advance without receiver motion, and the nominal carrier rate.
     - Closed-loop model run with moving satellites. ``+test=workload`` with moving satellites
       and a moving receiver, with the velocity checked against the truth.
   * - R8
     - The phase-delta unit streamed one channel a cycle while the solver takes one every 5
       cycles, and the final revision had no source for a second pass over the deltas.
     - high
     - The delta stream is paced by the solver's ready, and the replay re-reads the deltas on
       port 0 of the ring.
     - ``integrity`` in the final revision, with one faulty channel, its exclusion and the
       re-solve against the model.
   * - R9
     - A host read of the oldest ring slot during the epoch write returned undefined or torn
       data.
     - medium
     - The read waits while that slot is written, and the tag shows an entry overwritten between
       word reads (R18).
     - ``epochs`` reads the oldest slot across the epoch strobe, during the slot's write pass and
       across an overwrite.
   * - R10
     - With ``rst_ahb_n`` resynchronized in the AHB domain, a transfer in the first cycle after
       reset was lost. A one-cycle AHB reset during a read let the core's late acknowledge
       complete the next write without performing it.
     - high
     - ``rst_ahb_n`` resets the AHB side directly and is timed as a ``clk_ahb`` input. Its
       synchronized copy resets the core side of the handshake, so an access in flight completes
       without an acknowledge.
     - ``reset_ahb`` pulses ``rst_ahb_n`` during an access and makes a transfer in the first
       cycle after each reset. The host interface's unit bench sweeps pulses of one to three AHB
       cycles at 16 phases, at 54 and 144 MHz, each followed by a write in the first cycle after
       the reset. The AHB side now raises a request only once the core side reports ready
       through a synchronizer.
   * - R11
     - Loop state, LOS buffers and ring entries survive reset and channel enable in the SRAMs, so
       a channel enabled after reset started from random or stale locked state and took part in
       the solve.
     - high
     - A fresh flag per channel selects the initial state word, a delta counts only after lock
       since enable, a front-valid bit gates the solve, and a mask marks the ring slots written
       since reset.
     - ``reset_core``, with a core reset in mid-tracking and a channel reassigned, which passes
       since R23 was fixed. ``epochs`` sees solution code 6 (front buffer not valid) before the
       first LOS commit. Sign-off's gate-level runs from random SRAM contents pass on both
       revisions (``release-5``).
   * - R12
     - With the ADC in reset or its clock stopped for 3 ms, the second and third epochs gave zero
       deltas that counted as valid. An epoch mark 500 cycles after the last scaled the velocity
       by 0.005.
     - high
     - The phase-delta unit counts samples between accepted strobes, and an epoch whose count is
       outside the host's expected count and tolerance is invalid as a whole.
     - ``reset_adc``, with the ADC reset or its clock stopped for several epochs, which does not
       pass yet (R23). ``epochs``, with marks out of tolerance and dropped marks.
   * - R13
     - Five channels at one elevation make the normal matrix singular (last pivot 0). With four
       or five valid channels the final revision excluded a good channel or saturated the
       solution.
     - high
     - A pivot below ``PIVOT_FLOOR`` gives no solution, only channels with a non-zero weight
       count, and exclusion needs at least six used channels.
     - ``integrity``, with equal elevations, the pivot floor, and six, five, four and three
       channels with one of them faulty, against the model.
   * - R14
     - The epoch mark and the sample clock are asynchronous, so an epoch can hold one sample more
       or less than the 27,000 for which the host predicts the advance. Each NCO then advances
       once more or less at its rate, and the observation is off by that rate (up to 0.5
       cycle for the fastest carrier that the ring accepts) in an epoch that passes the sample
       count test.
     - medium
     - The observation subtracts ``(n - N)`` times the channel's nominal rate from the delta.
     - Closed-loop model run, whose epochs hold 26,999 to 27,001 samples. ``dynamics`` and
       ``epochs`` move marks by one sample either way, with the correction checked.
   * - R15
     - One drift unknown with a coefficient of 1 misfits BeiDou B1I, whose carrier moves by
       1561.098/1575.42 of the L1 drift. At a 0.3 ppm oscillator offset each BeiDou channel is
       4.3 Hz off, which biases the velocity, fails the chi-square test and offsets each BeiDou
       aid.
     - high
     - The drift coefficient is 1 for GPS L1 and 1561.098/1575.42 for BeiDou B1I, both in the
       observation and in the aid (``d'_bds``).
     - Closed-loop model run with 8 BeiDou channels and a 0.3 ppm offset. ``workload`` and
       ``dynamics`` with both systems and a drift.
   * - R16
     - A reset from another domain that asserts asynchronously changes registers there at any
       point of their clock cycle, so running logic (for example the core side of the AHB
       handshake during a register write) can capture a partly reset state. Resetting the held
       AHB address and write data while the request is raised lets the core perform the access
       with cleared values.
     - high
     - A reset entering another domain passes through ``reset_sync`` with synchronous
       assertion. Its first pair of flops catches and stretches a short pulse, and two more flops
       assert it on that domain's edge. The held address, direction and write data have no
       reset.
     - ``reset_core``, ``reset_adc`` and ``reset_ahb``, each reset alone in mid-traffic with an
       access in the first cycle after it. None of the three passes yet (R10, R23). The four-state
       run finds no unknown control output after power-up and after each reset
       (``four-state-1``). Sign-off's crossing check passes 13 of 13 on the routed base revision
       (``crossings-1``).
   * - R17
     - With one loop rate register holding both filter terms, the aid can only be added to it,
       which counts the frequency twice (R6), or replace it, which removes the proportional phase
       correction. A 0.1 m/s aid error then moves the phase by 0.25 cycle in half a second.
     - high
     - The channel keeps ``loop_int`` and ``loop_prop`` apart, and
       ``carr_inc = loop_prop + (aided ? aid_rate : loop_int)``. A loop update writes
       ``loop_prop`` always and ``loop_int`` only while the channel is not aided.
     - Closed-loop model run. ``regs`` checks ``LOOP_INT`` and ``CARR_INC`` after a
       ``CARR_RATE`` write. Every tracking run checks ``CARR_INC`` of each channel against its
       rate terms, and ``dynamics`` runs the aided loop through the step and ramp of R6.
   * - R18
     - A tag taken from epoch bits [3:0] equals the slot index, so an entry overwritten 16 epochs
       later carries the same tag. A single check of the tag also misses an overwrite after the
       other words have been read.
     - medium
     - The tag is epoch bits [7:4], which changes each time the slot is overwritten. The host reads
       word 3, then the other words, then word 3 again, and repeats the read if the tag has
       changed.
     - ``epochs``, with a reader held across an overwrite.
   * - R19
     - At one aided-rate write per cycle, each write needs three LOS words of its channel
       (``hx`` and ``hy``, ``hz``, and the nominal rate) from a front buffer that has two ports.
     - high
     - Aided rates are written every second cycle. The aiding step takes 40 + 9 cycles at 20
       channels, and the budgets become 430 cycles for the base and 780 for the final revision.
     - ``SOLVE_CYCLES`` from ``workload`` in both revisions, and the bound on the aiding step
       given under R3.
   * - R20
     - The deltas are NCO phase, so each solution returns the NCO rate of the epoch just ended,
       proportional term included. An aid written straight from the solution integrates the
       proportional term at full gain one epoch late. The common-mode pole is 1.013 at the
       default gains, and the model loses lock about 180 ms after aiding starts, with no
       disturbance.
     - high
     - The solver filters each solution before the aid formula,
       ``acc' = acc + x - (acc >>> 5)`` with the aid taken from ``acc' >>> 5``, which gives a
       pole of 0.974 and a peak phase error of 0.067 cycle through the step in the model. The
       specification states the filter (section Solver, Aiding).
     - Closed-loop model run with the filter. The bench models the filter in the aid check of
       every aided run, and ``dynamics`` runs it through the step and ramp. ``dynamics`` does not
       pass yet (R23).
   * - R21
     - With routing-only channels no buffer could stand near an SRAM, and every data wire ran
       along its channel to the wrapper register at the spine's edge, up to 683 um. On the first
       routed layouts about 470 SRAM data pins per revision exceeded their 27.56 fF limit (471 in
       the base and 465 in the final revision, the worst at 101.5 fF).
     - high
     - Each macro channel holds rows over the macro's width, 10 um clear of the macro edges,
       under a soft blockage. Global placement keeps logic out of them, and repair places the
       data pins' buffers there. This departs from the routing-only channels of R1. The edge
       strips stay routing-only, and utilization still counts the spine alone.
     - Sign-off's electrical check, 19 of 19 on the routed base and final revisions
       (``signoff-slack-4``).
   * - R22
     - The first synthesis of the complete RTL at the planned 20 channels gave 142,262 cells for
       the base revision against the planned 81,000. The loop engine and the solver take about
       73,000 cells, three times the plan's allowance, and no accepted channel count reaches
       81,000.
     - medium
     - ``NUM_CHANNELS`` is 8, the accepted count nearest 81,000 (102,982 cells for the base).
       The specification gives the counts (section Sizing), and the spine is sized from the
       placed final revision (section Floorplan).
     - The synthesis size record at 20 and 8 channels (``synth-size``). ``regs`` reads the
       channel count from ``VERSION``.
   * - R23
     - With the testbench's 0.25 ms epochs (``SAMPLES_EXPECTED`` of 6,750) the aided rates moved
       away from the nominal rate by 0.824 of what the aid formula gives, because the aid scaling
       was not exact for short epochs.
     - high
     - Below 8,192 samples the reciprocal is taken of 16 N and the product shifts drop by four,
       so the scaling is exact for every ``SAMPLES_EXPECTED`` from 1,024 to 131,071.
     - ``dynamics``, ``reset_core`` and ``reset_adc``, which run 0.25 ms epochs, and the solver's
       unit bench at seven epoch lengths from 1,024 to 131,071 samples.
   * - R24
     - In a nearly flat geometry the solution was 1.24e-3 m/s from the exact weighted
       least-squares solution, against the 2^-10 m/s that the specification stated for every
       geometry.
     - medium
     - The specification states the accuracy for geometries whose smallest LDL pivot is at least
       1/4096 of the largest diagonal entry, and the pivot floor lets the host refuse a worse
       geometry (section Solver, Solve).
     - ``integrity``, whose pivot-floor cases set the floor just above and just below the
       smallest pivot of a tilted geometry.
   * - R25
     - The 1,000-cycle bound at 20 channels rested on per-step estimates (450 and 830 cycles). Only
       8 channels had been simulated, and only the workload run, which never excludes a channel,
       printed the solve figure, so the sign-off limit never saw the final revision's exclusion
       and second solve (608 cycles in the solver's unit bench). The integrity run did not aid,
       so its count stopped at the solution write.
     - medium
     - Every run that forms a solution prints its worst epoch, and the integrity run aids.
       ``make solve-bound`` runs the workload and integrity runs of both revisions at 20 and 24
       channels against the bound. No schedule change was needed. The specification gives the
       measured figures (section Epoch timeline).
     - ``bench_max_solve_cycles`` in every sign-off run (612 for the final revision at 8
       channels, ``bench-solve``), and ``make solve-bound`` in CI (732 and 772 cycles for the
       final revision with an exclusion at 20 and 24 channels, ``solve-bound``).
   * - R26
     - A control mutant that holds the solve engine busy after its last program step survived
       in both revisions. An epoch was judged after up to 200 polls of ``STATUS`` with no time
       limit, and no run checked that each accepted epoch ends with a solution and the aided
       rates.
     - medium
     - Each accepted epoch must read idle 1,000 cycles after its mark, with a non-zero
       ``SOLVE_CYCLES`` no later than that read. The integrity run ends with four longer epochs,
       which move the solve start against the engine's step count.
     - Every tracking run. The control mutants caught rose from 19 to 20 of 20 in both
       revisions (``bench-solve``).
   * - R27
     - In the final revision, bit 8 of the solver adder's lower sum register stuck at 0
       survived, because the testbench accepted solutions within 1/1024 m/s of a real-valued
       model although the solver is bit-accurate to its model.
     - medium
     - A bit-accurate reference in the testbench checks the solution code, channels used,
       excluded channel, ``CHI2``, the four solution words, the record's channel mask and every
       ``AID_RATE`` exactly. The fast epochs of ``epochs`` read only part of the ring and keep
       the range checks, as the run record says.
     - ``workload``, ``dynamics``, ``integrity`` and the reset runs. The mutant is caught, and
       the final revision's mutants caught rose from 26 to 27 of 30 (``bench-solve``).
   * - R28
     - The read-capture enable of the ``los_0`` and ``ring_1`` wrappers, armed by writes as well
       as reads, survived as a mutant in both revisions.
     - low
     - None in the RTL. No output can see the change. With the testbench's SRAM model the extra
       capture reloads the word that ``p0_rdata`` already holds, with the kit's model it lands on
       the edge at which the phase-delta unit's first stage takes the read, and the solver reads
       only port 0 of the front LOS buffer, which no write reaches.
     - None. Both stay listed as surviving mutants (run record Solve bound at 20 and 24
       channels).
   * - R29
     - No run record named a path, so a reader could not tell what limits the slack of either
       revision or what the next trial would be.
     - low
     - ``scripts/worst_paths.py`` tables the worst setup path at ss and the worst hold path at
       ff of each mode from the sign-off reports, with logic depth and the clock arrival at both
       ends, and the ten worst setup endpoints by unit. The release records carry the tables
       and say what limits each path.
     - The records of runs ``release-5`` and ``release-1.0``.
   * - R30
     - At ss the ``clk_core`` registers sit 4.0 to 4.3 ns behind the clock pin in the base revision
       and 3.6 to 3.8 ns in the final one, 40 to 45% of the period, and the two revisions differ
       by 0.4 ns although one replaces the other in the same outline.
     - low
     - None in the layout. The delay is set by cell delay, not wire: every register is 8 to 10
       clock buffers deep, each loaded to 0.35 to 0.64 ns, and the root drives a single 1,100 to
       1,400 um wire to one buffer before the first branch. The revisions differ because the tree
       builder clusters each placement differently (bigger leaves and longer upper nets in the
       base), not by a setting. Removing the first branch buffer saved 0.17 to 0.27 ns in both
       revisions, but cost 0.068 ns of base setup at sign-off, within the flow's run-to-run
       spread, so the current trees stay. No trial brought both revisions to one latency without
       a cost. The integration notes give each revision's latency at each corner.
     - Run record Clock tree latency of clk_core (``clock-t0`` to ``clock-t10``); ``make clock-report``
       in every release run.
   * - R31
     - The chip integration notes still said that neither revision had passed sign-off, and the
       specification's Sizing section gave the first synthesis and the plan's 81,000 cells in
       place of the measured size.
     - low
     - The notes give the latest sign-off run, the crossings, each reset's effect at the ports,
       the scan chains and held pins, what the chip provides, the views with their checks and
       the generated pin table. Sizing gives the synthesized and placed cells of both revisions
       at 8 channels with the split by unit (``make units``), and the final revision's section
       carries its share.
     - ``units-1`` and the release run ``release-1.0``.
   * - R32
     - The first round of the area plan sheds about 26% of the solver's and loop engine's cells,
       not the half that 20 channels need, and its CORDIC estimate of 3,000 cells each was low,
       because two iterations a cycle keep all 29 additions of ``x`` and ``y``.
     - high
     - None in this round. The plan and the units' chapters state the shortfall, the CORDIC came
       to 4,340 and 4,285 cells, and ``NUM_CHANNELS`` is set from a placement to the largest count
       at which the final revision places at no more than 58% of the spine (specification,
       section Sizing). What stays idle most of the epoch is listed there for the next round.
     - Runs ``solver-area-1``, ``loop-area-1`` and ``place-15ch``.
   * - R33
     - Stages merged by the plan could break the rule of one carry-propagate add or one 16 x 16
       reduction a stage: the FLL's two 12 x 12 products with the dot and cross sums in one
       cycle, the CORDIC's leading one with its scaling, and each sum's read-modify-write of up to
       37 bits behind an 8- or 11-way read multiplexer, which the engine's conversions now share.
     - medium
     - Kept where synthesis meets the clock with the scan and layout margins, and the worst stages
       are named in the units' chapters with their slack.
     - Runs ``loop-area-1`` (loop stages 0.90 ns or more) and ``solver-area-1`` (clock met by
       0.14 and 0.17 ns); sign-off slack on the layouts.
   * - R34
     - The new schedules rest on structural arguments that no bench checked: a channel's dump
       register and state words must not change between the take and the late reads 13 cycles
       on, no two solver slots may drive one lane or sum adder in a cycle, and no conversion may
       read a sum while its adder still writes. The first conversion meets the adders' last write
       with no cycle to spare.
     - medium
     - The loop engine asserts that a taken channel's ``dump_pending`` stays low for 13 cycles.
       The solver's unit bench fails on a doubly driven lane or adder and on an early conversion.
       Each check was seen to fail on a bad input in both simulators where it runs.
     - Run records Loop engine area, first pass, and Solver area recovery.
   * - R35
     - The loop update now lands 18 cycles after the take instead of 28, and the aided rates a few
       cycles later than before, so a closed-loop run no longer reproduces release 1.0's phases
       and solutions cycle for cycle, and the windows in which a gain change or a re-armed channel
       meets an update in flight change.
     - low
     - The arithmetic of every dump and every epoch is unchanged, and the bench compares each
       solution, ``CHI2`` and aided rate exactly against the reference computed from the block's
       own ring entries. The units' chapters state the new windows.
     - Every run of the locked bench at 8 channels and ``make solve-bound`` at 20 and 24.
   * - R36
     - The weight enters new paths (the wide lane's ``w y``, the narrow lane's Booth operand and
       the sums' adder), where a sign extension would go wrong only for weights of 32,768 and
       more, and the four aid filters now update in sequence, which must also happen in an epoch
       without aiding.
     - medium
     - The weight is zero-extended on every path, and the filter sequence has a counter of its own
       outside the scaling state.
     - tests/unit/solver (weights up to 65,535, an epoch without aiding before an aided one) and
       the locked bench (weights up to 40,000).
   * - R37
     - The CORDIC holds ``x`` without a sign beside a signed ``y``, which in an unsigned
       expression turns an arithmetic shift of ``y`` into a logical one.
     - low
     - None needed: the RTL forms the sums in a signed context.
     - tests/unit/loop_engine (negative ``y`` at every magnitude).
   * - R38
     - The plans' documents disagreed with themselves: the divider's cycle table, the ``fresh`` bit
       on only one multiplexer tree, lane 0 named where the wide lane was meant, the conversions'
       own source table, and release 1.0's figures for the timeline and the integrity monitor.
     - low
     - The units' chapters and the specification were brought to what is built.
     - Reading the chapters against the RTL.
   * - R39
     - An AHB reset could make the core perform an old posted write again. ``rst_ahb_n`` cleared
       the queue's write pointer at once, and where the cleared pointer reached the core through
       its synchronizer one edge before ``ahb_rst_core_n`` did (reset skew or a late-resolving
       flop), the core saw an entry with the queue empty and started it while still ready.
     - high
     - The write pointer keeps its value over ``rst_ahb_n``, and the core's read pointer follows
       the synchronized write pointer while ``ready`` is low, which empties the queue without
       performing it (Host interface internals, section Posted writes).
     - tests/unit/host_if, reset-skew part (90 cases; it failed on the earlier RTL with one write
       after the reset).
   * - R40
     - The read pointer's clear on an AHB reset had no margin against an access that had just
       started, and a clear on either reset changes both Gray bits at once.
     - medium
     - Removed by the change of R39: no pointer is cleared while the other side may take it, and
       the read pointer follows the write pointer while ``ready`` is low.
     - tests/unit/host_if (reset sweeps at 54 and 144 MHz, reset-skew part).
   * - R41
     - After a core reset the AHB side must clear its write pointer within the core's hold-off,
       which holds only while ``clk_ahb`` runs above about 23 MHz, and the documents gave no such
       limit.
     - low
     - Open. At the specified 54 MHz the margin is about 65 ns, and with R39's change a pointer
       that moves during the hold-off is emptied; a slower ``clk_ahb`` is not supported.
     - Reasoning only; not simulated below 54 MHz.
   * - R42
     - The Gray pointers stay within one write period across the 9.259 ns crossing bound only up
       to a 108 MHz ``clk_ahb``.
     - low
     - None needed at the specified 54 MHz. The unit bench's 144 MHz runs have no wire delay and
       do not show it.
     - Constraints (crossing bound), reasoning.
   * - R43
     - The documents said a host could post a write every two cycles, that the core can start a
       queued write for two core edges after ``rst_ahb_n`` (three with a late-resolving flop),
       and that the synchronizer shows a stale pointer only while ``ready`` is low.
     - low
     - The Interface and Host interface internals chapters were corrected.
     - tests/unit/host_if (burst waits), reading the chapters against the RTL.
   * - R44
     - No bench showed in which ``clk_core`` cycle a channel read samples the channel's registers:
       the host interface bench's channel stand-in held its values, so a group stage loading one
       cycle late passed it.
     - medium
     - A part of the host interface bench presents new register values in every cycle and checks
       that each read returns those of its ``DECODE`` cycle.
     - tests/unit/host_if, moving-register part (177 reads at each ``clk_ahb`` rate; 354 failures
       with the group stage loading in ``EXECUTE``).
   * - R45
     - The documents still gave 15 channels, the channel chapter's synthesis row counted the read
       register, the host interface chapter said no stage holds the address decode together with
       a read multiplexer, and it called the Interface chapter's ring stride 64 words.
     - low
     - The specification, README and both chapters were corrected.
     - Reading the documents against the RTL.
   * - R46
     - The new path from ``addr_q`` through every channel's multiplexer back to the group stage is
       within about 0.12 ns of the final revision's worst register path (+0.44 ns in the reviewer's
       timing of the layout).
     - low
     - None needed. It is timed as a single-cycle path, and the sign-off slack checks pass.
     - Runs ``slack-16ch-base`` and ``slack-16ch-final``.
   * - R47
     - A used observation beyond the 42-bit range of ``y`` is clipped, which the bound did not
       count. Six orthogonal lines of sight with every drift at 3,000 cycles gave code 0 and a
       drift 952 cycles off, and one channel at 2,050 cycles among others at 2,000 gave ``VEL_X``
       512 m/s off.
     - high
     - A clipped used observation fails the solve (code 3), in the RTL, the model and the
       testbench's reference.
     - tests/unit/solver, clipped epoch (10 and 13 failures on the RTL without the check).
   * - R48
     - The bound covers the solve's value before the fixed-point result, which saturates beyond
       2^15 m/s or cycles. The unit bench's 600,000 m/s epoch passes the test with a saturated
       ``VEL_X``.
     - low
     - The saturation lies outside the specified range of 5,000 m/s and 60 cycles, and the
       chapter now states the bound's scope.
     - Reading the chapter against the model.
   * - R49
     - The chapter's float format, seed exponent, parts of ``b_3``, ``e_0`` and exponent bounds
       still gave figures of the 36-bit format or of ``A`` alone.
     - low
     - The solver chapter was corrected.
     - Reading the chapter against the model.
   * - R50
     - No value of a passing solve is shown to stay above 2^-2048, and a square ``S_k x_k^2``
       that underflows wraps to a large value. Hiding a term of the test would need a second wrap,
       which was neither built nor ruled out.
     - low
     - Open. The model's runs saw exponents from -132 to 83 in accepted solves.
     - Run ``solver-bound``.
