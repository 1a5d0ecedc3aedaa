# ---------------------------------------------------------------------------
# spares.tcl   Spare cell groups over the placed logic
# ---------------------------------------------------------------------------
# Runs in the place stage after the first global placement and ahead of the
# scan stitch, so that the spare flip-flops join the chains by location and
# the clock stage builds them into the tree like any register.

set spare_pitch      150.0
set spare_min_area   5000.0
set spare_strip_gap  20.0
set spare_row_width  24.0
set spare_roles {
    nand2_0 sky130_fd_sc_hd__nand2_1
    nor2_0  sky130_fd_sc_hd__nor2_1
    inv_0   sky130_fd_sc_hd__inv_2
    inv_1   sky130_fd_sc_hd__inv_2
    mux2    sky130_fd_sc_hd__mux2_1
    xor2    sky130_fd_sc_hd__xor2_1
    a21o    sky130_fd_sc_hd__a21o_1
    o21a    sky130_fd_sc_hd__o21a_1
    buf     sky130_fd_sc_hd__buf_8
    diode   sky130_fd_sc_hd__diode_2
    dff_0   sky130_fd_sc_hd__sdfrtp_1
    dff_1   sky130_fd_sc_hd__sdfrtp_1
    tie     sky130_fd_sc_hd__conb_1
}
set spare_file $build_dir/place/spares.txt

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set strip_x0 [expr {([$die xMax] - $east_strip_share * [$die dx]) / double($dbu)}]

# ---------------------------------------------------------------------------
# Logic by grid square
# ---------------------------------------------------------------------------
# Placed cell area and its centroid in every square of the grid. Taps and
# the tree's future cells do not count, so a square qualifies by its logic.
set squares [dict create]
set flops   {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {[$inst getPlacementStatus] ni {PLACED FIRM}} continue
    lassign [$inst getLocation] x y
    set x [expr {($x + [$master getWidth] / 2.0) / $dbu}]
    set y [expr {($y + [$master getHeight] / 2.0) / $dbu}]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set key [list [expr {int(($x - [$core xMin] / double($dbu)) / $spare_pitch)}] \
                  [expr {int(($y - [$core yMin] / double($dbu)) / $spare_pitch)}]]
    if {![dict exists $squares $key]} { dict set squares $key {0.0 0.0 0.0} }
    lassign [dict get $squares $key] total sum_x sum_y
    dict set squares $key [list [expr {$total + $area}] [expr {$sum_x + $x * $area}] [expr {$sum_y + $y * $area}]]
    if {[$inst findITerm CLK] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
        lappend flops [list $inst $x $y]
    }
}

