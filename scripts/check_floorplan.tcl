source flow/settings.tcl

set def_file $::env(CHECK_DEF)
set revision $::env(REV)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_def $def_file

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set passed 0
set failed 0

proc microns {value} { expr {$value / double($::dbu)} }
proc clear_name {name} { string map {\\ {}} $name }

proc check {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "pass  $name: $detail"
  } else {
    incr ::failed
    puts "FAIL  $name: $detail"
  }
}

proc near {a b tolerance} { expr {abs($a - $b) <= $tolerance} }

# The rows cover the spine only, so a DEF's core is found from the die and the flow's margin, on the
# site and row grid as the floorplan snaps it.
set die [$block getDieArea]
set core_llx [expr {ceil($core_margin / $site_width) * $site_width}]
set core_lly [expr {ceil($core_margin / $row_height) * $row_height}]
set core_urx [expr {$core_llx + floor(([microns [$die xMax]] - $core_margin - $core_llx) / $site_width) * $site_width}]
set core_ury [expr {$core_lly + floor(([microns [$die yMax]] - $core_margin - $core_lly) / $row_height) * $row_height}]

# macros
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] ni $sram_masters || ![regexp {^(\w+).u_sram$} [clear_name [$inst getName]] -> wrapper]} {
    check "macro [$inst getName]" 0 "unexpected block [$master getName]"
    continue
  }
  dict set macros $wrapper $inst
}

proc box_of {name} {
  set box [[dict get $::macros $name] getBBox]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }
}

foreach {side names orient} [list west $west_column $west_orient east $east_column $east_orient] {
  set missing [lmap name $names { if {[dict exists $macros $name]} continue else { set name } }]
  check "$side column" [expr {![llength $missing]}] "[expr {[llength $names] - [llength $missing]}] of [llength $names] macros present"
  if {[llength $missing]} continue

  # each column steps out from the spine's rows, which start column_inset and a macro width from
  # the core edge, to the nearest line of the routing grid
  set width [microns [[[dict get $macros [lindex $names 0]] getMaster] getWidth]]
  if {$side eq "west"} {
    set spine_edge [expr {$core_llx + $column_inset + $width}]
    set wanted_inset [expr {floor($spine_edge / $macro_grid_pitch) * $macro_grid_pitch - $width - $core_llx}]
  } else {
    set spine_edge [expr {$core_urx - $column_inset - $width}]
    set wanted_inset [expr {$core_urx - ceil($spine_edge / $macro_grid_pitch) * $macro_grid_pitch - $east_corridor - $width}]
  }
  set previous ""
  foreach name $names {
    set inst [dict get $macros $name]
    lassign [box_of $name] llx lly urx ury
    check "orientation $name" [expr {[$inst getOrient] eq $orient}] "[$inst getOrient], wanted $orient"
    if {$side eq "west"} {
      set inset [expr {$llx - $core_llx}]
    } else {
      set inset [expr {$core_urx - $urx}]
    }
    check "inset $name" [near $inset $wanted_inset 0.5] \
      "[format %.2f $inset] um from the $side core edge, wanted [format %.2f $wanted_inset]"
    set grid_offset [expr {fmod($ury - $macro_grid_offset, $macro_grid_pitch)}]
    check "top edge $name" [expr {$grid_offset < 0.01 || $grid_offset > $macro_grid_pitch - 0.01}] \
      "top at [format %.3f $ury] um, [format %.3f [expr {$ury - $macro_grid_offset}]] um over the grid origin"
    if {$previous ne ""} {
      set channel [expr {$previous_bottom - $ury}]
      set wanted $macro_channel
      if {[dict exists $channel_extra $previous]} { set wanted [expr {$wanted + [dict get $channel_extra $previous]}] }
      check "channel above $name" [near $channel $wanted [expr {$macro_grid_pitch / 2 + 0.01}]] \
        "[format %.2f $channel] um, wanted [format %.2f $wanted]"
    }
    set previous $name
    set previous_bottom $lly
  }
}

