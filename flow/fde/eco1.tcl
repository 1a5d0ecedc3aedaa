# ---------------------------------------------------------------------------
# eco1.tcl   Functional ECO on the narrowed routed layout
# ---------------------------------------------------------------------------
# Puts the fan-in cones of the changed registers, taken from the patched
# RTL's netlist by eco_cones.py, into the narrowed revision's routed
# database. Every start cell keeps its place and master. New registers are
# scan flip-flops beside a neighbour of the same clock, reset and scan
# enable, on that neighbour's leaf clock net, and join a scan chain of their
# own clock. Gates that no longer drive anything are removed, and only the
# changed nets are routed again.
source flow/fde/setup.tcl
source flow/fde/corners.tcl
source flow/fde/channel_path.tcl

set started [clock seconds]

read_corner_libraries
read_stage narrow
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

set report_dir $build_dir/eco1
file mkdir $report_dir

source $::env(FLOW_ECO_CONES)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# setup and hold of both corners on wires extracted from the layout
proc extracted_figures {spef} {
    global platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    return [list [corner_figures slow] [corner_figures fast]]
}

set start_figures [extracted_figures $report_dir/start.spef]

# places and masters of the start, to count what the ECO moved and resized
set start_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental -allow_congestion

# ---------------------------------------------------------------------------
# Plan
# ---------------------------------------------------------------------------
# A new wire longer than this gets repeaters along its channel path, so that
# no long wire is left to the limit repair. The core's copy of BIT_INVERT
# stands beside the other CTRL copy registers by the AHB port and drives the
# bit pipeline's first stage across the block; the specification gives that
# path a whole clk cycle.
set repeater_span   300.0
set repeater_master sky130_fd_sc_hd__buf_4
set scan_enable_pin SCE
set scan_data_pin   SCD
channel_grid 10.0 12.0

set eco_layout 1
source flow/fde/eco_edit.tcl

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# A new hclk register follows its neighbour in chain 7. A new clk register
# goes into the shortest clk chain, after that chain's nearest flop, so the
# chains stay within one flop of each other.
set chain_file $build_dir/place/scan_chains.txt
set chains {}
set file [open $chain_file]
gets $file header
while {[gets $file line] >= 0} {
    if {![regexp {^(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$} $line -> chain position name domain]} {
        error "eco1: cannot read the chain line '$line'"
    }
    dict lappend chains $chain [list $name $domain]
}
close $file

proc chain_of {name} {
    global chains
    dict for {chain links} $chains {
        for {set k 0} {$k < [llength $links]} {incr k} {
            if {[lindex $links $k 0] eq $name} { return [list $chain $k] }
        }
    }
    error "eco1: $name is in no scan chain"
}

# the pin on the Q net of the flop at a chain position that leads, through
# buffers, to the next flop's scan input or the chain's port. The walk stops
# at a net that has other loads: a repair buffer shared with functional
# loads must keep its input, or those loads would follow the new flop
# (run 68 moved copy_q[2]'s own hold term to copy_q[3] so).
proc chain_link {chain position} {
    global chains block scan_data_pin
    set links [dict get $chains $chain]
    set from [$block findInst [lindex $links $position 0]]
    set q_net [[$from findITerm Q] getNet]
    if {$position + 1 < [llength $links]} {
        set next [$block findInst [lindex $links [expr {$position + 1}] 0]]
        set pin [$next findITerm $scan_data_pin]
    } else {
        set pin [$block findBTerm "scan_out\[$chain\]"]
    }
    for {set step 0} {$step < 16} {incr step} {
        set net [$pin getNet]
        if {$net eq $q_net} { return $pin }
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads > 1} { return $pin }
        set driver [$net getFirstOutput]
        set inputs [lmap iterm [[$driver getInst] getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }]
        if {[llength $inputs] != 1} { error "eco1: chain $chain at $position passes a [[[$driver getInst] getMaster] getName]" }
        set pin [lindex $inputs 0]
    }
    error "eco1: chain $chain at $position does not reach the next flop"
}

