# ---------------------------------------------------------------------------
# floorplan.tcl   Outline, SRAM rows, pins, taps and grid
# ---------------------------------------------------------------------------
source flow/fde/setup.tcl

read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $design

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
# Core and margins are rounded to whole sites and rows, so that the core
# starts on the site grid and nothing is lost to snapping.
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} { set site_object $found }
}
set dbu        [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width [expr {[$site_object getWidth] / double($dbu)}]
set row_height [expr {[$site_object getHeight] / double($dbu)}]

set margin_x    [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y    [expr {ceil($core_margin / $row_height) * $row_height}]
set core_width  [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/make_tracks.tcl
read_constraints

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# the strip's west edge is rounded down onto the site grid
set strip_width [expr {$east_strip_share * $die_width}]
set strip_x0    [expr {floor(($die_width - $strip_width) / $site_width) * $site_width}]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um, east strip from x %.2f" \
    $die_width $die_height $core_width $core_height $strip_x0]

# ---------------------------------------------------------------------------
# SRAM rows
# ---------------------------------------------------------------------------
# Positions are from the core's lower left corner of the trial core, and
# scale with the core when the outline grows. North row: the block former,
# mirrored so that its read edges face the upper belt. Middle row: the FIFO
# and the forward transform's long delays, read edges up. South row: the
# inverse transform's long delays and the weights, read edges up.
set plan_width  1850.0
set plan_height 1480.0
set macro_plan {
    u_blockf.*0*            40  1033  MX
    u_blockf.*1*           763  1033  MX
    u_fifo.*                40   566  R0
    u_fft.u_stage1.*       560   566  R0
    u_fft.u_stage2.*      1080   566  R0
    u_ifft.u_stage8.*       40    80  R0
    u_ifft.u_stage7.*      560    80  R0
    u_wapply.*            1081    80  R0
}

proc find_macro {pattern} {
    global sram_masters
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $sram_masters} continue
        if {[string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "floorplan: $pattern names [llength $found] SRAMs, not one"
    }
    return [lindex $found 0]
}

set placed {}
foreach {pattern x y orientation} $macro_plan {
    set inst [find_macro $pattern]
    set name [$inst getName]
    if {$name in $placed} { error "floorplan: $name matches two rows of the plan" }
    lappend placed $name

    # down onto the site and row grid, so that cut rows line up with the halos
    set x [expr {$x * $core_width / $plan_width}]
    set y [expr {$y * $core_height / $plan_height}]
    set x [expr {$core_x0 + floor($x / $site_width) * $site_width}]
    set y [expr {$core_y0 + floor($y / $row_height) * $row_height}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macro_count }
}
if {$macro_count != [llength $placed]} {
    error "floorplan: the plan places [llength $placed] of $macro_count macros"
}

# ---------------------------------------------------------------------------
# Macro clearances
# ---------------------------------------------------------------------------
# A macro edge is flush with the core edge or far enough from it for rows
# that can take taps, and every macro stays west of the east strip.
foreach name $placed {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set y0 [expr {[$box yMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    set y1 [expr {[$box yMax] / double($dbu)}]
    foreach gap [list [expr {$x0 - $core_x0}] [expr {$y0 - $core_y0}] [expr {$core_x1 - $x1}] [expr {$core_y1 - $y1}]] {
        if {$gap > 0.01 && $gap < $edge_clearance} {
            error "floorplan: $name lies [format %.2f $gap] um from the core edge"
        }
    }
    if {$x1 > $strip_x0 - $east_clearance} {
        error "floorplan: $name ends at x [format %.2f $x1], inside the east strip's clearance"
    }
}

# ---------------------------------------------------------------------------
# Channel density
# ---------------------------------------------------------------------------
# The narrow gaps between neighbouring SRAMs carry the buses round the macro
# edges, so their cell density is capped.
set boxes {}
foreach name $placed {
    set box [[$block findInst $name] getBBox]
    lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
foreach west $boxes {
    foreach east $boxes {
        lassign $west wx0 wy0 wx1 wy1
        lassign $east ex0 ey0 ex1 ey1
        set gap [expr {$ex0 - $wx1}]
        set low  [expr {max($wy0, $ey0)}]
        set high [expr {min($wy1, $ey1)}]
        if {$gap > 0 && $gap <= 45.0 && $high > $low} {
            create_blockage -region [list $wx1 $low $ex0 $high] -max_density $gap_max_density
        }
    }
}

# The west channel between the core edge and the first SRAM of each row is
# as narrow as a gap, and the write port's pins of each of those SRAMs face
# it. Filled with detector logic, its vertical tracks closed beside the
# inverse transform's SRAM, and a net there ran round the SRAM to 1.5 ns of
# slew (run 53).
foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set gap [expr {$x0 - $core_x0}]
    if {$gap > 0.01 && $gap <= 50.0} {
        create_blockage -region [list $core_x0 $y0 $x0 $y1] -max_density $gap_max_density
    }
}

# the east strip stays thinly populated, so that it can be cleared later
create_blockage -region [list $strip_x0 $core_y0 $core_x1 $core_y1] -max_density $strip_max_density

# ---------------------------------------------------------------------------
# Rows and taps
# ---------------------------------------------------------------------------
tapcell -distance 14 -tapcell_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

set middle [expr {$die_height / 2.0}]

# The clock enters at the lower belt's height, so that its trunk runs
# straight along the belt to the spine of the tree.
set row_bottoms [lsort -real -unique [lmap box $boxes {lindex $box 1}]]
set south_top   [tcl::mathfunc::max {*}[lmap box $boxes {
    expr {[lindex $box 1] == [lindex $row_bottoms 0] ? [lindex $box 3] : [continue]}
}]]
set belt_y [expr {($south_top + [lindex $row_bottoms 1]) / 2.0}]

# west: the clock at the belt, samples above mid-height towards the input registers
place_pin -pin_name clk -layer $pin_hor_layer -location [list 0 $belt_y] -force_to_die_boundary
set west_pins [port_names {smp_valid smp_sop smp_i[*] smp_q[*]}]
set_io_pin_constraint -pin_names $west_pins \
    -region left:[expr {$middle + 100}]-[expr {$core_y1 - 40}]

# east: the bits near mid-height
set east_pins [port_names {bit_valid bit_data bit_sop}]
set_io_pin_constraint -pin_names $east_pins \
    -region right:[expr {$middle - 40}]-[expr {$middle + 40}]

# south: everything else, clear of the east strip
set south_pins {}
foreach name [port_names *] {
    if {$name ni [concat clk $west_pins $east_pins]} { lappend south_pins $name }
}
set_io_pin_constraint -pin_names $south_pins \
    -region bottom:[expr {$core_x0 + 40}]-[expr {$strip_x0 - $east_clearance}]

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -exclude top:*

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
source flow/fde/pdn.tcl

write_stage floorplan
