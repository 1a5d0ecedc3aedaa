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
set die_box     [$block getDieArea]
set strip_x0    [expr {[$die_box xMax] / double($dbu) * (1.0 - $east_strip_share)}]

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

# rows of macros, south to north, each sorted west to east
set rows {}
foreach bottom [lsort -real -unique [lmap box $macro_boxes {lindex $box 1}]] {
    lappend rows [lsort -real -index 0 [lmap box $macro_boxes {
        expr {[lindex $box 1] == $bottom ? $box : [continue]}
    }]]
}
if {[llength $rows] != 3} { error "clock: [llength $rows] macro rows, not three" }
lassign $rows south_row middle_row north_row
proc row_bottom {row} { tcl::mathfunc::min {*}[lmap box $row {lindex $box 1}] }
proc row_top {row}    { tcl::mathfunc::max {*}[lmap box $row {lindex $box 3}] }
proc row_gaps {row} {
    set gaps {}
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        lappend gaps [list [lindex $west 2] [lindex $east 0]]
    }
    return $gaps
}

# The tree runs in the four horizontal corridors: the south channel, the
# lower belt, the upper belt and the north channel.
set corridor_y [dict create \
    south [expr {($core_y0 + [row_bottom $south_row]) / 2.0}] \
    lower [expr {([row_top $south_row] + [row_bottom $middle_row]) / 2.0}] \
    upper [expr {([row_top $middle_row] + [row_bottom $north_row]) / 2.0}] \
    north [expr {([row_top $north_row] + $core_y1) / 2.0}]]

# Spines stand in the gaps that the middle and south rows share, and the
# root in the one nearest the centre of the field, halfway up the middle
# row. No gap crosses the north row as well, so the north channel is fed up
# the north row's gaps and past its east end.
set spines {}
foreach middle_gap [row_gaps $middle_row] {
    foreach south_gap [row_gaps $south_row] {
        set x0 [expr {max([lindex $middle_gap 0], [lindex $south_gap 0])}]
        set x1 [expr {min([lindex $middle_gap 1], [lindex $south_gap 1])}]
        if {$x1 - $x0 >= 20.0} { lappend spines [expr {($x0 + $x1) / 2.0}] }
    }
}
if {![llength $spines]} { error "clock: no gap is shared by the middle and south rows" }
set root_x [lindex [lsort -real -command {apply {{a b} {
    global field_centre_x
    expr {abs($a - $field_centre_x) < abs($b - $field_centre_x) ? -1 : 1}
}}} $spines] 0]
set root_y [expr {([row_bottom $middle_row] + [row_top $middle_row]) / 2.0}]
set north_feeds [lmap gap [row_gaps $north_row] {expr {([lindex $gap 0] + [lindex $gap 1]) / 2.0}}]
lappend north_feeds [expr {[tcl::mathfunc::max {*}[lmap box $north_row {lindex $box 2}]] + 40.0}]

# stations, each {x y corridor}, where the spines and feeds meet the corridors
set stations [dict create]
foreach corridor {south lower upper} {
    set index 0
    foreach x $spines {
        dict set stations ${corridor}_$index [list $x [dict get $corridor_y $corridor] $corridor]
        incr index
    }
}
set index 0
set north_names {}
foreach feed $north_feeds {
    dict set stations north_$index [list $feed [dict get $corridor_y north] north]
    lappend north_names north_$index
    incr index
}
# The lakes east of each row hold the transforms' short delay lines, over
# 4,000 flip-flops, so each lake gets a station at its centre, whose wires
# then stay within the lake.
foreach row $rows corridor {lake_south lake_middle lake_north} {
    set x0 [expr {[tcl::mathfunc::max {*}[lmap box $row {lindex $box 2}]] + 8.0}]
    set x1 [expr {$strip_x0 - 20.0}]
    if {$x1 - $x0 < 100.0} continue
    dict set stations $corridor [list [expr {($x0 + $x1) / 2.0}] \
        [expr {([row_bottom $row] + [row_top $row]) / 2.0}] $corridor]
}

