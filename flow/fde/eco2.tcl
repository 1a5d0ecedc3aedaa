# ---------------------------------------------------------------------------
# eco2.tcl   Metal-only ECO on spare cells: CTRL_PENDING
# ---------------------------------------------------------------------------
# STATUS bit 6 gains core_rise & ctrl_written_q. The term is built from
# spare gates, and the pin by which ctrl_sent_q enters the read path of
# hrdata_q[6] moves onto it, so every other bit and register keeps its
# logic. No cell is added, moved or resized.
source flow/fde/setup.tcl

set started [clock seconds]
set report_dir $build_dir/eco2
file mkdir $report_dir

# ---------------------------------------------------------------------------
# Libraries, layout and modes
# ---------------------------------------------------------------------------
# Each corner is a scene of the functional mode, and the shift mode has a
# scene on each corner's libraries. The first mode named takes over the
# scenes of define_corners.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
set corner_libs [dict create \
    ss $::env(FLOW_SLOW_LIBS) \
    tt $::env(FLOW_TYPICAL_LIBS) \
    ff $::env(FLOW_FAST_LIBS)]
define_corners {*}[dict keys $corner_libs]
dict for {corner libs} $corner_libs {
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}

read_stage eco1
set ::clock_tree_built 1
set_mode func
read_constraints
set_propagated_clock [all_clocks]

read_sdc -mode shift constraints/${design}_shift.sdc
dict for {corner libs} $corner_libs {
    define_scene shift_$corner -mode shift -liberty $libs
}
set_mode shift
set_propagated_clock [all_clocks]
set_mode func

set block [ord::get_db_block]
set db    [ord::get_db]
set tech  [$db getTech]
set dbu   [$block getDbUnitsPerMicron]

# setup and hold of every scene on wires extracted as the ECO stages do
set scenes {ss tt ff shift_ss shift_tt shift_ff}
proc extracted_figures {spef} {
    global platform_dir scenes
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    set figures {}
    foreach scene $scenes {
        dict set figures $scene [list \
            [sta::worst_slack -max -corner $scene] [sta::total_negative_slack -max -corner $scene] \
            [sta::worst_slack -min -corner $scene] [sta::total_negative_slack -min -corner $scene]]
    }
    return $figures
}

set start_figures [extracted_figures $report_dir/start.spef]

# ---------------------------------------------------------------------------
# Wire as items
# ---------------------------------------------------------------------------
# The router writes every segment, via and patch as a path of its own. A
# wire is read and written here in that form: {seg LAYER X1 Y1 X2 Y2 EXT1
# EXT2}, {via VIA X Y} and {rect LAYER X Y DX1 DY1 DX2 DY2}, with "-" for
# the default extension. A non-default rule is kept as {rule NAME} for
# the checksums, and the nets that are written here have none.
proc wire_items {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set items {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set point {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_PATH} {
            set layer [[$decoder getLayer] getName]
            set point {}
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            if {$op == $odb::dbWireDecoder_POINT} {
                lassign [$decoder getPoint] x y
                set ext -
            } else {
                lassign [$decoder getPoint_ext] x y ext
            }
            if {$point ne ""} {
                lassign $point px py pext
                if {$px != $x || $py != $y} { lappend items [list seg $layer $px $py $x $y $pext $ext] }
            }
            set point [list $x $y $ext]
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
            set via [$decoder getTechVia]
            lappend items [list via [$via getName] {*}[lrange $point 0 1]]
            set bottom [[$via getBottomLayer] getName]
            set layer [expr {$bottom eq $layer ? [[$via getTopLayer] getName] : $bottom}]
            set point [list {*}[lrange $point 0 1] -]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            lappend items [list rect $layer {*}[lrange $point 0 1] {*}[$decoder getRect]]
        } elseif {$op == $odb::dbWireDecoder_RULE} {
            lappend items [list rule [[$decoder getRule] getName]]
        } else {
            error "eco2: wire of [$net getName] has opcode $op, which is not read"
        }
    }
    return $items
}

