# ==============================================================================
# kbr_part.fast.toml: sign-off of the partition, 1,200 MHz speed grade
# ==============================================================================

# The grade's own limits alone, since the base's first clock entry would bind.
# The design file names the grade's sources, which make fast-src writes from
# the metal-only revision's with the grade's RTL patch.
include = "signoff/kbr_part.fast.limits.toml"
name    = "kbr_part_fast"
design  = "build/fast/src/designs/kbr_part.json"

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

[files]
synth = "build/fast/kbr_part/synth/kbr_part.v"
def   = "build/fast/kbr_part/layout/final.def"
gds   = "build/fast/kbr_part/layout/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/fast/kbr_part.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/fast/kbr_part.shift.sdc"]

# ------------------------------------------------------------------------------
# Frozen design
# ------------------------------------------------------------------------------

[frozen]
start  = "build/kbr_part/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "a drop-in of the same footprint: the grade is laid out anew from synthesis, and keeps the base partition's ports, pins, pin order and outline"

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Scan inputs cross at least 44.2 ps of the first grade top's wires at FF
# and 51.6 ps of the final one's, so their hold budget starts at 5.0% of
# the period (section 1,200 MHz speed grade of the block specification).
[[timing.port]]
name       = "scan_in*"
modes      = ["func"]
input_pct  = [5.0, 60.0]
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
model = ["build/fast/src/tb/macros/fakeregfile_64x64.sv"]

# The spine's SRAMs are only simulated here, in the top's bench.
[[macro]]
name  = "fakeram_256x128"
lib   = "build/macros/fakeram_256x128.lib"
model = ["build/fast/src/tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
lib   = "build/macros/fakeram7_64x256.lib"
model = ["build/fast/src/tb/macros/fakeram7_64x256.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"
