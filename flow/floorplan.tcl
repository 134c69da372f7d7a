# Macro columns, pin-face keep-outs

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [$core xMin]
set core_bottom [$core yMin]
set core_right [$core xMax]
set core_top [$core yMax]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]

# Find the macros by master and name
set data_macros [dict create]
set check_macros [dict create]
set link_macros [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  if { $master eq "fakeram_256x128" &&
       [regexp {^u_slice(\d)\\?[./]u_bank(\d)\\?[./]u_ram$} $name -> slice bank] } {
    dict set data_macros $slice,$bank $inst
  } elseif { $master eq "fakeram_256x64" &&
             [regexp {^u_check\\?[./]u_bank(\d)\\?[./]u_ram$} $name -> bank] } {
    dict set check_macros $bank $inst
  } elseif { $master eq "fakeregfile_128x64" &&
             [regexp {^u_link\\?[./]u_bank(\d)\\?[./]u_ram$} $name -> bank] } {
    dict set link_macros $bank $inst
  } else {
    error "floorplan: macro $name ($master) has no place in the columns"
  }
}
if { [dict size $data_macros] != 16 || [dict size $check_macros] != 4 ||
     [dict size $link_macros] != 4 } {
  error "floorplan: found [dict size $data_macros] data, [dict size $check_macros] check\
    and [dict size $link_macros] link macros, expected 16, 4 and 4"
}

# Sizes
set data_master [[dict get $data_macros 0,0] getMaster]
set check_master [[dict get $check_macros 0] getMaster]
set link_master [[dict get $link_macros 0] getMaster]
set stack_width [$data_master getWidth]
set macro_height [$data_master getHeight]
set control_width [expr { max([$check_master getWidth], [$link_master getWidth]) }]
set strip [expr { round($::env(IQM_REGPORT_STRIP) * $dbu) }]
set slice_channel [expr { round($::env(IQM_SLICE_CHANNEL) * $dbu) }]
set control_channel [expr { round($::env(IQM_CONTROL_CHANNEL) * $dbu) }]

# Widths across the core
# Whatever the core has beyond the minimum widths is shared equally by the
# five channels. Ten site widths are held back for snapping the stacks.
set needed [expr { $strip + 8 * $stack_width + 2 * $control_width
                   + 4 * $slice_channel + $control_channel }]
set spare [expr { $core_right - $core_left - $needed - 10 * $site_width }]
if { $spare < 0 } {
  error "floorplan: the core is [expr { -$spare / double($dbu) }] um too narrow for the columns"
}
set extra [expr { $spare / 5 }]
incr slice_channel $extra
incr control_channel $extra

# Height of the stacks
# Two data macros fill the stack, centred in the core. The bottom edge is on
# the row grid and on the M4 track pitch, so every macro pin lands on a track.
set row_height [$site getHeight]
set track_pitch [[$tech findLayer M4] getPitch]
set a $row_height
set b $track_pitch
while { $b != 0 } {
  set t [expr { $a % $b }]
  set a $b
  set b $t
}
set y_grid [expr { $row_height * $track_pitch / $a }]

# Stacked macros stand apart by the smallest step of that grid. Abutted, the pins on the lower edge
# of the upper macro sat closer to the lower macro's M4 blockage than M4 spacing allows, and in run
# t10 the router kept one spacing error at each such edge.
proc ::grid_step_above {height grid} {
  return [expr { ($height / $grid + 1) * $grid }]
}
proc ::grid_step_below {height grid} {
  return [expr { (($height - 1) / $grid) * $grid }]
}
set upper_offset [::grid_step_above $macro_height $y_grid]
set stack_height [expr { $upper_offset + $macro_height }]
if { $stack_height > $core_top - $core_bottom } {
  error "floorplan: the core is lower than two data macros"
}
set stack_bottom [expr { ($core_bottom + $core_top - $stack_height) / 2 }]
set stack_bottom [expr { round($stack_bottom / double($y_grid)) * $y_grid }]
set stack_top [expr { $stack_bottom + $stack_height }]

