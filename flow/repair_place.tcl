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

# setup at the slow corner
estimate_parasitics -placement
repair_timing -setup
hold_test_inputs
detailed_placement
check_placement

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout} -digits 3 > $out_dir/7_setup.rpt
write_summary $out_dir/7_summary.rpt
write_db $::env(STAGE_OUT)
