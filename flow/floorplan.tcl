source flow/common.tcl

# outline
set west_width [microns [[[find_macro [lindex $west_column 0]] getMaster] getWidth]]
set east_width [microns [[[find_macro [lindex $east_column 0]] getMaster] getWidth]]
set core_sites [expr {int(ceil((2 * $column_inset + $west_width + $spine_width + $east_width) / $site_width))}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/make_tracks.tcl
set_routing_layers -signal $min_signal_layer-$max_signal_layer

set core [$block getCoreArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_urx [microns [$core xMax]]
set core_ury [microns [$core yMax]]

# macro columns
# Macros are stacked from the south about 60 um apart. Each top edge goes to the nearest point 0.8 um
# above the 6.9 um grid, because SRAM columns at other offsets overflowed at their pins on this kit.
proc place_column {names orient x} {
  set top $::core_lly
  foreach name [lreverse $names] {
    set inst [find_macro $name]
    set height [microns [[$inst getMaster] getHeight]]
    set gap $::macro_channel
    if {[dict exists $::channel_extra $name]} { set gap [expr {$gap + [dict get $::channel_extra $name]}] }
    set top [expr {$top + $gap + $height}]
    set top [expr {round(($top - $::macro_grid_offset) / $::macro_grid_pitch) * $::macro_grid_pitch + $::macro_grid_offset}]
    set y [expr {round(($top - $height) * 200) / 200.0}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }
}

set west_x [expr {$core_llx + $column_inset}]
set east_x [expr {$core_urx - $column_inset - $east_width}]

# Each column then steps out from the spine's rows to the nearest line of the 6.9 um grid, on which
# global routing's gcells lie. With the spine's rows starting at the macro edge, the gcell column
# that held it was mostly macro, and the wires that leave the channels and turn along the spine's
# edge overflowed there. The east column steps one gcell further, east_corridor, for the ring's
# buses along the spine's east edge.
set west_macro_x [expr {floor(($west_x + $west_width) / $macro_grid_pitch) * $macro_grid_pitch - $west_width}]
set east_macro_x [expr {ceil($east_x / $macro_grid_pitch) * $macro_grid_pitch + $east_corridor}]
place_column $west_column $west_orient $west_macro_x
place_column $east_column $east_orient $east_macro_x

# spine rows
# Rows are kept only between the columns, since the channels and edge strips take no cells.
set spine_llx [expr {$core_llx + ceil(($west_x + $west_width - $core_llx) / $site_width) * $site_width}]
set spine_urx [expr {$core_llx + floor(($east_x - $core_llx) / $site_width) * $site_width}]
set spine_sites [expr {int(round(($spine_urx - $spine_llx) / $site_width))}]
foreach row [$block getRows] {
  set name [$row getName]
  set site_master [$row getSite]
  set y [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site_master [dbu $spine_llx] $y $orient HORIZONTAL $spine_sites [dbu $site_width]
}

# channel rows
# Rows also run along each channel between and beside the macros, kept clear of the macro edges.
# They are left to repair, which puts buffers there beside the SRAMs' data pins. Without them the
# dout and din wires crossed up to the whole macro width to the spine, and 430 SRAM pins broke
# their 27.6 fF capacitance or the 1.5 ns slew limit.
proc channel_rows {names x1 x2} {
  set llx [expr {$::core_llx + ceil(($x1 - $::core_llx) / $::site_width) * $::site_width}]
  set sites [expr {int(floor(($x2 - $llx) / $::site_width))}]
  set edges [list $::core_lly]
  foreach name [lreverse $names] {
    set box [[find_macro $name] getBBox]
    lappend edges [microns [$box yMin]] [microns [$box yMax]]
  }
  lappend edges $::core_ury
  foreach {bottom top} $edges {
    foreach row $::spine_rows {
      lassign $row y orient
      set row_bottom [microns $y]
      if {$row_bottom < $bottom + $::channel_row_clearance || $row_bottom + $::row_height > $top - $::channel_row_clearance} continue
      odb::dbRow_create $::block "CHANNEL_ROW_[incr ::channel_row_count]" $::site_master [dbu $llx] $y $orient HORIZONTAL $sites [dbu $::site_width]
    }
  }
}

set spine_rows [lmap row [$block getRows] { list [lindex [$row getOrigin] 1] [$row getOrient] }]
set site_master [[lindex [$block getRows] 0] getSite]
set channel_row_count 0
channel_rows $west_column $west_macro_x $spine_llx
channel_rows $east_column $spine_urx [expr {$east_macro_x + $east_width}]

# blockages
# The edge strips are routing-only. The channels are soft, so global placement leaves their rows
# to repair.
proc block_area {x1 y1 x2 y2 {soft 0}} {
  set blockage [odb::dbBlockage_create $::block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
  if {$soft} { $blockage setSoft }
}

proc block_column {names x1 x2} {
  set edge $::core_lly
  foreach name [lreverse $names] {
    set box [[find_macro $name] getBBox]
    block_area $x1 $edge $x2 [microns [$box yMin]] 1
    set edge [microns [$box yMax]]
  }
  block_area $x1 $edge $x2 $::core_ury 1
}

block_area $core_llx $core_lly $west_macro_x $core_ury
block_column $west_column $west_macro_x $spine_llx
block_area [expr {$east_macro_x + $east_width}] $core_lly $core_urx $core_ury
block_column $east_column $spine_urx [expr {$east_macro_x + $east_width}]

# pins
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
  }
  return $names
}

set west_names [ports_of $west_pins]
set y [expr {$west_pin_centre - ([llength $west_names] - 1) * $pin_pitch / 2}]
foreach name $west_names {
  place_pin -pin_name $name -layer $west_pin_layer -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $pin_pitch}]
}

set south_count 0
foreach group $south_pin_groups { incr south_count [llength [ports_of $group]] }
set south_span [expr {($south_count - 1) * $pin_pitch + ([llength $south_pin_groups] - 1) * $pin_group_gap}]
set x [expr {($spine_llx + $spine_urx - $south_span) / 2}]
foreach group $south_pin_groups {
  foreach name [ports_of $group] {
    place_pin -pin_name $name -layer $south_pin_layer -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pin_pitch}]
  }
  set x [expr {$x - $pin_pitch + $pin_group_gap}]
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell

puts "core [format %.2f $core_width] x [format %.2f $core_height] um, spine [format %.2f [expr {$spine_urx - $spine_llx}]] um wide"
write_db $::env(STAGE_OUT)