proc write_items {net items} {
    global tech
    set wire [$net getWire]
    if {$wire eq "NULL"} { set wire [odb::dbWire_create $net] }
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach item $items {
        switch [lindex $item 0] {
            seg {
                lassign $item kind layer x1 y1 x2 y2 ext1 ext2
                $encoder newPath [$tech findLayer $layer] ROUTED
                if {$ext1 eq "-"} { $encoder addPoint $x1 $y1 } else { $encoder addPoint $x1 $y1 $ext1 0 }
                if {$ext2 eq "-"} { $encoder addPoint $x2 $y2 } else { $encoder addPoint $x2 $y2 $ext2 0 }
            }
            via {
                lassign $item kind name x y
                set via [$tech findVia $name]
                $encoder newPath [$via getBottomLayer] ROUTED
                $encoder addPoint $x $y
                $encoder addTechVia $via
            }
            rect {
                lassign $item kind layer x y dx1 dy1 dx2 dy2
                $encoder newPath [$tech findLayer $layer] ROUTED
                $encoder addPoint $x $y
                $encoder addRect $dx1 $dy1 $dx2 $dy2
            }
            default {
                error "eco2: [$net getName] has a wire of a non-default rule, which is not written here"
            }
        }
    }
    $encoder end
}

# metal and cut of an item as {LAYER X1 Y1 X2 Y2}
proc item_boxes {item} {
    global tech
    switch [lindex $item 0] {
        rule {
            return {}
        }
        seg {
            lassign $item kind layer x1 y1 x2 y2 ext1 ext2
            set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
            if {$ext1 eq "-"} { set ext1 $half }
            if {$ext2 eq "-"} { set ext2 $half }
            if {$x1 > $x2 || $y1 > $y2} {
                lassign [list $x2 $y2 $ext2 $x1 $y1 $ext1] x1 y1 ext1 x2 y2 ext2
            }
            if {$y1 == $y2} {
                return [list [list $layer [expr {$x1 - $ext1}] [expr {$y1 - $half}] [expr {$x2 + $ext2}] [expr {$y1 + $half}]]]
            }
            return [list [list $layer [expr {$x1 - $half}] [expr {$y1 - $ext1}] [expr {$x1 + $half}] [expr {$y2 + $ext2}]]]
        }
        via {
            lassign $item kind name x y
            set boxes {}
            foreach box [[$tech findVia $name] getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] \
                    [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
            return $boxes
        }
        rect {
            lassign $item kind layer x y dx1 dy1 dx2 dy2
            return [list [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]]]
        }
    }
}

proc boxes_touch {first second} {
    foreach a $first {
        lassign $a layer ax1 ay1 ax2 ay2
        foreach b $second {
            lassign $b other bx1 by1 bx2 by2
            if {$layer eq $other && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} { return 1 }
        }
    }
    return 0
}

