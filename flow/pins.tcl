# Pin placement by interface and slice

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc iqm_ports { block pattern } {
  set names {}
  foreach bterm [$block getBTerms] {
    if { [regexp $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Channel spans from the placed macros
# A channel runs from the pin face of the west stack to that of the east stack.
proc iqm_channel { block dbu west_name east_name } {
  set west [$block findInst $west_name]
  set east [$block findInst $east_name]
  if { $west eq "NULL" || $east eq "NULL" } {
    error "pins: $west_name or $east_name not found"
  }
  return [format "%.3f-%.3f" [expr { [[$west getBBox] xMax] / double($dbu) }] \
    [expr { [[$east getBBox] xMin] / double($dbu) }]]
}

set macro_names [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    regsub -all {\\} [$inst getName] {} plain
    regsub -all {/} $plain {.} plain
    dict set macro_names $plain [$inst getName]
  }
}
foreach slice {0 1 2 3} {
  set span($slice) [iqm_channel $block $dbu [dict get $macro_names u_slice$slice.u_bank0.u_ram] \
    [dict get $macro_names u_slice$slice.u_bank2.u_ram]]
}
set span(control) [iqm_channel $block $dbu [dict get $macro_names u_check.u_bank0.u_ram] \
  [dict get $macro_names u_check.u_bank2.u_ram]]

# Strips above and below the stacks on the east edge
set stack_bottom [$core yMax]
set stack_top [$core yMin]
foreach inst [dict values $macro_names] {
  set box [[$block findInst $inst] getBBox]
  set stack_bottom [expr { min($stack_bottom, [$box yMin]) }]
  set stack_top [expr { max($stack_top, [$box yMax]) }]
}
set south_strip [format "%.3f-%.3f" [expr { [$core yMin] / double($dbu) }] [expr { $stack_bottom / double($dbu) }]]
set north_strip [format "%.3f-%.3f" [expr { $stack_top / double($dbu) }] [expr { [$core yMax] / double($dbu) }]]

# Data buses, spread evenly across each channel
# Bit 128k sits at the west end, and every pin is on an M5 track.
set die [$block getDieArea]
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set first_track [lindex $tracks 0]
set track_pitch [expr { [lindex $tracks 1] - $first_track }]
set constrained {}
foreach slice {0 1 2 3} {
  lassign [split $span($slice) -] left right
  set step [expr { ($right - $left) * $dbu / 128.0 }]
  foreach {bus y} [list in_data [$die yMin] xb_data [$die yMax]] {
    for {set bit 0} {$bit < 128} {incr bit} {
      set name "$bus\[[expr { 128 * $slice + $bit }]\]"
      set x [expr { $left * $dbu + ($bit + 0.5) * $step }]
      set x [expr { $first_track + round(($x - $first_track) / $track_pitch) * $track_pitch }]
      place_pin -pin_name $name -layer M5 -location [list [expr { $x / double($dbu) }] \
        [expr { $y / double($dbu) }]] -pin_size {0.024 0.084} -force_to_die_boundary
      lappend constrained $name
    }
  }
}

# Core clock and reset at the foot of the control channel
lassign [split $span(control) -] left right
set centre [expr { ($left + $right) / 2.0 * $dbu }]
foreach name {clk_core rst_core_n} offset {0 4} {
  set x [expr { $first_track + (round(($centre - $first_track) / $track_pitch) + $offset) * $track_pitch }]
  place_pin -pin_name $name -layer M5 -location [list [expr { $x / double($dbu) }] \
    [expr { [$die yMin] / double($dbu) }]] -pin_size {0.024 0.084} -force_to_die_boundary
  lappend constrained $name
}

# Sideband, UpdateFC and the arbiter link take the middle 20 um of the
# control channel, which is the centre of the edge.
set middle [format "%.3f-%.3f" [expr { $centre / $dbu - 10 }] [expr { $centre / $dbu + 10 }]]

# Sideband and UpdateFC at the south centre
set south [concat [iqm_ports $block {^in_(valid|sop|eop|port|dest)}] [iqm_ports $block {^fc_}]]
set_io_pin_constraint -pin_names $south -region bottom:$middle
lappend constrained {*}$south

# Crossbar sideband and arbiter link at the north centre
set north [concat [iqm_ports $block {^xb_(valid|sop|eop|dest|err|nullify)}] [iqm_ports $block {^arb_}]]
set_io_pin_constraint -pin_names $north -region top:$middle
lappend constrained {*}$north

# Register port on the west edge
set west [iqm_ports $block {^(reg_|clk_reg$|rst_reg_n$)}]
set_io_pin_constraint -pin_names $west -region left:*
lappend constrained {*}$west

# Scan on the east edge, clear of the macro rows
set scan_south [iqm_ports $block {^scan_(en$|in)}]
set scan_north [iqm_ports $block {^scan_out}]
set_io_pin_constraint -pin_names $scan_south -region right:$south_strip
set_io_pin_constraint -pin_names $scan_north -region right:$north_strip
lappend constrained {*}$scan_south {*}$scan_north

# Every signal port needs a place above
set loose {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $constrained } {
    lappend loose [$bterm getName]
  }
}
if { [llength $loose] > 0 } {
  error "pins: no edge for [llength $loose] ports: [lrange $loose 0 9]"
}

# Pin layers as the platform's IO placer: M4 across the side edges, M5 up and
# down, which also crosses the macros' M4 pin rows on the way in.
place_pins -hor_layers M4 -ver_layers M5
