# ---------------------------------------------------------------------------
# clock.tcl   Clock trees, port budgets and repair at ss
# ---------------------------------------------------------------------------
source flow/fde/setup.tcl

read_libraries
read_stage place
read_constraints

set report_dir $build_dir/clock
file mkdir $report_dir

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------
# clk enters at mid-height of the west edge and is balanced over the flops
# and the sixteen SRAM clock pins together; hclk gets its own small tree.
set cts_options {
    -root_buf sky130_fd_sc_hd__clkbuf_16
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
    -sink_clustering_enable
}
run_hook clock_tree

set_placement_padding -masters $tie_master -left 1 -right 1
clock_tree_synthesis {*}$cts_options
set_propagated_clock [all_clocks]
detailed_placement

# Port budgets count from the mean arrival at the registers, which exists
# only now, so the constraints are read again on the built tree.
set ::clock_tree_built 1
read_sdc $sdc_file

# ---------------------------------------------------------------------------
# Repair at the slow corner
# ---------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold
detailed_placement

write_stage clock

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew > $report_dir/skew.rpt
report_clock_latency > $report_dir/latency.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/hold_paths.rpt

set summary [open $report_dir/summary.txt w]
puts $summary [format "%-22s %12s" figure value]
puts $summary [format "%-22s %12.3f" setup_wns_ns [sta::worst_slack -max]]
puts $summary [format "%-22s %12.3f" setup_tns_ns [sta::total_negative_slack -max]]
puts $summary [format "%-22s %12.3f" hold_wns_ns  [sta::worst_slack -min]]
close $summary
