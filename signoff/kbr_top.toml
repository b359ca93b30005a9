# ==============================================================================
# kbr_top.toml: sign-off of the top level
# ==============================================================================

# The feed points of the drop analysis are computed from the routed layout by
# scripts/power_sources.py: one per rail every 40 um at most, in each
# direction, on the M9 straps.
include = ["signoff/kbr_top.limits.toml", "signoff/kbr_top.sources.toml"]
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

# The routed partition, with one timing view for each corner role.
[[macro]]
name  = "kbr_part"
lef   = "build/kbr_part/layout/kbr_part.lef"
gds   = "build/kbr_part/layout/final.gds"
lib   = { slow = "build/kbr_part/layout/kbr_part.lib", fast = "build/kbr_part/layout/kbr_part.ff.lib", typical = "build/kbr_part/layout/kbr_part.tt.lib" }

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
modes  = ["func", "shift"]
reason = "asynchronous reset ports, each synchronized on assertion and release in its own clock domain; in shift the synchronizers are bypassed and the tester holds both resets high"
