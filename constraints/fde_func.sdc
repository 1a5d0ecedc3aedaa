# ---------------------------------------------------------------------------
# fde_func.sdc   Functional mode, core and fabric clocks
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
set clk_period  12.82
set hclk_period 20.0

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

set_clock_uncertainty -setup 0.38 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks hclk]

source constraints/fde_common.sdc

# Budgets count from the mean arrival of each clock at its registers, so the
# file is read again once the clock tree is built.
source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# ---------------------------------------------------------------------------
# clk: west samples and east bits
# ---------------------------------------------------------------------------
set west_inputs [get_ports {smp_valid smp_sop smp_i[*] smp_q[*]}]
set east_outputs [get_ports {bit_valid bit_data bit_sop}]

set_input_delay  {*}$core -max 5.8 $west_inputs
set_input_delay  {*}$core -min 0.0 $west_inputs
set_output_delay {*}$core -max 5.1 $east_outputs
set_output_delay {*}$core -min 0.0 $east_outputs

# ---------------------------------------------------------------------------
# clk: scan and test ports
# ---------------------------------------------------------------------------
# chains 0 to 6 run on clk, chain 7 on hclk
set scan_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set scan_budget  [expr {0.4 * $clk_period}]

set_input_delay  {*}$core -max $scan_budget $scan_inputs
set_input_delay  {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max $scan_budget $scan_outputs
set_output_delay {*}$core -min 0.0 $scan_outputs

# scan_en is held low in functional operation. The layout flow leaves it
# free (fde_scan_enable_free), so that the chains' paths get hold repair, and
# drops its setup here, because the shift mode times it at 20 MHz.
if {[info exists ::fde_scan_enable_free] && $::fde_scan_enable_free} {
    set_false_path -setup -from [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# clk: core reset and test mode
# ---------------------------------------------------------------------------
# rst_n is asserted asynchronously and released through the reset
# synchronizer, so its paths get a bound on their spread and no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# test_mode is held low in functional operation; it only selects the reset
# bypass of scan, which the shift mode times
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------------------
# hclk: AHB-Lite slave and interrupt
# ---------------------------------------------------------------------------
set ahb_inputs  [get_ports {hresetn hsel hwrite hready haddr[*] htrans[*] hsize[*] hwdata[*]}]
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp irq}]

set_input_delay  {*}$fabric -max 11.0 $ahb_inputs
set_input_delay  {*}$fabric -min 0.0  $ahb_inputs
set_output_delay {*}$fabric -max 10.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0  $ahb_outputs

# hclk: scan chain 7
set fabric_scan_budget [expr {0.4 * $hclk_period}]

set_input_delay  {*}$fabric -max $fabric_scan_budget [get_ports {scan_in[7]}]
set_input_delay  {*}$fabric -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max $fabric_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[7]}]

# hresetn also clears the core's flag of the fabric reset at once, which is
# asynchronous to clk. That path counts from the port's 11 ns and gets 5 ns
# more to reach the flag; the clock-level bound would leave it none.
set_max_delay 16.0 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
