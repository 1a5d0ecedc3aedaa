# ---------------------------------------------------------------------------
# place.tcl   Global placement, repair and reports at ss
# ---------------------------------------------------------------------------
source flow/fde/setup.tcl

read_libraries
read_stage floorplan
read_constraints

set report_dir $build_dir/place
file mkdir $report_dir

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------
# Flops are swapped for scan flops here, ahead of global placement, and
# stitched by location after it.
source flow/fde/scan_replace.tcl

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
set_placement_padding -masters $padded_masters -left 1 -right 1
global_placement -timing_driven -density $place_density
source flow/fde/bit_pipes.tcl
source flow/fde/spares.tcl
source flow/fde/scan_stitch.tcl

# The partial blockages steer global placement only. Legalization and the
# placement check take a blockage as closed to the fixed taps under it, so
# they are removed once the cells have spread.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# ---------------------------------------------------------------------------
# Repair at the slow corner
# ---------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
detailed_placement

write_stage place
source flow/fde/checks.tcl

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]

# utilization over the core less the SRAM footprints; taps count as cells
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_area  [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
set macro_area 0.0
set cell_area  0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
set free_area   [expr {$core_area - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]

# congestion: one global route on the placed cells; the overflow is the
# sum of usage over capacity on the gcells that the report lists
file delete -force $report_dir/congestion.rpt
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt
set overflow 0
set hot_gcells 0
if {[file exists $report_dir/congestion.rpt]} {
    set report [open $report_dir/congestion.rpt]
    while {[gets $report line] >= 0} {
        if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
            incr overflow [expr {max(0, $usage - $capacity)}]
            incr hot_gcells
        }
    }
    close $report
}

set summary [open $report_dir/summary.txt w]
puts $summary [format "%-22s %12s" figure value]
puts $summary [format "%-22s %12.3f" setup_wns_ns  $wns]
puts $summary [format "%-22s %12.3f" setup_tns_ns  $tns]
puts $summary [format "%-22s %12d"   cells         $cell_count]
puts $summary [format "%-22s %12.0f" cell_area_um2 $cell_area]
puts $summary [format "%-22s %12.0f" free_area_um2 $free_area]
puts $summary [format "%-22s %12.1f" utilization_pct $utilization]
puts $summary [format "%-22s %12d"   route_overflow  $overflow]
puts $summary [format "%-22s %12d"   congested_gcells $hot_gcells]
close $summary
