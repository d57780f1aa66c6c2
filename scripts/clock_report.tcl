source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
set typical_lib $pdk_dir/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
define_corners slow fast typical
foreach corner {slow fast typical} {
  read_liberty -corner $corner [set ${corner}_lib]
  foreach lib $sram_libs { read_liberty -corner $corner $lib }
}
read_def $::env(CHECK_DEF)

set clock_tree_built 1
read_sdc constraints/tdcp_func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
if {[info exists ::env(EXTRACT)] && $::env(EXTRACT)} {
  # each corner takes the kit's extraction rules for it, as sign-off does, and extraction alone
  # leaves the timer without wire loads, so each SPEF is written and read back
  foreach {layer ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  foreach {corner name} {slow ss_100C_1v60 fast ff_n40C_1v95 typical tt_025C_1v80} {
    extract_parasitics -ext_model_file [dict get $view_rc_rules $name]
    set spef [file join [file dirname $::env(CHECK_DEF)] clock_report_$name.spef]
    write_spef $spef
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}

# registers at the data ports
set data_inputs [get_ports {adc_i[*] adc_q[*] ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_wdata[*] ahb_ready dma_ready epoch_mark}]
set data_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata[*] irq dma_valid dma_data[*] dma_last}]
set port_registers {}
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
  lappend port_registers [get_full_name [[get_property $path endpoint] instance]]
}
foreach path [find_timing_paths -to $data_outputs -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  if {![$start is_top_level_port]} { lappend port_registers [get_full_name [$start instance]] }
}
set port_registers [lsort -unique $port_registers]

# latency and spread at each corner
set failed 0
set register_means [dict create]
foreach clock {clk_core clk_ahb clk_adc} {
  lassign [::clock_arrival::measure $clock] name pins means
  dict set register_means $clock $means
  if {![dict size $means]} {
    puts "FAIL  $clock has no propagated tree"
    incr failed
    continue
  }
  set period [get_property [get_clocks $clock] period]
  foreach corner [dict keys $means] {
    set mean [dict get $means $corner]
    set all {}
    set at_ports {}
    dict for {pin corners} $pins {
      if {![dict exists $corners $corner]} continue
      set latency [expr {[dict get $corners $corner] * 1e9}]
      lappend all $latency
      if {[get_full_name [$pin instance]] in $port_registers} { lappend at_ports $latency }
    }
    set mean_ns [expr {$mean * 1e9}]
    set line [format "%-9s %-5s registers %6d  latency %.3f to %.3f ns, mean %.3f" $clock $corner \
      [llength $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $mean_ns]
    if {[llength $at_ports]} {
      set offset [expr {max([tcl::mathfunc::max {*}$at_ports] - $mean_ns, $mean_ns - [tcl::mathfunc::min {*}$at_ports])}]
      append line [format ";  %d port registers within %.3f ns of the mean" [llength $at_ports] $offset]
      # sign-off's bound with macros on the die: 3% of the period or 0.5 ns
      if {$offset > max(0.03 * $period, 0.5)} { append line "  FAIL"; incr failed }
    }
    puts $line
  }
}

# sram clock pins against their clock's register mean
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin_name $sram_clock_pins {
    set pin [get_pins -quiet "[string map {\\ {}} [$inst getName]]/$pin_name"]
    if {![llength $pin]} continue
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
      set means [dict get $register_means $clock]
      dict for {corner latency} $corners {
        puts [format "%-24s %-5s %-5s latency %.3f ns, %+.3f ns from the register mean" \
          [get_full_name $pin] $clock $corner [expr {$latency * 1e9}] [expr {($latency - [dict get $means $corner]) * 1e9}]]
      }
    }
  }
}

# clock pin slew at the typical corner
# report_slews prints each pin as "name ^ min:max v min:max" in ns.
set slew_limit 0.150
set slews {}
foreach pin [all_registers -clock_pins] {
  sta::redirect_string_begin
  report_slews -corner typical -digits 4 $pin
  set line [sta::redirect_string_end]
  if {![regexp {\^ \S+:(\S+) v \S+:(\S+)} $line -> rise fall]} continue
  lappend slews [list [expr {max($rise, $fall)}] [get_full_name $pin]]
}
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach entry $slews { if {[lindex $entry 0] > $slew_limit} { incr over } }
set line [format "clock pin slew at typical: %d pins, worst %.1f ps at %s, %d over %.0f ps" [llength $slews] \
  [expr {[lindex $slews 0 0] * 1e3}] [lindex $slews 0 1] $over [expr {$slew_limit * 1e3}]]
if {$over} { append line "  FAIL"; incr failed }
puts $line
foreach entry $slews {
  if {[string match *u_sram/* [lindex $entry 1]]} { puts [format "%-24s slew %.1f ps" [lindex $entry 1] [expr {[lindex $entry 0] * 1e3}]] }
}

puts "clocks: $failed failed"
if {$failed} { exit 1 }
