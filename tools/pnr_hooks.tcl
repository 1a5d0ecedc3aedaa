# ---------------------------------------------------------------------------
# pnr_hooks.tcl   laypnr settings at fixed points of the flow
# ---------------------------------------------------------------------------
# flow/fde/setup.tcl sources this file and calls each hook_NAME where the
# stage scripts name it. Only laypnr's own commands belong here.

# normal effort keeps a stage within a few minutes at this size
proc hook_setup {} {
    set_effort normal
}

# Timing, repair and reports foretell the sign-off timer once the
# constraints are read, and estimated wires foretell the extraction with the
# kit's slow rules, which sign-off uses. The port budgets are fixed times,
# not shares of the period, so they stay as written when a clock is missed.
# Sign-off times by the tables on extracted wires, with no crosstalk, so
# the aim is the one for tables alone (share 1, coupling 1, ports 0). The
# default share of 1.15 on late data and its crosstalk term added 3.09 ns
# to sign-off's worst path of run 35, and had the stages read setup 2.8 to
# 4.0 ns below sign-off of the same layout.
proc hook_constraints {} {
    set_signoff_aim -placed
    set_extraction_rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
}

# The tree builder trades skew for timing unless bounded; the plan allows
# 0.6 ns of skew on clk.
proc hook_clock_tree {} {
    global cts_options
    lappend cts_options -max_skew 0.6
}

# The database keeps the sign-off aim of the flow, which puts its factors on
# every delay. The hand-off views end it, so their delays are those of the
# kit's tables and the constraints.
proc hook_views {} {
    set_signoff_aim -off
}

# The router's own antenna cure may hang load gates on a net, placed where
# rows have room, so it is held to metal bridges and the stage adds diodes.
proc hook_detailed_route {} {
    global route_options
    lappend route_options -bridge_antennas
}

# Repair of limits on the extracted routed layout, under the aim of
# hook_constraints. A share of 0.9 on top of the crosstalk term, which this
# stage had before, reads the same as the tables on run 35's repaired
# layout but 0.6 ns low on its routed one, and a share under 1 with the
# crosstalk term off would read data faster than the tables.
# The repair aims at the setup that the route stage left (setup_margin) and,
# with setup met, asks the worst paths for more (-level), so that the
# rounds after the limit repair size up the repeaters that it strings on
# long nets instead of stopping as soon as setup is met.
proc hook_routed_repair {} {
    global rcx_rules limit_margin route_options setup_margin
    repair_routed_timing -skip_antennas -extract_args [list -ext_model_file $rcx_rules] \
        -design_args [list -slew_margin $limit_margin -cap_margin $limit_margin] -route_args $route_options \
        -setup_margin $setup_margin -level
}


# Repair of the functional ECO on its extracted routed layout. The start
# meets every limit and both corners, so only the ECO's new nets and paths
# fail, and the repair sizes and buffers those alone. It asks for no slack
# beyond zero and routes no late net again on faster layers, so that start
# cells and wires stay as they are. The hold pass is left out: on the first
# trial it found no violation but padded seven start endpoints for coupling
# and split four start tie nets of the SRAMs.
proc hook_eco1_repair {} {
    global rcx_rules route_options
    repair_routed_timing -skip_antennas -skip_layers -skip_hold -extract_args [list -ext_model_file $rcx_rules] \
        -route_args $route_options
}
