# ---------------------------------------------------------------------------
# fde_shift.sdc   Scan shift mode, both clocks at 20 MHz
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
set clk_period  50.0
set hclk_period 50.0

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 0.38 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks hclk]

# Shift holds scan enable and test mode high: every clock gate is open and
# the reset synchronizers pass the reset pin straight through.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# The tester holds the core reset inactive while it shifts, or no chain on
# clk could move.
set_case_analysis 1 [get_ports rst_n]

source constraints/fde_common.sdc

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# ---------------------------------------------------------------------------
# Tester timing, 40% of the period on every port
# ---------------------------------------------------------------------------
set core_budget   [expr {0.4 * $clk_period}]
set fabric_budget [expr {0.4 * $hclk_period}]

# clk: west, east, reset, test and chains 0 to 6
set core_inputs  [get_ports {smp_valid smp_sop smp_i[*] smp_q[*] rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {bit_valid bit_data bit_sop scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core -max $core_budget $core_inputs
set_input_delay  {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max $core_budget $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# hclk: AHB-Lite, interrupt and chain 7
set fabric_inputs  [get_ports {hresetn hsel hwrite hready haddr[*] htrans[*] hsize[*] hwdata[*] scan_in[7]}]
set fabric_outputs [get_ports {hrdata[*] hreadyout hresp irq scan_out[7]}]

set_input_delay  {*}$fabric -max $fabric_budget $fabric_inputs
set_input_delay  {*}$fabric -min 0.0 $fabric_inputs
set_output_delay {*}$fabric -max $fabric_budget $fabric_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_outputs
