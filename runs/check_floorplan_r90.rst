Floorplan check on a turned macro
=================================

The floorplan check was run on the base revision's placed DEF with ``ring_2`` turned from R0 to
R90 by hand (DEF orientation W), to see that it fails. The same DEF unchanged passes all 80
checks.

::

  FAIL  orientation ring_2: R90, wanted R0
  FAIL  inset ring_2: 286.56 um from the east core edge
  FAIL  top edge ring_2: top at 1233.360 um, 1232.560 um over the grid origin
  FAIL  channel above ring_2: -207.00 um
  floorplan: 76 passed, 4 failed

The check exits 1 and make stops. The channel blockages still pass, because they were made for the
macro's intended place, and the overlap of the turned macro with ``ring_1`` shows as the negative
channel.
