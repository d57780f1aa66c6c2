source flow/common.tcl

# the netlist is left as synthesized, so utilization is measured before any repair
# Cells swell where the routes would fill more than 75% of the tracks, not the default 100%,
# because the channel buses that meet the loop engine and phase-delta unit overflowed global
# routing at the default. At 90% and then 80% single tracks still overflowed across the spine.
global_placement -timing_driven -density $place_density -routability_target_rc_metric 0.75 \
  -keep_resize_below_overflow 0

write_db $::env(STAGE_OUT)
