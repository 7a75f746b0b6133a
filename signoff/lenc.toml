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
