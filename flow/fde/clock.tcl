# ---------------------------------------------------------------------------
# clock.tcl   Clock trunk, trees and repair at both corners
# ---------------------------------------------------------------------------
source flow/fde/setup.tcl
source flow/fde/corners.tcl

read_corner_libraries
read_stage place
read_constraints

set report_dir $build_dir/clock
file mkdir $report_dir

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Macro field
# ---------------------------------------------------------------------------
set clock_port  [$block findBTerm clk]
set port_box    [$clock_port getBBox]
set port_x      [expr {[$port_box xMin] / double($dbu)}]
set port_y      [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set core        [$block getCoreArea]
set core_x0     [expr {[$core xMin] / double($dbu)}]
set core_x1     [expr {[$core xMax] / double($dbu)}]
set core_y0     [expr {[$core yMin] / double($dbu)}]
set core_y1     [expr {[$core yMax] / double($dbu)}]

set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                              [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set field_x0 [tcl::mathfunc::min {*}[lmap box $macro_boxes {lindex $box 0}]]
set field_x1 [tcl::mathfunc::max {*}[lmap box $macro_boxes {lindex $box 2}]]
set field_centre_x [expr {($field_x0 + $field_x1) / 2.0}]

# The clock port faces the middle row, so the trunk runs down the west
# channel and along the lower belt, since no buffer can stand on a macro. The
# tap sits where the belt meets the gap of the middle row nearest the centre
# of the field. Placed inside the gap, the tap left 100 clock nets only its
# two ends to leave by, and global routing overflowed there; the junction
# opens four ways.
set middle_row [lsort -real -index 0 [lmap box $macro_boxes {
    expr {[lindex $box 1] < $port_y && [lindex $box 3] > $port_y ? $box : [continue]}
}]]
set south_row [lmap box $macro_boxes {expr {[lindex $box 3] < $port_y ? $box : [continue]}}]

set tap_x {}
foreach west [lrange $middle_row 0 end-1] east [lrange $middle_row 1 end] {
    set gap_x [expr {([lindex $west 2] + [lindex $east 0]) / 2.0}]
    if {$tap_x eq "" || abs($gap_x - $field_centre_x) < abs($tap_x - $field_centre_x)} {
        set tap_x $gap_x
    }
}
set belt_y [expr {([tcl::mathfunc::max {*}[lmap box $south_row {lindex $box 3}]] + [lindex $middle_row 0 1]) / 2.0}]
set tap_y  $belt_y
set west_x [expr {($core_x0 + $field_x0) / 2.0}]

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------
# Buffers stand evenly along the path, the first at the port, at most
# trunk_span apart. The last one drives the tap cells straight, since a
# buffer at the tap cost 0.44 ns for a fanout of five behind the slow edge
# of the long wire. The plain 16x buffer is used on the long nets of the
# tree because it is 50 ps faster than the clock buffer at ss.
set trunk_master sky130_fd_sc_hd__buf_16
set trunk_span   900.0
set trunk_path   [list $west_x $port_y  $west_x $belt_y  $tap_x $tap_y]

proc path_point {path distance} {
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $length} {
            set share [expr {$length > 0 ? $distance / $length : 0}]
            return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
        }
        set distance [expr {$distance - $length}]
    }
    return [lrange $path end-1 end]
}

set trunk_length 0.0
foreach {x0 y0} [lrange $trunk_path 0 end-2] {x1 y1} [lrange $trunk_path 2 end] {
    set trunk_length [expr {$trunk_length + abs($x1 - $x0) + abs($y1 - $y0)}]
}
set trunk_stages [expr {int(ceil($trunk_length / $trunk_span))}]

set net   [[$clock_port getNet] getName]
set trunk {}
for {set stage 0} {$stage < $trunk_stages} {incr stage} {
    set location [path_point $trunk_path [expr {$stage * $trunk_length / $trunk_stages}]]
    set buffer [insert_buffer -buffer_cell $trunk_master -net $net -location $location \
        -buffer_name clk_trunk_$stage -net_name clk_trunk_$stage]
    set buffer [$block findInst [$buffer getName]]
    lappend trunk $buffer
    set net [[[$buffer findITerm X] getNet] getName]
    [$block findNet $net] setSigType CLOCK
}
set tap_net [$block findNet $net]
puts [format "clock: trunk of %d buffers over %.0f um to the tap at (%.1f, %.1f)" \
    [llength $trunk] $trunk_length $tap_x $tap_y]

