# ==============================================================================
# kbr_part.metal.toml: sign-off of the partition, metal-only revision
# ==============================================================================

# The same limits as the base revision, at the 1,100 MHz revision's period
# and constraints. The design file names the patched copies of the RTL and
# bench that make metal-src writes, with the alpha limit in every lane. The
# frozen layout below holds every cell of the 1,100 MHz revision in place.
include = "signoff/kbr_part.limits.toml"
name    = "kbr_part_metal"
design  = "build/metal/src/designs/kbr_part.json"

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

[files]
synth = "build/metal/kbr_part/synth/kbr_part.v"
def   = "build/kbr_part/metal/final.def"
gds   = "build/kbr_part/metal/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/eco/src/sdc/kbr_part.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/eco/src/sdc/kbr_part.shift.sdc"]

# ------------------------------------------------------------------------------
# Frozen design
# ------------------------------------------------------------------------------

# The spares take the clamp, so the logic and the netlist change by design.
[frozen]
start  = "build/kbr_part/eco/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal-only change on the 1,100 MHz revision's routed database: only the metal and via masks may change, so every cell and fill cell stays as it was, and the ports, partition pins, outline and clock tree are kept"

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
model = ["build/metal/src/tb/macros/fakeregfile_64x64.sv"]

# The spine's SRAMs are only simulated here, in the top's bench.
[[macro]]
name  = "fakeram_256x128"
lib   = "build/macros/fakeram_256x128.lib"
model = ["build/metal/src/tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
lib   = "build/macros/fakeram7_64x256.lib"
model = ["build/metal/src/tb/macros/fakeram7_64x256.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after the first global placement"

# ------------------------------------------------------------------------------
# The revision's own target
# ------------------------------------------------------------------------------

# 1,100 MHz, as for the 1,100 MHz revision. A metal-only change can't resize
# or add a cell, so the clamp must meet it on the spares as placed.
[[goal]]
figure = "period_ns"
max    = 0.909
