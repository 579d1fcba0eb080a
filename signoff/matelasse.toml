# ============================================================================
# matelasse.toml  Sign-off configuration of the flat block
# ============================================================================

include  = ["signoff/matelasse.limits.toml", "signoff/matelasse.common.toml"]
design   = "design.json"
patience = 3

[vars]
build    = "build"
workload = "test=workload"

[files]
synth = "$build/synth/matelasse.v"
def   = "$build/final/matelasse.def"
gds   = "$build/final/matelasse.gds"

# ----------------------------------------------------------------------------
# Goals of release 1.4
# ----------------------------------------------------------------------------

# Power at full load 1.37 mW below the 61.84 mW of release 1.3 (run R17),
# the saving that takes standard-cell power 10% below its 13.74 mW.
[[goal]]
figure = "power_mw"
max    = 60.47
