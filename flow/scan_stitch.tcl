source flow/common.tcl

proc clear_name {name} { string map {\\ {}} $name }

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# clock domains
# Each flop takes the clock port that reaches its clock pin through buffers, inverters and clock gates.
set domain_of [dict create]
foreach clock $scan_domains {
  set nets [list [[$block findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$inst findITerm SCD] ne "NULL" && $pin in {CLK CLK_N}} {
        dict set domain_of [$inst getName] $clock
      } elseif {[string match *__sdlclkp_* [$master getName]] && $pin eq "CLK"} {
        lappend nets [output_net $inst]
      } elseif {[regexp {__(clk)?(buf|inv)_} [$master getName]]} {
        lappend nets [output_net $inst]
      }
    }
  }
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} continue
  if {![dict exists $domain_of [$inst getName]]} { error "no scan clock reaches [$inst getName]" }
  lassign [$inst getLocation] x y
  dict lappend flops [dict get $domain_of [$inst getName]] [list $x $y $inst]
}

# chain order
# A chain runs north along the west half of its strip and back south along the east half, so both
# of its ports sit at the south edge.
proc snake {members} {
  set members [lsort -integer -index 0 $members]
  set half [expr {[llength $members] / 2}]
  set north [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
  set south [lsort -integer -decreasing -index 1 [lrange $members $half end]]
  set order [lmap member [concat $north $south] { lindex $member 2 }]

  # never end on a synchronizer's first stage, since scan_out would then follow a metastable flop
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set name [clear_name [[lindex $order $index] getName]]
    if {![llength [lmap pattern $::scan_sync_first_stage { if {[string match $pattern $name]} { set pattern } else continue }]]} break
  }
  if {$index < $last} {
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
  }
  return $order
}

set chains {}
set core [lsort -integer -index 0 [dict get $flops clk_core]]
set count [llength $core]
for {set strip 0} {$strip < $scan_core_chains} {incr strip} {
  set first [expr {$strip * $count / $scan_core_chains}]
  set last [expr {($strip + 1) * $count / $scan_core_chains - 1}]
  lappend chains clk_core [snake [lrange $core $first $last]]
}
lappend chains clk_ahb [snake [dict get $flops clk_ahb]]
lappend chains clk_adc [snake [dict get $flops clk_adc]]

# stitching
proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $::block "[clear_name [$inst getName]]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

set report [open [file join [file dirname $::env(STAGE_OUT)] scan_chains.rpt] w]
set index 0
foreach {clock order} $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $previous
  }
  foreach flop $order {
    [$flop findITerm SCD] connect $previous
    set previous [net_of [$flop findITerm Q]]
  }

  # the synthesized scan_out driver is a buffer or a tie cell: a buffer keeps its place as the port buffer
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set driver ""
  foreach iterm [[$scan_out getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  set tie_net NULL
  if {$driver ne "" && [regexp {__(buf|clkbuf)_} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input connect $previous
  } else {
    if {$driver ne ""} { $driver disconnect }
    $scan_out connect $previous
  }
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
    if {[output_net $tie] eq "NULL"} { odb::dbInst_destroy $tie }
  }

  puts $report [format "%2d %-8s %6d %s %s" $index $clock [llength $order] \
    [clear_name [[lindex $order 0] getName]] [clear_name [[lindex $order end] getName]]]
  incr index
}
close $report
puts "stitched $index chains"

write_db $::env(STAGE_OUT)
