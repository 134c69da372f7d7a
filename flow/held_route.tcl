# Route of the changed nets of a routed block, with every other net held as it stands

set scratch $::env(IQM_HELD_DIR)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# The router can crash on nets made special in a block read from a database file, so the block
# comes in as DEF.
read_def $scratch/held.def
set block [ord::get_db_block]

set changed [dict create]
set stream [open $scratch/changed.txt]
while { [gets $stream name] >= 0 } {
  dict set changed $name 1
}
close $stream

# Held wiring
# The router leaves special wiring alone and keeps its shapes as fixed obstacles, so each held
# net's wiring becomes special wiring, shape by shape, patches included.
set held_nets 0
set held_shapes 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $changed [$net getName]] } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      if { [$shape isVia] } {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held_nets
}
puts "Held route: $held_nets nets held with $held_shapes shapes, [dict size $changed] nets to route"

# Global route of the changed nets, with the route stage's layers. The trunk rule came in with the
# DEF.
source $::env(FASTROUTE_TCL)
set_routing_layers -clock M4-M7
global_route -guide_file $scratch/route.guide

set route_args {}
set stream [open $scratch/route_args.txt]
set route_args [read $stream]
close $stream
detailed_route {*}$route_args

write_db $scratch/routed.odb