proc pin_boxes {iterm} {
    set boxes {}
    foreach pair [$iterm getGeometries] {
        lassign $pair layer rect
        lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    return $boxes
}

proc net_pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes {*}[pin_boxes $iterm]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# An item among the remaining ones (their boxes) stays ("keep"), goes
# ("remove"), or is a segment with a loose end trimmed back to the last
# item that it touches. An item goes when the items that it touches also
# touch one another, since it then joins nothing.
proc dead_end {item others kept_pins} {
    global tech
    set boxes [item_boxes $item]
    if {[boxes_touch $boxes $kept_pins]} { return keep }
    set touching [lmap other $others { expr {[boxes_touch $boxes $other] ? $other : [continue]} }]
    if {[lindex $item 0] eq "rect"} {
        return [expr {[llength $touching] ? "keep" : "remove"}]
    }
    set group [list [lindex $touching 0]]
    set rest [lrange $touching 1 end]
    set grown 1
    while {$grown && [llength $rest]} {
        set grown 0
        set left {}
        foreach other $rest {
            set joined 0
            foreach member $group {
                if {[boxes_touch $other $member]} { set joined 1; break }
            }
            if {$joined} { lappend group $other; set grown 1 } else { lappend left $other }
        }
        set rest $left
    }
    if {[llength $rest] == 0} { return remove }
    set others $touching
    switch [lindex $item 0] {
        via {
            return keep
        }
        seg {
            lassign $item kind layer x1 y1 x2 y2 ext1 ext2
            set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
            set horizontal [expr {$y1 == $y2}]
            if {($horizontal && $x1 > $x2) || (!$horizontal && $y1 > $y2)} {
                lassign [list $x2 $y2 $ext2 $x1 $y1 $ext1] x1 y1 ext1 x2 y2 ext2
            }
            set low  [expr {$horizontal ? $x1 : $y1}]
            set high [expr {$horizontal ? $x2 : $y2}]
            set end1 [list [list $layer [expr {$x1 - $half}] [expr {$y1 - $half}] [expr {$x1 + $half}] [expr {$y1 + $half}]]]
            set end2 [list [list $layer [expr {$x2 - $half}] [expr {$y2 - $half}] [expr {$x2 + $half}] [expr {$y2 + $half}]]]
            set at_end1 0
            set at_end2 0
            set reach {}
            foreach other $others {
                set on_layer [lsearch -all -inline -index 0 $other $layer]
                if {![boxes_touch $boxes $on_layer]} continue
                if {[boxes_touch $end1 $on_layer]} { set at_end1 1 }
                if {[boxes_touch $end2 $on_layer]} { set at_end2 1 }
                foreach box $on_layer {
                    lassign $box name bx1 by1 bx2 by2
                    set centre [expr {$horizontal ? ($bx1 + $bx2) / 2 : ($by1 + $by2) / 2}]
                    lappend reach [expr {max($low, min($high, $centre))}]
                }
            }
            if {$at_end1 && $at_end2} { return keep }
            if {[llength $reach] == 0} { return remove }
            set new_low  [expr {$at_end1 ? $low  : [tcl::mathfunc::min {*}$reach]}]
            set new_high [expr {$at_end2 ? $high : [tcl::mathfunc::max {*}$reach]}]
            if {$new_low >= $new_high} { return remove }
            set ext1 [expr {$at_end1 ? $ext1 : "-"}]
            set ext2 [expr {$at_end2 ? $ext2 : "-"}]
            if {$horizontal} {
                return [list seg $layer $new_low $y1 $new_high $y2 $ext1 $ext2]
            }
            return [list seg $layer $x1 $new_low $x2 $new_high $ext1 $ext2]
        }
    }
}

# Cuts a net's wire back from a pin that has left it: the items on the pin
# go, then every dead end that this leaves, as far as the last junction.
# Returns the items taken away or shortened.
proc cut_back {net pin_shapes} {
    set kept_pins [net_pin_boxes $net]
    set alive {}
    set queue {}
    set changed {}
    foreach item [wire_items $net] {
        if {[lindex $item 0] ne "rect" && [boxes_touch [item_boxes $item] $pin_shapes]} {
            lappend queue [item_boxes $item]
            lappend changed $item
        } else {
            lappend alive $item
        }
    }
    while {[llength $queue]} {
        set gone [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set next {}
        foreach item $alive {
            set boxes [item_boxes $item]
            if {![boxes_touch $boxes $gone]} {
                lappend next $item
                continue
            }
            set others {}
            foreach other $alive {
                if {$other ne $item && [lindex $other 0] ne "rect"} { lappend others [item_boxes $other] }
            }
            set state [dead_end $item $others $kept_pins]
            if {$state eq "keep"} {
                lappend next $item
                continue
            }
            lappend queue $boxes
            lappend changed $item
            if {$state ne "remove"} { lappend next $state }
        }
        set alive $next
    }
    write_items $net $alive
    return $changed
}

# ---------------------------------------------------------------------------
# Start
# ---------------------------------------------------------------------------
# Places and masters of the cells, and a checksum of every net's wire, to
# show at the end that only the patch's nets changed.
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set start_sums {}
foreach net [$block getNets] {
    dict set start_sums [$net getName] [zlib crc32 [wire_items $net]]
}

# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------
source flow/fde/eco2_patch.tcl

# ---------------------------------------------------------------------------
# Spare instances
# ---------------------------------------------------------------------------
# A spare is free while every input is on its group's tie net and its
# output is open. The patch takes the one group with every role free that
# lies nearest the pins it joins, counted for each existing net to its
# nearest pin and for the last gate to the entry pins. Each spare must lie
# within spare_reach of the nets it joins.
set spare_reach 100.0
proc free_spare {inst tie_net} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne $tie_net} { return 0 }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return 0 }
    }
    return 1
}

