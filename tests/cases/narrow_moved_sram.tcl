# ---------------------------------------------------------------------------
# narrow_moved_sram.tcl   Spoils a narrowed fde for the narrowing check
# ---------------------------------------------------------------------------

# weights SRAM pushed 10 um west
set weights [$block findInst u_wapply.u_weights.u_macro]
lassign [$weights getLocation] x y
$weights setPlacementStatus PLACED
$weights setLocation [expr {$x - int(10.0 * $dbu)}] $y
$weights setPlacementStatus FIRM

# the clock entry shifted one track up
set pin [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set coords [list [$box xMin] [expr {[$box yMin] + 680}] [$box xMax] [expr {[$box yMax] + 680}]]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer {*}$coords
