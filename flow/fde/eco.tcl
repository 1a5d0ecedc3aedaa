# ---------------------------------------------------------------------------
# eco.tcl   Limit and hold repair on the routed layout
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

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Parasitics and limits
# ---------------------------------------------------------------------------
# Extraction annotates no corner of a session with two, so each corner's
# SPEF is written and read back into that corner. The slow corner takes the
# kit's maximum rules and the fast one its minimum rules, as sign-off does.
set rcx_dir   $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rcx_rules [dict create \
    slow $rcx_dir/rules.openrcx.sky130A.max.calibre \
    fast $rcx_dir/rules.openrcx.sky130A.min.calibre]
define_process_corner -ext_model_index 0 extraction

proc extract_corners {stem} {
    global rcx_rules
    dict for {corner rules} $rcx_rules {
        extract_parasitics -ext_model_file $rules
        write_spef $stem.$corner.spef
        read_spef -corner $corner $stem.$corner.spef
    }
}

# pins over their slew, load and fanout limits at one corner, and the nets
# that hold them; slew in ns
proc electrical_figures {corner file} {
    global clock_cells
    report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner > $file
    set pins [dict create slew {} capacitance {} fanout {}]
    set check ""
    set worst 0.0
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> check]} continue
        if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)} $line -> pin limit value]} continue
        if {$check eq ""} {
            error "eco: violator $pin in $file under no known check"
        }
        dict set pins $check $pin 1
        if {$check eq "slew"} { set worst [expr {max($worst, $value)}] }
    }
    close $handle

    set clock_slew 0
    set data 0
    set nets [dict create]
    foreach check {slew capacitance fanout} {
        foreach pin [dict keys [dict get $pins $check]] {
            if {[dict exists $clock_cells [file dirname $pin]]} {
                if {$check eq "slew"} { incr clock_slew }
                continue
            }
            incr data
            set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
            if {$net ne ""} { dict set nets [get_full_name $net] $net }
        }
    }
    dict create slew [dict size [dict get $pins slew]] capacitance [dict size [dict get $pins capacitance]] \
        fanout [dict size [dict get $pins fanout]] clock_slew $clock_slew data $data worst_slew $worst nets $nets
}

# worst share of its limits on one net at the slow corner, slew taken
# against the limit less the repair margin
proc limit_share {net} {
    global slew_margin
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -net $net -corner slow -digits 4}
    set share 0.0
    set check ""
    foreach line [split $text \n] {
        if {[regexp {^max (slew|capacitance)} $line -> check]} continue
        if {![regexp {^\S+\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+} $line -> limit value] || $limit <= 0} continue
        set allowed [expr {$check eq "slew" ? $limit * (1.0 - $slew_margin / 100.0) : $limit}]
        set share [expr {max($share, $value / $allowed)}]
    }
    return $share
}

# ---------------------------------------------------------------------------
# Clock network
# ---------------------------------------------------------------------------
# The clk tree, its clock gates and the hclk tree stay as built, with their
# nets, so that repair neither resizes nor buffers them. The network is
# traced from the clock ports through buffers, inverters and clock gates,
# which also finds buffers that an earlier repair put on the trunk.
set clock_cells [dict create]
set clock_nets  [dict create]
set front {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [$block findBTerm [get_full_name $source]]
        if {$port ne "NULL"} { lappend front [$port getNet] }
    }
}
while {[llength $front]} {
    set next {}
    foreach net $front {
        if {[dict exists $clock_nets [$net getName]]} continue
        dict set clock_nets [$net getName] $net
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {![$pin isInputSignal] || ![regexp {__(buf|clkbuf|inv|clkinv|sdlclkp|dlclkp)_} [[$inst getMaster] getName]]} continue
            dict set clock_cells [$inst getName] $inst
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
            }
        }
    }
    set front $next
}
dict for {name inst} $clock_cells { $inst setDoNotTouch 1 }
dict for {name net} $clock_nets { $net setDoNotTouch 1 }