puts [format "clock: spines at x %s, root at (%.1f, %.1f), north feeds at x %s" \
    [join [lmap x $spines {format %.1f $x}] ", "] $root_x $root_y \
    [join [lmap feed $north_feeds {format %.1f $feed}] ", "]]

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------
# The port stands at the lower belt's height, so the trunk runs straight
# along the belt to the spine and up it to the root. Buffers stand evenly
# along it, the first at the port, at most trunk_span apart. The plain 16x buffer is used on the
# long nets of the tree because it is 50 ps faster than the clock buffer at
# ss.
set trunk_master sky130_fd_sc_hd__buf_16
set trunk_span   1600.0
set trunk_path   [list $port_x $port_y $root_x $port_y $root_x $root_y]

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
set trunk_stages [expr {max(1, int(ceil($trunk_length / $trunk_span)))}]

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
set root_net [$block findNet $net]
puts [format "clock: trunk of %d buffers over %.0f um to the root" [llength $trunk] $trunk_length]

# ---------------------------------------------------------------------------
# Branches
# ---------------------------------------------------------------------------
# The clock gates move down the tree: every head of a gated branch is a
# clone of its unit's gate, sharing its enables, and drives a few leaves,
# so a gate takes the place of a buffer level instead of adding one to
# every path. The gate reaches 150 ps of slew at tt at about 47 fF, three
# leaves' inputs and their wire. The heads of the free branch are buffers
# of about the gate's delay.
set gate_master      sky130_fd_sc_hd__sdlclkp_4
set free_head_master sky130_fd_sc_hd__clkbuf_8
# A branch is named after its gate's place in the hierarchy, without the
# u_ prefixes and the gate cell (u_est.u_clkgate.u_icg is est,
# u_blockf.queue[2].u_gate.u_icg is blockf_queue_2). Every gate must hang
# on the free clock, since a gate fed from another gate's output would lose
# the outer enable when the tree takes its input.
set branches [list free $root_net]
set gates {}
foreach inst [$block getInsts] {
    if {![string match *dlclkp* [[$inst getMaster] getName]]} continue
    if {[[$inst getMaster] getName] ne $gate_master} {
        $inst swapMaster [[ord::get_db] findMaster $gate_master]
    }
    if {[[$inst findITerm CLK] getNet] ne $root_net} {
        error "clock: gate [$inst getName] is not fed from the free clock"
    }
    set parts {}
    foreach part [lrange [split [$inst getName] .] 0 end-1] {
        if {$part eq "port_gates"} continue
        regsub {^u_} $part {} part
        lappend parts [string trim [regsub -all {[^A-Za-z0-9]+} $part _] _]
    }
    if {[llength $parts] > 1 && [lindex $parts end] in {clkgate gate}} {
        set parts [lrange $parts 0 end-1]
    }
    set branch [join $parts _]
    if {[dict exists $gates $branch]} { error "clock: two gates named $branch" }
    lappend branches $branch [[$inst findITerm GCLK] getNet]
    dict set gates $branch $inst
    [$inst findITerm CLK] disconnect
}
puts "clock: [dict size $gates] clock gates to clone"

set wire_master     sky130_fd_sc_hd__buf_16
set leaf_master     sky130_fd_sc_hd__clkbuf_16
set leaf_size       28
set leaf_span       120.0
set head_size       3
set head_span       80.0
set corridor_size   16
set corridor_span   450.0
set relay_size      8
set macro_clearance 8.0
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set tree_cells {}
set leaf_cells {}