foreach entry $eco_registers {
    lassign $entry name
    set inst [dict get $registers $name]
    if {[lsearch -exact $new_cells $inst] < 0} continue
    set anchor [dict get $anchors $name]
    lassign [chain_of [$anchor getName]] chain position
    set domain [lindex [dict get $chains $chain] $position 1]
    if {$domain eq "clk"} {
        set shortest {}
        dict for {candidate links} $chains {
            if {[lindex $links 0 1] ne "clk"} continue
            if {$shortest eq "" || [llength $links] < [llength [dict get $chains $shortest]]} {
                set shortest $candidate
            }
        }
        set chain $shortest
        lassign [um_location $anchor] ax ay
        set best {}
        set links [dict get $chains $chain]
        for {set k 0} {$k < [llength $links]} {incr k} {
            lassign [um_location [$block findInst [lindex $links $k 0]]] x y
            set distance [expr {abs($x - $ax) + abs($y - $ay)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $k] }
        }
        set position [lindex $best 1]
    }

    set link [chain_link $chain $position]
    set q_net [$link getNet]
    if {[string match *BTerm* [$link getTypeName]]} {
        lappend touched_nets $q_net
        $link disconnect
        $link connect [[$inst findITerm Q] getNet]
    } else {
        connect [$link getInst] [[$link getMTerm] getName] [[$inst findITerm Q] getNet]
    }
    connect $inst $scan_data_pin [tap $q_net $inst]
    dict set chains $chain [linsert [dict get $chains $chain] [expr {$position + 1}] [list [$inst getName] $domain]]
    puts "eco1: [$inst getName] joins chain $chain at position [expr {$position + 1}]"
}

set file [open $report_dir/scan_chains.txt w]
puts $file $header
dict for {chain links} $chains {
    for {set k 0} {$k < [llength $links]} {incr k} {
        puts $file [format "%-5s %10d  %-70s %s" $chain $k [lindex $links $k 0] [lindex $links $k 1]]
    }
}
close $file

# ---------------------------------------------------------------------------
# Repeaters on long new wires
# ---------------------------------------------------------------------------
# Each load of a new net that lies farther than the span from the driver's
# place gets a string of repeaters along the channel path to it.
set repeater_count 0
foreach net [lsort -unique $touched_nets] {
    if {[catch {$net getName}] || ![string match eco1_net_* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set from [um_location [$driver getInst]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set to [um_location [$iterm getInst]]
        set distance [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        if {$distance <= $repeater_span} continue

        set path [channel_path $from $to]
        set steps [expr {int(ceil(([llength $path] - 1) * $channel(grid) / $repeater_span))}]
        set load_net $net
        for {set k 1} {$k < $steps} {incr k} {
            set point [lindex $path [expr {int(round($k * ([llength $path] - 1) / double($steps)))}]]
            set repeater [odb::dbInst_create $block [$db findMaster $repeater_master] "eco1_repeater_[incr repeater_count]"]
            lappend new_cells $repeater
            $repeater setLocation [expr {int([lindex $point 0] * $dbu)}] [expr {int([lindex $point 1] * $dbu)}]
            $repeater setPlacementStatus PLACED
            connect $repeater A $load_net
            set load_net [new_net]
            [$repeater findITerm X] connect $load_net
        }
        connect [$iterm getInst] [[$iterm getMTerm] getName] $load_net
        puts [format "eco1: %s to %s, %.0f um of path, %d repeaters" [$net getName] \
            [[$iterm getInst] getName] [expr {([llength $path] - 1) * $channel(grid)}] [expr {$steps - 1}]]
    }
}

# ---------------------------------------------------------------------------
# Placement of the new cells
# ---------------------------------------------------------------------------
# Start cells are locked, so the legalizer moves only new cells into free
# sites beside their targets.
proc lock_start {} {
    global block start_cells
    set locked {}
    foreach inst [$block getInsts] {
        set status [$inst getPlacementStatus]
        if {$status ni {PLACED FIRM} || ![dict exists $start_cells [$inst getName]]} continue
        lappend locked $inst $status
        $inst setPlacementStatus LOCKED
    }
    return $locked
}

proc unlock {locked} {
    foreach {inst status} $locked {
        $inst setPlacementStatus $status
    }
}

proc legalize {movable} {
    global padded_masters
    set locked [lock_start]
    set_placement_padding -masters $padded_masters -left 1 -right 1
    detailed_placement
    unlock $locked
}

legalize $new_cells

# ---------------------------------------------------------------------------
# Wires
# ---------------------------------------------------------------------------
set touched_nets [lsort -unique [lmap net $touched_nets {
    expr {[catch {$net getName}] ? [continue] : $net}
}]]
foreach net $touched_nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set touched_nets [lmap net $touched_nets { expr {[catch {$net getName}] ? [continue] : $net} }]
puts "eco1: [llength $touched_nets] nets to route"

# Rounds against the small overflow of the new routes would take up the
# nets around it as well, which sign-off counts as rerouted (about 40 of
# them). The detailed router clears that overflow by itself.
file delete -force $report_dir/congestion.rpt
global_route -end_incremental -allow_congestion -congestion_iterations 0 -congestion_report_file $report_dir/congestion.rpt -verbose

# Bridges first, since every diode counts against the ECO's added cells;
# diodes then take what the bridges leave.
set diode_master sky130_fd_sc_hd__diode_2
proc add_diodes {} {
    global block diode_master start_cells
    repair_antennas $diode_master -ratio_margin 30 -jumper_only
    repair_antennas $diode_master -ratio_margin 30 -diode_only
    set diodes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $diode_master && ![dict exists $start_cells [$inst getName]]} {
            lappend diodes $inst
        }
    }
    legalize $diodes
}

add_diodes

set route_options [list -bottom_routing_layer [lindex $signal_layers 0] \
    -top_routing_layer [lindex $signal_layers end] -output_drc $report_dir/drc.rpt]
run_hook detailed_route
detailed_route {*}$route_options

# The new drivers are the synthesized netlist's sizes, chosen without the
# wires of the layout; the repair on the extracted routes sizes them for
# their loads and buffers what the repeater plan left short.
set rcx_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set locked [lock_start]

# Sign-off holds the slew limit on test_mode's net as well, which its case
# analysis hides from the repair. The router takes that long net up again
# beside the new wires, so for the repair the case analysis gives way to
# disabled arcs from the test inputs of the muxes that test_mode selects.
proc test_mode_muxes {} {
    set muxes {}
    set pending [list [get_nets -of_objects [get_ports test_mode]]]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[regexp {__(clk)?buf_} $master]} {
                lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } elseif {[regexp {__mux2_} $master] && [get_property $pin lib_pin_name] eq "S"} {
                lappend muxes $cell
            } else {
                error "eco1: test_mode reaches [get_full_name $pin] ($master)"
            }
        }
    }
    return $muxes
}
set test_muxes [test_mode_muxes]
foreach mux $test_muxes {
    set_disable_timing -from A1 -to X $mux
}
unset_case_analysis [get_ports test_mode]
run_hook eco1_repair
set_case_analysis 0 [get_ports test_mode]
foreach mux $test_muxes {
    unset_disable_timing -from A1 -to X $mux
}
puts "eco1: test_mode's case analysis lifted for the repair, [llength $test_muxes] muxes held on A0"
unlock $locked

