# ---------------------------------------------------------------------------
# corners.tcl   Slow and fast corners for tree and routing
# ---------------------------------------------------------------------------
# The SRAMs have a typical view only, which serves both corners; the SDC
# derates it.

set fast_libs $::env(FLOW_FAST_LIBS)

proc read_corner_libraries {} {
    global tech_lef cell_lef macro_lefs slow_libs fast_libs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    define_corners slow fast
    foreach lib $slow_libs {
        read_liberty -corner slow $lib
    }
    foreach lib $fast_libs {
        read_liberty -corner fast $lib
    }
}

# figures of one corner for the summaries
proc corner_figures {corner} {
    list \
        [sta::worst_slack -max -corner $corner] \
        [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] \
        [sta::total_negative_slack -min -corner $corner]
}

# ---------------------------------------------------------------------------
# test_mode for the limit repair
# ---------------------------------------------------------------------------
# Sign-off holds the slew limit on test_mode's net as well, which its case
# analysis hides from the repair. For the repair the case analysis gives
# way to disabled arcs from the test inputs of the muxes that test_mode
# selects, so functional timing stays as the constraints have it.
proc test_mode_muxes {} {
    set muxes {}
    set pending [list [get_nets -of_objects [get_ports test_mode]]]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[regexp {__(clk)?buf_} $master]} {
                lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } elseif {[regexp {__mux2_} $master] && [get_property $pin lib_pin_name] eq "S"} {
                lappend muxes $cell
            } else {
                error "test_mode reaches [get_full_name $pin] ($master)"
            }
        }
    }
    return $muxes
}

proc repair_design_with_test_mode {args} {
    set muxes [test_mode_muxes]
    foreach mux $muxes {
        set_disable_timing -from A1 -to X $mux
    }
    unset_case_analysis [get_ports test_mode]
    repair_design {*}$args
    set_case_analysis 0 [get_ports test_mode]
    foreach mux $muxes {
        unset_disable_timing -from A1 -to X $mux
    }
    puts "repair: test_mode's case analysis lifted, [llength $muxes] muxes held on A0"
}
