source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set out_dir [file dirname $::env(STAGE_OUT)]

# one corner a session, since with several loaded the fast view takes the slow clock-to-output
read_liberty $pdk_dir/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $sram_libs { read_liberty $lib }
read_db $::env(STAGE_IN)

# the timing model leaves the port driver out, because a driving cell's delay would be counted into
# every arc and the integrating top drives the ports with its own cells
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set clock_tree_built 1
read_sdc constraints/tdcp_func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# parasitics and timing model
foreach {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file [dict get $view_rc_rules $corner]
write_spef $out_dir/tdcp_$corner.spef
read_spef $out_dir/tdcp_$corner.spef
write_timing_model -library_name tdcp_$corner -cell_name tdcp $::env(STAGE_OUT)

# the corner-free views go out with the slow corner's session
if {[string match ss_* $corner]} {
  write_abstract_lef -bloat_occupied_layers $out_dir/tdcp.lef
  write_sdc -no_timestamp $out_dir/tdcp_func.sdc
}
