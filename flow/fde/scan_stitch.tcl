# ---------------------------------------------------------------------------
# scan_stitch.tcl   Stitch the scan chains by placed location
# ---------------------------------------------------------------------------
# Runs after the first global placement on a database that went through
# scan_replace.tcl. The chain order is written for the shift simulation.

set chain_plan {
    clk  {0 1 2 3 4 5 6}
    hclk {7}
}
set first_stage_patterns {*.meta_q* *.catch_q*}
set scan_out_master      sky130_fd_sc_hd__buf_2
if {![info exists scan_chain_file]} {
    set scan_chain_file $build_dir/place/scan_chains.txt
}

set db    [ord::get_db]
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Scan flip-flops and their clock domains
# ---------------------------------------------------------------------------
# A flop's clock net is followed back through buffers, inverters and clock
# gates (their CLK pin) to a clock port.
proc clock_root {net} {
    global clock_roots
    set seen {}
    set start $net
    while {![dict exists $clock_roots $net]} {
        if {$net eq "NULL" || [llength $seen] > 64} {
            error "scan_stitch: the clock of [$start getName] reaches no port"
        }
        lappend seen $net
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { dict set clock_roots $net [$bterm getName] }
        }
        if {[dict exists $clock_roots $net]} break

        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "scan_stitch: clock net [$net getName] has no driver"
        }
        set inst   [$driver getInst]
        set inputs [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL"} {
            set net [$clock_pin getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            error "scan_stitch: cannot follow the clock through [$inst getName] ([[$inst getMaster] getName])"
        }
    }
    set root [dict get $clock_roots $net]
    foreach visited $seen { dict set clock_roots $visited $root }
    return $root
}

set clock_roots [dict create]
set domains     [dict create]
foreach {clock chains} $chain_plan { dict set domains $clock {} }
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
    incr flop_count
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        error "scan_stitch: [$inst getName] has no clock"
    }
    set clock [clock_root $clock_net]
    if {![dict exists $domains $clock]} {
        error "scan_stitch: [$inst getName] is clocked by $clock, which has no chain"
    }
    dict lappend domains $clock $inst
}

# SCD is free again until the chains are wired
foreach clock [dict keys $domains] {
    foreach inst [dict get $domains $clock] {
        [$inst findITerm SCD] disconnect
    }
}

# ---------------------------------------------------------------------------
# Synchronizer first stages
# ---------------------------------------------------------------------------
# A first stage is chained right in front of the flop that its Q feeds
# (meta to sync, catch to meta), so that it never ends a chain and its Q
# reaches no other flop.
set first_stages [dict create]
set stages_ahead [dict create]
foreach clock [dict keys $domains] {
    foreach inst [dict get $domains $clock] {
        set name [$inst getName]
        set matched 0
        foreach pattern $first_stage_patterns {
            if {[string match $pattern $name]} { set matched 1 }
        }
        if {!$matched} continue
        dict set first_stages $inst 1

        set next {}
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "D" && $load in [dict get $domains $clock]} {
                lappend next $load
            }
        }
        if {[llength $next] == 1} {
            dict lappend stages_ahead [lindex $next 0] $inst
        }
    }
}
if {[dict size $first_stages] == 0} {
    error "scan_stitch: no synchronizer first stage matches $first_stage_patterns"
}

