Spine width at eight channels
=============================

The 1,320 um spine had been sized from the 20-channel netlists. At eight channels, with the
synthesis margin on ``clk_core``, the final revision placed at 43.7% on it:

::

  final  cell_area_um2 1403739  placeable_um2 3214798  util_pct 43.7   (43,699 taps)

The taps take 54,676 um2, 1.70% of the rows at the 14 um tap distance, and the other cells
1,349,063 um2. For 58% the rows must hold 1,349,063 / (0.58 - 0.0170) = 2,396,237 um2. The rows
of the spine are 2,436.8 um high in sum, so the spine is 983.4 um wide, and the setting became
984 um. Both revisions share the outline:

.. list-table::
   :header-rows: 1

   * - item
     - 1,320 um spine
     - 984 um spine
   * - core (um)
     - 2,523.10 x 2,445.28
     - 2,187.30 x 2,445.28
   * - die (um)
     - 2,543.10 x 2,465.28
     - 2,207.30 x 2,465.28
   * - die area (mm2)
     - 6.27
     - 5.44
   * - aspect (die)
     - 1.03
     - 1.12

The macro columns, channels, edge strips and pins keep their places relative to the core edges.
After the rebuild the final revision placed at 58.0% and the base at 56.0%. The solver changes that
landed next moved them to 57.7% and 55.9%, and the taps of the later channel rows add 0.2 points,
so the two revisions now place at 57.9% and 56.1%. That is within the floorplan check's ranges
(55 to 60% and 50 to 58%), so the outline was kept.

Not checked: a spine sized from the later netlist would be about 5 um narrower; that was not
built.