set loose 0
foreach pin [all_registers -clock_pins] {
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL" || ![$net isDoNotTouch]} { incr loose }
}
if {$loose} {
    error "eco: $loose register clock pins lie on nets outside the held clock network"
}
puts "eco: [dict size $clock_cells] clock cells and [dict size $clock_nets] clock nets held"

# ---------------------------------------------------------------------------
# Edit tracking
# ---------------------------------------------------------------------------
# Each edit is legalized with every cell that it left alone locked in place,
# and only the wires of nets whose pins changed or moved are given up.
proc net_pins {net} {
    set pins {}
    foreach pin [$net getITerms] {
        lappend pins [[$pin getInst] getName]/[[$pin getMTerm] getName]
    }
    foreach port [$net getBTerms] {
        lappend pins [$port getName]
    }
    lsort $pins
}

proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

proc record_layout {} {
    global block layout_cells layout_nets
    set layout_cells [dict create]
    set layout_nets  [dict create]
    foreach inst [$block getInsts] {
        dict set layout_cells [$inst getName] [cell_state $inst]
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set layout_nets [$net getName] [net_pins $net]
    }
}

proc legalize_changes {} {
    global block layout_cells padded_masters unpadded
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $layout_cells $name] || [dict get $layout_cells $name] ne [cell_state $inst]} continue
        if {[dict exists $unpadded $name]} continue
        lappend held $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    set_placement_padding -masters $padded_masters -left 1 -right 1
    detailed_placement
    foreach {inst status} $held {
        $inst setPlacementStatus $status
    }
    set unpadded [dict create]
}

# returns the counts of new cells, changed cells and released nets
proc release_changed_wires {} {
    global block layout_cells layout_nets
    set changed [dict create]
    set added 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $layout_cells $name]} {
            incr added
            dict set changed $name 1
        } elseif {[dict get $layout_cells $name] ne [cell_state $inst]} {
            dict set changed $name 1
        }
    }
    set released 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set name [$net getName]
        set touched [expr {![dict exists $layout_nets $name] || [dict get $layout_nets $name] ne [net_pins $net]}]
        foreach pin [$net getITerms] {
            if {$touched} break
            set touched [dict exists $changed [[$pin getInst] getName]]
        }
        if {$touched} {
            odb::dbWire_destroy [$net getWire]
            incr released
        }
    }
    list $added [expr {[dict size $changed] - $added}] $released
}

# ---------------------------------------------------------------------------
# Routing of edits
# ---------------------------------------------------------------------------
# Rerouted nets meet at the lower corners of the two middle-row SRAMs beside
# the clock tap, where the route stage left no free track, and the router
# stalls there on a few markers with the old wires in place. Global routing
# is therefore kept off every macro corner, wires may leave the tracks, and
# each pass is bounded. Before the next pass the nets on the markers, clock
# nets aside, are given up and routed anew.
set corner_reach 10.0
set route_passes 8
set route_time   240

set layers [lmap layer [[ord::get_db_tech] getLayers] {expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]}}]
set layers [lrange $layers [lsearch $layers [lindex $signal_layers 0]] [lsearch $layers [lindex $signal_layers end]]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach x [list [$box xMin] [$box xMax]] {
        foreach y [list [$box yMin] [$box yMax]] {
            set region [list [expr {$x / double($dbu) - $corner_reach}] [expr {$y / double($dbu) - $corner_reach}] \
                             [expr {$x / double($dbu) + $corner_reach}] [expr {$y / double($dbu) + $corner_reach}]]
            foreach layer $layers {
                set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
            }
        }
    }
}

# the count of the router's markers in a report and the nets they name
proc read_markers {file} {
    set count 0
    set names [dict create]
    if {![file exists $file]} { return [list 0 {}] }
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[string match "violation type:*" $line]} { incr count }
        if {![regexp {srcs:(.*)} $line -> sources]} continue
        foreach source $sources {
            if {[regexp {^net:(.+)$} $source -> name]} { dict set names [string map {\\ {}} $name] 1 }
        }
    }
    close $handle
    list $count [dict keys $names]
}

