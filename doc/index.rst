wakarusa-tdcp
=============

wakarusa-tdcp is the time-differenced carrier tracking block of a GNSS velocity receiver. It
tracks GPS L1 C/A and BeiDou B1I signals, differences each channel's carrier phase between 1 ms
epochs, solves velocity and clock drift by weighted least squares once per epoch, and aids every
channel's carrier rate within the same epoch. The block runs at 108 MHz on sky130hd as one flat
level with ten SRAM macros, in a base and a final revision.

.. toctree::
   :maxdepth: 2
   :glob:

   specification
   interface
   units/*
   design_review
   integration
