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
[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
