# ============================================================================
# matelasse_common.sdc  Clocks, derates, drive and crossings of both modes
# ============================================================================
# The mode file sets core_period and reg_period (ps) before sourcing this.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg  -period $reg_period  [get_ports clk_reg]

set_clock_uncertainty -setup 27.0 [all_clocks]
set_clock_uncertainty -hold   8.0 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are typical only, so they carry 10% beyond the 5% OCV.
set macro_cells [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64 */fakeregfile_32x46}]
set_timing_derate -early -cell_delay 0.855 $macro_cells
set_timing_derate -late  -cell_delay 1.155 $macro_cells

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_inputs]
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Crossings between clk_core and clk_reg
# ----------------------------------------------------------------------------

# The request level enters clk_core through a synchronizer, and the holding
# registers it qualifies are stable long before they are read, so only a
# bound of one core period is kept on these paths.
set_max_delay -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core] $core_period
# Hold is meaningless between unrelated clocks.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# The done and core-in-reset levels enter clk_reg through synchronizers, and
# the response registers are qualified by the done level.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg] $core_period
# Hold is meaningless between unrelated clocks.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asynchronous at the pins and enter reset synchronizers, so
# their paths are bounded by one core period instead of a port budget.
set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}] $core_period
# No clock launches the resets, so they have no hold relation.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
