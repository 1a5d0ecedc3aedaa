# ---------------------------------------------------------------------------
# eco.tcl   Limit repair on the extracted routed layout
# ---------------------------------------------------------------------------
source flow/fde/setup.tcl
source flow/fde/corners.tcl

set started [clock seconds]

read_corner_libraries
read_stage route
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set report_dir $build_dir/eco
file mkdir $report_dir

# ---------------------------------------------------------------------------
# Repair on extracted routes
# ---------------------------------------------------------------------------
# Detailed routing takes some long nets round the SRAM corners beside the
# clock tap, past the slew limit (71 pins at ss in run 24). The repair
# reads the routed layout extracted with the kit's slow rules, mends slew
# and load, routes the changed nets again and takes back a round that costs
# setup slack. The clock network keeps the dont_touch of the clock stage.
set rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
# Sign-off's extraction read a data pin at 0.753 ns after a repair that
# kept 10% of the limits in hand (run 31).
set limit_margin 15
# Setup slack at ss that the repair keeps in hand. The slew repair strings
# small buffers on long routed nets and sizes their drivers down, and a
# repair that stopped once setup was met left run 54 at +0.033 ns after
# +0.643 ns on the route stage's extraction. Half a nanosecond is about
# what the route stage leaves.
set setup_margin 0.5
set diode_master sky130_fd_sc_hd__diode_2

set_thread_count $threads
set route_options [list -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers end] -output_drc $report_dir/drc.rpt]
run_hook detailed_route

proc logic_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isFiller]} { incr count }
    }
    return $count
}

set cells_before [logic_cells]
remove_fillers
run_hook routed_repair

# antenna faults of rerouted nets, mended with diodes
for {set round 0} {$round < 3} {incr round} {
    if {[check_antennas] == 0} break
    repair_antennas $diode_master -ratio_margin 30 -diode_only
    detailed_placement
    detailed_route {*}$route_options
}

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

write_stage eco

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
extract_parasitics -ext_model_file $rcx_rules
write_spef $report_dir/$design.spef
read_spef $report_dir/$design.spef
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

set antennas [check_antennas -report_file $report_dir/antenna.rpt]
set violations 0
if {[file exists $report_dir/drc.rpt]} {
    set file [open $report_dir/drc.rpt]
    while {[gets $file line] >= 0} {
        if {[string match "*violation type*" $line]} { incr violations }
    }
    close $file
}
set limit_pins 0
set file [open $report_dir/electrical.rpt]
while {[gets $file line] >= 0} {
    if {[string match "*VIOLATED*" $line]} { incr limit_pins }
}
close $file

set summary [open $report_dir/summary.txt w]
puts $summary [format "%-22s %12s %12s" figure slow fast]
foreach name {setup_wns_ns setup_tns_ns hold_wns_ns hold_tns_ns} slow_value [corner_figures slow] fast_value [corner_figures fast] {
    puts $summary [format "%-22s %12.3f %12.3f" $name $slow_value $fast_value]
}
foreach {name value} [list \
    limit_violators    $limit_pins \
    cells_added        [expr {[logic_cells] - $cells_before}] \
    router_violations  $violations \
    antenna_violations $antennas \
    run_time_s         [expr {[clock seconds] - $started}]] {
    puts $summary [format "%-22s %12d" $name $value]
}
close $summary
