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
# Goals of release 1.5
# ----------------------------------------------------------------------------

# Outline at 52% starting utilization of the 1.4 netlist (specification,
# section 13.1), 5.5% below the 11,804 um2 of releases 1.0 to 1.4
[[goal]]
figure = "die_area_um2"
max    = 11150.0

# Power at full load at most 2% of standard-cell power over release 1.4
# (59.27 mW with 11.16 mW of standard cells, run R21)
[[goal]]
figure = "power_mw"
max    = 59.49
