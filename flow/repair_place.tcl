set timing_corners {slow fast}
source flow/common.tcl
set out_dir [file dirname $::env(STAGE_OUT)]

# placed timing before repair
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout} -digits 3 > $out_dir/7_unrepaired.rpt
write_summary $out_dir/7_unrepaired_summary.rpt

# port buffers, then electrical repair
buffer_ports -inputs -outputs
free_test_inputs
repair_design

# sram input buffers
# A net with a pin farther away than the reach can end in a long met4 run on the SRAM pin. The
# flow's antenna check credits that run with the diffusion of the whole net and passes it, while
# sign-off's check credits none, so repair never acts there. Such an input gets a buffer in the row
# beside the pin, and the long wire then ends on a cell gate that antenna repair protects.
set row_boxes [lmap row [$block getRows] { $row getBBox }]
set buffer_width [[[ord::get_db] findMaster $sram_input_buffer] getWidth]
set buffered 0
set sram_input_buffers {}
set unreached {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] in $sram_clock_pins} continue
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    set span 0
    foreach other [concat [$net getITerms] [$net getBTerms]] {
      set box [$other getBBox]
      set span [expr {max($span, abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y))}]
    }
    if {$span <= [dbu $sram_input_reach]} continue

    set best ""
    foreach box $row_boxes {
      set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
      set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
      if {$best eq "" || $dx + $dy < [lindex $best 0]} { set best [list [expr {$dx + $dy}] $box] }
    }
    lassign $best gap box
    set pin_name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
    if {$gap > [dbu $sram_input_reach]} {
      lappend unreached $pin_name
      continue
    }

    set buffer_x [expr {min(max($x - $buffer_width / 2, [$box xMin]), [$box xMax] - $buffer_width)}]
    set label [regsub -all {\W+} $pin_name _]
    set buffer [insert_buffer -buffer_cell $sram_input_buffer -load_pins [get_pins $pin_name] \
      -location [list [microns $buffer_x] [microns [$box yMin]]] \
      -buffer_name ${label}_input -net_name ${label}_input_net]
    set_dont_touch $buffer
    lappend sram_input_buffers [get_full_name $buffer]
    incr buffered
  }
}
puts "sram inputs: $buffered buffered, [llength $unreached] with no row within reach"
foreach pin_name $unreached { puts "  no row within reach: $pin_name" }

# setup at the slow corner
estimate_parasitics -placement
repair_timing -setup
hold_test_inputs
detailed_placement
check_placement

# The SRAM input buffers stay beside their pins from here on. Repair after the clock tree placed
# the die again and moved most of them into the spine, which left the long wire on the SRAM pin.
foreach name $sram_input_buffers {
  [$block findInst $name] setPlacementStatus FIRM
}

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout} -digits 3 > $out_dir/7_setup.rpt
write_summary $out_dir/7_summary.rpt
write_db $::env(STAGE_OUT)
