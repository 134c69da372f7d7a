# Register clock tree, built stage by stage

# The tree builder balances the 112 gated branches against the ungated registers with delay buffers,
# and that left the tree 30 to 250 ps over its insertion limit (runs t6 to t8). Here every register
# is the same number of stages from the clk_core pin: a root buffer, one buffer per spine, a side
# buffer for the channels west of, at and east of the trunk, a branch per run of taps in a channel,
# a tap, a clock gate or a leaf root standing in for one, and a leaf buffer. The builder only grows
# the register port clock.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_mid_y [expr { ([$core yMin] + [$core yMax]) / 2 }]

set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set band_size 128
set tap_fanout 12
set branch_fanout 5
set leaf_size 24
set leaf_span 36
set clone_span 50
set clone_min_size 24

proc ::trunk_channel {channels x} {
  set best 0
  set best_distance ""
  set index 0
  foreach channel $channels {
    lassign $channel low high
    set distance [expr { $x < $low ? $low - $x : ($x > $high ? $x - $high : 0) }]
    if { $best_distance eq "" || $distance < $best_distance } {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc ::trunk_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Splits {object x y} entries in halves along the longer side until each group holds at most
# size_limit and spans at most span_limit, or holds min_size or fewer.
proc ::trunk_groups {entries size_limit span_limit min_size} {
  set xs [lsort -real [lmap entry $entries { lindex $entry 1 }]]
  set ys [lsort -real [lmap entry $entries { lindex $entry 2 }]]
  set span_x [expr { [lindex $xs end] - [lindex $xs 0] }]
  set span_y [expr { [lindex $ys end] - [lindex $ys 0] }]
  if { [llength $entries] <= $min_size || ([llength $entries] <= $size_limit && $span_x + $span_y <= $span_limit) } {
    return [list $entries]
  }
  set axis [expr { $span_x >= $span_y ? 1 : 2 }]
  set sorted [lsort -real -index $axis $entries]
  set middle [expr { [llength $sorted] / 2 }]
  return [concat [::trunk_groups [lrange $sorted 0 [expr { $middle - 1 }]] $size_limit $span_limit $min_size] \
    [::trunk_groups [lrange $sorted $middle end] $size_limit $span_limit $min_size]]
}

proc ::trunk_group_center {group} {
  set sum_x 0
  set sum_y 0
  foreach entry $group {
    set sum_x [expr { $sum_x + [lindex $entry 1] }]
    set sum_y [expr { $sum_y + [lindex $entry 2] }]
  }
  return [list [expr { int($sum_x / [llength $group]) }] [expr { int($sum_y / [llength $group]) }]]
}

proc ::trunk_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks [list $iterm {*}[::trunk_center $iterm]]
    }
  }
  return $sinks
}

# placement of tree buffers
# Each buffer is fixed on the free row site nearest its spot before the other cells are legalized
# around it. Left to the legalizer, buffers moved up to 60 um in the crowded control channel.
set ::trunk_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::trunk_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
}
set row_box [[lindex [$block getRows] 0] getBBox]
set row_height [expr { [$row_box yMax] - [$row_box yMin] }]
set ::trunk_blocked [dict create]
foreach inst [$block getInsts] {
  if { [$inst isFixed] } {
    set box [$inst getBBox]
    set halo [expr { [[$inst getMaster] isBlock] ? 2 * $dbu : 0 }]
    set row_y [expr { (([$box yMin] - $halo) / $row_height) * $row_height }]
    for {} { $row_y < [$box yMax] + $halo } { incr row_y $row_height } {
      dict lappend ::trunk_blocked $row_y [list [expr { [$box xMin] - $halo }] [expr { [$box xMax] + $halo }]]
    }
  }
}

proc ::trunk_free {row_y x_min x_max} {
  if { ![dict exists $::trunk_blocked $row_y] } {
    return 1
  }
  foreach span [dict get $::trunk_blocked $row_y] {
    if { $x_min < [lindex $span 1] && $x_max > [lindex $span 0] } {
      return 0
    }
  }
  return 1
}

proc ::trunk_place {inst x y} {
  set width [[$inst getMaster] getWidth]
  set rows [lsort -integer -index 0 [lmap row $::trunk_rows { list [expr { abs([lindex $row 0] - $y) }] {*}$row }]]
  set best ""
  foreach row $rows {
    lassign $row row_distance row_y row_left row_right site_width orient
    if { $best ne "" && $row_distance >= [lindex $best 0] } {
      break
    }
    set reach [expr { $best eq "" ? 200000 : [lindex $best 0] - $row_distance }]
    set first [expr { ($x - $row_left) / $site_width }]
    for { set step 0 } { $step * $site_width < $reach } { incr step } {
      foreach site [list [expr { $first + $step }] [expr { $first - $step }]] {
        set site_x [expr { $row_left + $site * $site_width }]
        if { $site_x >= $row_left && $site_x + $width <= $row_right && [::trunk_free $row_y $site_x [expr { $site_x + $width }]] } {
          set best [list [expr { $row_distance + abs($site_x - $x) }] $site_x $row_y $orient]
          break
        }
      }
      if { $best ne "" && [lindex $best 0] <= $row_distance + $step * $site_width } {
        break
      }
    }
  }
  lassign $best distance site_x site_y orient
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus FIRM
  dict lappend ::trunk_blocked $site_y [list $site_x [expr { $site_x + $width }]]
}

