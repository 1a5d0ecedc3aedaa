# ---------------------------------------------------------------------------
# narrow.tcl   Narrowed revision cut from the routed base layout
# ---------------------------------------------------------------------------
source flow/fde/setup.tcl
source flow/fde/corners.tcl

read_corner_libraries
read_stage eco
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set report_dir $build_dir/narrow
file mkdir $report_dir

# setup and hold of both corners on wires extracted from the layout
proc extracted_figures {spef} {
    global platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    return [list [corner_figures slow] [corner_figures fast]]
}

set base_figures [extracted_figures $report_dir/base.spef]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# ---------------------------------------------------------------------------
# Strip
# ---------------------------------------------------------------------------
# The new east edge is the strip's west edge of the floorplan, on the site
# grid, so the strip is 3% of the die width rounded up to whole sites.
set die_x1      [$die xMax]
set strip       [expr {$east_strip_share * [$die dx]}]
set new_die_x1  [expr {int(floor(($die_x1 - $strip) / $site_width)) * $site_width}]
set shift       [expr {$die_x1 - $new_die_x1}]
set core_x1     [$core xMax]
set new_core_x1 [expr {$core_x1 - $shift}]
puts [format "narrow: die %.2f to %.2f um wide, strip %.2f um, core ends at x %.2f" \
    [expr {$die_x1 / double($dbu)}] [expr {$new_die_x1 / double($dbu)}] \
    [expr {$shift / double($dbu)}] [expr {$new_core_x1 / double($dbu)}]]

remove_fillers

set base_place {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    dict set base_place [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental -allow_congestion

# ---------------------------------------------------------------------------
# Outline and rows
# ---------------------------------------------------------------------------
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMax] > $new_core_x1} {
        error "narrow: macro [$inst getName] reaches into the strip"
    }
}

$block setDieArea  [odb::Rect [$die xMin] [$die yMin] $new_die_x1 [$die yMax]]
$block setCoreArea [odb::Rect [$core xMin] [$core yMin] $new_core_x1 [$core yMax]]

set cut_rows {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x0 y0
    set spacing [$row getSpacing]
    set end [expr {$x0 + [$row getSiteCount] * $spacing}]
    if {$end <= $new_core_x1} continue
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set sites  [expr {($new_core_x1 - $x0) / $spacing}]
    odb::dbRow_destroy $row
    if {$sites <= 0} continue
    lappend cut_rows [odb::dbRow_create $block $name $site $x0 $y0 $orient HORIZONTAL $sites $spacing]
}
puts "narrow: [llength $cut_rows] rows cut"

foreach blockage [$block getBlockages] {
    if {[[$blockage getBBox] xMax] > $new_core_x1} { odb::dbBlockage_destroy $blockage }
}

foreach grid [$block getTrackGrids] {
    odb::dbTrackGrid_destroy $grid
}
source $platform_dir/make_tracks.tcl

# ---------------------------------------------------------------------------
# Cells of the east band
# ---------------------------------------------------------------------------
# Each cut row is packed anew from the band's west end to the new core edge.
# Cells keep their order and widths, and the free space between them shrinks
# by one factor a row. Clusters thus stay together. Legalizing the strip's
# cells into the nearest free sites instead tore the inverse transform's
# first multiplier apart and cost 3 ns of setup by the router's timing.
# Padded cells keep their free site on each side, and taps that no longer
# fit are dropped.
set band_x0 [expr {$new_core_x1 - int(round($narrow_band_width * $dbu / $site_width)) * $site_width}]

set row_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [[$inst getBBox] xMax] <= $band_x0} continue
    dict lappend row_cells [lindex [$inst getLocation] 1] $inst
}

