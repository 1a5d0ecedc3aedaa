# ---------------------------------------------------------------------------
# check_narrow.tcl   Narrowed fde against its base layout
# ---------------------------------------------------------------------------
source flow/fde/setup.tcl

foreach name {FLOW_CHECK_BASE FLOW_CHECK_DEF FLOW_CHECK_SYNTH} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
        error "check_narrow: $name names no file"
    }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(FLOW_CHECK_DEF)

set base_db [odb::dbDatabase_create]
odb::read_lef $base_db $tech_lef
odb::read_lef $base_db $cell_lef
foreach lef $macro_lefs {
    odb::read_lef $base_db $lef
}
set base_chip [odb::read_def [$base_db getTech] $::env(FLOW_CHECK_BASE)]
if {$base_chip eq "NULL" || $base_chip eq ""} {
    error "check_narrow: $::env(FLOW_CHECK_BASE) could not be read"
}

set block [ord::get_db_block]
set base  [$base_chip getBlock]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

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

proc box_list {box} {
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# The strip is rounded as the floorplan rounds it, so that its west edge,
# the new east edge, lies on the site grid.
set base_die  [$base getDieArea]
set base_core [$base getCoreArea]
set die       [$block getDieArea]
set core      [$block getCoreArea]
set site_width [[[lindex [$base getRows] 0] getSite] getWidth]

set base_width [$base_die dx]
set new_x1 [expr {int(floor(([$base_die xMax] - $east_strip_share * $base_width) / $site_width)) * $site_width}]
set shift  [expr {[$base_die xMax] - $new_x1}]

judge [expr {[$die xMax] == $new_x1 && [$die xMin] == [$base_die xMin] && [$die yMin] == [$base_die yMin] \
             && [$die yMax] == [$base_die yMax]}] \
    [format "die %.2f x %.2f um, east edge %.2f um west of the base's (strip of %.2f um, %.1f%% of %.2f um)" \
        [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] [expr {([$base_die xMax] - [$die xMax]) / $dbu}] \
        [expr {$shift / $dbu}] [expr {100.0 * $shift / $base_width}] [expr {$base_width / $dbu}]]
judge [expr {[$core xMax] == [$base_core xMax] - $shift && [$core xMin] == [$base_core xMin] \
             && [$core yMin] == [$base_core yMin] && [$core yMax] == [$base_core yMax]}] \
    [format "core %.2f x %.2f um, east edge moved by the strip" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}]]

set aspect [expr {double([$die dx]) / [$die dy]}]
judge [expr {$aspect >= 1.20 && $aspect <= 1.30}] [format "outline aspect %.3f, within 1.20 to 1.30" $aspect]

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------
set macro_count 0
foreach base_inst [$base getInsts] {
    if {![[$base_inst getMaster] isBlock]} continue
    incr macro_count
    set name [$base_inst getName]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        judge 0 "$name present"
        continue
    }
    judge [expr {[$inst getLocation] eq [$base_inst getLocation] && [$inst getOrient] eq [$base_inst getOrient]}] \
        [format "%s at (%.2f, %.2f) %s, as in the base" $name \
            [expr {[lindex [$inst getLocation] 0] / $dbu}] [expr {[lindex [$inst getLocation] 1] / $dbu}] [$inst getOrient]]
    judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed ([$inst getPlacementStatus])"
}
set narrow_macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr narrow_macros }
}
judge [expr {$macro_count == 8 && $narrow_macros == 8}] "eight SRAMs in both layouts ($macro_count, $narrow_macros)"

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Sides are taken from the base. West and south pins, the clock among them,
# keep their shapes, and east pins move west by exactly the strip.
proc pin_side {bterm die} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
                   [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
    return [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
}

set base_east {}
set narrow_east {}
set sides {}
foreach base_term [$base getBTerms] {
    if {[$base_term getSigType] in {POWER GROUND}} continue
    set name [$base_term getName]
    set term [$block findBTerm $name]
    if {$term eq "NULL" || ![llength [$term getBPins]] || ![llength [$base_term getBPins]]} {
        judge 0 "$name has a pin in both layouts"
        continue
    }
    set side [pin_side $base_term $base_die]
    dict incr sides $side
    set base_boxes {}
    foreach pin [$base_term getBPins] {
        foreach box [$pin getBoxes] { lappend base_boxes [box_list $box] }
    }
    set boxes {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] { lappend boxes [box_list $box] }
    }
    if {$side eq "east"} {
        set expected {}
        foreach box $base_boxes {
            lassign $box layer x0 y0 x1 y1
            lappend expected [list $layer [expr {$x0 - $shift}] $y0 [expr {$x1 - $shift}] $y1]
        }
        judge [expr {$boxes eq $expected}] "$name on the east edge moved west by the strip, same layer and y"
        lappend base_east [list [lindex $base_boxes 0 2] $name]
        lappend narrow_east [list [lindex $boxes 0 2] $name]
    } elseif {$name eq "clk"} {
        judge [expr {$boxes eq $base_boxes}] "clock entry clk on the $side edge unchanged"
    } else {
        judge [expr {$boxes eq $base_boxes}] "$name on the $side edge unchanged"
    }
}
judge [expr {[dict exists $sides west] && [dict exists $sides south] && [dict exists $sides east]}] \
    "pins on the west, south and east edges ($sides)"

