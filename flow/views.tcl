source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set out_dir [file dirname $::env(STAGE_OUT)]

# one corner and one mode a session, since with several loaded the fast view takes the slow clock-to-output
read_liberty $pdk_dir/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $sram_libs { read_liberty $lib }
read_db $::env(STAGE_IN)

# the timing model leaves the port driver out, because a driving cell's delay would be counted into
# every arc and the integrating top drives the ports with its own cells
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set clock_tree_built 1
read_sdc constraints/tdcp_$mode.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# parasitics, extracted in the functional session and read back by the shift one
if {$mode eq "func"} {
  foreach {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file [dict get $view_rc_rules $corner]
  write_spef $out_dir/tdcp_$corner.spef
}
read_spef $out_dir/tdcp_$corner.spef

# timing model
set library [expr {$mode eq "func" ? "tdcp_$corner" : "tdcp_${mode}_$corner"}]
write_timing_model -library_name $library -cell_name tdcp $::env(STAGE_OUT)

# the corner-free views go out with the slow corner's sessions
if {[string match ss_* $corner]} {
  write_sdc -no_timestamp $out_dir/tdcp_$mode.sdc
}
if {[string match ss_* $corner] && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/tdcp.lef

  # met5 holds only the supply stripes, which are pins, so its blanket obstruction is cut to leave
  # them open to the top's grid; met1 to met4 stay covered over the whole block
  set file [open $out_dir/tdcp.lef]
  set lef [read $file]
  close $file
  set obs [string first "\n  OBS\n" $lef]
  set tail [regsub {\n +LAYER met5 ;(\n +RECT [^\n]*;)+} [string range $lef $obs end] ""]
  set file [open $out_dir/tdcp.lef w]
  puts -nonewline $file "[string range $lef 0 $obs-1]$tail"
  close $file
}