set packed {}
set taps {}
set removed_taps 0
set overfull 0
foreach row $cut_rows {
    lassign [$row getOrigin] x0 y0
    set start [expr {max($x0, $band_x0)}]
    set old_end [expr {$x0 + ($core_x1 - $x0) / $site_width * $site_width}]
    set cells {}
    set row_insts {}
    if {[dict exists $row_cells $y0]} { set row_insts [dict get $row_cells $y0] }
    foreach inst $row_insts {
        set box [$inst getBBox]
        if {[$box xMin] < $start} {
            set start [expr {max($start, [$box xMax])}]
        } else {
            lappend cells [list [$box xMin] $inst]
        }
    }
    set cells [lsort -integer -index 0 $cells]

    set used 0
    set free 0
    set layout {}
    foreach entry $cells {
        lassign $entry x inst
        set pad [expr {[[$inst getMaster] getName] in $padded_masters ? $site_width : 0}]
        set width [expr {[[$inst getMaster] getWidth] + 2 * $pad}]
        set free [expr {max($free, $x - $pad - $start - $used)}]
        lappend layout $inst $pad $used $free
        incr used $width
    }
    set old_free [expr {$old_end - $start - $used}]
    set new_free [expr {$new_core_x1 - $start - $used}]
    if {$new_free < 0} { incr overfull }
    set scale [expr {$old_free > 0 ? max(0.0, double($new_free) / $old_free) : 0.0}]

    foreach {inst pad used_before free_before} $layout {
        set x [expr {$start + $used_before + $pad + int($free_before * $scale / $site_width) * $site_width}]
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation $x $y0
        if {[[$inst getMaster] getName] ne $tap_master} {
            lappend packed $inst $status
        } elseif {[[$inst getBBox] xMax] > $new_core_x1} {
            dict unset base_place [$inst getName]
            odb::dbInst_destroy $inst
            incr removed_taps
        } else {
            $inst setPlacementStatus $status
            lappend taps $inst
        }
    }
}
puts "narrow: [expr {[llength $packed] / 2}] cells and [llength $taps] taps packed into the band, $overfull rows overfull, $removed_taps taps past the edge removed"

# a tap at each row end that lies over 14 um, the floorplan's tap distance,
# from the row's last tap
set tap [[ord::get_db] findMaster $tap_master]
set added_taps 0
foreach row $cut_rows {
    lassign [$row getOrigin] x0 y0
    set last $x0
    foreach inst $taps {
        if {[lindex [$inst getLocation] 1] != $y0} continue
        set last [expr {max($last, [[$inst getBBox] xMax])}]
    }
    if {$new_core_x1 - $last <= 14 * $dbu} continue
    set inst [odb::dbInst_create $block $tap TAP_EAST_[incr added_taps]]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$new_core_x1 - [$tap getWidth]}] $y0
    $inst setPlacementStatus FIRM
}
puts "narrow: $added_taps taps added at row ends"

# ---------------------------------------------------------------------------
# East pins
# ---------------------------------------------------------------------------
set pin_nets {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box xMax] < $die_x1} continue
            set layer [$box getTechLayer]
            set coords [list [expr {[$box xMin] - $shift}] [$box yMin] [expr {[$box xMax] - $shift}] [$box yMax]]
            odb::dbBox_destroy $box
            odb::dbBox_create $pin $layer {*}$coords
            lappend pin_nets [$bterm getNet]
        }
    }
}
puts "narrow: [llength $pin_nets] east pins moved"

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
# The grid is built again from its own script on the new core. Its straps
# keep their places, since their offsets count from the west core edge.
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
}
source flow/fde/pdn.tcl

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------
# The legalizer leaves legal cells where they stand. Placed cells stay
# movable, so that base cells that lack the free site beside a padded cell
# move too. The clock tree and the taps outside the band are locked.
proc legalize {movable} {
    global padded_masters
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set status [$inst getPlacementStatus]
        if {$status ni {PLACED FIRM} || [dict exists $movable $inst]} continue
        lappend locked $inst $status
        $inst setPlacementStatus LOCKED
    }
    set_placement_padding -masters $padded_masters -left 1 -right 1
    detailed_placement
    foreach {inst status} [concat $locked $movable] {
        $inst setPlacementStatus $status
    }
}

set movable $packed
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { dict set movable $inst PLACED }
}
legalize $movable

