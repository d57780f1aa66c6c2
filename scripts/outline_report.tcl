source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set rows [$block getRows]
if {![llength $rows]} { error "$::env(CHECK_DEF) has no rows" }

# areas in um2
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core [$block getCoreArea]
set placeable 0.0
set channels 0.0
foreach row $rows {
  set box [$row getBBox]
  set area [expr {[$box dx] * [$box dy] / $dbu / $dbu}]
  if {[string match CHANNEL_ROW_* [$row getName]]} {
    set channels [expr {$channels + $area}]
  } else {
    set placeable [expr {$placeable + $area}]
  }
}
set cells 0.0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {![regexp {__(fill|decap)_} [$master getName]]} {
    set cells [expr {$cells + $area}]
  }
}

set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
set die_mm2 [expr {$die_width * $die_height / 1e6}]
puts [format "die           %.2f x %.2f um, %.3f mm2, aspect %.3f" $die_width $die_height $die_mm2 $aspect]
puts [format "rows          %.2f x %.2f um" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}]]
puts [format "macros        %.0f um2" $macros]
puts [format "placeable     %.0f um2 in the spine, %.0f um2 of channel rows for repair" $placeable $channels]
puts [format "cells         %.0f um2 with taps, no fill" $cells]
puts [format "utilization   %.1f%%" [expr {100 * $cells / $placeable}]]

# the outline limits of the requirements
set failed 0
if {$aspect > 1.4} { puts "FAIL  aspect ratio over 1.4"; incr failed }
if {$die_mm2 > 7.0} { puts "FAIL  outline over 7 mm2"; incr failed }
if {$failed} { exit 1 }
