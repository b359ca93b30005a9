# ==============================================================================
# kbr_top.metal.toml: sign-off of the top level, metal-only revision
# ==============================================================================

# The same limits and feed points as the base revision, at the 1,100 MHz
# revision's period and constraints. The design file names the patched copies
# of the RTL, bench and cases that make metal-src writes, with the alpha limit
# and the new ID. The frozen layout below holds every cell of the 1,100 MHz
# revision in place.

# The feed points of the drop analysis are computed from the routed layout by
# scripts/power_sources.py: one per rail every 40 um at most, in each
# direction, on the M9 straps.
include = ["signoff/kbr_top.limits.toml", "signoff/kbr_top.sources.toml"]
name    = "kbr_top_metal"
design  = "build/metal/src/design.json"
patience = 3

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

[files]
synth = "build/metal/kbr_top/synth/kbr_top.v"
def   = "build/kbr_top/metal/final.def"
gds   = "build/kbr_top/metal/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/eco/src/sdc/kbr_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/eco/src/sdc/kbr_top.shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The partition of the revision, with one timing view for each corner role
# and its own sign-off report.
[[macro]]
name   = "kbr_part"
lef    = "build/kbr_part/metal/kbr_part.lef"
gds    = "build/kbr_part/metal/final.gds"
lib    = { slow = "build/kbr_part/metal/kbr_part.lib", fast = "build/kbr_part/metal/kbr_part.ff.lib", typical = "build/kbr_part/metal/kbr_part.tt.lib" }
report = "build/signoff/kbr_part_metal/report.json"

# The SRAMs' views are copies of the kit's without internal power (make
# macro-libs), so each SRAM draws exactly its stated power under [power].
[[macro]]
name  = "fakeregfile_64x64"
lib   = "build/macros/fakeregfile_64x64.lib"
model = ["build/metal/src/tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x128"
lib   = "build/macros/fakeram_256x128.lib"
model = ["build/metal/src/tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
lib   = "build/macros/fakeram7_64x256.lib"
model = ["build/metal/src/tb/macros/fakeram7_64x256.sv"]

# ------------------------------------------------------------------------------
# Frozen design
# ------------------------------------------------------------------------------

# The spares take the new ID bits, so the logic and the netlist change by
# design.
[frozen]
start  = "build/kbr_top/eco/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal-only change on the 1,100 MHz revision's routed database: only the metal and via masks may change, so every cell and fill cell stays as it was, and the ports, pins, outline and clock tree are kept"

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

# ------------------------------------------------------------------------------
# Ports the specification ignores
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = [
    "s_axil_araddr[0]",
    "s_axil_araddr[1]",
    "s_axil_awaddr[0]",
    "s_axil_awaddr[1]",
    "s_axil_arprot",
    "s_axil_awprot",
    "s_axil_wdata[2]",
    "s_axil_wdata[3]",
    "s_axil_wdata[4]",
    "s_axil_wdata[5]",
    "s_axil_wdata[6]",
    "s_axil_wdata[7]",
    "s_axil_wdata[8]",
    "s_axil_wdata[9]",
    "s_axil_wdata[10]",
    "s_axil_wdata[11]",
    "s_axil_wdata[12]",
    "s_axil_wdata[13]",
    "s_axil_wdata[14]",
    "s_axil_wdata[15]",
    "s_axil_wdata[16]",
    "s_axil_wdata[17]",
    "s_axil_wdata[18]",
    "s_axil_wdata[19]",
    "s_axil_wdata[20]",
    "s_axil_wdata[21]",
    "s_axil_wdata[22]",
    "s_axil_wdata[23]",
    "s_axil_wdata[24]",
    "s_axil_wdata[25]",
    "s_axil_wdata[26]",
    "s_axil_wdata[27]",
    "s_axil_wdata[28]",
    "s_axil_wdata[29]",
    "s_axil_wdata[30]",
    "s_axil_wdata[31]",
    "s_axil_wstrb[1]",
    "s_axil_wstrb[2]",
    "s_axil_wstrb[3]",
    "s_splat_tdata[126]",
    "s_splat_tdata[127]",
]
reason = "the interface specification ignores the AXI4-Lite protection and byte-offset bits and the reserved bits 127:126 of a splat record, and every writable control field lies in bits 1:0, so the upper write data and byte enables are not read"

# ------------------------------------------------------------------------------
# The revision's own target
# ------------------------------------------------------------------------------

# 1,100 MHz, as for the 1,100 MHz revision. A metal-only change can't resize
# or add a cell, so the new paths must meet it on the spares as placed.
[[goal]]
figure = "period_ns"
max    = 0.909
