set timing_corners {slow fast}
set clock_tree_built 1
source flow/common.tcl

filler_placement $fill_cells
global_connect
check_placement

write_db $::env(STAGE_OUT)