proc distance {inst iterm} {
    global dbu
    lassign [$inst getLocation] x y
    lassign [[$iterm getInst] getLocation] px py
    expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}
}

proc nearest_pin {inst net} {
    set best 1e9
    foreach iterm [$net getITerms] {
        if {[string match spare_* [[$iterm getInst] getName]]} continue
        set best [expr {min($best, [distance $inst $iterm])}]
    }
    return $best
}

set candidates {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_g\d+)_tie$} [$inst getName] -> group]} { lappend candidates $group }
}
if {[llength $candidates] == 0} { error "eco2: the layout has no spare groups" }

set best {}
foreach group [lsort $candidates] {
    set tie_net [$block findNet ${group}_tie_lo]
    set cost 0.0
    foreach role $roles {
        set inst [$block findInst ${group}_$role]
        if {$inst eq "NULL" || $tie_net eq "NULL" || ![free_spare $inst $tie_net]} { set cost Inf; break }
    }
    if {$cost eq "Inf"} continue
    foreach {role pin net} $patch {
        set inst [$block findInst ${group}_$role]
        if {[string match eco2_* $net]} {
            if {$net eq "eco2_ctrl_pending"} {
                foreach iterm $entry_pins { set cost [expr {$cost + [distance $inst $iterm]}] }
            }
            continue
        }
        set cost [expr {$cost + [nearest_pin $inst $net]}]
    }
    if {$best eq "" || $cost < [lindex $best 1]} { set best [list $group $cost] }
}
if {$best eq ""} { error "eco2: no spare group has every role of the patch free ($roles)" }
set group [lindex $best 0]
set tie_net [$block findNet ${group}_tie_lo]

set spare_report [open $report_dir/spares.txt w]
puts $spare_report [format "%-22s %-26s %-10s %12s %12s" spare master group "to nets um" "to entry um"]
set far_spares 0
foreach role $roles {
    set inst [$block findInst ${group}_$role]
    set reach 0.0
    foreach {other pin net} $patch {
        if {$other eq $role && ![string match eco2_* $net]} { set reach [expr {max($reach, [nearest_pin $inst $net])}] }
    }
    set entry [tcl::mathfunc::min {*}[lmap iterm $entry_pins { distance $inst $iterm }]]
    if {$reach > $spare_reach} { incr far_spares }
    puts $spare_report [format "%-22s %-26s %-10s %12.1f %12.1f" [$inst getName] [[$inst getMaster] getName] $group $reach $entry]
    puts [format "eco2: %s (%s) is %.1f um from the nets it joins and %.1f um from the entry pin" \
        [$inst getName] [[$inst getMaster] getName] $reach $entry]
}
close $spare_report
if {$far_spares} { error "eco2: $far_spares spares lie farther than $spare_reach um from their nets" }

# ---------------------------------------------------------------------------
# Netlist edit
# ---------------------------------------------------------------------------
# The spares and their tie net are dont_touch; the mark is lifted for each
# connection alone. An input that leaves a net takes its pin off that
# net's wire (cut_back below).
set cut_pins {}
proc move_pin {iterm net} {
    global cut_pins
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        lappend cut_pins [list $old $iterm]
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    $iterm connect $net
    $inst setDoNotTouch $held
}

set new_nets {}
proc patch_net {name} {
    global block new_nets
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        lappend new_nets $net
    }
    return $net
}

