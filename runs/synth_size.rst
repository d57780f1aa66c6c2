Channel count from the first synthesis
======================================

Both revisions were synthesized from the complete RTL at ss_100C_1v60 with registers kept, first
at the planned 20 channels and then at 8. The counts include buffers and tie cells; the areas
leave out the ten SRAMs (2.38 mm2).

.. list-table::
   :header-rows: 1

   * - ``NUM_CHANNELS``
     - revision
     - cells
     - registers
     - cell area (mm2)
   * - 20
     - base
     - 142,262
     - 34,793
     - 1.83
   * - 20
     - final
     - 144,150
     - 35,636
     - 1.87
   * - 8
     - base
     - 102,982
     - 24,380
     - 1.11
   * - 8
     - final
     - 104,926
     - 25,223
     - 1.14

With units kept apart, the 8-channel base splits into the solver (48,808 cells), the loop engine
(24,359), eight channels of about 2,970 each, the phase-delta unit (2,567), the host interface
(1,578), the record stream (499), the sample interface (267) and the top's synchronizers and
wrappers (686).

The plan expected about 81,000 cells at 20 channels. A channel costs about 3,300 cells, so no
accepted channel count reaches 81,000; 8 comes nearest and was chosen. The cell area at 8
channels, 1.14 mm2 for the final revision, is close to the plan's 1.09 mm2, so the planned spine
width still gives about 58% utilization. The loop engine and the solver are where size could
come back: each holds operand delay registers for a fully pipelined datapath and multiplier
pipeline registers, which an area pass would look at before RTL freeze.

Not checked here: timing of the 8-channel netlist, which the next placement reports.
