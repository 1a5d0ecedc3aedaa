# ---------------------------------------------------------------------------
# check_floorplan.tcl   Placed fde against its floorplan and scan targets
# ---------------------------------------------------------------------------
# Reads the placed DEF named by FLOW_CHECK_DEF with the flow's settings, and
# exits 1 on any miss. FLOW_CHECK_EDIT names a script that spoils the design
# first, to see the check fail.

source flow/fde/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(FLOW_CHECK_DEF)

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width  [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core_x0 [expr {[$core xMin] / $dbu}]
set core_y0 [expr {[$core yMin] / $dbu}]
set core_x1 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMax] / $dbu}]

if {[info exists ::env(FLOW_CHECK_EDIT)] && $::env(FLOW_CHECK_EDIT) ne ""} {
    source $::env(FLOW_CHECK_EDIT)
}

set passed 0
set failed 0
proc judge {ok what} {
    global passed failed
    if {$ok} {
        incr passed
        puts "pass  $what"
    } else {
        incr failed
        puts "FAIL  $what"
    }
}

set site_width   [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / $dbu}]
set strip_width  [expr {$east_strip_share * $die_width}]
set strip_x0     [expr {floor(($die_width - $strip_width) / $site_width) * $site_width}]

# ---------------------------------------------------------------------------
# Utilization over the free area
# ---------------------------------------------------------------------------
set core_area  [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set macro_area 0.0
set cell_area  0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && [$master getName] ne $tap_master} {
        set cell_area [expr {$cell_area + $area}]
    }
}
# Taps are left out. The target holds for the synthesized cells on the
# floorplan. Scan flops, repair buffers and sizes add to it in placement,
# which must stay below the density at which met1 to met4 still route.
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set stage [expr {[info exists ::env(FLOW_CHECK_STAGE)] ? $::env(FLOW_CHECK_STAGE) : "place"}]
if {$stage eq "floorplan"} {
    set low  [expr {100.0 * $target_utilization - 3.0}]
    set high [expr {100.0 * $target_utilization + 3.0}]
} else {
    set low  [expr {100.0 * $target_utilization}]
    set high $placed_utilization_max
}
judge [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%s utilization over the free area %.1f%%, within %.0f%% to %.0f%%" $stage $utilization $low $high]

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# about 1.25:1 with the long side east to west
set aspect [expr {$die_width / $die_height}]
judge [expr {$aspect >= 1.20 && $aspect <= 1.30}] \
    [format "outline %.1f x %.1f um, aspect %.3f, within 1.20 to 1.30" $die_width $die_height $aspect]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
set macro_count 0
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr macro_count
    set name [$inst getName]
    set box  [$inst getBBox]
    set x0 [expr {[$box xMin] / $dbu}]
    set y0 [expr {[$box yMin] / $dbu}]
    set x1 [expr {[$box xMax] / $dbu}]
    set y1 [expr {[$box yMax] / $dbu}]
    lappend macro_boxes [list $x0 $y0 $x1 $y1]

    judge [expr {[$inst getOrient] in {R0 MX MY R180}}] "$name orientation [$inst getOrient]"
    judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed ([$inst getPlacementStatus])"
    judge [expr {$x1 <= $strip_x0 - $east_clearance}] \
        [format "%s ends at x %.2f, %.0f um or more west of the east strip at %.2f" $name $x1 $east_clearance $strip_x0]
    set edges_ok 1
    foreach gap [list [expr {$x0 - $core_x0}] [expr {$y0 - $core_y0}] [expr {$core_x1 - $x1}] [expr {$core_y1 - $y1}]] {
        if {$gap < -0.001 || ($gap > 0.01 && $gap < $edge_clearance)} { set edges_ok 0 }
    }
    judge $edges_ok "$name flush with the core edge or $edge_clearance um from it"
}
judge [expr {$macro_count == 8}] "eight SRAMs placed ($macro_count)"

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
proc pin_side {bterm} {
    global dbu die_width die_height
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set gaps [list [expr {$x}] west [expr {$die_width - $x}] east [expr {$y}] south [expr {$die_height - $y}] north]
    set side [lindex [lsort -real -stride 2 -index 0 $gaps] 1]
    return [list $side $x $y [[$box getTechLayer] getName]]
}

