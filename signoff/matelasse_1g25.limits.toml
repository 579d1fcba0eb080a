# Matelasse-CE sign-off limits of the 1.25 GHz speed grade, from the specification
#
# The same limits as the 1.125 GHz grade (matelasse.limits.toml) but for the
# core clock: 1.25 GHz, so one sample per 8 cycles is 156.25 MS/s per antenna.
# The converter interface keeps its delays in ps, and the insertion cap of
# 350 ps and the skew of 80 ps hold as well.

kind = "block"
kit  = "asap7"

# planned size, as a ceiling: twice the estimate of 48,000 placed cells
cells = 96000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# IR analysis power of each macro instance
[power]
macro_mw.fakeram7_256x32   = 4.0
macro_mw.fakeram7_128x64   = 4.0
macro_mw.fakeregfile_32x46 = 3.0

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# core clock of the faster grade
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.8
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "clk_reg"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

# input samples, ADC interface
[[timing.port]]
name     = "adc_*"
modes    = ["func"]
input_ns = [0.0, 0.311]

# antenna streams, DAC interface
[[timing.port]]
name      = "dac_*"
modes     = ["func"]
output_ns = [0.0, 0.356]

# hop strobe
[[timing.port]]
name     = "timebase_*"
modes    = ["func"]
input_ns = [0.0, 0.489]

# register port on clk_reg
[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# every port in scan shift: half the 10 ns period
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# drive and load of every port, clocks included
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

# one sample per 8 cycles on every antenna, sustained
[[goal]]
figure = "bench_cycles_per_sample"
max    = 8.0

# 32 taps per sample
[[goal]]
figure = "bench_taps_per_sample"
min    = 32.0

# input to output at zero path delay
[[goal]]
figure = "bench_max_latency_cycles"
max    = 24.0

# bank swap after the hop strobe
[[goal]]
figure = "bench_max_swap_cycles"
max    = 16.0

# outline at 52% starting utilization, fixed at RTL freeze (133.596 x 90.450 um die)
[[goal]]
figure = "die_area_um2"
max    = 12084.0