foreach {role pin net} $patch {
    if {[string match eco2_* $net]} { set net [patch_net $net] }
    move_pin [[$block findInst ${group}_$role] findITerm $pin] $net
}
set pending_net [$block findNet eco2_ctrl_pending]
foreach iterm $entry_pins {
    move_pin $iterm $pending_net
}

# existing nets that gain a pin, with the pins
set branches {}
foreach {role pin net} $patch {
    if {[string match eco2_* $net]} continue
    dict lappend branches [$net getName] [[$block findInst ${group}_$role] findITerm $pin]
}
set changed_nets [concat [lmap name [dict keys $branches] { $block findNet $name }] $new_nets [list $tie_net]]
set changed_nets [lsort -unique $changed_nets]

# ---------------------------------------------------------------------------
# Cut back
# ---------------------------------------------------------------------------
set cut_items {}
foreach entry $cut_pins {
    lassign $entry net iterm
    set removed [cut_back $net [pin_boxes $iterm]]
    dict lappend cut_items [$net getName] {*}$removed
    puts "eco2: [$net getName] cut back from [[$iterm getInst] getName]/[[$iterm getMTerm] getName], [llength $removed] items"
}
set before_route {}
foreach net $changed_nets {
    dict set before_route [$net getName] [wire_items $net]
}

# ---------------------------------------------------------------------------
# Routing trial
# ---------------------------------------------------------------------------
# The router moves the wires of neighbouring nets and routes every net whose
# pins changed anew, unless a wire is special. The new wire is therefore
# routed in a trial that is taken back. In it every net but the new ones is
# made special with its own shapes. Each new pin of an existing net goes on
# a temporary net whose other pin is the middle of that net's nearest met1
# to met3 segment, and the segment's two ends stay special, a spacing away.
# Only those nets are routed, on met1 to met3, and their wires are then
# added to the old wiring. The tie net is held at first too. Where its wire
# still covers an input that left it, the router finds no way into that
# pin, and a second trial routes the tie net with the others.

