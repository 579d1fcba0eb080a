# ============================================================================
# matelasse_h512.toml  Sign-off of the deep-history derivative at 1.25 GHz
# ============================================================================

include  = "signoff/matelasse_h512.limits.toml"
design   = "design_h512.json"
patience = 3

# The derivative is built in a folder of its own beside the base.
[vars]
build    = "build/h512"
workload = "test=workload"

[files]
synth = "$build/synth/matelasse_h512.v"
def   = "$build/final/matelasse_h512.def"
gds   = "$build/final/matelasse_h512.gds"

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
# Goals of the derivative, release 1.8
# ----------------------------------------------------------------------------

# The die of the derivative's own outline, 138.186 x 93.690 um at 52% of its
# netlist (specification, section 22.2)
[[goal]]
figure = "die_area_um2"
max    = 12947.0

# Power at full load: at most 13.3 mW of standard cells (the project's power
# script) and 70.0 mW with the ten macros
[[goal]]
figure = "power_mw"
max    = 70.0

# Margins: setup at SS in the functional mode, hold at FF in both modes
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.010

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.005

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.005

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

# Each power run is read over its own window, which the bench prints: the
# steps of the full and partial runs, and the drained idle time. Table
# loading through the register port lies outside every window.
[power]
workload = "$workload"
mode     = "func"
from_ns  = "power_from_ns"
to_ns    = "power_to_ns"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_reg_n"]
to     = ["u_core.u_core_reset.u_sync.stage_1", "u_core.u_register_reset.u_sync.stage_1"]
modes  = ["func"]
reason = "both resets are asynchronous at the pins and enter through their own reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_register_port.request_level", "u_core.u_table_access.done_level", "u_core.u_core_reset.reset_register"]
reason = "request and done levels of the four-phase register handshake, and the core-in-reset level, each through two stages"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_register_port.request_address", "u_core.u_register_port.request_write", "u_core.u_register_port.request_write_data"]
reason = "held on clk_reg while the request level is high; the core latches them in its first cycle of synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_table_access.response_read_data", "u_core.u_table_access.response_error"]
reason = "held on clk_core while the done level is high; the register side captures them once it sees done synchronized"
