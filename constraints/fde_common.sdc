# ---------------------------------------------------------------------------
# fde_common.sdc   Boundary, derates and crossings shared by both modes
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Boundary
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# The SRAM views limit address and mask pins to 0.04 ns, which no cell meets.
# Their setup and hold tables are flat over the whole transition index, so the
# SRAMs are held to the design limit below, as are all other pins.
set_max_transition 0.75 [current_design]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they take twice the cells' derate.
set sram_cells [get_lib_cells -quiet */sky130_sram_*]
if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late  1.10 -cell_delay $sram_cells
}

# ---------------------------------------------------------------------------
# Crossings between clk and hclk
# ---------------------------------------------------------------------------
# Every crossing goes through a two-flop synchronizer or a held word behind a
# request and acknowledge. The held word must settle well inside one core
# period before the synchronized request samples it, so both directions are
# bounded to 10 ns of wire and logic, and hold across them is not timed.
set crossing_max 10.0
set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay $crossing_max -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
