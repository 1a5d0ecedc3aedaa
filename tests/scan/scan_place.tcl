# ---------------------------------------------------------------------------
# scan_place.tcl   Scan insertion on the floorplan, for the shift test
# ---------------------------------------------------------------------------
# Follows the place stage up to the first repair, with the scan steps where
# the flow runs them, and writes the netlist and the chain order.
source flow/fde/setup.tcl

read_libraries
read_db $::env(SCAN_FLOORPLAN)
read_constraints

set scan_dir        $::env(SCAN_DIR)
set scan_chain_file $scan_dir/fde_chains.txt
file mkdir $scan_dir

source flow/fde/scan_replace.tcl

set_placement_padding -masters $tie_master -left 1 -right 1
global_placement -timing_driven -density $place_density

source flow/fde/scan_stitch.tcl

foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}

estimate_parasitics -placement
repair_design
detailed_placement

# ---------------------------------------------------------------------------
# scan_en tree
# ---------------------------------------------------------------------------
set level       0
set nets        [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
set widest      0
set enable_pins 0
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCE" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
                incr enable_pins
                continue
            }
            set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
            set inputs  [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
            if {[llength $outputs] == 1 && [llength $inputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
                lappend next [[lindex $outputs 0] getNet]
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    set nets $next
    incr level
}
puts [format "scan_en tree: %d levels, at most %d loads a net, %d scan enables" $level $widest $enable_pins]

write_db      $scan_dir/fde_scan.odb
write_verilog $scan_dir/fde_scan.v