# returns the markers left after the last pass
proc route_changes {} {
    global block report_dir signal_layers threads route_passes route_time nets_rerouted
    global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
    set_thread_count $threads
    for {set pass 1} {$pass <= $route_passes} {incr pass} {
        file delete -force $report_dir/drc.rpt
        detailed_route -bottom_routing_layer [lindex $signal_layers 0] \
            -top_routing_layer [lindex $signal_layers end] \
            -spread_off_track -droute_time_limit $route_time -output_drc $report_dir/drc.rpt
        lassign [read_markers $report_dir/drc.rpt] markers nets
        if {!$markers || $pass == $route_passes} break
        set released 0
        foreach name $nets {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isDoNotTouch] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr released
        }
        incr nets_rerouted $released
        puts "eco: route pass $pass left $markers markers on [llength $nets] nets, $released of them given up"
    }
    return $markers
}

# ---------------------------------------------------------------------------
# Repair rounds
# ---------------------------------------------------------------------------
# Sign-off's extraction, which adds the resistance of the vias, read the
# slew of long nets up to 18% above this one on the routed layout of run 11,
# so repair keeps a fifth of the limit in hand. Hold is repaired only where
# the extracted layout misses it.
set slew_margin 20
set hold_margin 0.0
set eco_rounds  2

# Long nets that cross the channel mouth beside the clock tap were routed
# up to ten times their span, and so are new buffer nets that cross it, so
# a driver that meets the limits once it is larger is only resized.
# repair_design buffers the rest in every round but the last, which only
# resizes, so that no new net is left unchecked on its routes.
#
# This timer reads setup at ss several nanoseconds below sign-off (-3.0
# against +0.65 ns on the layout of run 11). Setup is therefore held to the
# routed layout's own worst slack, which repairs only the paths that the
# edits slowed, and by sizing alone.
set diode_master   sky130_fd_sc_hd__diode_2
set antenna_rounds 2

set repair_rounds 0
set cells_added   0
set cells_changed 0
set cells_sized   0
set nets_rerouted 0
set violations    0
set antennas      0
set hold_repaired 0

remove_fillers

# A layout placed before a master was padded still has such cells against
# their neighbours, which fails the placement check. They are legalized
# with the first round's edits.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set unpadded [dict create]
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    foreach left [lrange $cells 0 end-1] right [lrange $cells 1 end] {
        if {[lindex $right 0] - [lindex $left 1] >= $site_width} continue
        foreach cell [list $left $right] {
            set inst [lindex $cell 2]
            if {[[$inst getMaster] getName] in $padded_masters} { dict set unpadded [$inst getName] 1 }
        }
    }
}
puts "eco: [dict size $unpadded] padded cells stand against a neighbour"

