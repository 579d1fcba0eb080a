# ============================================================================
# matelasse_1g25.toml  Sign-off of the flat block at the 1.25 GHz grade
# ============================================================================

include  = ["signoff/matelasse_1g25.limits.toml", "signoff/matelasse.common.toml"]
design   = "design.json"
patience = 3

# The power runs clock the bench at this grade's period, so that the
# activity, the windows and the drop are those of 1.25 GHz.
[vars]
build    = "build"
workload = "test=workload +period_ns=0.8"

[files]
synth = "$build/synth/matelasse.v"
def   = "$build/final/matelasse.def"
gds   = "$build/final/matelasse.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/matelasse_func_1g25.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/matelasse_shift.sdc"]

# ----------------------------------------------------------------------------
# Goals of release 1.7, kept from release 1.6
# ----------------------------------------------------------------------------

# The die goal of the 1.125 GHz grade, since both grades share the layout
[[goal]]
figure = "die_area_um2"
max    = 11650.0

# Power at full load: release 1.5's 11.03 mW of standard cells scaled by
# 1.25/1.125 and 6% for sizing is 13.0 mW, and its 48.08 mW of macros
# scaled by the clock is 53.4 mW.
[[goal]]
figure = "power_mw"
max    = 66.5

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
