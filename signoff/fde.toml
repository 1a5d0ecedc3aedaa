# ---------------------------------------------------------------------------
# fde.toml   Sign-off configuration of the base revision
# ---------------------------------------------------------------------------
include = "signoff/fde.limits.toml"
design  = "design.json"

[files]
synth = "build/fde/synth/fde.v"
def   = "build/fde/final/fde.def"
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
