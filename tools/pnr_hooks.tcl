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
proc hook_constraints {} {
    set_signoff_aim -ports 0
    set_extraction_rules_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
}

# The tree builder trades skew for timing unless bounded; the plan allows
# 0.6 ns of skew on clk.
proc hook_clock_tree {} {
    global cts_options
    lappend cts_options -max_skew 0.6
}

# The database keeps the sign-off aim of the flow, which puts its factors on
# every delay (1.15 on late data here). The hand-off views end it, so their
# delays are those of the kit's tables and the constraints.
proc hook_views {} {
    set_signoff_aim -off
}

# The router's own antenna cure may hang load gates on a net, placed where
# rows have room, so it is held to metal bridges and the stage adds diodes.
proc hook_detailed_route {} {
    global route_options
    lappend route_options -bridge_antennas
}

# Repair of limits on the extracted routed layout. Under the aim's share of
# 1.15 on data paths the repair's timer read setup at ss 3.6 ns below
# sign-off on run 24's layout and took back every round; at 0.9 it read
# +0.71 ns against sign-off's +1.40 ns and kept them (run 28).
proc hook_routed_repair {} {
    global rcx_rules limit_margin route_options
    set_signoff_aim -share 0.9 -ports 0
    repair_routed_timing -skip_antennas -extract_args [list -ext_model_file $rcx_rules] \
        -design_args [list -slew_margin $limit_margin -cap_margin $limit_margin] -route_args $route_options
}