# routing-only blockages over the edge strips, soft ones over the channels
set blockages {}
set soft_blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set area [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { microns $value }]
  if {[$blockage isSoft]} {
    lappend soft_blockages $area
  } else {
    lappend blockages $area
  }
}

proc covered {llx lly urx ury {areas ""}} {
  if {$areas eq ""} { set areas $::blockages }
  foreach area $areas {
    lassign $area x1 y1 x2 y2
    if {$x1 <= $llx + 0.01 && $y1 <= $lly + 0.01 && $x2 >= $urx - 0.01 && $y2 >= $ury - 0.01} { return 1 }
  }
  return 0
}

if {[dict size $macros] == [llength $west_column] + [llength $east_column]} {
  lassign [box_of [lindex $west_column 0]] west_llx - west_urx -
  lassign [box_of [lindex $east_column 0]] east_llx - east_urx -
  check "west strip" [covered $core_llx $core_lly $west_llx $core_ury] "blocked from the core edge to the column"
  check "east strip" [covered $east_urx $core_lly $core_urx $core_ury] "blocked from the column to the core edge"
  foreach {names llx urx} [list $west_column $west_llx $west_urx $east_column $east_llx $east_urx] {
    set edge $core_ury
    foreach name $names {
      lassign [box_of $name] - lly - ury
      check "channel above $name blocked" [covered $llx $ury $urx $edge $soft_blockages] "[format %.1f $ury] to [format %.1f $edge] um"
      set edge $lly
    }
    check "channel below [lindex $names end] blocked" [covered $llx $core_lly $urx $edge $soft_blockages] "[format %.1f $core_lly] to [format %.1f $edge] um"
  }
}

# utilization over the rows, which cover the spine only
set cell_area 0.0
set row_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {__(fill|decap)_} [$master getName]]} continue
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
# the channel rows hold repair buffers only, so utilization counts the spine's rows
set spine_rows [lmap row [$block getRows] { if {[string match CHANNEL_ROW_* [$row getName]]} continue else { set row } }]
foreach row $spine_rows {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set utilization [expr {$cell_area / $row_area}]
lassign [dict get $util_range $revision] util_low util_high
check "utilization" [expr {$utilization >= $util_low && $utilization <= $util_high}] \
  "[format %.1f [expr {100 * $utilization}]]% of [format %.0f $row_area] um2, wanted [format %.0f [expr {100 * $util_low}]] to [format %.0f [expr {100 * $util_high}]]%"
set spine_llx $core_urx
set spine_urx $core_llx
foreach row $spine_rows {
  set spine_llx [expr {min($spine_llx, [microns [[$row getBBox] xMin]])}]
  set spine_urx [expr {max($spine_urx, [microns [[$row getBBox] xMax]])}]
}
if {[info exists west_urx]} {
  check "rows in the spine" [expr {$spine_llx >= $west_urx && $spine_urx <= $east_llx}] \
    "rows from [format %.2f $spine_llx] to [format %.2f $spine_urx] um"
}

# pins
set wrong_side {}
set west_names {}
set signal_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  set pin_box [$bterm getBBox]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {[$net isSpecial]} {
    check "supply pin $name" [expr {[$layer getName] eq "met5"}] "on [$layer getName]"
    continue
  }
  lappend signal_layers [$layer getRoutingLevel]
  set west 0
  foreach pattern $west_pins { if {[string match $pattern $name]} { set west 1 } }
  if {$west} {
    lappend west_names $name
    if {[$pin_box xMin] != [$die xMin]} { lappend wrong_side $name }
  } elseif {[$pin_box yMin] != [$die yMin]} {
    lappend wrong_side $name
  }
}
check "pin sides" [expr {![llength $wrong_side]}] "[llength $wrong_side] pins off their edge [lrange $wrong_side 0 4]"
if {[info exists west_urx]} {
  lassign [box_of [lindex $west_pin_channel 0]] - channel_top - -
  lassign [box_of [lindex $west_pin_channel 1]] - - - channel_bottom
  set outside {}
  foreach name $west_names {
    set box [[$block findBTerm $name] getBBox]
    if {[microns [$box yMin]] < $channel_bottom || [microns [$box yMax]] > $channel_top} { lappend outside $name }
  }
  check "adc pins" [expr {[llength $west_names] && ![llength $outside]}] \
    "[llength $west_names] pins, [llength $outside] outside the channel between [join $west_pin_channel { and }]"
}

