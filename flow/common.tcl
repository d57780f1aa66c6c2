source flow/settings.tcl

# stages from the timing repair on load both corners, the SRAMs' typical view in each
if {[info exists timing_corners]} {
  define_corners {*}$timing_corners
  foreach corner $timing_corners {
    read_liberty -corner $corner [set ${corner}_lib]
    foreach lib $sram_libs { read_liberty -corner $corner $lib }
  }
} else {
  read_liberty $slow_lib
  foreach lib $sram_libs { read_liberty $lib }
}

if {[file extension $::env(STAGE_IN)] eq ".odb"} {
  read_db $::env(STAGE_IN)
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs { read_lef $lef }
  read_verilog $::env(STAGE_IN)
  link_design tdcp
}

# behind the tree the SDC measures port budgets from the registers' mean clock arrival
read_sdc constraints/tdcp_func.sdc
if {[info exists clock_tree_built] && $clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# conb_1 beside some cells breaks npc.2, so it keeps a site free on each side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
if {[llength [$block getTrackGrids]]} {
  set_routing_layers -signal $min_signal_layer-$max_signal_layer
}
set dbu [$block getDefUnits]

proc microns {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {int(round($value * $::dbu))} }

# the SRAM macros by master and instance name
proc find_macro {name} {
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] in $::sram_masters && [string match "$name?u_sram" [$inst getName]]} {
      return $inst
    }
  }
  error "no SRAM macro for $name"
}

# scan_en and scan_mode are freed for repair, so that their nets get buffer trees and the shift
# paths, where each reset pin drives its flops through the synchronizer's bypass, are timed too
proc free_test_inputs {} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
}

proc hold_test_inputs {} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# timing and size after a stage
proc write_summary {file} {
  set area 0
  set count 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {__(fill|decap)_} [$master getName]]} continue
    incr area [expr {[$master getWidth] * [$master getHeight]}]
    incr count
  }
  set rows 0
  foreach row [$::block getRows] {
    if {[string match CHANNEL_ROW_* [$row getName]]} continue
    set box [$row getBBox]
    incr rows [expr {[$box dx] * [$box dy]}]
  }
  set summary [open $file w]
  puts $summary "wns_ns [format %.3f [sta::worst_slack -max]]"
  puts $summary "tns_ns [format %.3f [sta::total_negative_slack -max]]"
  puts $summary "hold_ns [format %.3f [sta::worst_slack -min]]"
  puts $summary "hold_tns_ns [format %.3f [sta::total_negative_slack -min]]"
  puts $summary "cell_area_um2 [format %.0f [expr {$area / double($::dbu) / $::dbu}]]"
  puts $summary "util_pct [format %.1f [expr {100.0 * $area / $rows}]]"
  puts $summary "cells $count"
  close $summary
}
