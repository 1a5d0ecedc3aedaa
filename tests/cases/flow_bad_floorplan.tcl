# ---------------------------------------------------------------------------
# flow_bad_floorplan.tcl   Spoils a placed fde for the floorplan check
# ---------------------------------------------------------------------------

# weights SRAM turned and pushed into the east strip
set weights [$block findInst u_wapply.u_weights.u_macro]
$weights setPlacementStatus PLACED
$weights setOrient R90
$weights setLocation [expr {int(($die_width - 300.0) * $dbu)}] [expr {int(200.0 * $dbu)}]

# an AHB pin moved into the east strip, another to the north edge, and the
# clock entry off the lower belt
foreach {name x y} [list hsel [expr {$die_width - 20.0}] 0.0 irq 500.0 $die_height clk 0.0 [expr {$die_height / 2.0}]] {
    set pin [lindex [[$block findBTerm $name] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set half_x [expr {[$box getDX] / 2}]
    set half_y [expr {[$box getDY] / 2}]
    odb::dbBox_destroy $box
    set cx [expr {int($x * $dbu)}]
    set cy [expr {int($y * $dbu)}]
    odb::dbBox_create $pin $layer [expr {$cx - $half_x}] [expr {max(0, $cy - $half_y)}] \
        [expr {$cx + $half_x}] [expr {min(int($die_height * $dbu), $cy + $half_y)}]
}

# signals allowed onto the supply layer
set signal_layers {met1 met5}
