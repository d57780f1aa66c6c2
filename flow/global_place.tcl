source flow/common.tcl

# the netlist is left as synthesized, so utilization is measured before any repair
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

write_db $::env(STAGE_OUT)
