# ---------------------------------------------------------------------------
# area_classes.tcl   Standard-cell area of a stage by origin
# ---------------------------------------------------------------------------
source flow/fde/setup.tcl

set stage   $::env(FLOW_AREA_STAGE)
set netlist $::env(FLOW_NETLIST)
foreach path [list $build_dir/$stage/$design.odb $netlist] {
    if {![file exists $path]} {
        error "area classes: $path is missing"
    }
}

# ---------------------------------------------------------------------------
# Synthesized masters
# ---------------------------------------------------------------------------
set synth_master [dict create]
set file [open $netlist]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(sky130_\S+)\s+\\?(\S+)\s+\(} $line -> master name]} {
        dict set synth_master $name $master
    }
}
close $file
if {[dict size $synth_master] == 0} {
    error "area classes: no cell read from $netlist"
}

read_stage $stage
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master} {
    global dbu
    expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}
}

# ---------------------------------------------------------------------------
# Classes
# ---------------------------------------------------------------------------
# New cells are told by the names that their step gives them. A name that
# no rule knows stops the report, so that no step's cells go uncounted.
set classes {
    synthesized  "synthesized cells"
    removed      "synthesized cells taken out"
    taps         "taps"
    scan         "scan replacement and scan-out buffers"
    clock        "clock tree cells"
    hold         "hold buffers and delay cells"
    design       "design repair buffers"
    timing       "timing repair buffers"
    remap        "restructured logic"
    resizing     "resizing of kept cells"
    antenna      "antenna diodes"
    ties         "tie cells copied to their loads"
    ports        "port buffers"
}
set name_rules {
    {TAP_*}                                   taps
    {ANTENNA_*}                               antenna
    {port_buffer*}                            ports
    {scan_out_buffer*}                        scan
    {clk_* clkbuf_* clkload*}                 clock
    {hold*}                                   hold
    {load_slew* max_cap* max_length* wire*}   design
    {rebuffer* split* clone* gate_clone*}     timing
    {remap*}                                  remap
}

foreach {class title} $classes {
    set cells($class) 0
    set area($class)  0.0
}
set fill_cells 0
set fill_area  0.0
set macro_cells 0
set unknown {}

proc scan_twin {master_name} {
    global db
    if {![regsub {^sky130_fd_sc_hd__} $master_name {sky130_fd_sc_hd__s} twin_name]} {
        return NULL
    }
    $db findMaster $twin_name
}

set seen [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macro_cells
        dict set seen [string map {\\ {}} [$inst getName]] 1
        continue
    }
    set cell_area [master_area $master]
    if {[$master isFiller]} {
        incr fill_cells
        set fill_area [expr {$fill_area + $cell_area}]
        continue
    }
    set name [string map {\\ {}} [$inst getName]]

    if {[dict exists $synth_master $name]} {
        dict set seen $name 1
        set old_master [$db findMaster [dict get $synth_master $name]]
        if {$old_master eq "NULL"} {
            error "area classes: master [dict get $synth_master $name] of $name is not in the libraries"
        }
        set old_area [master_area $old_master]
        if {[$old_master getName] eq [$master getName]} continue

        # A flop that became a scan flop counts its twin of the synthesized
        # drive as scan replacement, and any drive change on top as resizing.
        set expected [$old_master getName]
        if {[$old_master findMTerm SCD] eq "NULL" && [$master findMTerm SCD] ne "NULL"} {
            set twin [scan_twin [$old_master getName]]
            if {$twin ne "NULL"} {
                incr cells(scan)
                set area(scan) [expr {$area(scan) + [master_area $twin] - $old_area}]
                set old_area [master_area $twin]
                set expected [$twin getName]
            }
        }
        if {$expected ne [$master getName]} {
            incr cells(resizing)
            set area(resizing) [expr {$area(resizing) + $cell_area - $old_area}]
        }
        continue
    }

    set class [expr {[$master getName] eq $tie_master ? "ties" : ""}]
    foreach {patterns rule_class} $name_rules {
        if {$class ne ""} break
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set class $rule_class
                break
            }
        }
    }
    if {$class eq ""} {
        lappend unknown "$name ([$master getName])"
        continue
    }
    incr cells($class)
    set area($class) [expr {$area($class) + $cell_area}]
}

if {[llength $unknown] > 0} {
    puts "area classes: [llength $unknown] cells of no known origin, first: [lrange $unknown 0 9]"
    error "area classes: $stage has cells of no known origin"
}

# synthesized cells that a step took out
dict for {name master_name} $synth_master {
    if {[dict exists $seen $name]} continue
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "area classes: master $master_name of $name is not in the libraries"
    }
    if {[$master isBlock]} continue
    incr cells(removed) -1
    set area(removed) [expr {$area(removed) - [master_area $master]}]
}

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------
set synthesized_area 0.0
set synthesized_cells 0
dict for {name master_name} $synth_master {
    set master [$db findMaster $master_name]
    if {![$master isBlock]} {
        set synthesized_area [expr {$synthesized_area + [master_area $master]}]
        incr synthesized_cells
    }
}

set placed 0.0
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set placed [expr {$placed + [master_area $master]}]
    incr count
}

puts [format "area classes of stage %s (um2, fill and %d SRAMs excluded)" $stage $macro_cells]
puts [format "%-40s %9s %13s %8s" class cells area_um2 share_pct]
set total 0.0
foreach {class title} $classes {
    if {$class eq "synthesized"} {
        set value $synthesized_area
        set number $synthesized_cells
    } else {
        set value $area($class)
        set number $cells($class)
    }
    set total [expr {$total + $value}]
    puts [format "%-40s %9d %13.0f %8.1f" $title $number $value [expr {100.0 * $value / $synthesized_area}]]
}
puts [format "%-40s %9d %13.0f %8.1f" "placed cells" $count $placed [expr {100.0 * $placed / $synthesized_area}]]
puts [format "%-40s %9d %13.0f %8.1f" "placed cells less taps" [expr {$count - $cells(taps)}] \
    [expr {$placed - $area(taps)}] [expr {100.0 * ($placed - $area(taps)) / $synthesized_area}]]
puts [format "%-40s %9d %13.0f" "fill (not counted)" $fill_cells $fill_area]

if {abs($total - $placed) > 1.0} {
    error [format "area classes: the classes sum to %.1f um2, the stage holds %.1f um2" $total $placed]
}
