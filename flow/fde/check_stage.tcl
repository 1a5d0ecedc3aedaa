# ---------------------------------------------------------------------------
# check_stage.tcl   Stage checks on a saved stage's database
# ---------------------------------------------------------------------------
source flow/fde/setup.tcl

read_libraries
read_stage $::env(FLOW_CHECK_STAGE)
read_constraints
source flow/fde/checks.tcl