# ---------------------------------------------------------------------------
# Order by location
# ---------------------------------------------------------------------------
# Flops follow a Hilbert curve over the die in steps of 1 um. Its pieces
# stay compact, and on the placed test design it gave a quarter less wire
# than a serpentine over horizontal bands.
proc hilbert_index {side x y} {
    set index 0
    for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set rx [expr {($x & $step) > 0}]
        set ry [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc location_order {insts} {
    global dbu
    set die  [[ord::get_db_block] getDieArea]
    set side 1
    while {$side < max([$die dx], [$die dy]) / $dbu} { set side [expr {$side * 2}] }

    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend keyed [list [hilbert_index $side [expr {$x / $dbu}] [expr {$y / $dbu}]] $inst]
    }
    return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

proc with_stages_ahead {inst} {
    global stages_ahead
    set ordered {}
    if {[dict exists $stages_ahead $inst]} {
        foreach stage [dict get $stages_ahead $inst] {
            lappend ordered {*}[with_stages_ahead $stage]
        }
    }
    lappend ordered $inst
    return $ordered
}

set dbu         [$block getDbUnitsPerMicron]
set chain_flops [dict create]
set chain_clock [dict create]
foreach {clock chains} $chain_plan {
    set anchors {}
    set grouped {}
    foreach ahead [dict values $stages_ahead] { lappend grouped {*}$ahead }
    foreach inst [dict get $domains $clock] {
        if {$inst ni $grouped} { lappend anchors $inst }
    }
    set order {}
    foreach inst [location_order $anchors] {
        lappend order {*}[with_stages_ahead $inst]
    }

    # consecutive pieces, the first ones one flop longer
    set count [llength $order]
    set pieces [llength $chains]
    set start 0
    set index 0
    foreach chain $chains {
        set length [expr {$count / $pieces + ($index < $count % $pieces ? 1 : 0)}]
        dict set chain_flops $chain [lrange $order $start [expr {$start + $length - 1}]]
        dict set chain_clock $chain $clock
        incr start $length
        incr index
    }

    # A cut inside a group of stages moves the group's head into the next
    # chain, ahead of its own second stage, and the same number of free
    # flops from behind that stage back to the end of this chain.
    foreach chain [lrange $chains 0 end-1] next [lrange $chains 1 end] {
        set flops [dict get $chain_flops $chain]
        set heads {}
        while {[llength $flops] && [dict exists $first_stages [lindex $flops end]]} {
            set heads [linsert $heads 0 [lindex $flops end]]
            set flops [lrange $flops 0 end-1]
        }
        if {![llength $heads]} continue
        set following [dict get $chain_flops $next]
        set moved {}
        set kept {}
        foreach inst $following {
            if {[llength $moved] < [llength $heads] && ![dict exists $first_stages $inst] \
                    && ![dict exists $stages_ahead $inst]} {
                lappend moved $inst
            } else {
                lappend kept $inst
            }
        }
        dict set chain_flops $chain [concat $flops $moved]
        dict set chain_flops $next  [concat $heads $kept]
    }

    # a first stage with no single second stage moves back from the end
    foreach chain $chains {
        set flops [dict get $chain_flops $chain]
        set last [expr {[llength $flops] - 1}]
        for {set index $last} {$index >= 0} {incr index -1} {
            if {![dict exists $first_stages [lindex $flops $index]]} break
        }
        if {$index < 0} {
            error "scan_stitch: chain $chain holds only synchronizer first stages"
        }
        if {$index != $last} {
            set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
            dict set chain_flops $chain $flops
        }
    }
}

# ---------------------------------------------------------------------------
# Checks before wiring
# ---------------------------------------------------------------------------
set stitched 0
foreach {clock chains} $chain_plan {
    set lengths [lmap chain $chains {llength [dict get $chain_flops $chain]}]
    if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        error "scan_stitch: chains on $clock are not balanced ($lengths)"
    }
    foreach chain $chains {
        set flops [dict get $chain_flops $chain]
        if {[dict exists $first_stages [lindex $flops end]]} {
            error "scan_stitch: chain $chain ends on the first stage [[lindex $flops end] getName]"
        }
        incr stitched [llength $flops]
    }
}
if {$stitched != $flop_count} {
    error "scan_stitch: $stitched of $flop_count scan flip-flops are in chains"
}

# ---------------------------------------------------------------------------
# Wiring
# ---------------------------------------------------------------------------
# The RTL drives scan_out from a constant. Whatever cells drove it only for
# that are removed, back to a net that still has other loads.
proc remove_unloaded {net} {
    if {[$net getBTermCount] > 0} return
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
    }
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        foreach input [lsort -unique $inputs] { remove_unloaded $input }
    }
}

set buffer_master [$db findMaster $scan_out_master]
set supply_pins {VPWR VPB VGND VNB}
dict for {chain flops} $chain_flops {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach inst $flops {
        [$inst findITerm SCD] connect $net
        set net [[$inst findITerm Q] getNet]
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
        $scan_out disconnect
        remove_unloaded $old_net
    }
    set out_name "scan_out\[$chain\]"
    set taken [$block findNet $out_name]
    if {$taken ne "NULL"} {
        $taken rename "$out_name.constant"
    }
    set last [lindex $flops end]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    set out_net [odb::dbNet_create $block $out_name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out_net
    $scan_out connect $out_net
    foreach pin $supply_pins {
        [$buffer findITerm $pin] connect [[$last findITerm $pin] getNet]
    }
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
}

# ---------------------------------------------------------------------------
# Chain file and summary
# ---------------------------------------------------------------------------
file mkdir [file dirname $scan_chain_file]
set out [open $scan_chain_file w]
puts $out [format "%-7s %8s  %-70s %s" "# chain" position instance domain]
dict for {chain flops} $chain_flops {
    set position 0
    foreach inst $flops {
        puts $out [format "%-7d %8d  %-70s %s" $chain $position [$inst getName] [dict get $chain_clock $chain]]
        incr position
    }
}
close $out

puts "scan_stitch: chains written to $scan_chain_file"
puts [format "  %-6s %-6s %8s %14s" chain clock flops "wire_hpwl_um"]
dict for {chain flops} $chain_flops {
    set length 0.0
    set previous {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        if {[llength $previous]} {
            lassign $previous px py
            set length [expr {$length + (abs($x - $px) + abs($y - $py)) / double($dbu)}]
        }
        set previous [list $x $y]
    }
    puts [format "  %-6d %-6s %8d %14.0f" $chain [dict get $chain_clock $chain] [llength $flops] $length]
}
set scan_enable_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
puts "scan_stitch: scan_en drives $scan_enable_loads pins before repair"
