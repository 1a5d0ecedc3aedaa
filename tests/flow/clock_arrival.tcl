# ---------------------------------------------------------------------------
# clock_arrival.tcl   Core-clock arrival and skew at every sink
# ---------------------------------------------------------------------------
# Arrival at a pin is taken midway between its early and late arrival of the
# rising edge, derates included.

set window   [expr {[info exists ::env(ARRIVAL_WINDOW)] ? $::env(ARRIVAL_WINDOW) : "2.6 3.2"}]
set skew_max [expr {[info exists ::env(ARRIVAL_SKEW)] ? $::env(ARRIVAL_SKEW) : 0.6}]
lassign $window arrival_min arrival_max
set sram_clock_pins 16
set corners {slow fast}

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
read_lef $::env(FLOW_TECH_LEF)
read_lef $::env(FLOW_CELL_LEF)
foreach lef $::env(FLOW_MACRO_LEFS) {
    read_lef $lef
}
define_corners {*}$corners
foreach lib $::env(FLOW_SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
    read_liberty -corner fast $lib
}
read_def $::env(ARRIVAL_DEF)

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# Extraction annotates no corner of a session with two, so its result is
# written out and read back into each.
if {[info exists ::env(ARRIVAL_RCX)] && $::env(ARRIVAL_RCX) ne ""} {
    set spef [file rootname $::env(ARRIVAL_DEF)]_arrival.spef
    define_process_corner -ext_model_index 0 extraction
    extract_parasitics -ext_model_file $::env(ARRIVAL_RCX)
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
    set parasitics "extracted with [file tail $::env(ARRIVAL_RCX)]"
} elseif {[info exists ::env(ARRIVAL_SPEF_SLOW)] && $::env(ARRIVAL_SPEF_SLOW) ne ""} {
    read_spef -corner slow $::env(ARRIVAL_SPEF_SLOW)
    read_spef -corner fast $::env(ARRIVAL_SPEF_FAST)
    set parasitics "read from SPEF"
} else {
    source $::env(FLOW_PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Nets without loads stay unannotated; a clock net must not.
if {$parasitics ne "estimated from placement"} {
    with_output_to_variable annotation report_parasitic_annotation -report_unannotated
    set bare {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {[regexp {^(clk|clkbuf_|clk_)} $name] || [string match *u_icg/GCLK $name]} { lappend bare $name }
    }
    if {[llength $bare]} {
        puts "clock_arrival: FAIL, [llength $bare] clock drivers have no parasitics, first [lindex $bare 0]"
        exit 1
    }
}

# ---------------------------------------------------------------------------
# Sinks
# ---------------------------------------------------------------------------
# Every edge-triggered register on clk, and the SRAM clock pins, which the
# timer does not list as registers.
# names without escapes, as the netlist and the timer spell them differently
proc plain {name} {
    string map {\\ ""} $name
}

set sinks {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    dict set sinks [plain [get_full_name $pin]] $pin
}
set sram_count 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*" *] {
    foreach name {clk0 clk1} {
        set pin [get_pins [get_full_name $cell]/$name]
        dict set sinks [plain [get_full_name $pin]] $pin
        incr sram_count
    }
}
if {$sram_count != $sram_clock_pins} {
    puts "clock_arrival: FAIL, found $sram_count SRAM clock pins, not $sram_clock_pins"
    exit 1
}

# Port registers are found by tracing the netlist from the ports through
# buffers and logic to the first cells with a clock pin.
proc trace_registers {port_names direction} {
    set block [ord::get_db_block]
    set nets {}
    foreach name $port_names {
        lappend nets [[$block findBTerm $name] getNet]
    }
    set seen {}
    set found {}
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen [$net getId]]} continue
            dict set seen [$net getId] 1
            foreach pin [$net getITerms] {
                set wanted [expr {$direction eq "forward" ? [$pin isInputSignal] : [$pin isOutputSignal]}]
                if {!$wanted} continue
                set inst [$pin getInst]
                set clock_pin [$inst findITerm CLK]
                if {$clock_pin ne "NULL"} {
                    lappend found [plain [$inst getName]]/CLK
                    continue
                }
                foreach other [$inst getITerms] {
                    set onward [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
                    if {$onward && [$other getNet] ne "NULL"} { lappend next [$other getNet] }
                }
            }
        }
        set nets $next
    }
    lsort -unique $found
}

