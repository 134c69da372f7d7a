# Scan chain stitching, after global placement

set chain_count 16
set register_chain 15
set band_height 2.16

# First stages of the two-flop and reset synchronizers. Each one is stitched directly ahead of its
# second stage, so its output never reaches another register or a scan output.
set first_stage_pattern {u_\w*sync\w*\W+stage1(_reg)?\M}

if {[info exists ::env(SCAN_CHAIN_FILE)]} {
    set chain_file $::env(SCAN_CHAIN_FILE)
} else {
    set chain_file $::env(RESULTS_DIR)/scan_chains.txt
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Orders units (lists of flops kept together) in bands of rising y, alternating in x.
proc serpentine {units band} {
    set keyed {}
    foreach unit $units {
        set box [[lindex $unit 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set row [expr {([$box yMin] + [$box yMax]) / 2 / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# The net that a port reaches, past the buffer that the flow puts on it.
proc port_net {block name} {
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    set loads [$net getITerms]
    if {[$port getIoType] eq "INPUT" && [llength $loads] == 1} {
        set load [lindex $loads 0]
        if {[regexp {^BUF} [[[$load getInst] getMaster] getName]]} {
            set net [[[$load getInst] findITerm Y] getNet]
        }
    }
    return $net
}

# The output net of a flop, made if the flop had no load.
proc output_net {block flop} {
    set pin [$flop findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]__scan"]
        $pin connect $net
    }
    return $net
}

# scan flops by clock
set in_domain {}
foreach clock {clk_core clk_reg} {
    foreach cell [all_registers -clock $clock -edge_triggered] {
        dict set in_domain [sta::sta_to_db_inst $cell] $clock
    }
}
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
        if {![dict exists $in_domain $inst]} {
            utl::error FLW 911 "Scan flop [$inst getName] is clocked by neither clk_core nor clk_reg."
        }
        lappend flops $inst
    }
}

# synchronizer pairs
set second_of {}
set paired {}
foreach flop $flops {
    if {![regexp $first_stage_pattern [$flop getName]]} {
        continue
    }
    set nets [list [[$flop findITerm QN] getNet]]
    for {set level 0} {$level < 3 && ![dict exists $second_of $flop]} {incr level} {
        set next_nets {}
        foreach net $nets {
            foreach load [$net getITerms] {
                set inst [$load getInst]
                set cell [[$inst getMaster] getName]
                if {[$load isInputSignal] && [regexp {^SDF} $cell] && [[$load getMTerm] getName] eq "D"} {
                    dict set second_of $flop $inst
                    dict set paired $inst 1
                } elseif {[$load isInputSignal] && [regexp {^(BUF|INV)} $cell]} {
                    lappend next_nets [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next_nets
    }
}

# units by clock
set units [dict create clk_core {} clk_reg {}]
foreach flop $flops {
    if {[dict exists $paired $flop]} {
        continue
    }
    set unit [list $flop]
    if {[dict exists $second_of $flop]} {
        lappend unit [dict get $second_of $flop]
    }
    dict lappend units [dict get $in_domain $flop] $unit
}

# Core chains take equal shares of the core flops in strips of rising x. The last chain holds the
# clk_reg flops alone.
set core_units {}
foreach unit [dict get $units clk_core] {
    set box [[lindex $unit 0] getBBox]
    lappend core_units [list [expr {[$box xMin] + [$box xMax]}] $unit]
}
set core_units [lsort -integer -index 0 $core_units]
set core_count [expr {[llength $flops] - [llength [concat {*}[dict get $units clk_reg]]]}]
set core_chains [expr {$chain_count - 1}]
set chains {}
set strip {}
set taken 0
set chain 0
foreach entry $core_units {
    set unit [lindex $entry 1]
    lappend strip $unit
    incr taken [llength $unit]
    if {$chain < $core_chains - 1 && $taken >= round(double($chain + 1) * $core_count / $core_chains)} {
        lappend chains [serpentine $strip [expr {round($band_height * $dbu)}]]
        set strip {}
        incr chain
    }
}
lappend chains [serpentine $strip [expr {round($band_height * $dbu)}]]
if {[llength $chains] != $core_chains || $register_chain != $core_chains} {
    utl::error FLW 912 "Expected $core_chains core chains ahead of the clk_reg chain, made [llength $chains]."
}
lappend chains [serpentine [dict get $units clk_reg] [expr {round($band_height * $dbu)}]]

# Nothing should end a chain on a first stage now, but check the order as stitched.
set orders {}
foreach chain $chains {
    set order [concat {*}$chain]
    if {![llength $order]} {
        utl::error FLW 913 "A scan chain has no flops."
    }
    if {[regexp $first_stage_pattern [[lindex $order end] getName]]} {
        utl::error FLW 914 "Chain [llength $orders] ends on synchronizer first stage [[lindex $order end] getName]."
    }
    lappend orders $order
}

# stitch
set enable [port_net $block scan_en]
set buffer_master ""
set index 0
foreach order $orders {
    set previous [port_net $block "scan_in\[$index\]"]
    foreach flop $order {
        [$flop findITerm SE] connect $enable
        [$flop findITerm SI] connect $previous
        set previous [output_net $block $flop]
    }

    # The RTL ties each scan output low. Drive it from the last flop instead, through the port
    # buffer if the flow made one, and remove the tie.
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set driver [$out_net getFirstOutput]
    if {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        set buffer_input [[$driver getInst] findITerm A]
        set tie_net [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $previous
        set tie [expr {$tie_net eq "NULL" ? "NULL" : [$tie_net getFirstOutput]}]
    } else {
        set tie $driver
        if {$driver ne "NULL"} {
            $driver disconnect
        }
        if {$buffer_master eq ""} {
            regexp {_ASAP7_75t_(\w+)$} [[[lindex $order end] getMaster] getName] -> vt
            set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt]
        }
        set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        set box [[lindex $order end] getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
    }
    if {$tie ne "NULL" && [regexp {^TIE} [[[$tie getInst] getMaster] getName]]} {
        set tie_net [$tie getNet]
        if {$tie_net eq "NULL" || [llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy [$tie getInst]
            if {$tie_net ne "NULL"} {
                odb::dbNet_destroy $tie_net
            }
        }
    }
    incr index
}

# chain list for the shift simulation
file mkdir [file dirname $chain_file]
set stream [open $chain_file w]
puts $stream "# Scan chains of iqm, written by flow/scan/stitch_chains.tcl."
puts $stream "# Every SDFH flop shifts SI into QN inverted. A chain line gives index, clock, length, scan input and"
puts $stream "# scan output, and the flops follow from scan input to scan output."
set lengths {}
set index 0
foreach order $orders {
    set clock [expr {$index == $register_chain ? "clk_reg" : "clk_core"}]
    puts $stream "chain $index $clock [llength $order] scan_in\[$index\] scan_out\[$index\]"
    foreach flop $order {
        puts $stream [$flop getName]
    }
    lappend lengths [llength $order]
    incr index
}
close $stream
utl::info FLW 915 "Stitched [llength $flops] flops into $chain_count chains (lengths $lengths), list in $chain_file."