# routing layers
set top_level [[[ord::get_db] getTech] findLayer $max_signal_layer]
set limits [read [open signoff/tdcp.limits.toml]]
regexp {top_layer *= *"(\w+)"} $limits -> locked_layer
check "signal layers" [expr {$max_signal_layer eq $locked_layer && $min_signal_layer eq "met1"}] \
  "$min_signal_layer to $max_signal_layer in the settings, $locked_layer locked"
check "signal pin layers" [expr {[tcl::mathfunc::max {*}$signal_layers] <= [$top_level getRoutingLevel]}] \
  "highest pin on routing level [tcl::mathfunc::max {*}$signal_layers]"

# scan chains
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

set domain_of [dict create]
foreach clock $scan_domains {
  set nets [list [[$block findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[$inst findITerm SCD] ne "NULL" && $pin in {CLK CLK_N}} {
        dict set domain_of [$inst getName] $clock
      } elseif {([string match *__sdlclkp_* $cell] && $pin eq "CLK") || [regexp {__(clk)?(buf|inv)_} $cell]} {
        lappend nets [output_net $inst]
      }
    }
  }
}

# the next scan flop or scan_out port behind a net, through buffers added by repair
proc next_in_chain {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[regexp {__(buf|clkbuf|dlygate\w*)_\d+$} [[$inst getMaster] getName]]} {
        lappend nets [output_net $inst]
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops }
}
set unclocked [expr {$scan_flops - [dict size $domain_of]}]
check "scan clocks" [expr {$unclocked == 0}] "$unclocked of $scan_flops scan flops reached by no clock port"

set chain_count [expr {$scan_core_chains + [llength $scan_domains] - 1}]
set stitched 0
for {set index 0} {$index < $chain_count} {incr index} {
  set wanted [expr {$index < $scan_core_chains ? "clk_core" : [lindex $scan_domains [expr {$index - $scan_core_chains + 1}]]}]
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [$bterm getNet]
  set length 0
  set domains {}
  set end ""
  set last ""
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next [next_in_chain $net]
    if {[llength $next] != 1} { set end "branches to [llength $next] loads"; break }
    set next [lindex $next 0]
    if {[string match scan_out* $next]} { set end $next; break }
    incr length
    set last $next
    if {[dict exists $domain_of [$next getName]]} {
      lappend domains [dict get $domain_of [$next getName]]
    } else {
      lappend domains none
    }
    set net [$next findITerm Q]
    set net [$net getNet]
  }
  set domains [lsort -unique $domains]
  set ending [expr {$last eq "" ? "" : [clear_name [$last getName]]}]
  set on_sync 0
  foreach pattern $scan_sync_first_stage { if {[string match $pattern $ending]} { set on_sync 1 } }
  set ok [expr {$end eq "scan_out\[$index\]" && $length > 0 && $domains eq [list $wanted] && !$on_sync}]
  check "scan chain $index" $ok "$length flops on [join $domains ,], ends at [expr {$end eq {} ? {nothing} : $end}] after $ending"
  incr stitched $length
}
check "scan coverage" [expr {$stitched == $scan_flops}] "$stitched of $scan_flops scan flops in the chains"

puts "floorplan: $passed passed, $failed failed"
if {$failed} { exit 1 }