set west_ports [lmap port [get_ports {smp_valid smp_sop smp_i[*] smp_q[*]}] {get_full_name $port}]
set east_ports [lmap port [get_ports {bit_valid bit_data bit_sop}] {get_full_name $port}]
set groups [dict create \
    west [trace_registers $west_ports forward] \
    east [trace_registers $east_ports backward]]
dict for {group pins} $groups {
    if {![llength $pins]} {
        puts "clock_arrival: FAIL, no $group port registers found"
        exit 1
    }
}

# ---------------------------------------------------------------------------
# Arrivals
# ---------------------------------------------------------------------------
proc arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk arrival at [get_full_name $pin] in $corner: $text"
    }
    expr {($early + $late) / 2.0}
}

proc statistics {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    list [lindex $sorted 0] $mean [lindex $sorted end]
}

# ARRIVAL_SHOW lists sinks by pattern, whose own arrivals are printed
set shown [expr {[info exists ::env(ARRIVAL_SHOW)] ? $::env(ARRIVAL_SHOW) : ""}]
set shown_rows {}

set failures {}
set rows {}
foreach corner $corners {
    set times {}
    dict for {name pin} $sinks {
        if {[catch {dict set times $name [arrival $pin $corner]} message]} {
            puts "clock_arrival: FAIL, $message"
            exit 1
        }
    }
    lassign [statistics [dict values $times]] low mean high
    set skew [expr {$high - $low}]
    lappend rows [list $corner all [dict size $times] $low $mean $high $skew]
    dict for {group pins} $groups {
        lassign [statistics [lmap name $pins {dict get $times $name}]] group_low group_mean group_high
        lappend rows [list $corner $group [llength $pins] $group_low $group_mean $group_high \
            [expr {$group_high - $group_low}]]
    }

    if {$skew > $skew_max} {
        lappend failures [format "%s skew %.3f ns over %.3f ns" $corner $skew $skew_max]
    }
    if {$corner eq "slow" && ($low < $arrival_min || $high > $arrival_max)} {
        lappend failures [format "slow arrival %.3f to %.3f ns outside %.2f to %.2f ns" \
            $low $high $arrival_min $arrival_max]
    }
    foreach pattern $shown {
        dict for {name time} $times {
            if {[string match $pattern $name]} { lappend shown_rows [list $corner $name $time] }
        }
    }
    set late_pins [lrange [lsort -real -stride 2 -index 1 -decreasing $times] 0 1]
    set early_pins [lrange [lsort -real -stride 2 -index 1 $times] 0 1]
    lappend extremes [list $corner {*}$early_pins {*}$late_pins]
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
puts "clock_arrival: $::env(ARRIVAL_DEF), parasitics $parasitics"
puts [format "%-6s %-6s %6s %9s %9s %9s %9s" corner sinks count min_ns mean_ns max_ns skew_ns]
foreach row $rows {
    puts [format "%-6s %-6s %6d %9.3f %9.3f %9.3f %9.3f" {*}$row]
}
foreach row $extremes {
    lassign $row corner early early_time late late_time
    puts [format "%-6s earliest %-60s %7.3f" $corner $early $early_time]
    puts [format "%-6s latest   %-60s %7.3f" $corner $late $late_time]
}

foreach row $shown_rows {
    puts [format "%-6s sink     %-60s %7.3f" {*}$row]
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "clock_arrival: FAIL, $failure"
    }
    exit 1
}
puts [format "clock_arrival: PASS, slow arrival within %.2f to %.2f ns, skew within %.2f ns" \
    $arrival_min $arrival_max $skew_max]