# Creates a buffer driven from input_net. Its output net takes the buffer's name with _out, since a
# net and a cell of one name break the written Verilog (run t12).
proc ::trunk_buffer {block master name x y input_net} {
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  ::trunk_place $inst [expr { int($x) }] [expr { int($y) }]
  return $net
}

# channels
# Macro columns are the merged x spans of the macros, and a channel is a gap of more than 20 um
# between two columns.
set spans {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
  }
}
set columns {}
foreach span [lsort -integer -index 0 $spans] {
  lassign $span low high
  if { [llength $columns] && $low <= [lindex $columns end 1] } {
    lset columns end 1 [expr { max([lindex $columns end 1], $high) }]
  } else {
    lappend columns [list $low $high]
  }
}
set channels {}
for { set index 1 } { $index < [llength $columns] } { incr index } {
  set low [lindex $columns [expr { $index - 1 }] 1]
  set high [lindex $columns $index 0]
  if { $high - $low > 20 * $dbu } {
    lappend channels [list $low $high]
  }
}

# gate clones
# A gated group that spans more than 50 um gets a clone of its gate for each compact part of at
# least 24 registers, so that no gate drives a long net. Clones share the gate's enables.
set clock_net [$block findNet clk_core]
set gates {}
foreach iterm [$clock_net getITerms] {
  if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
    lappend gates [$iterm getInst]
  }
}
set clone_count 0
foreach gate $gates {
  set groups [::trunk_groups [::trunk_sinks [[$gate findITerm GCLK] getNet]] 1000000 [expr { $clone_span * $dbu }] $clone_min_size]
  $gate setLocation {*}[::trunk_group_center [lindex $groups 0]]
  set part 0
  foreach group [lrange $groups 1 end] {
    incr part
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone_$part"]
    foreach pin_name {CLK ENA SE} {
      [$clone findITerm $pin_name] connect [[$gate findITerm $pin_name] getNet]
    }
    set clone_net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_clone_$part"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    $clone setLocation {*}[::trunk_group_center $group]
    $clone setPlacementStatus PLACED
    incr clone_count
  }
}

# sinks by region
# A region is one half of a channel. A gate goes to the region of its registers' centroid.
set regions {}
set gated_nets {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set gated_net [[$inst findITerm GCLK] getNet]
    lappend gated_nets $gated_net
    lassign [::trunk_group_center [::trunk_sinks $gated_net]] x y
    set kind gate
  } else {
    lassign [::trunk_center $iterm] x y
    set kind register
  }
  dict lappend regions [list [::trunk_channel $channels $x] [expr { $y < $core_mid_y ? 0 : 1 }]] [list $kind $iterm $x $y]
}
puts "Clock trunk: [llength $channels] channels, $clone_count gate clones, [llength $gated_nets] gates, [dict size $regions] regions"

# spine heights, the median register height in each half
set spine_y {}
foreach half {0 1} {
  set heights {}
  dict for {key sinks} $regions {
    if { [lindex $key 1] == $half } {
      lappend heights {*}[lmap sink $sinks { lindex $sink 3 }]
    }
  }
  set heights [lsort -real $heights]
  lappend spine_y [lindex $heights [expr { [llength $heights] / 2 }]]
}

# root and spines
# The root stands just inside the core above the pin, so that the pin's driver sees one input. It
# drives the north spine directly and the south spine through a second buffer beside it, which
# stands in for the longer wire north.
set port_box [[$block findBTerm clk_core] getBBox]
set root_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]
set trunk_channel [::trunk_channel $channels $root_x]
set root_net [::trunk_buffer $block $trunk_master clock_trunk_root $root_x [expr { [$core yMin] + $dbu }] $clock_net]
set south_net [::trunk_buffer $block $trunk_master clock_trunk_south $root_x [expr { [$core yMin] + 3 * $dbu }] $root_net]
set spine_drivers [list $south_net $root_net]

