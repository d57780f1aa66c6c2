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

Stepped-out columns and taller channels
---------------------------------------

With commit 54971b5 the check holds each column to its stepped-out inset and the channels below
``los_0`` and ``ring_1`` to 73.8 um. Run on the base revision's placed DEF of the previous
floorplan (commit e201b9b, columns 20 um from the core edges, all channels 60 um), it fails as it
should:

::

  FAIL  inset loopst_a: 20.00 um from the west core edge, wanted 13.80
  FAIL  channel above los_1: 57.90 um, wanted 73.80
  FAIL  inset prompt_fifo: 20.00 um from the east core edge, wanted 16.56
  FAIL  channel above ring_2: 59.56 um, wanted 73.80
  floorplan: 68 passed, 12 failed

On a trial layout of the new floorplan (the global-route trial t15) all 80 checks pass.

East column one gcell further out
---------------------------------

With commit 44883ef the check holds the east column 6.9 um further out, at 9.66 um from the east
core edge as the check finds that edge (the floorplan's core edge lies 0.34 um further east, and
the tolerance is 0.5 um). Run on a placed DEF of the final revision from the floorplan before commit
54971b5 (columns 20 um from the core edges, all channels 60 um), it fails on every inset and on
the two channels, as it should:

::

  FAIL  inset prompt_fifo: 20.00 um from the east core edge, wanted 9.66
  FAIL  channel above ring_2: 59.56 um, wanted 73.80
  FAIL  inset ring_3: 20.00 um from the east core edge, wanted 9.66
  floorplan: 68 passed, 12 failed

On the placed final revision of trial t28, the layout that commit 44883ef builds, all 80 checks
pass.
