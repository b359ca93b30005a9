# ==============================================================================
# kbr_top.toml: sign-off of the top level
# ==============================================================================

include = "signoff/kbr_top.limits.toml"
design  = "design.json"
patience = 3

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

[files]
synth = "build/kbr_top/synth/kbr_top.v"
def   = "build/kbr_top/layout/final.def"
gds   = "build/kbr_top/layout/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/kbr_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/kbr_top.shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "kbr_part"

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# ------------------------------------------------------------------------------
# Scan and resets
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ctrl_rst_n"]
modes  = ["func"]
reason = "asynchronous reset ports, each synchronized on assertion and release in its own clock domain"
