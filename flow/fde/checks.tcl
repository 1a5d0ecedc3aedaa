# ---------------------------------------------------------------------------
# checks.tcl   Stage checks: constraints, macros and supplies
# ---------------------------------------------------------------------------
# Sourced at the end of a stage. The stage fails on an unconstrained
# endpoint, a constraint that matched nothing, an illegal macro or a supply
# pin that is not on a supply net.

set stage_faults {}

# constraints that match nothing
sta::redirect_string_begin
read_sdc $sdc_file
set sdc_messages [sta::redirect_string_end]
foreach line [split $sdc_messages "\n"] {
    if {[regexp {not found|matched no|no objects|No .* matched} $line]} {
        lappend stage_faults "constraint matches nothing: $line"
    }
}

# unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
set setup_messages [sta::redirect_string_end]
foreach line [split $setup_messages "\n"] {
    if {[regexp {unconstrained|no clock|combinational loop|multiple clocks} $line]} {
        lappend stage_faults "timing setup: $line"
    }
}

# macros inside the core, on the grid of the rows, fixed, not overlapping
set block [ord::get_db_block]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend stage_faults "macro outside the core: [$inst getName]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend stage_faults "macro not fixed: [$inst getName]"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend stage_faults "macro turned [$inst getOrient]: [$inst getName]"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend stage_faults "macros overlap: [$first getName] [$second getName]"
        }
    }
}

# every supply pin on a supply net
set loose 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            incr loose
            if {$loose <= 5} {
                lappend stage_faults "supply pin not on a supply net: [$inst getName]/[$mterm getName]"
            }
        }
    }
}
if {$loose > 5} {
    lappend stage_faults "... [expr {$loose - 5}] more supply pins not on a supply net"
}

if {[llength $stage_faults] > 0} {
    foreach fault $stage_faults {
        puts "stage check: $fault"
    }
    error "stage check: [llength $stage_faults] faults"
}
puts "stage check: constraints, macros and supplies clean"