set touched_nets $pin_nets
set moved 0
dict for {name place} $base_place {
    set inst [$block findInst $name]
    if {[concat [$inst getLocation] [$inst getOrient]] eq $place} continue
    incr moved
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend touched_nets $net }
    }
}
puts [format "narrow: %d of %d cells moved (%.2f%%)" $moved [dict size $base_place] \
    [expr {100.0 * $moved / [dict size $base_place]}]]

# ---------------------------------------------------------------------------
# Wires
# ---------------------------------------------------------------------------
# nets of moved cells and east pins, and nets with wire in the strip
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && [[$wire getBBox] xMax] > $new_die_x1} { lappend touched_nets $net }
}
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "narrow: [llength $touched_nets] nets to reroute"

# The router writes the congestion report only where a gcell edge is short
# of tracks; -verbose puts its final congestion table into the log, which
# read 0 tracks of overflow on run 56's placed layout while no report was
# written.
file delete -force $report_dir/congestion.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/congestion.rpt -verbose

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
# Diodes alone, since the netlist must stay the base's apart from them.
set diode_master sky130_fd_sc_hd__diode_2

# new diodes legalized alone, with every routed cell locked
proc add_diodes {} {
    global block diode_master base_place
    repair_antennas $diode_master -ratio_margin 30 -diode_only
    set diodes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $diode_master && ![dict exists $base_place [$inst getName]]} {
            lappend diodes $inst [$inst getPlacementStatus]
        }
    }
    legalize $diodes
}

add_diodes

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
set route_options [list -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers end] -output_drc $report_dir/drc.rpt]
run_hook detailed_route
detailed_route {*}$route_options

for {set round 0} {$round < 3} {incr round} {
    if {[check_antennas] == 0} break
    add_diodes
    detailed_route {*}$route_options
}

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

write_stage narrow

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
set figures [extracted_figures $report_dir/$design.spef]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
report_wire_length -summary > $report_dir/wire_length.rpt

set antennas [check_antennas -report_file $report_dir/antenna.rpt]
set violations 0
if {[file exists $report_dir/drc.rpt]} {
    set file [open $report_dir/drc.rpt]
    while {[gets $file line] >= 0} {
        if {[string match "*violation type*" $line]} { incr violations }
    }
    close $file
}

set overflow 0
if {[file exists $report_dir/congestion.rpt]} {
    set file [open $report_dir/congestion.rpt]
    while {[gets $file line] >= 0} {
        if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
            incr overflow [expr {max(0, $usage - $capacity)}]
        }
    }
    close $file
}

set wire 0.0
set drawn 0
set file [open $report_dir/wire_length.rpt]
while {[gets $file line] >= 0} {
    if {[string match "*Detailed route wire length*" $line]} { set drawn 1 }
    if {$drawn && [regexp {^(\S+)\s+([0-9.]+)um} $line -> layer length]} {
        set wire [expr {$wire + $length}]
    }
}
close $file

set added 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller] && ![dict exists $base_place [$inst getName]]} { incr added }
}

set summary [open $report_dir/summary.txt w]
puts $summary [format "%-22s %12s %12s %12s %12s" figure "base slow" "base fast" slow fast]
lassign $base_figures base_slow base_fast
lassign $figures slow fast
foreach name {setup_wns_ns setup_tns_ns hold_wns_ns hold_tns_ns} \
        base_slow_value $base_slow base_fast_value $base_fast slow_value $slow fast_value $fast {
    puts $summary [format "%-22s %12.3f %12.3f %12.3f %12.3f" $name $base_slow_value $base_fast_value $slow_value $fast_value]
}
puts $summary [format "%-22s %12d" cells_moved $moved]
puts $summary [format "%-22s %12d" cells_added $added]
puts $summary [format "%-22s %12d" taps_removed $removed_taps]
puts $summary [format "%-22s %12d" nets_rerouted [llength $touched_nets]]
puts $summary [format "%-22s %12d" route_overflow $overflow]
puts $summary [format "%-22s %12.0f" wire_length_um $wire]
puts $summary [format "%-22s %12d" router_violations $violations]
puts $summary [format "%-22s %12d" antenna_violations $antennas]
close $summary