# Column positions, west to east
set column_x [dict create]
set x [expr { $core_left + $strip }]
foreach column {0 1 control 2 3} {
  if { $column eq "control" } {
    set width $control_width
    set channel $control_channel
  } else {
    set width $stack_width
    set channel $slice_channel
  }
  set x [expr { $core_left + ($x - $core_left + $site_width - 1) / $site_width * $site_width }]
  set east [expr { $x + $width + $channel }]
  set east [expr { $core_left + ($east - $core_left + $site_width - 1) / $site_width * $site_width }]
  dict set column_x $column [list $x $east]
  set x [expr { $east + $width }]
}
if { $x > $core_right } {
  error "floorplan: the columns overrun the core by [expr { ($x - $core_right) / double($dbu) }] um"
}

# Data macros
# The west stack is mirrored so that its pins face the channel. Banks 0 and 1
# form the west stack, banks 2 and 3 the east, and the lower bank is south.
dict for {key inst} $data_macros {
  lassign [split $key ,] slice bank
  lassign [dict get $column_x $slice] west east
  set y [expr { $bank % 2 == 0 ? $stack_bottom : $stack_bottom + $upper_offset }]
  if { $bank < 2 } {
    place_macro -macro_name [$inst getName] -location [list [expr { $west / double($dbu) }] \
      [expr { $y / double($dbu) }]] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list [expr { $east / double($dbu) }] \
      [expr { $y / double($dbu) }]] -orientation R0
  }
}

# Control column
# Check macros take the outer ends of each stack, beside the data banks that
# they serve, and link macros sit inside them. The narrower link macros keep
# to the back of the stack, so the notch in front opens onto the channel.
lassign [dict get $column_x control] west east
set check_height [$check_master getHeight]
set link_height [$link_master getHeight]
set link_width [$link_master getWidth]
foreach bank {0 1 2 3} {
  set check [dict get $check_macros $bank]
  set link [dict get $link_macros $bank]
  if { $bank % 2 == 0 } {
    set check_y $stack_bottom
    set link_y [expr { $stack_bottom + [::grid_step_above $check_height $y_grid] }]
  } else {
    set check_y [expr { $stack_top - $check_height }]
    set link_y [expr { $stack_bottom + [::grid_step_below [expr { $check_y - $stack_bottom - $link_height }] $y_grid] }]
  }
  if { $bank < 2 } {
    set orient MY
    set check_x $west
    set link_x $west
  } else {
    set orient R0
    set check_x [expr { $east + $control_width - [$check_master getWidth] }]
    set link_x [expr { $east + $control_width - $link_width }]
    set link_x [expr { $core_left + ($link_x - $core_left) / $site_width * $site_width }]
  }
  place_macro -macro_name [$check getName] -location [list [expr { $check_x / double($dbu) }] \
    [expr { $check_y / double($dbu) }]] -orientation $orient
  place_macro -macro_name [$link getName] -location [list [expr { $link_x / double($dbu) }] \
    [expr { $link_y / double($dbu) }]] -orientation $orient
}

# FIRM keeps the macro placer of the next step off them (MPL-0017)
foreach inst [concat [dict values $data_macros] [dict values $check_macros] [dict values $link_macros]] {
  $inst setPlacementStatus FIRM
}

# Pin-face keep-outs
# A band in front of each pin face is kept clear in global placement, so that
# the hold buffers of the macro inputs and the pin escapes on M4 find room
# later. The blockage is soft, because the detailed placer treats a partial one
# as hard and then finds the endcaps inside it outside the rows (DPL-0004).
set band [expr { round($::env(IQM_PIN_BAND) * $dbu) }]
foreach inst [concat [dict values $data_macros] [dict values $check_macros] [dict values $link_macros]] {
  set box [$inst getBBox]
  if { [$inst getOrient] eq "MY" } {
    set left [$box xMax]
    set right [expr { $left + $band }]
  } else {
    set right [$box xMin]
    set left [expr { $right - $band }]
  }
  set blockage [odb::dbBlockage_create $block $left [$box yMin] $right [$box yMax]]
  $blockage setSoft
}
