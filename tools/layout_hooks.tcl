# Layout tool hooks: thin procedures over laypnr's own commands, which the flow calls where they
# exist. Without this file the flow runs on OpenROAD's commands alone and leaves out the steps that
# need these.

# A trial of an edit: trial_end keeps it or takes it back, wiring and all.
proc trial_begin {} { begin_trial }
proc trial_end {keep} {
  if {$keep} { end_trial -keep } else { end_trial -undo }
}

# Routing layers of one net, a range such as met3-met4, which global routing keeps to.
proc net_layer_range {net layers} {
  set_net_routing -layers $layers [sta::db_to_sta_net $net]
}
