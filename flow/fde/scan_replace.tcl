# ---------------------------------------------------------------------------
# scan_replace.tcl   Swap every flip-flop for its scan flip-flop
# ---------------------------------------------------------------------------
# Runs on a linked, floorplanned database with the Liberty views read. The
# scan flip-flops come up with SCE on scan_en and SCD on their own Q, which
# scan_stitch.tcl rewires into the chains after global placement.

set scan_enable_port scan_en

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable_net eq "NULL"} {
    set scan_enable_net [odb::dbNet_create $block $scan_enable_port]
    [$block findBTerm $scan_enable_port] connect $scan_enable_net
}

# ---------------------------------------------------------------------------
# Flip-flops and their scan masters
# ---------------------------------------------------------------------------
# The scan master of sky130_fd_sc_hd__NAME is sky130_fd_sc_hd__sNAME
# (dfxtp to sdfxtp, edfxtp to sedfxtp), and it must keep every pin of the
# plain master and add SCD and SCE.
set flops       {}
set scan_master [dict create]
set missing     {}
foreach cell [all_registers -edge_triggered -cells] {
    set inst   [$block findInst [get_full_name $cell]]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]

    if {[$master findMTerm SCD] ne "NULL"} continue
    lappend flops $inst
    if {[dict exists $scan_master $name] || $name in $missing} continue

    if {![regexp {^(.*__)([a-z].*)$} $name -> prefix base]} {
        lappend missing $name
        continue
    }
    set twin [$db findMaster ${prefix}s$base]
    if {$twin eq "NULL" || [get_lib_cells -quiet */${prefix}s$base] eq ""} {
        lappend missing $name
        continue
    }
    set pins_ok [expr {[$twin findMTerm SCD] ne "NULL" && [$twin findMTerm SCE] ne "NULL"}]
    foreach mterm [$master getMTerms] {
        if {[$twin findMTerm [$mterm getName]] eq "NULL"} { set pins_ok 0 }
    }
    if {!$pins_ok} {
        lappend missing $name
        continue
    }
    dict set scan_master $name $twin
}

if {[llength $missing]} {
    error "scan_replace: no scan flip-flop for [join [lsort $missing] {, }]"
}
if {[llength $flops] == 0} {
    error "scan_replace: the design has no flip-flop to replace"
}

# ---------------------------------------------------------------------------
# Replacement
# ---------------------------------------------------------------------------
# The new instance takes the old name, place and connections, so that the
# registers keep the names that the sign-off checks pair with the RTL.
set counts [dict create]
foreach inst $flops {
    set name   [$inst getName]
    set master [$inst getMaster]
    set twin   [dict get $scan_master [$master getName]]
    dict incr counts "[$master getName] -> [$twin getName]"

    $inst rename "${name}.scan_old"
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$scan_inst findITerm $pin] connect $net
    }
    $scan_inst setOrient [$inst getOrient]
    $scan_inst setLocation {*}[$inst getLocation]
    $scan_inst setPlacementStatus [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    # until stitching, a flop shifts its own Q
    set q_net [[$scan_inst findITerm Q] getNet]
    if {$q_net eq "NULL"} {
        set q_net [odb::dbNet_create $block "${name}.scan_q"]
        [$scan_inst findITerm Q] connect $q_net
    }
    [$scan_inst findITerm SCD] connect $q_net
    [$scan_inst findITerm SCE] connect $scan_enable_net
}

puts [format "scan_replace: %d flip-flops replaced" [llength $flops]]
dict for {swap count} $counts {
    puts [format "  %-62s %6d" $swap $count]
}
