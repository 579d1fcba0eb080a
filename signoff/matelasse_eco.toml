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
except = [
    "spare_x4y2_flop_0", "spare_x4y2_flop_1", "spare_x5y1_flop_0",
    "spare_x5y1_flop_1", "spare_x5y2_flop_0", "spare_x5y2_flop_1",
    "spare_x5y3_flop_0", "spare_x5y3_flop_1", "spare_x6y1_flop_0",
    "spare_x6y1_flop_1", "spare_x6y2_flop_0", "spare_x6y2_flop_1",
    "spare_x6y3_flop_0", "spare_x6y3_flop_1",
]
reason = "release 1.3 is made on the metal and via layers up to M5 of the routed release 1.2 layout, whose base layers are taped out; the fourteen spare flip-flops that the change uses join free-running leaves of clk_core as new sinks, and no other cell of the tree changes"

# A metal-only change adds, removes, moves and resizes no cell.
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

# The estimate of run R16 counted 165 nets routed again, and the goal
# leaves a margin of 35 for the stubs and splices that the router adds.
[[goal]]
figure = "nets_rerouted"
max    = 200
