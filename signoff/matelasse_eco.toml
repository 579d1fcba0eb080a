# ============================================================================
# matelasse_eco.toml  Sign-off configuration of the release 1.1 ECO
# ============================================================================

include  = ["signoff/matelasse.limits.toml", "signoff/matelasse.common.toml"]
name     = "matelasse-eco"
design   = "$build/eco/design.json"
patience = 3

# The build is the one of release 1.0, which holds the ECO's own below it.
[vars]
build    = "build"
workload = "test=workload"

[files]
synth = "$build/eco/synth/matelasse.v"
def   = "$build/eco/final/matelasse.def"
gds   = "$build/eco/final/matelasse.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

[frozen]
start  = "$build/layout/8_eco.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.1 changes the routed layout of release 1.0 in place, and chip integration keeps the 1.0 outline, ports and pins"

[[goal]]
figure = "cells_added"
max    = 300

[[goal]]
figure = "cells_removed"
max    = 50

[[goal]]
figure = "cells_resized"
max    = 300

[[goal]]
figure = "cells_moved"
max    = 300

[[goal]]
figure = "nets_rerouted"
max    = 1500
