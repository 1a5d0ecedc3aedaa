# ---------------------------------------------------------------------------
# fde.toml   Sign-off configuration of the base revision
# ---------------------------------------------------------------------------
include = "signoff/fde.limits.toml"
design  = "design.json"

# -D stage=place judges the placed layout with the checks that need no routing
[vars]
stage = "final"

[files]
synth = "build/fde/synth/fde.v"
def   = "build/fde/$stage/fde.def"
gds   = "build/fde/final/fde.gds"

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
lef   = "build/fde/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/fde/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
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
