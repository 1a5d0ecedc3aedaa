# ---------------------------------------------------------------------------
# fde_narrow_eco1.toml   Sign-off configuration of ECO revision 1
# ---------------------------------------------------------------------------
include = "signoff/fde.limits.toml"
design  = "$build/eco1/src/design.json"

# -D build=DIR judges a layout built in another folder, and -D start=DEF counts
# the frozen figures against another layout (the base, for the record)
[vars]
build = "build/fde"
start = "$build/narrow/fde.def"

# The functional reference of equiv is the base's synthesized netlist with
# the cones that the ECO took from the patched RTL's synthesis. Against that
# synthesis itself, equiv left 112 registers of the FFT multipliers
# undecided, whose operators it builds anew. The rtl check compares the
# layout with the patched RTL, which the patched copy's design.json names
# with the patched testbench.
[files]
synth = "$build/eco1/reference.v"
def   = "$build/eco1/fde.def"
gds   = "$build/eco1/fde.gds"

# ---------------------------------------------------------------------------
# Change from the narrowed revision
# ---------------------------------------------------------------------------
# The ECO adds the cones of the changed registers into free sites and
# removes the gates that they leave without loads. Every other cell, the
# pins, the outline and the clock tree stay as the narrowed revision has them.
[frozen]
start  = "$start"
keep   = ["placement", "pins", "outline", "clock_tree"]
except = [
    "u_ahb.u_regs.ctrl_q[3]$_DFFE_PN0P_", "u_ahb.u_ctrl.held_q[3]$_DFFE_PP_", "u_ahb.u_ctrl.copy_q[3]$_DFFE_PN0P_",
    "rebuffer23378", "rebuffer23285",
    "u_ahb._0638_", "u_ahb._0637_", "u_ahb._0491_", "u_ahb._0454_", "u_ahb._0450_",
    "u_ahb._0451_", "u_ahb._0452_", "u_ahb._0453_",
]
reason = "The three new registers of CTRL.BIT_INVERT join existing leaf nets of their clocks as new sinks. The other names are the gates and repair buffers of the replaced cones of the AHB read data bit 3, the readback word's load and the bit pipeline's first data stage, which the ECO stage removes once nothing reads them (its changed_cells.txt lists them). The names are those of the release 2.1 build; a rebuild of the base renames repair buffers, so the list follows the build that it judges."

# ECO targets, from the plan: 3 registers and 64 gates of the cones, tap
# buffers where a cone input's nearest start pin is over 40 um away (38),
# repeaters every 300 um on long new wires (28), and a few buffers of the
# repair on the new nets, about 140 cells; the 14 gates that go dead. No
# start cell moves or changes size. About 210 nets change pins, and the
# router takes up some of their neighbours again.
[[goal]]
figure = "cells_added"
max    = 150

[[goal]]
figure = "cells_removed"
max    = 14

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 700

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/fde_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fde_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
# The LEF copies give every input pin a gate area, so that antenna repair
# protects the SRAM pins (make views writes them).
[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "$build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# ---------------------------------------------------------------------------
# Timing cases
# ---------------------------------------------------------------------------
[[timing.macro_pin]]
name   = ["*.u_macro/addr0[*]", "*.u_macro/addr1[*]", "*.u_macro/wmask0[*]"]
reason = "The SRAM views limit these pins to 0.04 ns, which no cell meets. Their setup and hold tables are flat over the whole transition index, so the pins are held to the SDC's 0.75 ns limit."

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flip-flops are swapped in after the floorplan and stitched by location after global placement, so the synthesized netlist has no chains and ties scan_out low."

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["htrans[0]", "hwdata[5]", "hwdata[6]", "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "No register has a writable field above bit 4, so those write data bits are never read, and the slave treats NONSEQ and SEQ alike, so only htrans[1] is read."

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n reaches only the core's reset synchronizer in functional mode; test_mode, which bypasses it, is held low."

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.u_ctrl.req_q", "u_ahb.u_ctrl.ack_q", "u_ahb.u_status.req_q", "u_ahb.u_status.ack_q", "u_ahb.u_events.toggle_q"]
reason = "The request and acknowledge of the CTRL and status handshakes and the event toggles each cross through a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.u_ctrl.held_q", "u_ahb.u_status.held_q"]
reason = "The held CTRL word and status snapshot are copied only when the synchronized request shows them stable."

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_ahb.u_fabric_flag.catch_q"]
reason = "The fabric reset sets the core's flag of it at once; two clk flops follow that flop before any logic reads it."

[[crossing]]
scheme = "reset"
from   = ["u_rst_core.sync_q"]
to     = ["u_ahb.u_core_flag.catch_q"]
reason = "The synchronized core reset sets the fabric's flag of it at once; two hclk flops follow that flop before any logic reads it."