# Segment ends kept and least segment length for a tap, in database units.
# On run 68's layout the longest met1 to met3 segment of ctrl_sent_q's
# net was 4.76 um, which leaves 2.76 um between the kept ends.
set tap_ends  1000
set tap_least 4000
proc tap_segment {net x y} {
    global tap_least
    set best {}
    foreach item [wire_items $net] {
        if {[lindex $item 0] ne "seg" || [lindex $item 1] ni {met1 met2 met3}} continue
        lassign $item kind layer x1 y1 x2 y2
        if {abs($x2 - $x1) + abs($y2 - $y1) < $tap_least} continue
        set nx [expr {max(min($x1, $x2), min(max($x1, $x2), $x))}]
        set ny [expr {max(min($y1, $y2), min(max($y1, $y2), $y))}]
        set distance [expr {abs($nx - $x) + abs($ny - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $item $distance] }
    }
    if {$best eq ""} { error "eco2: [$net getName] has no met1 to met3 segment of [expr {$tap_least / 1000.0}] um or more" }
    return $best
}

# shapes of the wire as they are drawn, non-default widths included
proc make_special {net {skip {}} {extra {}}} {
    if {[$net getWire] eq "NULL"} {
        $net setSpecial
        return
    }
    set skipped [expr {$skip eq "" ? {} : [lindex [item_boxes $skip] 0]}]
    set swire [odb::dbSWire_create $net ROUTED]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set box [$via getBBox]
            odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
            continue
        }
        set layer [$shape getTechLayer]
        set box [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {$box eq $skipped} continue
        odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    foreach box $extra {
        lassign $box layer x1 y1 x2 y2
        odb::dbSBox_create $swire [[[ord::get_db] getTech] findLayer $layer] $x1 $y1 $x2 $y2 NONE
    }
    odb::dbWire_destroy [$net getWire]
    $net setSpecial
}

set tie_layers [lsort -unique [lmap item [wire_items $tie_net] { lindex $item 1 }]]
foreach layer $tie_layers {
    if {[regexp {met4|met5|M3M4|M4M5} $layer]} { error "eco2: the tie net [$tie_net getName] has wire on $layer" }
}

set route_options [list -bottom_routing_layer met1 -top_routing_layer met3 -output_drc $report_dir/trial_drc.rpt]
run_hook detailed_route

foreach tie_routing {held free} {
    begin_trial
    set routed_nets $new_nets
    if {$tie_routing eq "free"} { lappend routed_nets $tie_net }
    set taps {}
    set count 0
    dict for {name iterms} $branches {
        set net [$block findNet $name]
        lassign [[lindex $iterms 0] getAvgXY] found x y
        lassign [tap_segment $net $x $y] segment reach
        lassign $segment kind layer x1 y1 x2 y2
        set metal [$tech findLayer $layer]
        set half  [expr {[$metal getWidth] / 2}]
        set gap   [expr {$tap_ends + [$metal getSpacing] + [$metal getWidth]}]
        set tap   [odb::dbNet_create $block eco2_tap_[incr count]]
        foreach iterm $iterms {
            [$iterm getInst] setDoNotTouch 0
            $iterm disconnect
            $iterm connect $tap
        }
        set pin [odb::dbBPin_create [odb::dbBTerm_create $tap eco2_tap_$count]]
        if {$y1 == $y2} {
            set low  [expr {min($x1, $x2)}]
            set high [expr {max($x1, $x2)}]
            odb::dbBox_create $pin $metal [expr {$low + $gap}] [expr {$y1 - $half}] [expr {$high - $gap}] [expr {$y1 + $half}]
            set ends [list \
                [list $layer [expr {$low - $half}] [expr {$y1 - $half}] [expr {$low + $tap_ends}] [expr {$y1 + $half}]] \
                [list $layer [expr {$high - $tap_ends}] [expr {$y1 - $half}] [expr {$high + $half}] [expr {$y1 + $half}]]]
        } else {
            set low  [expr {min($y1, $y2)}]
            set high [expr {max($y1, $y2)}]
            odb::dbBox_create $pin $metal [expr {$x1 - $half}] [expr {$low + $gap}] [expr {$x1 + $half}] [expr {$high - $gap}]
            set ends [list \
                [list $layer [expr {$x1 - $half}] [expr {$low - $half}] [expr {$x1 + $half}] [expr {$low + $tap_ends}]] \
                [list $layer [expr {$x1 - $half}] [expr {$high - $tap_ends}] [expr {$x1 + $half}] [expr {$high + $half}]]]
        }
        $pin setPlacementStatus PLACED
        make_special $net $segment $ends
        lappend routed_nets $tap
        dict set taps $name [$tap getName]
        dict set tap_segments $name $segment
        puts [format "eco2: %s taps %s at %.1f um" $name $segment [expr {$reach / double($dbu)}]]
    }
    foreach net [$block getNets] {
        if {$net in $routed_nets || [$net isSpecial]} continue
        make_special $net
    }
    set_net_routing -layers met1-met3 [lmap net $routed_nets { $net getName }]
    file delete -force $report_dir/trial_drc.rpt
    set failed [catch {detailed_route {*}$route_options} message]
    set trial_violations 0
    if {!$failed} {
        set file [open $report_dir/trial_drc.rpt]
        while {[gets $file line] >= 0} {
            if {[string match "*violation type*" $line]} { incr trial_violations }
        }
        close $file
    }
    set routed_items {}
    foreach net $routed_nets {
        dict set routed_items [$net getName] [wire_items $net]
    }
    end_trial -undo
    if {!$failed && $trial_violations == 0} break
    puts "eco2: trial with the tie net $tie_routing: [expr {$failed ? $message : "$trial_violations violations"}]"
}
if {$failed} { error "eco2: the routing trial failed: $message" }
puts "eco2: routed with the tie net $tie_routing, $trial_violations violations"

# The router may draw wire along a tap pin, which would lie on the segment
# itself once the tap is that segment again: such wire is left out, and a
# wire that runs on past the segment keeps only the part beyond it.
proc off_segment {items segment} {
    lassign $segment kind layer x1 y1 x2 y2
    lassign [lindex [item_boxes $segment] 0] name bx1 by1 bx2 by2
    set kept {}
    foreach item $items {
        if {[lindex $item 1] ne $layer || [lindex $item 0] eq "via"} {
            lappend kept $item
            continue
        }
        lassign [lindex [item_boxes $item] 0] name ix1 iy1 ix2 iy2
        if {$ix1 >= $bx1 && $ix2 <= $bx2 && $iy1 >= $by1 && $iy2 <= $by2} continue
        if {[lindex $item 0] eq "seg"} {
            lassign $item kind name sx1 sy1 sx2 sy2 ext1 ext2
            if {$y1 == $y2 && $sy1 == $y1 && $sy2 == $y1} {
                set low  [expr {min($x1, $x2)}]
                set high [expr {max($x1, $x2)}]
                set from [expr {min($sx1, $sx2)}]
                set to   [expr {max($sx1, $sx2)}]
                if {$from < $low} { set to [expr {min($to, $low)}] } else { set from [expr {max($from, $high)}] }
                if {$from >= $to} continue
                set item [list seg $layer $from $y1 $to $y1 - -]
            } elseif {$x1 == $x2 && $sx1 == $x1 && $sx2 == $x1} {
                set low  [expr {min($y1, $y2)}]
                set high [expr {max($y1, $y2)}]
                set from [expr {min($sy1, $sy2)}]
                set to   [expr {max($sy1, $sy2)}]
                if {$from < $low} { set to [expr {min($to, $low)}] } else { set from [expr {max($from, $high)}] }
                if {$from >= $to} continue
                set item [list seg $layer $x1 $from $x1 $to - -]
            }
        }
        lappend kept $item
    }
    return $kept
}

# new wire onto the nets
set added_items {}
foreach net $changed_nets {
    set name [$net getName]
    set items [dict get $before_route $name]
    set new {}
    if {[dict exists $taps $name]} {
        set new [off_segment [dict get $routed_items [dict get $taps $name]] [dict get $tap_segments $name]]
        set items [concat $items $new]
    } elseif {[dict exists $routed_items $name]} {
        set new [lmap item [dict get $routed_items $name] { expr {$item in $items ? [continue] : $item} }]
        set items [dict get $routed_items $name]
        set lost [lmap item [dict get $before_route $name] { expr {$item in $items ? [continue] : $item} }]
        if {[llength $lost]} { dict lappend cut_items $name {*}$lost }
    }
    dict set added_items $name $new
    write_items $net $items
}

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
set signal_top [lindex $signal_layers end]
file delete -force $report_dir/drc.rpt
detailed_route -check_only -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer $signal_top \
    -output_drc $report_dir/drc.rpt
set violations 0
set file [open $report_dir/drc.rpt]
while {[gets $file line] >= 0} {
    if {[string match "*violation type*" $line]} { incr violations }
}
close $file
set wiring_faults [check_wiring -verbose]
set antennas [check_antennas -report_file $report_dir/antenna.rpt]

set finish_figures [extracted_figures $report_dir/$design.spef]
# slew, capacitance and fanout limits on the extracted wires, every scene
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
set limit_pins 0
set file [open $report_dir/electrical.rpt]
while {[gets $file line] >= 0} {
    if {[string match "*VIOLATED*" $line]} { incr limit_pins }
}
close $file
report_checks -path_delay min_max -through [get_pins [lmap iterm $entry_pins {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}]] -group_path_count 5 -digits 3 > $report_dir/new_paths.rpt

# cells of the start moved, resized, added or removed
set cell_changes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend cell_changes "added $name"
        continue
    }
    lassign [dict get $start_cells $name] x y orient master
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { lappend cell_changes "moved $name" }
    if {[[$inst getMaster] getName] ne $master} { lappend cell_changes "resized $name" }
    dict unset start_cells $name
}
foreach name [dict keys $start_cells] {
    lappend cell_changes "removed $name"
}

