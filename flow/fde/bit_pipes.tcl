# ---------------------------------------------------------------------------
# bit_pipes.tcl   Bit pipelines placed along their route east
# ---------------------------------------------------------------------------
# Runs after the first global placement and ahead of scan stitching. Each
# east output leaves the detector through a pipeline of registers, and the
# global placer packs those registers together wherever it likes. Here the
# stages of each pipeline are spread evenly along the shortest path through
# the channels from the detector's output register to a point beside the
# output's pin, so that every stage drives a wire of about the same length
# and the last stage launches the pin's wire from beside it.
#
# The last stage stands west of the band that the narrowed revision packs
# anew (narrow_band_width), so that revision leaves it in place.

set pipe_grid       10.0
set pipe_halo       12.0
set pipe_pin_offset 20.0

# output pin, register of the detector, stages from first to last
set bit_pipes {
    bit_data  u_det.bit_data  {u_bit_pipe.stage_q[0][1] u_bit_pipe.stage_q[1][1] u_bit_pipe.stage_q[2][1] u_bit_pipe.stage_q[3][1]}
    bit_sop   u_det.bit_sop   {u_bit_pipe.stage_q[0][0] u_bit_pipe.stage_q[1][0] u_bit_pipe.stage_q[2][0] u_bit_pipe.stage_q[3][0]}
    bit_valid u_det.bit_valid {u_bit_valid_pipe.stage_q[0] u_bit_valid_pipe.stage_q[1] u_bit_valid_pipe.stage_q[2] u_bit_valid_pipe.stage_q[3]}
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

source flow/fde/channel_path.tcl
channel_grid $pipe_grid $pipe_halo

# ---------------------------------------------------------------------------
# Stages along each path
# ---------------------------------------------------------------------------
# The last stage's east edge stays this far west of the narrowed core.
set strip_width  [expr {$east_strip_share * [[$block getDieArea] dx] / double($dbu)}]
set narrow_core  [expr {[$core xMax] / double($dbu) - $strip_width}]
set last_stage_x [expr {$narrow_core - $narrow_band_width - $pipe_pin_offset}]

set row_list {}
foreach row [$block getRows] {
    lappend row_list [list [lindex [$row getOrigin] 1] [$row getOrient] [lindex [$row getOrigin] 0] \
        [expr {[lindex [$row getOrigin] 0] + [$row getSiteCount] * [$row getSpacing]}]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

foreach {pin source stages} $bit_pipes {
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} { error "bit_pipes: no pin $pin" }
    set pin_y [expr {([[$bterm getBBox] yMin] + [[$bterm getBBox] yMax]) / 2.0 / $dbu}]

    set source_inst [find_register $block $source]
    lassign [$source_inst getLocation] sx sy
    set path [channel_path [list [expr {$sx / double($dbu)}] [expr {$sy / double($dbu)}]] \
                           [list $last_stage_x $pin_y]]
    set length [expr {([llength $path] - 1) * $pipe_grid}]

    set count [llength $stages]
    for {set k 0} {$k < $count} {incr k} {
        set index [expr {int(round(($k + 1) * ([llength $path] - 1) / double($count)))}]
        lassign [lindex $path $index] x y
        set inst [find_register $block [lindex $stages $k]]

        # nearest row that reaches x; the legalizer settles overlaps later
        set best {}
        foreach row $row_list {
            lassign $row row_y orient row_x0 row_x1
            if {$x * $dbu < $row_x0 || $x * $dbu + [[$inst getMaster] getWidth] > $row_x1} continue
            set distance [expr {abs($row_y - $y * $dbu)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $row_y $orient $row_x0]
            }
        }
        lassign $best distance row_y orient row_x0
        set site_x [expr {$row_x0 + int(($x * $dbu - $row_x0) / $site_width) * $site_width}]
        $inst setOrient $orient
        $inst setLocation $site_x $row_y
        $inst setPlacementStatus PLACED
        puts [format "bit_pipes: %-9s stage %d %-40s at %8.1f %8.1f um (path %.0f um)" \
            $pin $k [$inst getName] [expr {$site_x / double($dbu)}] [expr {$row_y / double($dbu)}] $length]
    }
}
