# ---------------------------------------------------------------------------
# eco_edit.tcl   Cones of changed registers put into a netlist
# ---------------------------------------------------------------------------
# Sourced by the ECO stage on the routed database (eco_layout 1) and by the
# reference build on the base's synthesized netlist (eco_layout 0), with
# eco_registers and eco_gates from eco_cones.py. On the layout new
# registers are scan flip-flops beside their neighbour and long new inputs
# get taps; the reference takes the synthesized masters and joins each edge
# of a cone to its net directly.

set touched_nets      {}
set disconnected_nets {}
set new_cells         {}
set net_count    0

proc new_net {} {
    global block net_count touched_nets
    incr net_count
    set net [odb::dbNet_create $block "eco1_net_$net_count"]
    lappend touched_nets $net
    return $net
}

# The clock stage marks the clock nets dont_touch; a new sink joins its
# leaf net with the mark lifted for the connection alone.
proc connect {inst pin net} {
    global touched_nets disconnected_nets
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco1: [$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend touched_nets $old
        lappend disconnected_nets $old
        set kept [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $kept
    lappend touched_nets $net
}

proc um_location {inst} {
    global dbu
    lassign [$inst getLocation] x y
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# instance name as synthesis writes it, with the brackets escaped
proc layout_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# scan twin of a flip-flop master: sky130_fd_sc_hd__NAME to __sNAME
proc scan_master {name} {
    global db
    regexp {^(.*__)([a-z].*)$} $name -> prefix base
    set twin [$db findMaster ${prefix}s$base]
    if {$twin eq "NULL"} { error "eco1: no scan flip-flop for $name" }
    return $twin
}

# master without its scan prefix and drive strength
proc master_kind {name} {
    regexp {__s?([a-z0-9]+)_[0-9]+$} $name -> kind
    return $kind
}

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------
# Changed registers keep their instance. On the layout a new one takes the
# scan twin of the synthesized master and its neighbour's place.
set registers {}
set anchors {}
foreach entry $eco_registers {
    lassign $entry name master anchor_name pins full_name
    set anchor [find_register $block $anchor_name]
    set inst   [find_register $block $name 0]
    if {$inst eq "NULL"} {
        if {$eco_layout} {
            set inst [odb::dbInst_create $block [scan_master $master] [layout_name $full_name]]
            $inst setLocation {*}[$anchor getLocation]
            $inst setOrient [$anchor getOrient]
            $inst setPlacementStatus PLACED
        } else {
            set inst [odb::dbInst_create $block [$db findMaster $master] [layout_name $full_name]]
        }
        lappend new_cells $inst
        [$inst findITerm Q] connect [new_net]
        if {$eco_layout} {
            connect $inst $scan_enable_pin [[$anchor findITerm $scan_enable_pin] getNet]
        }
        puts "eco1: new register [$inst getName] ([[$inst getMaster] getName]) beside [$anchor getName]"
    } elseif {[master_kind [[$inst getMaster] getName]] ne [master_kind $master]} {
        error "eco1: $name is [[$inst getMaster] getName] in the layout and $master in the netlist"
    }
    dict set registers $name $inst
    dict set anchors $name $anchor
    dict set anchors $anchor_name $anchor
}

# ---------------------------------------------------------------------------
# Cones
# ---------------------------------------------------------------------------
set cone_nets {}
set gate_count 0

# A new load of a start net joins the net of that net's buffer tree that
# has a pin nearest to it. Where that pin is farther than the tap span, a
# tap buffer beside it drives a new net to the load, which the repeater
# step then buffers along its path; a start driver so never sees a long new
# wire. One tap serves every new load beside the same neighbour. The tap
# drives up to half a repeater span of wire: a 2x tap reached the 0.75 ns
# slew limit at ss on a 560 um path with one repeater (run 66).
set tap_span   40.0
set tap_master sky130_fd_sc_hd__buf_4
set taps       {}

proc tree_pins {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            lappend found [list $current $iterm]
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {__(buf|clkbuf|dlygate|dlymetal)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            }
        }
        foreach bterm [$current getBTerms] {
            lappend found [list $current $bterm]
        }
    }
    return $found
}

proc pin_place {term} {
    global dbu
    if {[string match *BTerm* [$term getTypeName]]} {
        set box [$term getBBox]
        return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
    return [um_location [$term getInst]]
}

proc tap {net anchor} {
    global block db dbu taps tap_span tap_master new_cells eco_layout
    if {!$eco_layout} { return $net }
    set key "[$net getName] [$anchor getName]"
    if {[dict exists $taps $key]} { return [dict get $taps $key] }
    lassign [um_location $anchor] ax ay
    set best {}
    foreach entry [tree_pins $net] {
        lassign $entry tree_net term
        lassign [pin_place $term] x y
        set distance [expr {abs($x - $ax) + abs($y - $ay)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $tree_net $term] }
    }
    lassign $best distance tree_net term
    if {$distance <= $tap_span} {
        dict set taps $key $tree_net
        return $tree_net
    }
    set buffer [odb::dbInst_create $block [$db findMaster $tap_master] "eco1_tap_[expr {[dict size $taps] + 1}]"]
    lappend new_cells $buffer
    lassign [pin_place $term] x y
    $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    connect $buffer A $tree_net
    set tap_net [new_net]
    connect $buffer X $tap_net
    puts [format "eco1: tap of %s at %.0f %.0f um, %.0f um from %s" [$tree_net getName] $x $y $distance [$anchor getName]]
    dict set taps $key $tap_net
    return $tap_net
}

proc resolve {reference anchor} {
    global block cone_nets registers
    lassign $reference kind name pin
    switch $kind {
        cone {
            if {![dict exists $cone_nets $name]} { dict set cone_nets $name [new_net] }
            return [dict get $cone_nets $name]
        }
        register {
            if {[dict exists $registers $name]} {
                set inst [dict get $registers $name]
            } else {
                set inst [find_register $block $name]
            }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} { error "eco1: $name $pin drives no net" }
            if {[dict exists $registers $name]} { return $net }
            return [tap $net $anchor]
        }
        port {
            set net [[$block findBTerm $name] getNet]
            if {$net eq "NULL"} { error "eco1: port $name has no net" }
            return [tap $net $anchor]
        }
        anchor {
            return [[$anchor findITerm $name] getNet]
        }
        default {
            error "eco1: cannot connect $reference"
        }
    }
}

foreach entry $eco_gates {
    lassign $entry name master anchor_name pins
    set anchor [dict get $anchors $anchor_name]
    set inst [odb::dbInst_create $block [$db findMaster $master] "eco1_gate_[incr gate_count]"]
    lappend new_cells $inst
    if {$eco_layout} {
        $inst setLocation {*}[$anchor getLocation]
        $inst setPlacementStatus PLACED
    }
    foreach pin_entry $pins {
        lassign $pin_entry pin reference
        connect $inst $pin [resolve $reference $anchor]
    }
}

# register inputs last, once every cone net exists
foreach entry $eco_registers {
    lassign $entry name master anchor_name pins
    set inst [dict get $registers $name]
    set anchor [dict get $anchors $name]
    foreach pin_entry $pins {
        lassign $pin_entry pin reference
        set net [resolve $reference $anchor]
        if {[[$inst findITerm $pin] getNet] ne $net} { connect $inst $pin $net }
    }
}
puts "eco1: [llength $new_cells] cells added for [llength $eco_registers] registers"

# ---------------------------------------------------------------------------
# Dead gates
# ---------------------------------------------------------------------------
# The sweep starts only from the nets that the edit took pins off: a gate
# that drives such a net and whose outputs now reach no pin is removed, and
# its input nets are looked at in the next round. Spare cells have no loads
# by design, so the sweep never starts from them and never reaches them.
proc has_loads {net} {
    if {[llength [$net getBTerms]] > 0} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

set removed {}
set suspects [lsort -unique $disconnected_nets]
while {[llength $suspects] > 0} {
    set dead {}
    foreach net $suspects {
        if {[catch {$net getName}] || [has_loads $net]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match spare_* [$inst getName]]} continue
        if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE"} continue
        if {[$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"} continue
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set output [$iterm getNet]
            if {$output ne "NULL" && [has_loads $output]} { set loaded 1 }
        }
        if {!$loaded && $inst ni $dead} { lappend dead $inst }
    }
    set suspects {}
    foreach inst $dead {
        lappend removed [$inst getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            lappend touched_nets $net
            if {[$iterm isInputSignal]} { lappend suspects $net }
        }
        odb::dbInst_destroy $inst
    }
    set suspects [lsort -unique $suspects]
}
puts "eco1: [llength $removed] dead gates removed: [join $removed { }]"