# ---------------------------------------------------------------------------
# Clock gates at the tap
# ---------------------------------------------------------------------------
# The four clock gates stand in a column at the tap, so that each gated
# branch starts where the free one does. The free branch starts with a 16x
# buffer in their place, and its leaves take up the difference.
set gate_master       sky130_fd_sc_hd__sdlclkp_4
set free_start_master sky130_fd_sc_hd__buf_16
set row_height 2.72
set tap_cells  {}
set branches   {}
set offset 1
foreach inst [$block getInsts] {
    if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
    if {[[$inst getMaster] getName] ne $gate_master} {
        $inst swapMaster [[ord::get_db] findMaster $gate_master]
    }
    $inst setLocation [expr {round($tap_x * $dbu)}] [expr {round(($tap_y + $offset * $row_height) * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend tap_cells $inst
    set unit [string range [lindex [split [$inst getName] .] 0] 2 end]
    lappend branches $unit [[$inst findITerm GCLK] getNet]
    incr offset
}
puts "clock: [llength $tap_cells] clock gates moved to the tap"

# insert_buffer leaves the loads on the old net and drives it from a new one
set free_start [insert_buffer -buffer_cell $free_start_master -net [$tap_net getName] \
    -location [list $tap_x [expr {$tap_y - $row_height}]] -buffer_name clk_free_start -net_name clk_free]
set free_start [$block findInst [$free_start getName]]
set tap_net    [[$free_start findITerm A] getNet]
foreach gate $tap_cells {
    [$gate findITerm CLK] connect $tap_net
}
lappend tap_cells $free_start
if {[llength [$tap_net getITerms]] != [llength $tap_cells] + 1} {
    error "clock: the tap net has [llength [$tap_net getITerms]] pins, not [expr {[llength $tap_cells] + 1}]"
}
set branches [linsert $branches 0 free [[$free_start findITerm X] getNet]]

# ---------------------------------------------------------------------------
# Branches
# ---------------------------------------------------------------------------
# The tree builder makes a two-way tree, nine or ten levels below a root in
# the centre of this core, which leaves no room for the trunk and the gates
# under the 3.2 ns limit. Each branch is therefore built here with wide
# fanout: a root at the tap, sector buffers at the tap that drive the long
# wires, region buffers and leaves. Each level splits its loads in halves
# across their longer side until a group fits its driver in count and span,
# so that groups stay compact and alike in load.
set wire_master     sky130_fd_sc_hd__buf_16
set leaf_master     sky130_fd_sc_hd__buf_16
set leaf_size       28
set leaf_span       120.0
set region_size     12
set region_span     450.0
set sector_size     2
set far_distance    1000.0
set sector_reach    1400.0
set root_size       10
set macro_clearance 8.0
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set tree_cells {}
set sector_cells {}
set region_cells {}
set leaf_cells {}

# a buffer site clear of the macros and their halo
proc clear_point {x y} {
    global macro_boxes macro_clearance
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {$x0 - $macro_clearance}]
        set y0 [expr {$y0 - $macro_clearance}]
        set x1 [expr {$x1 + $macro_clearance}]
        set y1 [expr {$y1 + $macro_clearance}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    list $x $y
}

proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 1]}]
        set y [expr {$y + [lindex $point 2]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# points, each {pin x y}, split in halves until every group has at most
# size points and spans at most span um
proc bisect {points size span} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= $size && max($width, $height) <= $span} { return [list $points] }
    if {[llength $points] == 1} { return [list $points] }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
           [bisect [lrange $sorted $half end] $size $span]
}

