# Supply feed points for the static drop run, as bump sites on the M9 straps
#
# The block sits under the chip's bump array, and we take one bump per rail every 50 um in each
# direction, VDD and VSS on alternate sites of a 25 um lattice. Each site is moved to the nearest M9
# strap of its rail. The output is the [power] sources table of signoff/iqm_common.toml.
# Usage: openroad -no_init -exit with ODB set to a database that has the grid.

set bump_pitch 50.0
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr { [$die dx] / double($dbu) }]
set height [expr { [$die dy] / double($dbu) }]

foreach rail {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "M9" } {
        lappend straps [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
          [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
      }
    }
  }
  if { ![llength $straps] } {
    error "no M9 straps on $rail"
  }
  set points {}
  set shift [expr { $rail eq "VDD" ? 0.0 : $bump_pitch / 2 }]
  for {set y [expr { $bump_pitch / 4 }]} {$y < $height} {set y [expr { $y + $bump_pitch / 2 }]} {
    set row [expr { round(($y - $bump_pitch / 4) / ($bump_pitch / 2)) }]
    set row_shift [expr { $row % 2 ? $bump_pitch / 2 : 0.0 }]
    for {set x [expr { $bump_pitch / 4 + fmod($shift + $row_shift, $bump_pitch) }]} {$x < $width} {set x [expr { $x + $bump_pitch }]} {
      set best ""
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set px [expr { min(max($x, $x0), $x1) }]
        set py [expr { min(max($y, $y0), $y1) }]
        set distance [expr { abs($px - $x) + abs($py - $y) }]
        if { $best eq "" || $distance < [lindex $best 0] } {
          set best [list $distance $px $py]
        }
      }
      lappend points [format {["M9", %.2f, %.2f]} [lindex $best 1] [lindex $best 2]]
    }
  }
  puts "sources.$rail = \[[join $points {, }]\]"
}