# Nets whose wire differs from the start, and the layers of the items that
# were added and taken away.
set rerouted {}
set stray {}
foreach net [$block getNets] {
    set name [$net getName]
    set sum [zlib crc32 [wire_items $net]]
    if {[dict exists $start_sums $name] && [dict get $start_sums $name] == $sum} continue
    if {![dict exists $start_sums $name] && $sum == [zlib crc32 {}]} continue
    lappend rerouted $name
    if {$net ni $changed_nets} { lappend stray $name }
}
set layer_faults {}
set wire_report [open $report_dir/wires.txt w]
puts $wire_report [format "%-36s %6s %6s  %s" net added cut "layers (added, cut)"]
foreach net $changed_nets {
    set name [$net getName]
    set added [dict get $added_items $name]
    set cut [expr {[dict exists $cut_items $name] ? [dict get $cut_items $name] : {}}]
    set layers {}
    foreach {sign items} [list + $added - $cut] {
        foreach item $items {
            set layer [lindex $item 1]
            dict incr layers "$sign$layer"
            if {[regexp {met4|met5|M3M4|M4M5} $layer]} { lappend layer_faults "$name $item" }
        }
    }
    set length 0.0
    foreach item $added {
        if {[lindex $item 0] eq "seg"} {
            lassign $item kind layer x1 y1 x2 y2
            set length [expr {$length + (abs($x2 - $x1) + abs($y2 - $y1)) / double($dbu)}]
        }
    }
    puts $wire_report [format "%-36s %6d %6d  %s, %.1f um of new wire" $name [llength $added] [llength $cut] \
        [join [lmap {key value} $layers { string cat $key " " $value }] ", "] $length]
}
close $wire_report

