# Layout picture of a routed block, for openroad -gui
# Environment: ODB, OUT (PNG file), WIDTH (pixels)
read_db $::env(ODB)

# upper metals
# The grid straps on M5 to M9 cover the whole block, so those layers and the vias below them are
# hidden to show the macros, channels and cells.
foreach layer [[ord::get_db_tech] getLayers] {
  set metal [expr { [$layer getType] eq "CUT" ? [$layer getUpperLayer] : $layer }]
  if { $metal ne "NULL" && [$metal getType] eq "ROUTING" && [$metal getRoutingLevel] >= 5 } {
    gui::set_display_controls "Layers/[$layer getName]" visible false
  }
}

# wires and fill
# At this scale the M2 to M4 signal wires and the M1 and M2 rails also fill every channel, so only
# the cells themselves are drawn, each with its own M1.
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false

# labels
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# picture
# The die with a margin for the pins, scaled to the width asked for.
set block [ord::get_db_block]
set die [$block getDieArea]
set margin 3.0
set x0 [expr { [ord::dbu_to_microns [$die xMin]] - $margin }]
set y0 [expr { [ord::dbu_to_microns [$die yMin]] - $margin }]
set x1 [expr { [ord::dbu_to_microns [$die xMax]] + $margin }]
set y1 [expr { [ord::dbu_to_microns [$die yMax]] + $margin }]
set resolution [expr { ($x1 - $x0) / $::env(WIDTH) }]
file delete $::env(OUT)
save_image -area [list $x0 $y0 $x1 $y1] -resolution $resolution $::env(OUT)
if { ![file exists $::env(OUT)] } {
  error "no picture written to $::env(OUT)"
}
puts "Wrote $::env(OUT)"
