# ---------------------------------------------------------------------------
# eco1_reference.tcl   Base netlist with the ECO's cones, for equivalence
# ---------------------------------------------------------------------------
# The base's synthesized netlist with the cones of the patched RTL's
# netlist put in as the layout ECO puts them, less scan, taps and
# repeaters. Its unchanged logic is the base's, so sign-off's equivalence
# check of the ECO layout against it decides where a comparison with the
# patched RTL's own netlist left the FFT multipliers undecided.
source flow/fde/setup.tcl

read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $design

source $::env(FLOW_ECO_CONES)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set eco_layout 0
source flow/fde/eco_edit.tcl

write_verilog $::env(FLOW_ECO_REFERENCE)
