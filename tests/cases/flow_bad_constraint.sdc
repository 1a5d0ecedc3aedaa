# ---------------------------------------------------------------------------
# flow_bad_constraint.sdc   Functional constraints with one dangling name
# ---------------------------------------------------------------------------
# The stage checks must refuse this file: one input delay names no port.
source constraints/fde_func.sdc
set_input_delay -clock clk 1.0 [get_ports no_such_port]