set leaf_roots {}
foreach half {0 1} {
  set spine_height [lindex $spine_y $half]
  set spine_net [::trunk_buffer $block $trunk_master clock_trunk_spine_$half $root_x $spine_height [lindex $spine_drivers $half]]

  # sides
  # A side buffer stands on the spine at the channel of its side nearest the trunk, at the edge
  # facing the trunk, so that the west and east sides see the same wire.
  foreach side {west trunk east} {
    set side_channels {}
    for { set index 0 } { $index < [llength $channels] } { incr index } {
      if { [dict exists $regions [list $index $half]] && (($side eq "west" && $index < $trunk_channel)
           || ($side eq "trunk" && $index == $trunk_channel) || ($side eq "east" && $index > $trunk_channel)) } {
        lappend side_channels $index
      }
    }
    if { ![llength $side_channels] } {
      continue
    }
    set near_channel [expr { $side eq "west" ? [lindex $side_channels end] : [lindex $side_channels 0] }]
    lassign [lindex $channels $near_channel] low high
    set side_x [expr { $side eq "west" ? $low + 2 * $dbu : ($side eq "east" ? $high - 2 * $dbu : ($low + $high) / 2) }]
    if { [llength $side_channels] == 1 } {
      set side_x [expr { ($low + $high) / 2 }]
    }
    set side_net [::trunk_buffer $block $trunk_master clock_trunk_side_${side}_$half $side_x $spine_height $spine_net]

    foreach index $side_channels {
      # leaf roots, one for each band of ungated registers along the channel
      set drivers {}
      set registers {}
      foreach sink [dict get $regions [list $index $half]] {
        lassign $sink kind iterm x y
        if { $kind eq "gate" } {
          [$iterm getInst] swapMaster $gate_master
          lappend drivers [list $iterm $x $y]
        } else {
          lappend registers [list $iterm $x $y]
        }
      }
      set registers [lsort -real -index 2 $registers]
      for { set first 0 } { $first < [llength $registers] } { incr first $band_size } {
        set band [lrange $registers $first [expr { $first + $band_size - 1 }]]
        set name clock_leaf_${index}_${half}_[expr { $first / $band_size }]
        set leaf_root [odb::dbInst_create $block $leaf_master $name]
        set leaf_net [odb::dbNet_create $block ${name}_out]
        $leaf_net setSigType CLOCK
        [$leaf_root findITerm Y] connect $leaf_net
        ::trunk_place $leaf_root {*}[::trunk_group_center $band]
        foreach sink $band {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $leaf_net
        }
        lappend leaf_roots $leaf_net
        lappend drivers [list [$leaf_root findITerm A] {*}[::trunk_group_center $band]]
      }

      # taps of at most 12 gates and leaf roots within 40 um, and branches of at most five taps
      # Each branch stands at the channel's edge facing the trunk, level with its taps.
      set taps {}
      foreach group [::trunk_groups $drivers $tap_fanout [expr { 40 * $dbu }] 1] {
        lappend taps [list $group {*}[::trunk_group_center $group]]
      }
      lassign [lindex $channels $index] low high
      set branch_x [expr { $side eq "west" ? $high - 2 * $dbu : ($side eq "east" ? $low + 2 * $dbu : ($low + $high) / 2) }]
      set branch_index 0
      set tap_index 0
      foreach run [::trunk_groups $taps $branch_fanout [expr { 1000 * $dbu }] 1] {
        set branch_net [::trunk_buffer $block $trunk_master clock_trunk_branch_${half}_${index}_$branch_index $branch_x \
          [lindex [::trunk_group_center $run] 1] $side_net]
        incr branch_index
        foreach tap $run {
          lassign $tap group tap_x tap_y
          set tap_net [::trunk_buffer $block $trunk_master clock_tap_${index}_${half}_$tap_index $tap_x $tap_y $branch_net]
          incr tap_index
          foreach driver $group {
            set iterm [lindex $driver 0]
            $iterm disconnect
            $iterm connect $tap_net
          }
        }
      }
    }
  }
}

# leaf buffers
# Below each gate and leaf root the registers go in groups of at most 24 within 36 um, each with a
# buffer at its centroid. Buffers below a leaf root carry its name, which marks them as ungated for
# the macro clocks.
set leaf_count 0
foreach net [concat $leaf_roots $gated_nets] {
  set gated [expr { [lsearch -exact $gated_nets $net] >= 0 }]
  set group_index 0
  foreach group [::trunk_groups [::trunk_sinks $net] $leaf_size [expr { $leaf_span * $dbu }] 4] {
    set name [expr { $gated ? "clock_gated_leaf_$leaf_count" : "[string range [$net getName] 0 end-4]_$group_index" }]
    set leaf_net [::trunk_buffer $block $leaf_master $name {*}[::trunk_group_center $group] $net]
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $leaf_net
    }
    incr group_index
    incr leaf_count
  }
}
puts "Clock trunk: $leaf_count leaf buffers"

# The builder grows only the register port clock. Left out of -clk_nets, the nets above would be
# buffered again from the root.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets clk_reg]
