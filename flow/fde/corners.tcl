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