# A buffer at x y that drives the pins of points; returns {input x y}. Its
# net is not named after it, because a SPEF node name of the form NAME:N then
# reads as a pin of the instance.
proc add_driver {name master x y points} {
    global block dbu vdd vss tree_cells
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net  [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    foreach point $points {
        [lindex $point 0] connect $net
    }
    foreach pin {VPWR VPB} { [$inst findITerm $pin] connect $vdd }
    foreach pin {VGND VNB} { [$inst findITerm $pin] connect $vss }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend tree_cells $inst
    list [$inst findITerm A] $x $y
}

proc add_level {name master points size span} {
    set drivers {}
    set index 0
    foreach group [bisect $points $size $span] {
        lappend drivers [add_driver ${name}_$index $master {*}[clear_point {*}[centroid $group]] $group]
        incr index
    }
    return $drivers
}

set row 0
foreach {branch root_net} $branches {
    set sinks {}
    foreach pin [$root_net getITerms] {
        if {![$pin isInputSignal]} continue
        lassign [$pin getAvgXY] found x y
        lappend sinks [list $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    set leaves  [add_level clk_${branch}_leaf $leaf_master $sinks $leaf_size $leaf_span]
    set regions [add_level clk_${branch}_region $wire_master $leaves $region_size $region_span]
    foreach leaf $leaves {
        lappend leaf_cells [[lindex $leaf 0] getInst]
    }
    foreach region $regions {
        lappend region_cells [[lindex $region 0] getInst]
    }

    # A region further than sector_reach from the tap is drawn towards it
    # along its row, so that its sector wire stays within the slew limit at
    # ss. Run 24's sector wires of 1.4 to 2.3 mm reached 0.77 to 0.91 ns at
    # the region buffers against the limit of 0.75, and a relay buffer on
    # them (run 23) cost 0.29 ns of insertion delay. The longer region net
    # costs about what the shorter sector wire saves. Drawn to 1,200 um
    # (run 32) or 1,300 um (run 34), the region nets grew long enough to
    # break the skew limit.
    set drawn {}
    foreach region $regions {
        lassign $region input x y
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$distance > $sector_reach} {
            set path [list $x $y $tap_x $y $tap_x $tap_y]
            lassign [clear_point {*}[path_point $path [expr {$distance - $sector_reach}]]] x y
            [$input getInst] setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            set region [list $input $x $y]
        }
        lappend drawn $region
    }
    set regions $drawn

    # Sector buffers stand in rows below the tap. A region far from the tap
    # gets a sector buffer of its own, since that wire alone is a full load.
    set far {}
    set near {}
    foreach region $regions {
        set distance [expr {abs([lindex $region 1] - $tap_x) + abs([lindex $region 2] - $tap_y)}]
        if {$distance > $far_distance} { lappend far [list $region] } else { lappend near $region }
    }
    set groups $far
    if {[llength $near]} { set groups [concat $groups [bisect $near $sector_size $region_span]] }
    set sectors {}
    set index 0
    foreach group $groups {
        if {$index % 10 == 0} { incr row }
        set x [expr {$tap_x - 50.0 + 10.0 * ($index % 10)}]
        set y [expr {$tap_y - (1 + $row) * $row_height}]
        lappend sectors [add_driver clk_${branch}_sector_$index $wire_master $x $y $group]
        lappend sector_cells [[lindex [lindex $sectors end] 0] getInst]
        incr index
    }

    # one root for every root_size sectors, all driven by the branch's gate
    incr row
    set root_count [expr {int(ceil([llength $sectors] / double($root_size)))}]
    set share [expr {int(ceil([llength $sectors] / double($root_count)))}]
    for {set index 0} {$index < $root_count} {incr index} {
        set loads [lrange $sectors [expr {$index * $share}] [expr {($index + 1) * $share - 1}]]
        set root [add_driver clk_${branch}_root_$index $wire_master [expr {$tap_x + 10.0 * $index}] \
            [expr {$tap_y - $row * $row_height}] $loads]
        [lindex $root 0] connect $root_net
    }
    puts [format "clock: branch %-7s %6d sinks, %4d leaves, %3d regions, %2d sectors, %d roots" \
        $branch [llength $sinks] [llength $leaves] [llength $regions] [llength $sectors] $root_count]
}

set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement

# ---------------------------------------------------------------------------
# Balance
# ---------------------------------------------------------------------------
# Every buffer above the leaves stays a 16x buffer, since a smaller one on
# a long wire slows the next level by its edge as much as by its delay.
# The leaves are aimed at one arrival at ss: an early leaf is first given a
# smaller buffer within its slew limit, then a delay cell ahead of it. Sign-off
# holds register clock pins to 150 ps of slew at tt, which a leaf meets with
# the 16x buffer up to 28 pins, the 8x one up to 8 and the 4x one up to 3.
# Run 18's 4x leaves reached 174 ps with five pins over 100 um, and run
# 20's 164 ps with three pins, one of them an SRAM clock pin, so a leaf that
# drives an SRAM keeps the 8x buffer at least.
# A leaf is judged by its first sample_size pins, which lie within 120 um of
# each other.
set sample_size  4
set leaf_step    0.05
set leaf_window  0.25
set leaf_limits {
    3   sky130_fd_sc_hd__clkbuf_4
    8   sky130_fd_sc_hd__clkbuf_8
    28  sky130_fd_sc_hd__clkbuf_16
}
set slower_masters {
    sky130_fd_sc_hd__buf_16
    sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_4
}
set delay_masters {
    sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkdlybuf4s18_2
    sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkdlybuf4s25_1
    sky130_fd_sc_hd__clkdlybuf4s50_2
}

# The registers must see the clock between 2.6 and 3.2 ns at ss, so no leaf
# is aimed earlier than arrival_floor.
set arrival_floor 2.85

# Arrivals are read on global routes. The estimate from placed wires put
# the latest leaf 0.2 ns early.
set_propagated_clock [get_clocks clk]
foreach layer {met1 met2 met3 met4} {
    set_global_routing_layer_adjustment $layer 0.0
}
global_route -allow_congestion
estimate_parasitics -global_routing

# the latest arrival over the first few loads of a buffer
proc slow_arrival {inst most} {
    set latest 0.0
    set count 0
    foreach pin [[[$inst findITerm X] getNet] getITerms] {
        if {![$pin isInputSignal]} continue
        if {[incr count] > $most} break
        set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
        with_output_to_variable text [list report_arrival -scene slow -digits 4 [get_pins $name]]
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "clock: no clk arrival at $name"
        }
        set latest [expr {max($latest, ($early + $late) / 2.0)}]
    }
    return $latest
}

# a delay cell between a leaf and its region
proc insert_delay {leaf master} {
    global block vdd vss
    set input  [$leaf findITerm A]
    set source [$input getNet]
    set name   [$leaf getName]_delay
    set inst   [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net    [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    $input disconnect
    $input connect $net
    [$inst findITerm X] connect $net
    [$inst findITerm A] connect $source
    foreach pin {VPWR VPB} { [$inst findITerm $pin] connect $vdd }
    foreach pin {VGND VNB} { [$inst findITerm $pin] connect $vss }
    $inst setLocation {*}[$leaf getLocation]
    $inst setPlacementStatus PLACED
    return $inst
}

proc remove_delay {leaf delay} {
    set input  [$leaf findITerm A]
    set net    [$input getNet]
    set source [[$delay findITerm A] getNet]
    odb::dbInst_destroy $delay
    $input disconnect
    odb::dbNet_destroy $net
    $input connect $source
}

# Each pass slows every leaf that is still early by one step and reads the
# arrivals once after all the changes, since a timing update after each
# single change took most of an hour. A step that overshoots the target by
# more than the leaf was short of it is taken back.
proc measure {insts} {
    global sample_size
    set times {}
    foreach inst $insts {
        dict set times $inst [slow_arrival $inst $sample_size]
    }
    return $times
}

set times  [measure $leaf_cells]
set latest [tcl::mathfunc::max {*}[dict values $times]]
set target [expr {max($arrival_floor, $latest - $leaf_window)}]

set steps {}
foreach inst $leaf_cells {
    set pins [expr {[llength [[[$inst findITerm X] getNet] getITerms]] - 1}]
    set macro_load 0
    foreach pin [[[$inst findITerm X] getNet] getITerms] {
        if {[$pin isInputSignal] && [[[$pin getInst] getMaster] isBlock]} { set macro_load 1 }
    }
    foreach {most slowest} $leaf_limits {
        if {$pins <= $most} break
    }
    if {$macro_load && $slowest eq "sky130_fd_sc_hd__clkbuf_4"} {
        set slowest sky130_fd_sc_hd__clkbuf_8
    }
    set masters [lrange $slower_masters 1 [lsearch $slower_masters $slowest]]
    dict set steps $inst [concat [lmap master $masters {list size $master}] \
                                 [lmap master $delay_masters {list delay $master}]]
}

set delays  {}
set resized 0
for {set pass 0} {$pass < 12} {incr pass} {
    set moved {}
    set undo  {}
    dict for {inst time} $times {
        if {$time >= $target - $leaf_step || ![llength [dict get $steps $inst]]} continue
        lassign [lindex [dict get $steps $inst] 0] kind master
        dict set steps $inst [lrange [dict get $steps $inst] 1 end]
        if {$kind eq "size"} {
            dict set undo $inst [list size [$inst getMaster]]
            $inst swapMaster [[ord::get_db] findMaster $master]
        } elseif {[dict exists $delays $inst]} {
            set delay [dict get $delays $inst]
            dict set undo $inst [list delay [$delay getMaster]]
            $delay swapMaster [[ord::get_db] findMaster $master]
        } else {
            dict set delays $inst [insert_delay $inst $master]
            dict set undo $inst [list first {}]
        }
        lappend moved $inst
    }
    if {![llength $moved]} break
    set later [measure $moved]
    dict for {inst time} $later {
        lassign [dict get $undo $inst] kind previous
        set overshoot [expr {$time - $target > $target - [dict get $times $inst]}]
        if {$time > $target + $leaf_step && $overshoot} {
            if {$kind eq "size"} {
                $inst swapMaster $previous
            } elseif {$kind eq "delay"} {
                [dict get $delays $inst] swapMaster $previous
            } else {
                remove_delay $inst [dict get $delays $inst]
                dict unset delays $inst
            }
            dict set steps $inst {}
            continue
        }
        dict set times $inst $time
    }
}
foreach inst $leaf_cells {
    if {[$inst getMaster] ne [[ord::get_db] findMaster $leaf_master]} { incr resized }
}
set delayed [dict size $delays]
lappend tree_cells {*}[dict values $delays]
set times [measure $leaf_cells]
set earliest [tcl::mathfunc::min {*}[dict values $times]]
set latest   [tcl::mathfunc::max {*}[dict values $times]]
puts [format "clock: leaves aimed at %.3f ns, %d resized, %d given a delay cell, now %.3f to %.3f ns" \
    $target $resized $delayed $earliest $latest]
detailed_placement

# Repair must leave the tree alone: a wire buffer that the route stage put
# on the trunk cost 0.5 ns.
[$clock_port getNet] setDoNotTouch 1
foreach inst [concat $trunk $tap_cells $tree_cells] {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
    foreach pin {X GCLK} {
        set output [$inst findITerm $pin]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { [$output getNet] setDoNotTouch 1 }
    }
}

# ---------------------------------------------------------------------------
# hclk tree
# ---------------------------------------------------------------------------
set cts_options [list \
    -clk_nets [[[$block findBTerm hclk] getNet] getName] \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}]
run_hook clock_tree

clock_tree_synthesis {*}$cts_options
set_propagated_clock [all_clocks]
report_cts -out_file $report_dir/cts.rpt

detailed_placement

# Port budgets count from the mean arrival at the registers, which exists
# only now, so the constraints are read again on the built tree.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------
# Every switching port meets a buffer. The router's own port buffering
# leaves out ports that have a delay and a driving cell, which sign-off
# then finds wired straight into logic, and repair takes out buffers that
# are not held.
set port_master sky130_fd_sc_hd__buf_4
set port_buffers 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] in {clk hclk}} continue
    set buffered 1
    foreach pin [$net getITerms] {
        set master [[$pin getInst] getMaster]
        if {![string match *__buf_* [$master getName]] && ![string match *__clkbuf_* [$master getName]]} {
            set buffered 0
        }
    }
    if {$buffered} continue
    set box [$port getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2.0 / $dbu, $core_x0 + 5.0), $core_x1 - 5.0)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0 / $dbu, $core_y0 + 5.0), $core_y1 - 5.0)}]
    set buffer [insert_buffer -buffer_cell $port_master -net [$net getName] -location [list $x $y] \
        -buffer_name port_buffer -net_name port_net]
    set_dont_touch [get_cells [$buffer getName]]
    incr port_buffers
}
puts "clock: $port_buffers ports given a buffer"

# ---------------------------------------------------------------------------
# Repair at both corners
# ---------------------------------------------------------------------------
set hold_margin 0.05

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement

write_stage clock

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
estimate_parasitics -placement
report_clock_latency -digits 3 > $report_dir/latency.rpt
report_clock_skew -digits 3 > $report_dir/skew.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 \
    > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/hold_paths.rpt

set summary [open $report_dir/summary.txt w]
puts $summary [format "%-22s %12s %12s" figure slow fast]
set slow [corner_figures slow]
set fast [corner_figures fast]
foreach name {setup_wns_ns setup_tns_ns hold_wns_ns hold_tns_ns} slow_value $slow fast_value $fast {
    puts $summary [format "%-22s %12.3f %12.3f" $name $slow_value $fast_value]
}
puts $summary [format "%-22s %12d" clock_buffers [llength [get_cells -quiet -hierarchical clk*]]]
close $summary