# a buffer site clear of the macros, their halo and the east strip
proc clear_point {x y} {
    global macro_boxes macro_clearance strip_x0
    set x [expr {min($x, $strip_x0 - 20.0)}]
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

proc connect_supply {inst} {
    global vdd vss
    foreach pin {VPWR VPB} { [$inst findITerm $pin] connect $vdd }
    foreach pin {VGND VNB} { [$inst findITerm $pin] connect $vss }
}

proc place_cell {inst x y} {
    global dbu tree_cells
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend tree_cells $inst
}

# A buffer at x y that drives the pins of points; returns {input x y}. Its
# net is not named after it, because a SPEF node name of the form NAME:N
# then reads as a pin of the instance.
proc add_driver {name master x y points} {
    global block
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net  [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    foreach point $points {
        [lindex $point 0] connect $net
    }
    connect_supply $inst
    place_cell $inst $x $y
    list [$inst findITerm A] $x $y
}

# a clone of gate at x y that drives the pins of points
proc add_clone {gate name x y points} {
    global block
    set inst [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {GATE SCE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$inst findITerm GCLK] connect $net
    foreach point $points {
        [lindex $point 0] connect $net
    }
    connect_supply $inst
    place_cell $inst $x $y
    list [$inst findITerm CLK] $x $y
}

set heads {}
foreach {branch branch_net} $branches {
    set sinks {}
    foreach pin [$branch_net getITerms] {
        if {![$pin isInputSignal]} continue
        lassign [$pin getAvgXY] found x y
        lappend sinks [list $pin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    set leaves {}
    foreach group [bisect $sinks $leaf_size $leaf_span] {
        set leaf [add_driver clk_${branch}_leaf_[llength $leaves] $leaf_master {*}[clear_point {*}[centroid $group]] $group]
        lappend leaves $leaf
        lappend leaf_cells [[lindex $leaf 0] getInst]
    }

    set count 0
    foreach group [bisect $leaves $head_size $head_span] {
        lassign [clear_point {*}[centroid $group]] x y
        if {$branch eq "free"} {
            lappend heads [add_driver clk_free_head_$count $free_head_master $x $y $group]
        } elseif {$count == 0} {
            # the unit's own gate heads the first group
            set gate [dict get $gates $branch]
            foreach point $group { [lindex $point 0] connect [[$gate findITerm GCLK] getNet] }
            place_cell $gate $x $y
            lappend heads [list [$gate findITerm CLK] $x $y]
        } else {
            lappend heads [add_clone [dict get $gates $branch] clk_${branch}_gate_$count $x $y $group]
        }
        foreach point $group { dict set parent [[lindex $point 0] getInst] [[lindex [lindex $heads end] 0] getInst] }
        incr count
    }
    puts [format "clock: branch %-28s %6d sinks, %4d leaves, %3d heads" $branch [llength $sinks] \
        [llength $leaves] $count]
}

# ---------------------------------------------------------------------------
# Corridors
# ---------------------------------------------------------------------------
# Each head is fed from the nearest station that it reaches straight up or
# down and then along the station's corridor without crossing a macro. Corridor buffers at the
# station drive its heads along the corridor, and relay buffers at the
# root drive the wire to each station.
proc open_column {x y0 y1} {
    global macro_boxes
    if {$y0 > $y1} { lassign [list $y0 $y1] y1 y0 }
    foreach box $macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y1 > $by0 && $y0 < $by1} { return 0 }
    }
    return 1
}

proc open_row {y x0 x1} {
    global macro_boxes
    if {$x0 > $x1} { lassign [list $x0 $x1] x1 x0 }
    foreach box $macro_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$y > $by0 && $y < $by1 && $x1 > $bx0 && $x0 < $bx1} { return 0 }
    }
    return 1
}

set fed [dict create]
foreach head $heads {
    lassign $head input x y
    set best {}
    dict for {name station} $stations {
        lassign $station sx sy corridor
        if {![open_column $x $y $sy] || ![open_row $sy $x $sx]} continue
        set length [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$best eq "" || $length < [lindex $best 1]} { set best [list $name $length] }
    }
    if {$best eq ""} { error "clock: no corridor is open to the head at ([format %.1f $x], [format %.1f $y])" }
    dict lappend fed [lindex $best 0] $head
}

# cells stand in rows of ten around their station's point
set station_cells [dict create]
proc station_point {name x y} {
    global station_cells
    set count [expr {[dict exists $station_cells $name] ? [dict get $station_cells $name] : 0}]
    dict set station_cells $name [expr {$count + 1}]
    clear_point [expr {$x - 54.0 + 12.0 * ($count % 10)}] [expr {$y + 2.72 * (int($count / 10) - 1)}]
}

set corridor_cells {}
set relay_cells {}
set relays {}
dict for {name feeds} $fed {
    lassign [dict get $stations $name] x y
    set drivers {}
    set index 0
    foreach group [bisect $feeds $corridor_size $corridor_span] {
        set driver [add_driver clk_${name}_corridor_$index $wire_master {*}[station_point $name $x $y] $group]
        lappend drivers $driver
        lappend corridor_cells [[lindex $driver 0] getInst]
        foreach head $group { dict set parent [[lindex $head 0] getInst] [[lindex $driver 0] getInst] }
        set far [tcl::mathfunc::max {*}[lmap head $group {expr {abs([lindex $head 1] - $x) + abs([lindex $head 2] - $y)}}]]
        puts [format "clock: station %-8s buffer %2d drives %2d heads up to %5.0f um away" $name $index \
            [llength $group] $far]
        incr index
    }
    # A spine that the trunk crosses on its way to the root feeds its
    # stations from the trunk there, so that their wires do not run back
    # from the root.
    set tap_x $root_x
    set tap_y $root_y
    if {$x != $root_x && $x > $port_x && $x < $root_x && $name ni $north_names} {
        set tap_x $x
        set tap_y $port_y
    }
    set index 0
    foreach group [bisect $drivers $relay_size 1e9] {
        set relay [add_driver clk_${name}_relay_$index $wire_master {*}[station_point tap_$tap_x $tap_x $tap_y] $group]
        [lindex $relay 0] connect $root_net
        lappend relay_cells [[lindex $relay 0] getInst]
        lappend relays [list [lindex $relay 0] $x $y]
        incr index
    }
    puts [format "clock: station %-8s at (%6.1f, %6.1f), %5.0f um from its tap, %2d corridor buffers, %d relays" \
        $name $x $y [expr {abs($x - $tap_x) + abs($y - $tap_y)}] [llength $drivers] $index]
}

# One trunk wire for every trunk_loads relays, grouped by their stations,
# all driven from the port. A single trunk with eleven relays reached 0.74 ns
# of slew at ss (run 43), at the limit.
set trunk_loads 5
set groups [bisect $relays $trunk_loads 1e9]
foreach group [lrange $groups 1 end] {
    set index [llength $trunk]
    set driver [add_driver clk_trunk_$index $trunk_master {*}[clear_point [expr {$port_x + 5.0 + 12.0 * $index}] $port_y] \
        [lmap relay $group {list [lindex $relay 0] 0 0}]]
    [lindex $driver 0] connect [$clock_port getNet]
    lappend trunk [[lindex $driver 0] getInst]
}
puts "clock: [llength $trunk] trunk wires for [llength $relays] relays"

set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement

# ---------------------------------------------------------------------------
# Balance
# ---------------------------------------------------------------------------
# Every buffer above the leaves stays a 16x buffer, since a smaller one on
# a long wire slows the next level by its edge as much as by its delay. The
# corridor buffers near their station are first padded with delay cells to
# the latest one, then the leaves are aimed at one arrival at ss: an early
# leaf is first given a smaller buffer within its slew limit, then a delay
# cell ahead of it. Sign-off holds register clock pins to 150 ps of slew at
# tt, which a leaf meets with the 16x clock buffer up to 28 pins, the 8x one
# up to 8 and the 4x one up to 3. Run 18's 4x leaves reached 174 ps
# with five pins over 100 um, and run 20's 164 ps with three pins, one of
# them an SRAM clock pin, so a leaf that drives an SRAM keeps the 8x buffer
# at least.
# A leaf is judged by its first sample_size pins, which lie close together.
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

# a tree cell's clock input and output
proc clock_input {inst} {
    expr {[$inst findITerm A] ne "NULL" ? [$inst findITerm A] : [$inst findITerm CLK]}
}
proc clock_output {inst} {
    expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm GCLK]}
}

