# ============================================================================
# lenc_metal.toml : sign-off configuration of lenc, metal-only revision
# ============================================================================
include = "signoff/lenc.limits.toml"
name    = "lenc_metal"
design  = "build/metal/src/design.json"

[files]
synth = "build/metal/synth/lenc.v"
def   = "build/metal/final/lenc.def"
gds   = "build/metal/final/lenc.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/lenc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lenc_shift.sdc"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the layout swaps the flops for scan flops and stitches the chains after the first placement"

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# ============================================================================
# Coverage
# ============================================================================
# The lane's beat stage and the parser's stages hold in this revision, as
# in the ECO revision, so only the sequencer's default arm is left out.
[[coverage.exclude]]
module = "lenc_schedule"
text   = ["default: state <= IDLE;"]
reason = "The sequencer uses state codes 0 to 12, and no transition leads to codes 13 to 15. The default arm only returns an unused code to IDLE."

# ============================================================================
# Structure
# ============================================================================
[[allow]]
what   = "unread_input"
names  = ["axi_wdata[2]", "axi_wdata[3]", "axi_wdata[4]", "axi_wdata[5]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
          "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "the writable register bits are bits 0 and 1 of CTRL, ERROR and COMMAND, so the upper write data and its strobes have nothing to write"

[[allow]]
what   = "constant_output"
names  = ["axi_bresp", "axi_rresp"]
reason = "every AXI4-Lite response is OKAY, as the register map specifies"

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_reset_core.u_sync.stage_first", "u_reset_core.u_sync.stage_second"]
modes  = ["func"]
reason = "asynchronous reset pin, asserted at once and released through the two-stage synchronizer of lenc_reset"

[[crossing]]
scheme = "reset"
from   = ["rst_reg_n"]
to     = ["u_reset_reg.u_sync.stage_first", "u_reset_reg.u_sync.stage_second"]
modes  = ["func"]
reason = "asynchronous reset pin, asserted at once and released through the two-stage synchronizer of lenc_reset"

# ============================================================================
# Frozen ECO layout and disturbance
# ============================================================================
# The metal-only revision starts from the ECO revision's routed layout and
# remakes connections on M1 to M7 alone. Every cell and filler keeps its
# place, and the layers that carry supply shapes alone stay as they are.
[frozen]
start  = "build/eco/final/lenc.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the metal-only change keeps the masks of the base layers and of M8 and M9, and remakes the compare from spare and existing cells with wires on M1 to M7"

# No cell added, moved, removed or resized
[[goal]]
figure = "metal_cells_changed"
value  = "cells_added + cells_moved + cells_removed + cells_resized"
max    = 0
