# ==============================================================================
# kbr_part.toml: sign-off of the partition
# ==============================================================================

include = "signoff/kbr_part.limits.toml"
design  = "designs/kbr_part.json"

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

[files]
synth = "build/kbr_part/synth/kbr_part.v"
def   = "build/kbr_part/layout/final.def"
gds   = "build/kbr_part/layout/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/kbr_part.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/kbr_part.shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Scan inputs cross at least 37.6 ps of the top's wires at FF, so their
# hold budget starts at 37 ps (section Partition ports of the block
# specification).
[[timing.port]]
name       = "scan_in*"
modes      = ["func"]
input_pct  = [4.1, 60.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

[[timing.port]]
name       = "scan_in*"
modes      = ["shift"]
input_pct  = [0.37, 50.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

# Every functional port is registered on both sides of the channel, and the
# spine's side takes 60% of the period (derived at u_part3 in the block
# specification).
[[timing.port]]
name       = "*"
modes      = ["func"]
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The SRAMs' views are copies of the kit's without internal power (make
# macro-libs), so each SRAM draws exactly its stated power under [power].
[[macro]]
name  = "fakeregfile_64x64"
lib   = "build/macros/fakeregfile_64x64.lib"
model = ["tb/macros/fakeregfile_64x64.sv"]

# The spine's SRAMs are only simulated here, in the top's bench.
[[macro]]
name  = "fakeram_256x128"
lib   = "build/macros/fakeram_256x128.lib"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
lib   = "build/macros/fakeram7_64x256.lib"
model = ["tb/macros/fakeram7_64x256.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"
