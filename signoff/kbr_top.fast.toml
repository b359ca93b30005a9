# ==============================================================================
# kbr_top.fast.toml: sign-off of the top level, 1,200 MHz speed grade
# ==============================================================================

# The grade's own limits alone, and the base's feed points, which lie on
# the M9 straps that the grade keeps. The design file names the grade's
# sources, which make fast-src writes.
include = ["signoff/kbr_top.fast.limits.toml", "signoff/kbr_top.sources.toml"]
name    = "kbr_top_fast"
design  = "build/fast/src/design.json"
patience = 3

# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------

[files]
synth = "build/fast/kbr_top/synth/kbr_top.v"
def   = "build/fast/kbr_top/layout/final.def"
gds   = "build/fast/kbr_top/layout/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["sdc/fast/kbr_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["sdc/fast/kbr_top.shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The grade's partition, with one timing view for each corner role and its
# own sign-off report.
[[macro]]
name   = "kbr_part"
lef    = "build/fast/kbr_part/layout/kbr_part.lef"
gds    = "build/fast/kbr_part/layout/final.gds"
lib    = { slow = "build/fast/kbr_part/layout/kbr_part.lib", fast = "build/fast/kbr_part/layout/kbr_part.ff.lib", typical = "build/fast/kbr_part/layout/kbr_part.tt.lib" }
report = "build/signoff/kbr_part_fast/report.json"

# The SRAMs' views are copies of the kit's without internal power (make
# macro-libs), so each SRAM draws exactly its stated power under [power].
[[macro]]
name  = "fakeregfile_64x64"
lib   = "build/macros/fakeregfile_64x64.lib"
model = ["build/fast/src/tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x128"
lib   = "build/macros/fakeram_256x128.lib"
model = ["build/fast/src/tb/macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
lib   = "build/macros/fakeram7_64x256.lib"
model = ["build/fast/src/tb/macros/fakeram7_64x256.sv"]

# ------------------------------------------------------------------------------
# Frozen design
# ------------------------------------------------------------------------------

[frozen]
start  = "build/kbr_top/layout/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "a drop-in of the same footprint: the grade is laid out anew from synthesis, and keeps the base top's ports, pins, pin order and outline"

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
