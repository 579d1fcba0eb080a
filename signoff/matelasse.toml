# ============================================================================
# matelasse.toml  Sign-off of the flat block at the 1.125 GHz grade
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
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/matelasse_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/matelasse_shift.sdc"]

# ----------------------------------------------------------------------------
# Goals of release 1.7, kept from release 1.6
# ----------------------------------------------------------------------------

# Die at most 5% over the 11,096.7 um2 of release 1.5 (run R24)
[[goal]]
figure = "die_area_um2"
max    = 11650.0

# Power at full load with standard cells at most 5% over release 1.5
# (59.11 mW with 11.03 mW of standard cells, run R24), for the sizing that
# the 1.25 GHz grade takes. The goal of release 1.5 was 59.49 mW.
[[goal]]
figure = "power_mw"
max    = 59.7

# Margins of releases 1.6 and 1.7 at this grade: setup at SS in the
# functional mode, hold at FF in both modes
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.010

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.005
