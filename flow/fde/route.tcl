# ---------------------------------------------------------------------------
# route.tcl   Global and detailed routing, antennas and fill
# ---------------------------------------------------------------------------
source flow/fde/setup.tcl
source flow/fde/corners.tcl

read_corner_libraries
read_stage clock
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set report_dir $build_dir/route
file mkdir $report_dir

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# The global router runs on the full track capacity. Cuts of 0.45 and 0.35
# on met1 and met2 with 0.1 above, as on smaller blocks, overflowed by 9,311
# tracks in the north channel and the channels round the tap, and 0.1 on
# met1 alone still left 8 on gcells at the SRAM corners.
set_global_routing_layer_adjustment met1 0.0
set_global_routing_layer_adjustment met2 0.0
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0
set_placement_padding -masters $padded_masters -left 1 -right 1

proc route_overflow {report} {
    set overflow 0
    if {[file exists $report]} {
        set file [open $report]
        while {[gets $file line] >= 0} {
            if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} {
                incr overflow [expr {max(0, $usage - $capacity)}]
            }
        }
        close $file
    }
    return $overflow
}

file delete -force $report_dir/congestion.rpt
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------
# The timing aim already holds back what switching neighbours take from
# hold, so no margin is added on top (RSZ-9967).
set hold_margin 0.0

# Detailed routing lengthens some long nets past their estimate, so repair
# keeps a fifth of the slew and load limits in hand.
set limit_margin 20

estimate_parasitics -global_routing
repair_design_with_test_mode -slew_margin $limit_margin -cap_margin $limit_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement

file delete -force $report_dir/congestion.rpt
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt
set overflow [route_overflow $report_dir/congestion.rpt]
if {$overflow > 0} {
    error "route: global route overflows by $overflow tracks"
}

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------
# Antennas are mended with diodes alone. Load gates hung on a net in their
# place stood up to 630 um from it in run 19, and such nets broke the slew
# limit by up to 1.3 ns at ss.
set diode_master sky130_fd_sc_hd__diode_2
repair_antennas $diode_master -ratio_margin 30 -diode_only
detailed_placement

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
set_thread_count $threads
set route_options [list -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers end] -output_drc $report_dir/drc.rpt]
run_hook detailed_route
detailed_route {*}$route_options

# what the router left of the antenna faults, mended again with diodes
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

write_stage route

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
# Timing keeps the global-route estimates until an extraction is read back,
# so the reports read the routes extracted with the kit's slow rules, which
# sign-off uses, as the ECO stage does.
set rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
extract_parasitics -ext_model_file $rcx_rules
write_spef $report_dir/$design.spef
read_spef $report_dir/$design.spef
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

# the drawn wires, summed over the layers of the report's second table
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

set summary [open $report_dir/summary.txt w]
puts $summary [format "%-22s %12s %12s" figure slow fast]
foreach name {setup_wns_ns setup_tns_ns hold_wns_ns hold_tns_ns} slow_value [corner_figures slow] fast_value [corner_figures fast] {
    puts $summary [format "%-22s %12.3f %12.3f" $name $slow_value $fast_value]
}
puts $summary [format "%-22s %12d" route_overflow $overflow]
puts $summary [format "%-22s %12.0f" wire_length_um $wire]
puts $summary [format "%-22s %12d" router_violations $violations]
puts $summary [format "%-22s %12d" antenna_violations $antennas]
close $summary