set base_east   [lsort -integer -index 0 $base_east]
set narrow_east [lsort -integer -index 0 $narrow_east]
set base_order   [lmap entry $base_east {lindex $entry 1}]
set narrow_order [lmap entry $narrow_east {lindex $entry 1}]
set base_steps {}
set narrow_steps {}
for {set i 1} {$i < [llength $base_east]} {incr i} {
    lappend base_steps   [expr {[lindex $base_east $i 0] - [lindex $base_east $i-1 0]}]
    lappend narrow_steps [expr {[lindex $narrow_east $i 0] - [lindex $narrow_east $i-1 0]}]
}
judge [expr {$base_order eq $narrow_order}] "east pin order kept ($narrow_order)"
judge [expr {$base_steps eq $narrow_steps}] \
    "east pin spacing kept ([lmap step $narrow_steps {format %.2f [expr {$step / $dbu}]}] um)"

set extra {}
foreach term [$block getBTerms] {
    if {[$base findBTerm [$term getName]] eq "NULL"} { lappend extra [$term getName] }
}
judge [expr {![llength $extra]}] "no port added ($extra)"

# ---------------------------------------------------------------------------
# Moved and added cells
# ---------------------------------------------------------------------------
# Standard cells are every cell but macros and fill, taps and diodes
# included, and the share is taken of the base's count.
set base_place {}
foreach inst [$base getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    dict set base_place [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
set moved 0
set added 0
set kept 0
set spares_moved 0
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set name [$inst getName]
    set spare [string match spare_g* $name]
    incr spares $spare
    if {![dict exists $base_place $name]} {
        incr added
    } elseif {[dict get $base_place $name] ne [list [$inst getLocation] [$inst getOrient]]} {
        incr moved
        incr kept
        incr spares_moved $spare
    } else {
        incr kept
    }
}
puts [format "spare cells: %d in the layout, %d of them moved" $spares $spares_moved]
set base_cells [dict size $base_place]
set removed [expr {$base_cells - $kept}]
set share [expr {$base_cells ? 100.0 * ($moved + $added) / $base_cells : 100.0}]
judge [expr {$base_cells > 0 && $share <= 25.0}] \
    [format "%d moved and %d added of %d standard cells (%.2f%%, at most 25%%), %d removed" \
        $moved $added $base_cells $share $removed]

# ---------------------------------------------------------------------------
# Utilization over the reduced free area
# ---------------------------------------------------------------------------
# As for the base, the target is for the synthesized cells. Placed cells,
# taps left out, must stay below the density at which met1 to met4 route.
set core_area  [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set macro_area 0.0
set placed_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && [$master getName] ne $tap_master} {
        set placed_area [expr {$placed_area + $area}]
        if {[string match spare_g* [$inst getName]]} { set spare_area [expr {$spare_area + $area}] }
    }
}
set free_area [expr {$core_area - $macro_area}]

set synth_area 0.0
set synth_cells 0
set file [open $::env(FLOW_CHECK_SYNTH)]
while {[gets $file line] >= 0} {
    if {![regexp {^\s*(sky130_fd_sc_hd__\w+)\s} $line -> name]} continue
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "check_narrow: $name of the synthesized netlist has no LEF view"
    }
    set synth_area [expr {$synth_area + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    incr synth_cells
}
close $file

set utilization_target 48.0
set synth_utilization  [expr {100.0 * $synth_area / $free_area}]
set placed_utilization [expr {100.0 * $placed_area / $free_area}]
puts [format "utilization over the reduced free area of %.0f um2: synthesized %.1f%% (%d cells), placed %.1f%%, spare cells %.0f um2 (%.2f%%) apart from the synthesized cells" \
    $free_area $synth_utilization $synth_cells $placed_utilization $spare_area [expr {100.0 * $spare_area / $free_area}]]
judge [expr {$synth_cells > 0 && abs($synth_utilization - $utilization_target) <= 3.0}] \
    [format "synthesized cells %.1f%% of the reduced free area, within %.0f%% to %.0f%%" $synth_utilization \
        [expr {$utilization_target - 3.0}] [expr {$utilization_target + 3.0}]]
judge [expr {$placed_utilization <= $placed_utilization_max}] \
    [format "placed cells %.1f%% of the reduced free area, at most %.0f%%" $placed_utilization $placed_utilization_max]

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
