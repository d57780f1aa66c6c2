set timing_corners {slow fast}
set clock_tree_built 1
source flow/common.tcl
set out_dir [file dirname $::env(STAGE_OUT)]

# capacity
# met1 and met2 lose most to the cells' pins and rails, so they are cut hardest. Deeper cuts
# (0.6 and 0.45) left 11,699 tracks of overflow on gcells that still had free tracks.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock met3-$max_signal_layer

# first route and its congestion report
global_route -congestion_report_file $out_dir/9_congestion.rpt -verbose

# repair on the routed estimate
estimate_parasitics -global_routing
write_summary $out_dir/9_routed_summary.rpt
global_route -start_incremental
free_test_inputs
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
hold_test_inputs
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/9_congestion_repair.rpt

# antennas
repair_antennas $diode_cell -ratio_margin $antenna_margin
detailed_placement
check_placement
check_antennas -report_file $out_dir/9_antennas.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 3 > $out_dir/9_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 > $out_dir/9_hold.rpt
write_summary $out_dir/9_summary.rpt
write_db $::env(STAGE_OUT)
