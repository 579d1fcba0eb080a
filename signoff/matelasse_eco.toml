# ============================================================================
# matelasse_eco.toml  Sign-off configuration of the release 1.3 change
# ============================================================================

include  = ["signoff/matelasse.limits.toml", "signoff/matelasse.common.toml"]
name     = "matelasse-eco"
design   = "$build/eco/design.json"
patience = 3

# The build is the one of release 1.2, which holds the change below it.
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
start  = "$build/final/matelasse.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
except = []
reason = "release 1.3 is made on the metal and via layers up to M5 of the routed release 1.2 layout, whose base layers are taped out; the used spare flip-flops join the clock tree as new sinks"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 400
