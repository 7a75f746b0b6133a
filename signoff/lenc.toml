# ============================================================================
# lenc.toml : sign-off configuration of lenc, base revision
# ============================================================================
include = "signoff/lenc.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/lenc.v"
def   = "build/flow/final/lenc.def"
gds   = "build/flow/final/lenc.gds"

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
[[coverage.exclude]]
module = "lenc_lane"
text   = ["end else if (!hold) begin"]
reason = "lane_hold_all never rises in the base revision. Each bank write is granted in the cycle of its request, so the word buffer that the next chunk fills has always been written. The hold serves the ECO revision, whose writes can wait one cycle."

[[coverage.exclude]]
module = "lenc_parser"
text   = ["end else if (advance) begin"]
reason = "advance is the inverse of lane_hold_all, which never rises in the base revision because every bank write is granted in the cycle of its request. The three pipeline stages hold only in the ECO revision, whose writes can wait one cycle."

[[coverage.exclude]]
module = "lenc_schedule"
text   = ["default: state <= IDLE;"]
reason = "The sequencer uses state codes 0 to 12, and no transition leads to codes 13 to 15. The default arm only returns an unused code to IDLE."
