source flow/settings.tcl

read_liberty $slow_lib
foreach lib $sram_libs { read_liberty $lib }

if {[file extension $::env(STAGE_IN)] eq ".odb"} {
  read_db $::env(STAGE_IN)
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $sram_lefs { read_lef $lef }
  read_verilog $::env(STAGE_IN)
  link_design tdcp
}

read_sdc constraints/tdcp_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use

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
