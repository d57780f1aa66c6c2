set timing_corners {slow fast}
set clock_tree_built 1
source flow/common.tcl
set out_dir [file dirname $::env(STAGE_OUT)]

# the database and DEF go out before extraction, which drops the router's patches
write_db $::env(STAGE_OUT)
write_def $out_dir/tdcp.def
write_verilog -remove_cells [concat $fill_cells $tap_cell] $out_dir/tdcp.v

# drc, antennas and extracted timing
detailed_route -check_only -output_drc $out_dir/drc.rpt
check_antennas -report_file $out_dir/antennas.rpt
set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout} -digits 3 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 > $out_dir/hold.rpt
report_clock_skew -digits 3 > $out_dir/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
write_summary $out_dir/summary.rpt