set middle [expr {$die_height / 2.0}]

# the lower belt lies between the south row's top and the middle row's bottom
set row_bottoms [lsort -real -unique [lmap box $macro_boxes {lindex $box 1}]]
set belt_low  [tcl::mathfunc::max {*}[lmap box $macro_boxes {
    expr {[lindex $box 1] == [lindex $row_bottoms 0] ? [lindex $box 3] : [continue]}
}]]
set belt_high [lindex $row_bottoms 1]
set top_signal_layer [lindex $signal_layers end]
set layer_order {li1 met1 met2 met3 met4 met5}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set sig  [$bterm getSigType]
    if {$sig in {POWER GROUND}} continue
    if {![llength [$bterm getBPins]]} {
        judge 0 "$name has no pin"
        continue
    }
    lassign [pin_side $bterm] side x y layer
    judge [expr {[lsearch $layer_order $layer] <= [lsearch $layer_order $top_signal_layer]}] "$name pin on $layer"
    switch -glob -- $name {
        clk {
            judge [expr {$side eq "west" && $y > $belt_low && $y < $belt_high}] \
                [format "clk on the west edge at the lower belt, y %.1f to %.1f (%s, y %.1f)" $belt_low $belt_high $side $y]
        }
        smp_* {
            judge [expr {$side eq "west"}] "$name on the west edge ($side)"
        }
        bit_* {
            judge [expr {$side eq "east" && abs($y - $middle) <= 0.1 * $die_height}] \
                [format "%s near mid-height of the east edge (%s, y %.1f)" $name $side $y]
        }
        default {
            judge [expr {$side eq "south" && $x < $strip_x0}] \
                [format "%s on the south edge clear of the east strip (%s, x %.1f)" $name $side $x]
        }
    }
}

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------
judge [expr {$top_signal_layer eq "met4"}] "signals routed up to met4 ($signal_layers)"
judge [expr {[lindex $clock_layers end] eq "met4"}] "clocks routed up to met4 ($clock_layers)"
judge [expr {$supply_top_layer eq "met5"}] "met5 for supply only ($supply_top_layer)"

set met5_signal 0
set met5_supply 0
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} continue
            if {[[$sbox getTechLayer] getName] eq "met5"} {
                if {$supply} { incr met5_supply } else { incr met5_signal }
            }
        }
    }
    if {!$supply && [$net getWire] ne "NULL"} {
        foreach shape [[$net getWire] getShapes] {
            if {[$shape isVia]} continue
            if {[[$shape getTechLayer] getName] eq "met5"} { incr met5_signal }
        }
    }
}
judge [expr {$met5_supply > 0}] "met5 supply straps present ($met5_supply)"
judge [expr {$met5_signal == 0}] "no signal wire on met5 ($met5_signal)"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# The chains themselves (count, balance, clock domain, last stages) are held
# by the shift test on the placed netlist.
if {$stage eq "place"} {
    set scan_flops  0
    set plain_flops 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sky130_fd_sc_hd__sdf* $master] || [string match sky130_fd_sc_hd__sedf* $master]} {
            incr scan_flops
        } elseif {[regexp {^sky130_fd_sc_hd__(dfrtp|dfxtp|dfstp|dfrbp|dfbbp|dfsbp|dfxbp|edfxtp|dfrtn)_} $master]} {
            incr plain_flops
        }
    }
    judge [expr {$scan_chains == 8}] "eight chains in the flow's settings ($scan_chains)"
    judge [expr {$scan_flops > 0 && $plain_flops == 0}] \
        "every flop a scan flop ($scan_flops scan, $plain_flops plain)"

    # -----------------------------------------------------------------------
    # Legal placement
    # -----------------------------------------------------------------------
    judge [expr {![catch {check_placement} message]}] "check_placement clean $message"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
