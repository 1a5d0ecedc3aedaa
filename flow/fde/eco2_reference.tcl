# ---------------------------------------------------------------------------
# eco2_reference.tcl   ECO revision 1's reference with the CTRL_PENDING patch
# ---------------------------------------------------------------------------
# The patch's gates are new cells here, on the spare groups' masters, so
# that sign-off's equivalence check proves the layout's mapping onto the
# spares. The patch itself is proved against the patched RTL by rtl.
source flow/fde/setup.tcl

read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $design

set block [ord::get_db_block]
set db    [ord::get_db]

source flow/fde/eco2_patch.tcl

set masters [dict create \
    nand2_0 sky130_fd_sc_hd__nand2_1 \
    nor2_0  sky130_fd_sc_hd__nor2_1 \
    a21o    sky130_fd_sc_hd__a21o_1 \
    buf     sky130_fd_sc_hd__buf_8]

foreach role $roles {
    set master [$db findMaster [dict get $masters $role]]
    odb::dbInst_create $block $master eco2_$role
}

foreach {role pin net} $patch {
    if {[string match eco2_* $net]} {
        set name $net
        set net [$block findNet $name]
        if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    }
    [[$block findInst eco2_$role] findITerm $pin] connect $net
}

set pending_net [$block findNet eco2_ctrl_pending]
foreach iterm $entry_pins {
    $iterm disconnect
    $iterm connect $pending_net
}
puts "eco2: reference with [llength $roles] patch cells, [llength $entry_pins] entry pins moved"

write_verilog $::env(FLOW_ECO_REFERENCE)