write_stage eco2

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------
set summary [open $report_dir/summary.txt w]
puts $summary [format "%-10s %12s %12s %12s %12s" scene "start setup" "start hold" setup hold]
foreach scene $scenes {
    lassign [dict get $start_figures $scene] start_setup start_setup_total start_hold
    lassign [dict get $finish_figures $scene] setup setup_total hold
    puts $summary [format "%-10s %12.3f %12.3f %12.3f %12.3f" $scene $start_setup $start_hold $setup $hold]
}
foreach {name value} [list \
    cells_added        [llength [lsearch -all $cell_changes "added *"]] \
    cells_removed      [llength [lsearch -all $cell_changes "removed *"]] \
    cells_moved        [llength [lsearch -all $cell_changes "moved *"]] \
    cells_resized      [llength [lsearch -all $cell_changes "resized *"]] \
    spares_used        [llength $roles] \
    nets_changed       [llength $changed_nets] \
    nets_rerouted      [llength $rerouted] \
    limit_violators    $limit_pins \
    router_violations  $violations \
    wiring_faults      $wiring_faults \
    antenna_violations $antennas \
    run_time_s         [expr {[clock seconds] - $started}]] {
    puts $summary [format "%-22s %12d" $name $value]
}
close $summary

# ---------------------------------------------------------------------------
# Faults
# ---------------------------------------------------------------------------
# The layout is written first, so that a failed stage can be looked at.
set faults {}
if {[llength $cell_changes]} { lappend faults "cells changed: [lrange $cell_changes 0 9]" }
if {[llength $stray]} { lappend faults "wire changed on nets outside the patch: [lrange $stray 0 9]" }
if {[llength $layer_faults]} { lappend faults "wire changed on met4 or above: [lrange $layer_faults 0 4]" }
if {$violations} { lappend faults "$violations router violations (drc.rpt)" }
if {$wiring_faults} { lappend faults "$wiring_faults wiring faults" }
if {$antennas} { lappend faults "$antennas antenna violations (antenna.rpt)" }
if {$limit_pins} { lappend faults "$limit_pins pins over a slew, capacitance or fanout limit (electrical.rpt)" }
foreach scene $scenes {
    lassign [dict get $finish_figures $scene] setup setup_total hold
    if {$setup < 0 || $hold < 0} { lappend faults "$scene misses: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns" }
}
if {[llength $faults]} {
    error "eco2: [join $faults {; }]"
}
