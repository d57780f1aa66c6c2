source flow/settings.tcl

# each timing exception of one mode must match at least one path of the routed layout, because
# an exception that matches nothing hides the next path that comes to match it
set mode $::env(MODE)
set sdc_files [list constraints/tdcp_$mode.sdc constraints/tdcp_common.sdc]
if {[info exists ::env(SDC_COMMON)]} {
  set sdc_files [list constraints/tdcp_$mode.sdc $::env(SDC_COMMON)]
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs { read_lef $lef }
read_liberty $slow_lib
foreach lib $sram_libs { read_liberty $lib }
read_def $::env(CHECK_DEF)

set clock_tree_built 1
if {[info exists ::env(SDC_COMMON)]} {
  # a replacement common file is read by the mode's SDC through a copy under the usual name
  set copy_dir [file join [file dirname $::env(CHECK_DEF)] exceptions_sdc]
  file mkdir $copy_dir/constraints
  file copy -force constraints/tdcp_$mode.sdc $copy_dir/constraints/tdcp_$mode.sdc
  file copy -force $::env(SDC_COMMON) $copy_dir/constraints/tdcp_common.sdc
  set here [pwd]
  cd $copy_dir
  read_sdc constraints/tdcp_$mode.sdc
  cd $here
} else {
  read_sdc constraints/tdcp_$mode.sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set passed 0
set failed 0
set seen 0

foreach file $sdc_files {
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  set number 0
  foreach line $lines {
    incr number
    if {![regexp {^\s*(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\s} $line -> command]} {
      continue
    }
    incr seen
    set filter {}
    foreach option {from through to} {
      if {[regexp -- "-$option \\\[(\[^\]\]+)\\\]" $line -> query]} {
        lappend filter -$option [eval $query]
      }
    }
    if {![llength $filter]} {
      incr failed
      puts "FAIL  $file:$number: no -from, -through or -to to match: $line"
      continue
    }
    set delay max
    if {[regexp -- {-hold} $line] || $command eq "set_min_delay"} {
      set delay min
    }
    # a false path removes its own paths, so its match is looked for in the other analysis
    if {$command eq "set_false_path"} {
      set delay [expr {$delay eq "min" ? "max" : "min"}]
      if {![regexp -- {-hold|-setup} $line]} {
        incr failed
        puts "FAIL  $file:$number: a false path on both analyses cannot be matched here: $line"
        continue
      }
    }
    set paths [find_timing_paths {*}$filter -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths]} {
      incr passed
      set path [lindex $paths 0]
      puts "pass  $file:$number: [llength $paths] path, to [get_full_name [get_property $path endpoint]]"
    } else {
      incr failed
      puts "FAIL  $file:$number: matches no path ($delay): $line"
    }
  }
}

if {$seen == 0} {
  incr failed
  puts "FAIL  no exception found in $sdc_files"
}
puts "exceptions, $mode mode: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
