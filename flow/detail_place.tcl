source flow/common.tcl
set out_dir [file dirname $::env(STAGE_OUT)]

proc cell_area {} {
  set area 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *__fill_* [$master getName]] || [string match *__decap_* [$master getName]]} continue
    incr area [expr {[$master getWidth] * [$master getHeight]}]
  }
  expr {$area / double($::dbu) / $::dbu}
}

proc row_area {} {
  set area 0
  foreach row [$::block getRows] {
    if {[string match CHANNEL_ROW_* [$row getName]]} continue
    set box [$row getBBox]
    incr area [expr {[$box dx] * [$box dy]}]
  }
  expr {$area / double($::dbu) / $::dbu}
}

# legal placement
detailed_placement
check_placement
set placed_area [cell_area]
set placeable_area [row_area]
write_def $out_dir/tdcp_placed.def

# electrical repair
# scan_en is freed here so that its fanout gets a buffer tree like any other net
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

# placed timing, with scan_en held low again as in functional operation
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 3 > $out_dir/hold.rpt
set summary [open $out_dir/summary.rpt w]
puts $summary "wns_ns [format %.3f [sta::worst_slack -max]]"
puts $summary "tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $summary "hold_ns [format %.3f [sta::worst_slack -min]]"
puts $summary "cell_area_um2 [format %.0f $placed_area]"
puts $summary "placeable_um2 [format %.0f $placeable_area]"
puts $summary "util_pct [format %.1f [expr {100 * $placed_area / $placeable_area}]]"
puts $summary "repaired_area_um2 [format %.0f [cell_area]]"
puts $summary "repaired_util_pct [format %.1f [expr {100 * [cell_area] / $placeable_area}]]"
puts $summary "instances [llength [$block getInsts]]"
close $summary

write_def $out_dir/tdcp_place.def
write_db $::env(STAGE_OUT)
