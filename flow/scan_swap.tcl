source flow/common.tcl

# scan twins
# Every flop becomes the kit's scan flop of the same drive (dfxtp to sdfxtp, edfxtp to sedfxtp and so
# on). The database refuses to swap masters whose pin counts differ, so each flop is made again under
# its own name with its nets. Its scan data pin is stitched after global placement.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df\w+)$} [$master getName] -> library cell]} continue
  set twin [[ord::get_db] findMaster $library$scan_prefix$cell]
  if {$twin eq "NULL"} { error "[$master getName] has no scan twin" }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend nets [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets { [$flop findITerm $pin] connect $net }
  [$flop findITerm SCE] connect $scan_enable
  incr swapped
}
global_connect
puts "swapped $swapped flops to scan flops"

write_db $::env(STAGE_OUT)
