set timing_corners {slow fast}
source flow/common.tcl
set out_dir [file dirname $::env(STAGE_OUT)]

# sram clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# registers. Their clock pins are taken off here and given branches beside the leaf of their
# wrapper's read registers once the register tree stands, the other port's where a port only writes.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin $sram_clock_pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} continue
    lappend sram_clocks $iterm
    $iterm disconnect
  }
}

# register tree
# Gated branches (the channels' clock_gate cells) are balanced against the free ones by the builder.
clock_tree_synthesis \
  -buf_list $clock_buffers \
  -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew \
  -apply_ndr none

# sram clock pins on their own branches
# Each pin gets a root buffer beside the leaf buffer of its wrapper's read registers, fed from that
# buffer's input, and a clock buffer at the pin. Hung on the register leaf itself, the wire out to the
# macro slowed the edge at every register of that leaf, to 729 ps at the typical corner.
set leaf_of [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(\w+)\.(p[01]_rdata|read[01]_q)} [string map {\\ {}} [$inst getName]] -> wrapper port]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && ![dict exists $leaf_of $wrapper $port]} {
    dict set leaf_of $wrapper $port [$clock_pin getNet]
  }
}

set sram_root_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set sram_pin_buffer sky130_fd_sc_hd__clkbuf_8
foreach iterm $sram_clocks {
  set inst_name [string map {\\ {}} [[$iterm getInst] getName]]
  set pin_name [[$iterm getMTerm] getName]
  set wrapper [regsub {\.u_sram$} $inst_name {}]
  set index [string index $pin_name end]
  set other [expr {1 - $index}]
  set leaf ""
  foreach port [list p${index}_rdata read${index}_q p${other}_rdata read${other}_q] {
    if {$leaf eq "" && [dict exists $leaf_of $wrapper $port]} { set leaf [dict get $leaf_of $wrapper $port] }
  }
  if {$leaf eq ""} { error "no read register clock for $wrapper port $index" }

  set label [string map {. _} "${inst_name}_${pin_name}"]
  foreach leaf_pin [$leaf getITerms] {
    if {[$leaf_pin isOutputSignal]} { set leaf_buffer [$leaf_pin getInst] }
  }
  set root [odb::dbInst_create $block $sram_root_buffer ${label}_root]
  $root setLocation {*}[$leaf_buffer getLocation]
  $root setPlacementStatus PLACED
  set branch [odb::dbNet_create $block ${label}_branch]
  $branch setSigType CLOCK
  [$root findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$root findITerm X] connect $branch
  $iterm connect $branch

  set box [$iterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -buffer_cell $sram_pin_buffer -load_pins [get_pins "$inst_name/$pin_name"] \
    -location [list $x $y] -buffer_name ${label}_buffer -net_name ${label}_net
}

# port budgets from the real arrivals
set clock_tree_built 1
read_sdc constraints/tdcp_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3 > $out_dir/8_skew.rpt
write_summary $out_dir/8_tree_summary.rpt

# setup, then hold at the fast corner
free_test_inputs
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
hold_test_inputs
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 3 > $out_dir/8_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 > $out_dir/8_hold.rpt
report_clock_skew -digits 3 >> $out_dir/8_skew.rpt
write_summary $out_dir/8_summary.rpt
write_db $::env(STAGE_OUT)
