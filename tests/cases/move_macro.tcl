# Deliberate test fault for scripts/check_frozen.py: macro u_slice0.u_bank0.u_ram moves four sites east.
# The database is written back in place. ODB names it, by default the ECO's routed database.
if { [info exists ::env(ODB)] } {
  set database $::env(ODB)
} else {
  set database build/iqm/results/asap7/iqm/eco/6_final.odb
}
read_db $database

set block [ord::get_db_block]
set macro [$block findInst u_slice0.u_bank0.u_ram]
if { $macro eq "NULL" } {
  error "move_macro: u_slice0.u_bank0.u_ram not found in $database"
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$macro getLocation] x y

# The database refuses to move a FIRM or FIXED instance, so the status is lowered for the move
# and then put back, to leave the location as the only change.
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setLocation [expr { $x + 4 * $site_width }] $y
$macro setPlacementStatus $status

write_db $database
