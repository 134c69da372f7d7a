# Scan flop swap, after the floorplan

# The scan flops of ASAP7 have only QN, like DFFHQN, and the same D and CLK pins. scan_replace
# crashes on this kit, so each flop is rebuilt here by odb under its own name. SE and SI stay open
# until the chains are stitched after global placement.
set block [ord::get_db_block]
set swapped 0
set stranded {}

foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![regexp {^(DFF|DHL|DLL)} $cell]} {
        continue
    }
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $cell -> size vt]} {
        lappend stranded "[$inst getName] ($cell)"
        continue
    }
    set scan_master [[ord::get_db] findMaster SDFH${size}_ASAP7_75t_$vt]

    set name [$inst getName]
    set module [$inst getModule]
    set scan [odb::dbInst_create $block $scan_master "${name}__scan"]
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    if {$module ne "NULL" && $module ne [$block getTopModule]} {
        $module addInst $scan
    }
    incr swapped
}

# A register with no scan twin would leave the design short of full scan.
if {[llength $stranded]} {
    utl::error FLW 901 "[llength $stranded] registers have no scan twin (put DFFHQx4 and the like in DONT_USE_CELLS): [lrange $stranded 0 9]"
}
utl::info FLW 902 "Swapped $swapped flops for scan flops."