# ---------------------------------------------------------------------------
# Clock and reset of each domain
# ---------------------------------------------------------------------------
# A flop on the hclk port's net is in the fabric domain, every other one in
# the core domain. Synthesis has already buffered the reset nets, so each
# flop's reset is followed back through buffers to its source, and a spare
# flop takes the reset net of the nearest flop whose source is its domain's
# most common one.
proc reset_source {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} break
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set master [[$driver getInst] getMaster]
        if {![regexp {__(clk)?buf_} [$master getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

set hclk_net [[$block findBTerm hclk] getNet]
set clk_net  [[$block findBTerm clk] getNet]
set source_count [dict create hclk {} clk {}]
set flop_reset [dict create]
foreach entry $flops {
    set inst [lindex $entry 0]
    set domain [expr {[[$inst findITerm CLK] getNet] eq $hclk_net ? "hclk" : "clk"}]
    set reset_pin [$inst findITerm RESET_B]
    if {$reset_pin eq "NULL" || [$reset_pin getNet] eq "NULL"} continue
    set source [reset_source [$reset_pin getNet]]
    dict set flop_reset $inst [list $domain $source [$reset_pin getNet]]
    set counts [dict get $source_count $domain]
    dict incr counts $source
    dict set source_count $domain $counts
}
foreach domain {clk hclk} {
    set best ""
    set most 0
    dict for {source count} [dict get $source_count $domain] {
        if {$count > $most} { set best $source; set most $count }
    }
    if {$best eq ""} { error "spares: no reset in the $domain domain" }
    dict set reset_source $domain $best
    puts [format "spares: %-4s reset from net %s (%d flops)" $domain [$best getName] $most]
}
dict set clock_net clk  $clk_net
dict set clock_net hclk $hclk_net
set scan_enable_net [[$block findBTerm scan_en] getNet]

# ---------------------------------------------------------------------------
# Groups
# ---------------------------------------------------------------------------
# One group a square whose logic reaches spare_min_area, at the centroid of
# that logic and clear of the east strip.
proc nearest_flop {x y {domain ""}} {
    global flops flop_reset reset_source
    set best_distance 1e9
    set best NULL
    foreach entry $flops {
        lassign $entry inst fx fy
        if {$domain ne ""} {
            if {![dict exists $flop_reset $inst]} continue
            lassign [dict get $flop_reset $inst] flop_domain source
            if {$flop_domain ne $domain || $source ne [dict get $reset_source $domain]} continue
        }
        set distance [expr {hypot($fx - $x, $fy - $y)}]
        if {$distance < $best_distance} { set best_distance $distance; set best $inst }
    }
    return $best
}

proc connect {inst pin net} {
    [$inst findITerm $pin] connect $net
}

set groups {}
foreach key [lsort -dictionary [dict keys $squares]] {
    lassign [dict get $squares $key] area sum_x sum_y
    if {$area < $spare_min_area} continue
    set x [expr {$sum_x / $area}]
    set y [expr {$sum_y / $area}]
    if {$x > $strip_x0 - $spare_strip_gap - $spare_row_width} {
        set x [expr {$strip_x0 - $spare_strip_gap - $spare_row_width}]
    }
    lappend groups [list $x $y clk]
}

# The fabric's flops sit by the AHB port, too few to make a square their
# own. The group nearest their centroid moves there and takes hclk.
set sum_x 0.0
set sum_y 0.0
set count 0
foreach entry $flops {
    lassign $entry inst fx fy
    if {[[$inst findITerm CLK] getNet] ne $hclk_net} continue
    set sum_x [expr {$sum_x + $fx}]
    set sum_y [expr {$sum_y + $fy}]
    incr count
}
set hclk_x [expr {$sum_x / $count}]
set hclk_y [expr {$sum_y / $count}]
set nearest 0
set nearest_distance 1e9
foreach point $groups {
    set distance [expr {hypot([lindex $point 0] - $hclk_x, [lindex $point 1] - $hclk_y)}]
    if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest [lsearch -exact $groups $point]
    }
}
lset groups $nearest [list $hclk_x $hclk_y hclk]

set spare_count 0
set report [open $spare_file w]
puts $report [format "%-10s %10s %10s %-6s %6s" group x_um y_um clock cells]
set index 0
foreach point $groups {
    lassign $point x y domain
    set name [format "spare_g%02d" $index]

    # cells side by side in rows of spare_row_width, from the centroid
    set insts [dict create]
    set row_x 0.0
    set row_y 0.0
    foreach {role master_name} $spare_roles {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${name}_$role]
        set width [expr {[$master getWidth] / double($dbu)}]
        if {$row_x + $width > $spare_row_width} {
            set row_x 0.0
            set row_y [expr {$row_y + [$master getHeight] / double($dbu)}]
        }
        $inst setLocation [expr {round(($x + $row_x) * $dbu)}] [expr {round(($y + $row_y) * $dbu)}]
        $inst setPlacementStatus PLACED
        set row_x [expr {$row_x + $width}]
        dict set insts $role $inst
        incr spare_count
    }

    # gate inputs and the flops' D on the group's own tie
    set tie_net [odb::dbNet_create $block ${name}_tie_lo]
    connect [dict get $insts tie] LO $tie_net
    dict for {role inst} $insts {
        if {$role eq "tie"} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            if {[string match dff_* $role] && $pin ne "D"} continue
            $iterm connect $tie_net
        }
    }
    $tie_net setDoNotTouch 1

    # Only the gates are held: a held flop would stop the tree builder,
    # and the flops must be clocked, reset and stitched like any register.
    foreach role {dff_0 dff_1} {
        set inst [dict get $insts $role]
        connect $inst CLK     [dict get $clock_net $domain]
        connect $inst RESET_B [lindex [dict get $flop_reset [nearest_flop $x $y $domain]] 2]
        connect $inst SCE     $scan_enable_net
        set q_net [odb::dbNet_create $block ${name}_${role}_q]
        connect $inst Q   $q_net
        connect $inst SCD $q_net
    }
    dict for {role inst} $insts {
        if {![string match dff_* $role]} { $inst setDoNotTouch 1 }
    }

    puts $report [format "%-10s %10.1f %10.1f %-6s %6d" $name $x $y $domain [dict size $insts]]
    incr index
}
close $report
global_connect

# ---------------------------------------------------------------------------
# Reach
# ---------------------------------------------------------------------------
# Distance from every flop to its nearest group, for the whole block and
# for the AHB slave and register file.
set farthest 0.0
set near 0
set ahb_farthest 0.0
foreach entry $flops {
    lassign $entry inst fx fy
    set best 1e9
    foreach point $groups {
        set best [expr {min($best, hypot($fx - [lindex $point 0], $fy - [lindex $point 1]))}]
    }
    set farthest [expr {max($farthest, $best)}]
    if {$best <= 100.0} { incr near }
    if {[string match u_ahb.* [$inst getName]]} { set ahb_farthest [expr {max($ahb_farthest, $best)}] }
}
puts [format "spares: %d groups, %d cells, %.1f%% of flops within 100 um of a group, farthest %.0f um, AHB farthest %.0f um" \
    [llength $groups] $spare_count [expr {100.0 * $near / [llength $flops]}] $farthest $ahb_farthest]
