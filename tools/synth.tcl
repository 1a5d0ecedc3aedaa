# ---------------------------------------------------------------------------
# synth.tcl   gatesyn script: fde at the slow corner
# ---------------------------------------------------------------------------
# Run from the repository root by tools/tools.mk. The environment names the
# inputs: SYNTH_RTL, SYNTH_LIBS (cells first, macro views last), SYNTH_LEFS
# (technology first), SYNTH_SDC, SYNTH_OUT, NP_TAPS and SYNTH_THREADS.

set top     fde
set out_dir $env(SYNTH_OUT)
file mkdir $out_dir

set_thread_count $env(SYNTH_THREADS)

# ---------------------------------------------------------------------------
# Libraries and wire load
# ---------------------------------------------------------------------------
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
set tech_lef [lindex $env(SYNTH_LEFS) 0]
read_lef -tech $tech_lef
foreach lef [lrange $env(SYNTH_LEFS) 1 end] {
    read_lef $lef
}
set_dont_use [list {*}$env(SYNTH_DONT_USE)]

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
# The SRAM wrappers check in simulation that no read meets a write of the
# same address; the check has no hardware.
read_rtl -top $top -parameter NP_TAPS=$env(NP_TAPS) -ignore_assertions {*}$env(SYNTH_RTL)

# Registers pair by name with the RTL for the sign-off checks, so none is
# joined or inverted, also where it is constant or equal to another.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units keep their borders, so that every cell name starts with its unit's
# instance; names are flattened with a dot, which the layout takes as is.
set units {u_blockf u_est u_fft u_wapply u_ifft u_fifo u_det u_ahb}
set_keep_hierarchy {fde_blockf fde_est fde_fft fde_wapply fde_ifft fde_fifo fde_det fde_ahb}

link_design $top

# The instantiated clock gates stay as written, also where one is idle.
set clock_gates [get_cells -hierarchical *u_icg]
puts "clock gates kept: [llength $clock_gates]"
set_dont_touch $clock_gates

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# A later build of a patched copy (SYNTH_LIKE) builds its operators as this
# one did, so that its netlist can be proved against this layout's.
if {[info exists env(SYNTH_LIKE)] && $env(SYNTH_LIKE) ne ""} {
    synthesize -effort medium -like $env(SYNTH_LIKE)
} else {
    synthesize -effort medium
}

write_netlist -flat -paths $out_dir/$top.v
report_choices > $out_dir/choices.txt

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
report_design_area
report_wns
report_tns
report_checks -path_count 5 -format end

# cell count and area of each unit, by the instance path of each cell
set counts [dict create]
set areas  [dict create]
foreach unit [concat $units top] {
    dict set counts $unit 0
    dict set areas  $unit 0.0
}
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    regexp {^[^./]+} $name unit
    if {$unit ni $units} { set unit top }
    dict incr counts $unit
    set area [get_property [get_lib_cells -of_objects $cell] area]
    if {$area ne ""} { dict set areas $unit [expr {[dict get $areas $unit] + $area}] }
}
set report [open $out_dir/cells_by_unit.txt w]
puts $report [format "%-10s %8s %12s" unit cells area_um2]
set total 0
set total_area 0.0
foreach unit [concat $units top] {
    puts $report [format "%-10s %8d %12.0f" $unit [dict get $counts $unit] [dict get $areas $unit]]
    incr total [dict get $counts $unit]
    set total_area [expr {$total_area + [dict get $areas $unit]}]
}
puts $report [format "%-10s %8d %12.0f" total $total $total_area]
close $report