for {set round 1} {$round <= $eco_rounds} {incr round} {
    extract_corners $report_dir/round$round
    set figures [dict create]
    set failing [dict create]
    set over 0
    foreach corner {slow fast} {
        dict set figures $corner timing [corner_figures $corner]
        dict set figures $corner electrical [electrical_figures $corner $report_dir/round${round}_electrical_$corner.rpt]
        set failing [dict merge $failing [dict get $figures $corner electrical nets]]
        incr over [dict get $figures $corner electrical data]
    }
    if {$round == 1} {
        set before $figures
        set setup_floor [lindex [dict get $figures slow timing] 0]
    }
    set hold_wns [expr {min([lindex [dict get $figures slow timing] 2], [lindex [dict get $figures fast timing] 2])}]
    puts [format "eco: round %d starts with %d data pins over a limit, hold %.3f ns" $round $over $hold_wns]
    if {!$over && $hold_wns >= 0.0 && ![dict size $unpadded]} break

    record_layout
    global_route -start_incremental

    # drivers resized
    dict for {name net} $failing {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set inst [get_cells -of_objects $driver]
        if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} continue
        set master [get_property $inst ref_name]
        if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} continue
        set sizes {}
        foreach cell [get_lib_cells -quiet */${family}_*] {
            if {[regexp "^${family}_(\[0-9\]+)\$" [get_name $cell] -> larger] && $larger > $size} {
                lappend sizes [list $larger [get_name $cell]]
            }
        }
        set met 0
        foreach choice [lsort -integer -unique -index 0 $sizes] {
            replace_cell $inst [lindex $choice 1]
            if {[limit_share $net] <= 1.0} {
                set met 1
                break
            }
        }
        if {$met} { incr cells_sized } else { replace_cell $inst $master }
    }

    if {$round < $eco_rounds} {
        repair_design -slew_margin $slew_margin
    }
    repair_timing -setup -sequence size -setup_margin $setup_floor
    set hold_wns [expr {min([sta::worst_slack -min -corner slow], [sta::worst_slack -min -corner fast])}]
    if {$hold_wns < 0.0} {
        puts [format "eco: hold misses by %.3f ns, repairing" $hold_wns]
        repair_timing -hold -hold_margin $hold_margin
        if {$round < $eco_rounds} {
            repair_design -slew_margin $slew_margin
        }
        set hold_repaired 1
    }

    legalize_changes
    lassign [release_changed_wires] added changed released
    incr cells_added $added
    incr cells_changed $changed
    incr nets_rerouted $released
    puts "eco: round $round added $added cells, changed or moved $changed, gave up $released nets"
    set violations [route_changes]

    # The router mends the antennas of the nets it routes. What it leaves is
    # repaired without a ratio margin, since with one the repair takes in
    # some hundreds of routed nets that meet the rule.
    set antennas [check_antennas -report_file $report_dir/antenna.rpt]
    for {set pass 1} {$violations == 0 && $antennas > 0 && $pass <= $antenna_rounds} {incr pass} {
        puts "eco: $antennas antenna violations"
        record_layout
        global_route -start_incremental
        repair_antennas $diode_master
        legalize_changes
        lassign [release_changed_wires] added changed released
        incr cells_added $added
        incr cells_changed $changed
        incr nets_rerouted $released
        set violations [route_changes]
        set antennas [check_antennas -report_file $report_dir/antenna.rpt]
    }
    if {$violations > 0 || $antennas > 0} {
        error "eco: $violations router markers and $antennas antenna violations left, see $report_dir"
    }
    incr repair_rounds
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
extract_corners $report_dir/$design
set after [dict create]
foreach corner {slow fast} {
    dict set after $corner timing [corner_figures $corner]
    dict set after $corner electrical [electrical_figures $corner $report_dir/electrical_$corner.rpt]
    report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded -digits 3 \
        > $report_dir/setup_paths_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 -digits 3 > $report_dir/hold_paths_$corner.rpt
}
report_wire_length -summary > $report_dir/wire_length.rpt

set summary [open $report_dir/summary.txt w]
puts $summary [format "%-22s %12s %12s %12s %12s" figure route_slow route_fast eco_slow eco_fast]
foreach name {setup_wns_ns setup_tns_ns hold_wns_ns hold_tns_ns} index {0 1 2 3} {
    set values {}
    foreach stage [list $before $after] {
        foreach corner {slow fast} {
            lappend values [lindex [dict get $stage $corner timing] $index]
        }
    }
    puts $summary [format "%-22s %12.3f %12.3f %12.3f %12.3f" $name {*}$values]
}
foreach {name key format} {
    slew_violators        slew        %12d
    clock_slew_violators  clock_slew  %12d
    worst_slew_ns         worst_slew  %12.3f
    load_violators        capacitance %12d
    fanout_violators      fanout      %12d
} {
    set values {}
    foreach stage [list $before $after] {
        foreach corner {slow fast} {
            lappend values [dict get $stage $corner electrical $key]
        }
    }
    puts $summary [format "%-22s $format $format $format $format" $name {*}$values]
}
foreach {name value} [list \
    repair_rounds      $repair_rounds \
    hold_repaired      $hold_repaired \
    cells_added        $cells_added \
    cells_sized        $cells_sized \
    cells_changed      $cells_changed \
    nets_rerouted      $nets_rerouted \
    router_violations  $violations \
    antenna_violations $antennas \
    run_time_s         [expr {[clock seconds] - $started}]] {
    puts $summary [format "%-22s %12d" $name $value]
}
close $summary