for {set round 0} {$round < 3} {incr round} {
    if {[check_antennas] == 0} break
    add_diodes
    detailed_route {*}$route_options
}

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

write_stage eco1

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
set figures [extracted_figures $report_dir/$design.spef]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

set new_pins {}
foreach inst $new_cells {
    if {[catch {$inst getName}]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend new_pins [$inst getName]/[[$iterm getMTerm] getName] }
    }
}
report_checks -path_delay min_max -through [get_pins $new_pins] -group_path_count 20 -digits 3 \
    > $report_dir/new_paths.rpt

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

# cells of the start moved or resized, and cells added
set moved 0
set resized 0
set added 0
set changed_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    if {![dict exists $start_cells [$inst getName]]} {
        incr added
        continue
    }
    lassign [dict get $start_cells [$inst getName]] x y orient master_name
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        incr moved
        lappend changed_cells "moved [$inst getName]"
    }
    if {[$master getName] ne $master_name} {
        incr resized
        lappend changed_cells "resized [$inst getName] $master_name [$master getName]"
    }
}

set file [open $report_dir/changed_cells.txt w]
puts $file [join [concat [lmap name $removed { list removed $name }] $changed_cells] \n]
close $file

set summary [open $report_dir/summary.txt w]
puts $summary [format "%-22s %12s %12s %12s %12s" figure "start slow" "start fast" slow fast]
lassign $start_figures start_slow start_fast
lassign $figures slow fast
foreach name {setup_wns_ns setup_tns_ns hold_wns_ns hold_tns_ns} \
        start_slow_value $start_slow start_fast_value $start_fast slow_value $slow fast_value $fast {
    puts $summary [format "%-22s %12.3f %12.3f %12.3f %12.3f" $name $start_slow_value $start_fast_value $slow_value $fast_value]
}
foreach {name value} [list \
    cells_added        $added \
    cells_removed      [llength $removed] \
    cells_moved        $moved \
    cells_resized      $resized \
    repeaters          $repeater_count \
    nets_rerouted      [llength $touched_nets] \
    limit_violators    $limit_pins \
    router_violations  $violations \
    antenna_violations $antennas \
    run_time_s         [expr {[clock seconds] - $started}]] {
    puts $summary [format "%-22s %12d" $name $value]
}
close $summary
