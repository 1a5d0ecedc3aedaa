# ---------------------------------------------------------------------------
# channel_path.tcl   Shortest paths through the channels between SRAMs
# ---------------------------------------------------------------------------
# Used where a script places registers or repeaters along a long wire. The
# core is cut into a grid, and points inside an SRAM grown by a halo are
# closed, so that a path keeps to the channels.

proc channel_grid {grid halo} {
    global channel
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    array unset channel
    set channel(grid) $grid
    set channel(x0) [expr {[$core xMin] / double($dbu)}]
    set channel(y0) [expr {[$core yMin] / double($dbu)}]
    set channel(columns) [expr {int(([$core xMax] / double($dbu) - $channel(x0)) / $grid) + 1}]
    set channel(rows)    [expr {int(([$core yMax] / double($dbu) - $channel(y0)) / $grid) + 1}]

    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set c0 [expr {max(0, int(ceil(([$box xMin] / double($dbu) - $halo - $channel(x0)) / $grid)))}]
        set c1 [expr {min($channel(columns) - 1, int(floor(([$box xMax] / double($dbu) + $halo - $channel(x0)) / $grid)))}]
        set r0 [expr {max(0, int(ceil(([$box yMin] / double($dbu) - $halo - $channel(y0)) / $grid)))}]
        set r1 [expr {min($channel(rows) - 1, int(floor(([$box yMax] / double($dbu) + $halo - $channel(y0)) / $grid)))}]
        for {set c $c0} {$c <= $c1} {incr c} {
            for {set r $r0} {$r <= $r1} {incr r} {
                set channel(closed,$c,$r) 1
            }
        }
    }
}

# grid point nearest a place in um
proc grid_point {x y} {
    global channel
    set c [expr {min($channel(columns) - 1, max(0, int(round(($x - $channel(x0)) / $channel(grid)))))}]
    set r [expr {min($channel(rows) - 1, max(0, int(round(($y - $channel(y0)) / $channel(grid)))))}]
    return [list $c $r]
}

# Breadth-first search from one place to another, both in um; returns the
# points of the path in um. A path may leave a halo that it starts in.
proc channel_path {from to} {
    global channel
    set start [grid_point {*}$from]
    set goal  [grid_point {*}$to]
    array set parent {}
    set first [join $start ,]
    set last  [join $goal ,]
    set parent($first) ""
    set queue [list $start]
    set head 0
    while {$head < [llength $queue]} {
        lassign [lindex $queue $head] c r
        incr head
        if {"$c,$r" eq $last} break
        foreach {dc dr} {1 0 -1 0 0 1 0 -1} {
            set nc [expr {$c + $dc}]
            set nr [expr {$r + $dr}]
            if {$nc < 0 || $nr < 0 || $nc >= $channel(columns) || $nr >= $channel(rows)} continue
            if {[info exists parent($nc,$nr)]} continue
            if {[info exists channel(closed,$nc,$nr)] && ![info exists channel(closed,$c,$r)]
                && "$nc,$nr" ne $last} continue
            set parent($nc,$nr) "$c,$r"
            lappend queue [list $nc $nr]
        }
    }
    if {![info exists parent($last)]} {
        error "channel_path: no path from $from to $to um"
    }
    set path {}
    for {set point $last} {$point ne ""} {set point $parent($point)} {
        lassign [split $point ,] c r
        set path [linsert $path 0 [list [expr {$channel(x0) + $c * $channel(grid)}] \
            [expr {$channel(y0) + $r * $channel(grid)}]]]
    }
    return $path
}
