# ============================================================================
# matelasse.toml  Sign-off configuration of the flat block
# ============================================================================

include = "signoff/matelasse.limits.toml"
design  = "design.json"
patience = 3

[vars]
build    = "build"
workload = "test=workload"

[files]
synth = "$build/synth/matelasse.v"
def   = "$build/final/matelasse.def"
gds   = "$build/final/matelasse.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/matelasse_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/matelasse_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "$workload"
mode     = "func"