# the latest arrival over the first few loads of a tree cell
proc slow_arrival {inst most} {
    set latest 0.0
    set count 0
    foreach pin [[[clock_output $inst] getNet] getITerms] {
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

# a delay cell ahead of a tree cell
proc insert_delay {leaf master} {
    global block vdd vss
    set input  [clock_input $leaf]
    set source [$input getNet]
    set name   [$leaf getName]_delay
    while {[$block findInst $name] ne "NULL"} { append name _1 }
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
    set input  [clock_input $leaf]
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

proc spread {label times} {
    set values [dict values $times]
    puts [format "clock: %-28s %7.3f to %7.3f ns" $label [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# A corridor buffer whose latest leaf is early by more than the smallest
# delay cell gets one ahead of it, sized to the shortfall.
set corridor_step   0.35
set corridor_window 0.15
set corridor_delays {
    0.75 sky130_fd_sc_hd__clkdlybuf4s50_2
    0.55 sky130_fd_sc_hd__clkdlybuf4s25_2
    0.00 sky130_fd_sc_hd__clkdlybuf4s18_2
}
proc corridor_latest {times} {
    global parent
    set latest {}
    dict for {leaf time} $times {
        set corridor [dict get $parent [dict get $parent $leaf]]
        if {![dict exists $latest $corridor] || $time > [dict get $latest $corridor]} {
            dict set latest $corridor $time
        }
    }
    return $latest
}
set times [measure $leaf_cells]
spread "leaves before padding" $times

# the latest leaves set the tree's arrival, so they are listed with their
# head and corridor buffer
foreach {inst time} [lrange [lsort -stride 2 -index 1 -real -decreasing $times] 0 19] {
    set head [dict get $parent $inst]
    puts [format "clock: late leaf %-36s %7.3f ns, head %-30s from %s" [$inst getName] $time \
        [$head getName] [[dict get $parent $head] getName]]
}
set latest [corridor_latest $times]
set target [expr {[tcl::mathfunc::max {*}[dict values $latest]] - $corridor_window}]
set padded [dict create]
dict for {inst time} $latest {
    set short [expr {$target - $time}]
    if {$short < $corridor_step} continue
    foreach {least master} $corridor_delays {
        if {$short >= $least} break
    }
    dict set padded $inst [insert_delay $inst $master]
}
set before [tcl::mathfunc::max {*}[dict values $latest]]
if {[dict size $padded]} {
    set after [corridor_latest [measure $leaf_cells]]
    dict for {inst delay} $padded {
        if {[dict get $after $inst] > $before} {
            remove_delay $inst $delay
            dict unset padded $inst
        } else {
            lappend tree_cells $delay
        }
    }
}
puts "clock: [dict size $padded] corridor buffers padded"

set times  [measure $leaf_cells]
set latest [tcl::mathfunc::max {*}[dict values $times]]
set target [expr {max($arrival_floor, $latest - $leaf_window)}]

set steps {}
foreach inst $leaf_cells {
    set pins [expr {[llength [[[clock_output $inst] getNet] getITerms]] - 1}]
    set macro_load 0
    foreach pin [[[clock_output $inst] getNet] getITerms] {
        if {[$pin isInputSignal] && [[[$pin getInst] getMaster] isBlock]} { set macro_load 1 }
    }
    foreach {most slowest} $leaf_limits {
        if {$pins <= $most} break
    }
    if {$macro_load && $slowest eq "sky130_fd_sc_hd__clkbuf_4"} {
        set slowest sky130_fd_sc_hd__clkbuf_8
    }
    set masters [lrange $slower_masters [lsearch $slower_masters $leaf_master]+1 [lsearch $slower_masters $slowest]]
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
        if {$time > $latest || ($time > $target + $leaf_step && $overshoot)} {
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
# A leaf still under the floor gets one more delay cell ahead of it, the
# smallest that lifts it over the floor without passing the latest leaf.
set floor_margin 0.10
set low {}
dict for {inst time} $times {
    if {$time < $arrival_floor - $floor_margin} { lappend low $inst }
}
set lifted 0
foreach master $delay_masters {
    if {![llength $low]} break
    set trial {}
    foreach inst $low { dict set trial $inst [insert_delay $inst $master] }
    set still {}
    dict for {inst time} [measure $low] {
        if {$time > $latest} {
            remove_delay $inst [dict get $trial $inst]
        } elseif {$time < $arrival_floor - $floor_margin} {
            remove_delay $inst [dict get $trial $inst]
            lappend still $inst
        } else {
            lappend tree_cells [dict get $trial $inst]
            dict set times $inst $time
            incr lifted
        }
    }
    set low $still
}
puts "clock: $lifted leaves lifted over the floor by a second delay cell, [llength $low] left under it"

foreach inst $leaf_cells {
    if {[[$inst getMaster] getName] ne $leaf_master} { incr resized }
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
foreach inst [concat $trunk $tree_cells] {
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
repair_design_with_test_mode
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
