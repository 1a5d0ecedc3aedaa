# ---------------------------------------------------------------------------
# views.tcl   Hand-off views of the routed block at one corner
# ---------------------------------------------------------------------------
# Each corner is written in a session of its own. With several corners
# loaded, the fast model takes the slow corner's delays.
source flow/fde/setup.tcl

set corner  $::env(FLOW_VIEWS_CORNER)
set mode    [expr {[info exists ::env(FLOW_VIEWS_MODE)]  ? $::env(FLOW_VIEWS_MODE)  : "func"}]
set stage   [expr {[info exists ::env(FLOW_VIEWS_STAGE)] ? $::env(FLOW_VIEWS_STAGE) : "route"}]
set out_dir [expr {[info exists ::env(FLOW_VIEWS_DIR)]   ? $::env(FLOW_VIEWS_DIR)   : "$build_dir/handoff"}]
set spef    $out_dir/${design}_$corner.spef
file mkdir $out_dir

# ---------------------------------------------------------------------------
# Libraries and layout
# ---------------------------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
foreach lib $::env(FLOW_VIEWS_LIBS) {
    read_liberty $lib
}
read_stage $stage

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# The scan mode's session reads the SPEF that the functional one wrote.
if {$mode eq "func"} {
    extract_parasitics -ext_model_file $::env(FLOW_VIEWS_RCX)
    write_spef $spef
}
read_spef $spef

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The mode's file is read as sign-off reads it, with scan_en held by case
# analysis. The driving cell stays on the clock ports, because the models
# written without it came out the same on run 11's layout (identical at ss,
# within 1 ps at ff).
run_hook views
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------
if {$mode eq "func"} {
    write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
}

# ---------------------------------------------------------------------------
# Views without a corner
# ---------------------------------------------------------------------------
# The slow corner writes them, because the port budgets of the SDC count
# from the mean clock arrival at ss.
if {$corner eq "ss"} {
    write_sdc $out_dir/${design}_$mode.sdc
}

# Every layer that the block uses is blocked over the whole die, met5
# included, so the top reaches the block only at its pins. Fill and tap
# cells have no Liberty view and stay in the power netlist only.
set physical_masters {
    sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4
    sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__tapvpwrvgnd_1
}

if {$corner eq "ss" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
    write_verilog -include_pwr_gnd $out_dir/${design}_pg.v
    write_verilog -remove_cells $physical_masters $out_dir/$design.v
}
