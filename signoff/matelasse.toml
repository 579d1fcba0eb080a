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
