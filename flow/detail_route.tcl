set timing_corners {slow fast}
set clock_tree_built 1
source flow/common.tcl
set out_dir [file dirname $::env(STAGE_OUT)]

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock met3-$max_signal_layer
detailed_route \
  -output_drc $out_dir/10_drc.rpt \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $max_signal_layer \
  -verbose 1
check_antennas -report_file $out_dir/10_antennas.rpt

write_db $::env(STAGE_OUT)
