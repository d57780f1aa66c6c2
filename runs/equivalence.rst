Equivalence of the last netlists with the RTL
=============================================

``make equivalence`` proves the last netlist of a revision equal to its RTL. That is the routed
netlist where it is newer than the placement, and otherwise a netlist written from the placed
database. The reference is built from the RTL without ``scan_out``, and a copy of the netlist
keeps ``scan_out`` as an inner net, since the RTL ties those outputs low until the chains are
stitched. ``scan_en`` and ``scan_mode`` are held at 0, so the scan multiplexers and the reset
bypass drop out. The SRAMs are compared at their pins.

The check lists all three clocks and therefore does not look for glitches on clocks and resets,
and it leaves the crossings to sign-off. Registers are matched freely rather than one to one, and
every power-up state of the netlist has to behave as some power-up state of the RTL. The RTL
holds unknown values (reads past the end of the solver's register file and of three small tables,
and one constant), and these may take any value in the netlist. The proof needs no hints from
synthesis.

.. list-table::
   :header-rows: 1

   * - netlist
     - registers, RTL against netlist
     - result
     - time (s)
   * - base, routed
     - 25,603 against 25,231
     - equal
     - 24
   * - base, placed
     - 25,603 against 25,231
     - equal
     - 25
   * - final, routed
     - 26,417 against 26,074
     - equal
     - 26
   * - base, routed, one ``and2_1`` turned into ``or2_1``
     - 25,603 against 25,231
     - no proof, fails
     - 156

The register counts are bits, and the netlist's include the 24 clock gates' latches. The base
netlist has 25,207 flops, as many as synthesis reported and the 16 scan chains hold. Where the
reference's further bits went in synthesis was not traced, since the proof covers them.

Bad input
---------

In a copy of the routed base netlist one two-input AND gate was swapped for an OR gate with the
same pins. The checker did not reach a verdict of either kind, found no partner for 372 registers
and stopped without a proof. The target fails on that as on a difference, since only a proof
passes.

Not checked: glitches on clocks and resets, crossings between the three domains, and the netlist
in shift mode, which the scan shift simulation covers. Run times were measured while other layout
runs shared the machine.
