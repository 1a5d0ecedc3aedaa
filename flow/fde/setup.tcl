# ---------------------------------------------------------------------------
# setup.tcl   Design, library and stage settings of fde
# ---------------------------------------------------------------------------

set design    fde
set build_dir $::env(FLOW_BUILD)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
set platform_dir $::env(FLOW_PLATFORM_DIR)
set tech_lef     $::env(FLOW_TECH_LEF)
set cell_lef     $::env(FLOW_CELL_LEF)
set macro_lefs   $::env(FLOW_MACRO_LEFS)
set slow_libs    $::env(FLOW_SLOW_LIBS)
set sdc_file     $::env(FLOW_SDC)
set threads      $::env(FLOW_THREADS)

set sram_masters {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set tap_master   sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master   sky130_fd_sc_hd__conb_1

# Cells whose NPC layer reaches their edge in a shape that leaves a gap under
# the 0.27 um spacing rule next to some neighbours (npc.2): the tie cell, and
# and2_0 beside o21ai, buf_1, clkbuf_1 and a32oi_1 (23 markers in run 10).
# Each legalization keeps one site free on both sides of them.
set padded_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}
set site         unithd

set dont_use {
    sky130_fd_sc_hd__probe_p_8
    sky130_fd_sc_hd__probec_p_8
    sky130_fd_sc_hd__lpflow_*
}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# The outline follows the measured cell area and is fixed at RTL freeze;
# make can override it until then. The trial core of 1,850 x 1,480 um could
# not hold the first full synthesis (819,000 um2 of cells, 113% of its rows),
# and 2,160 x 1,730 um gives that area 43% of the free core at 1.25:1.
set core_width  [expr {[info exists ::env(FLOW_CORE_WIDTH)]  ? $::env(FLOW_CORE_WIDTH)  : 2160.0}]
set core_height [expr {[info exists ::env(FLOW_CORE_HEIGHT)] ? $::env(FLOW_CORE_HEIGHT) : 1730.0}]
set core_margin 10.0

# east strip taken by the neighbour in the narrowed revision
set east_strip_share 0.03
set east_clearance   30.0

# the narrowed revision packs the cells of this band anew
set narrow_band_width 100.0

set macro_halo       6.0
set edge_clearance   30.0
set gap_max_density  50
set strip_max_density 20

# ---------------------------------------------------------------------------
# Placement and repair
# ---------------------------------------------------------------------------
set target_utilization 0.43

# scan, repair and sizing add about 14 points; a final 68% routed clean on
# met1 to met4 elsewhere and 74% did not
set placed_utilization_max 62.0
set place_density      0.60

# Scan flops are swapped in after the floorplan and stitched after the first
# global placement: chains 0 to 6 on clk, chain 7 on hclk.
set scan_chains 8

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
set signal_layers    {met1 met4}
set clock_layers     {met3 met4}
set supply_top_layer met5
set pin_hor_layer    met3
set pin_ver_layer    met2

# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
    source $::env(FLOW_HOOKS)
}

proc run_hook {name} {
    if {[info commands hook_$name] ne ""} {
        hook_$name
    }
}

proc read_libraries {} {
    global tech_lef cell_lef macro_lefs slow_libs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    foreach lib $slow_libs {
        read_liberty $lib
    }
}

proc read_constraints {} {
    global sdc_file platform_dir dont_use signal_layers clock_layers
    set ::fde_scan_enable_free 1
    read_sdc $sdc_file
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
    run_hook constraints
}

proc read_stage {stage} {
    global build_dir design
    read_db $build_dir/$stage/$design.odb
}

# Register by its RTL name. The database escapes the brackets, and synthesis
# appends the flop type after a '$'. Not required, a missing one is NULL.
proc find_register {block name {required 1}} {
    set found {}
    foreach inst [$block getInsts] {
        set plain [string map {\\ ""} [$inst getName]]
        if {$plain eq $name || [string first "$name\$" $plain] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] == 0 && !$required} {
        return NULL
    }
    if {[llength $found] != 1} {
        error "find_register: $name matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc write_stage {stage} {
    global build_dir design
    file mkdir $build_dir/$stage
    write_db  $build_dir/$stage/$design.odb
    write_def $build_dir/$stage/$design.def
    write_verilog $build_dir/$stage/$design.v
}

set_thread_count $threads
run_hook setup
