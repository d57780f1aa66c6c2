source flow/settings.tcl
set view_dir $::env(VIEW_DIR)
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set side $::env(CHECK_SIDE)

# the flat routed block, or the timing model in a wrapper with the block's ports
if {$side eq "flat"} {
  read_liberty $pdk_dir/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  foreach lib $sram_libs { read_liberty $lib }
  read_verilog $view_dir/tdcp.v
  link_design tdcp
} else {
  read_liberty $::env(MODEL_DIR)/[expr {$mode eq "func" ? "tdcp_$corner.lib" : "tdcp_${mode}_$corner.lib"}]
  set file [open $view_dir/tdcp.v]
  set declarations {}
  while {[gets $file line] >= 0 && ![string match " wire *" $line]} {
    if {[regexp {^ (input|output) (\[[0-9:]+\] )?(\S+);} $line -> direction range name]} {
      lappend declarations $line
      lappend names $name
    }
  }
  close $file
  set wrapper $::env(CHECK_OUT).v
  set file [open $wrapper w]
  puts $file "module tdcp_top ([join $names {, }]);"
  puts $file [join $declarations \n]
  puts $file "tdcp model ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
  puts $file endmodule
  close $file
  read_verilog $wrapper
  link_design tdcp_top
}

# Port delays are taken from the clock pins, not from the mean register arrival, because the model
# has no registers to refer to. The driving cells stay out as in the views.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set clock_tree_built 0
read_sdc constraints/tdcp_$mode.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
if {$side eq "flat"} {
  read_spef $view_dir/tdcp_$corner.spef
}

# worst slack of each port
set file [open $::env(CHECK_OUT).part w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set net [get_nets -quiet $name]
  if {[sta::pin_case_logic_value [sta::get_port_pin $port]] ne "X"} {
    set slacks {case case}
  } elseif {$net eq "" || [get_pins -quiet -of_objects $net] eq ""} {
    set slacks {open open}
  } else {
    set slacks [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  puts $file "$name [get_property $port direction] $slacks"
}
close $file
file rename -force $::env(CHECK_OUT).part $::env(CHECK_OUT)
