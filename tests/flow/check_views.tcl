# ---------------------------------------------------------------------------
# check_views.tcl   Read the hand-off views back into a fresh session
# ---------------------------------------------------------------------------
# VIEWS_PART chooses the views that a session reads. Any miss exits 1.

set design  fde
set views   $::env(VIEWS_DIR)
set part    $::env(VIEWS_PART)
set corners $::env(VIEWS_CORNERS)

proc fail {message} {
    puts "check_views: FAIL, $message"
    exit 1
}

# ---------------------------------------------------------------------------
# Abstract and timing models
# ---------------------------------------------------------------------------
if {$part eq "abstract"} {
    read_lef $::env(FLOW_TECH_LEF)
    read_lef $views/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
        fail "the LEF has no block $design"
    }

    set signal_pins {}
    set supplies {}
    foreach term [$master getMTerms] {
        set type [$term getSigType]
        if {$type ni {POWER GROUND}} {
            lappend signal_pins [$term getName]
            continue
        }
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                dict set supplies "[$term getName] $type" [[$box getTechLayer] getName]
            }
        }
    }
    if {[lsort [dict keys $supplies]] ne {{VDD POWER} {VSS GROUND}} || [lsort -unique [dict values $supplies]] ne "met5"} {
        fail "supply pins $supplies, not VDD and VSS on met5"
    }
    set blocked {}
    foreach box [$master getObstructions] {
        lappend blocked [[$box getTechLayer] getName]
    }
    foreach layer {met1 met2 met3 met4} {
        if {$layer ni $blocked} { fail "no obstruction on $layer" }
    }
    puts "check_views: LEF block [$master getName], [llength $signal_pins] signal pins, VDD and VSS on met5, obstructions on [lsort -unique $blocked]"

    # ---------------------------------------------------------------------------
    # Pin table against the abstract
    # ---------------------------------------------------------------------------
    # Each row's point must lie on the LEF pin's shape on the row's layer and
    # within 1 um of the row's edge of the outline.
    set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set table  [open $views/${design}_pins.csv]
    set header {}
    set listed {}
    while {[gets $table line] >= 0} {
        if {[string match "#*" $line]} continue
        if {$header eq ""} {
            set header $line
            if {$header ne "name,edge,layer,x_um,y_um"} { fail "the pin table starts with $header" }
            continue
        }
        set fields [split $line ,]
        if {[llength $fields] != 5} { fail "pin table line '$line' has [llength $fields] fields" }
        lassign $fields name edge layer x y
        if {![string is double -strict $x] || ![string is double -strict $y]} { fail "pin table line '$line' has no coordinates" }
        if {$edge ni {west east south north}} { fail "pin table line '$line' names no edge" }
        if {$name in $listed} { fail "pin $name is listed twice in the pin table" }
        lappend listed $name
        set term [$master findMTerm $name]
        if {$term eq "NULL" || $name ni $signal_pins} { fail "pin $name of the pin table is not a signal pin of the LEF" }
        set on_shape 0
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                if {[[$box getTechLayer] getName] ne $layer} continue
                if {$x * $dbu >= [$box xMin] && $x * $dbu <= [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
                    set on_shape 1
                }
            }
        }
        if {!$on_shape} { fail "pin $name at ($x, $y) on $layer lies on no shape of the LEF pin" }
        set distance [dict get [dict create west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]] $edge]
        if {$distance > 1.0} { fail "pin $name at ($x, $y) lies $distance um from the $edge edge" }
    }
    close $table
    if {$header eq ""} { fail "the pin table is empty" }
    foreach name $signal_pins {
        if {$name ni $listed} { fail "pin $name of the LEF is not in the pin table" }
    }
    puts [format "check_views: pin table, %d pins on their LEF shapes and edges, outline %.2f x %.2f um" [llength $listed] $width $height]

    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $views/${design}_$corner.lib
    }
    read_verilog tests/cases/views_top.v
    link_design views_top

    # Bus names stand beside their bits in the models.
    set pin_count {}
    foreach corner $corners {
        set model_pins [lmap pin [get_lib_pins ${design}_$corner/$design/*] { get_name $pin }]
        dict set pin_count $corner [llength $model_pins]
        foreach name $signal_pins {
            if {$name ni $model_pins} { fail "pin $name of the LEF is not in the $corner model" }
        }
        foreach name $model_pins {
            if {$name ni $signal_pins && [lsearch -glob $signal_pins "$name\\\[*"] < 0} {
                fail "pin $name of the $corner model is not in the LEF"
            }
        }
    }

    # The clock-to-output arc must be faster at each faster corner.
    set delays {}
    foreach corner $corners {
        with_output_to_variable text [list report_dcalc -corner $corner -from block/clk -to block/bit_data -max -digits 3]
        if {![regexp {Delay = ([-0-9.]+)} $text -> delay]} { fail "no arc clk to bit_data in the $corner model" }
        lappend delays $delay
        puts "check_views: $corner model, [dict get $pin_count $corner] pins, clk to bit_data $delay ns"
    }
    if {$delays ne [lsort -real -decreasing -unique $delays]} {
        fail "clk to bit_data does not fall from corner to corner: $delays"
    }
    exit 0
}

# ---------------------------------------------------------------------------
# Netlists, parasitics and constraints
# ---------------------------------------------------------------------------
read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_CELL_LEF)
foreach lef $::env(FLOW_MACRO_LEFS) {
    read_lef $lef
}
# The annotation report covers the first corner only, so the netlist is
# read with one corner a session.
if {[llength $corners] != 1} {
    fail "name one corner for the $part part, not $corners"
}
define_corners {*}$corners
foreach corner $corners cell_lib $::env(VIEWS_CELL_LIBS) {
    foreach lib [list $cell_lib {*}$::env(VIEWS_SRAM_LIBS)] {
        read_liberty -corner $corner $lib
    }
}

if {$part eq "functional"} {
    read_verilog $views/$design.v
    link_design $design
    foreach corner $corners {
        read_spef -corner $corner $views/${design}_$corner.spef
    }

    # Only drivers without loads may lack parasitics.
    with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
    set lines [split [string trim $annotation] \n]
    if {![regexp {Found (\d+) unannotated} [lindex $lines 0] -> unannotated]
        || ![regexp {Found (\d+) partially unannotated} [lindex $lines end] -> partial]
        || [llength $lines] != $unannotated + 2 || $partial} {
        fail "the annotation report does not read as expected: [lindex $lines 0] [lindex $lines end]"
    }
    set block [ord::get_db_block]
    set bare 0
    foreach line [lrange $lines 1 end-1] {
        set pin [$block findITerm [string trim $line]]
        if {$pin eq "NULL"} { fail "the annotation report names an unknown pin [string trim $line]" }
        set net [$pin getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr bare
        }
    }
    if {$bare} { fail "$bare drivers with loads have no parasitics" }
    set sdc $views/${design}_func.sdc
} else {
    read_verilog $views/${design}_pg.v
    link_design $design
    if {[llength [get_ports -quiet {VDD VSS}]] != 2} { fail "the power netlist has no VDD and VSS ports" }
    set sdc $views/${design}_shift.sdc
}

read_sdc $sdc
set clocks [lmap clock [all_clocks] { format "%s %.2f" [get_name $clock] [get_property $clock period] }]
if {[lsort [lmap clock $clocks { lindex $clock 0 }]] ne {clk hclk}} {
    fail "[file tail $sdc] does not make clk and hclk"
}
puts "check_views: [file tail $sdc] read, clocks [join [lsort $clocks] {, }] ns"

# slack only where the wires are known
if {$part eq "functional"} {
    foreach corner $corners {
        puts [format "check_views: %s, setup %.3f ns, hold %.3f ns" $corner \
            [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
}
