# Matelasse-CE sign-off limits of the deep-history derivative, matelasse_h512,
# from the specification
#
# The derivative holds 512 samples in each history copy (two 256x32 macros a
# copy, ten macros in all), so that path delays reach 1.8 us at the 1.25 GHz
# grade. Its core clock is that of the 1.25 GHz grade; the converter interface
# keeps its delays in ps, and the insertion cap of 350 ps and the skew of 80 ps
# hold as well. Its outline comes from 52% starting utilization of its own
# netlist, so it carries no die goal here.

kind = "block"
kit  = "asap7"

# planned size, as a ceiling: twice the estimate of 28,000 placed cells
cells = 56000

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

# core clock of the 1.25 GHz grade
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

# path delays up to 1.8 us: the longest path delay that a bench run drives and
# checks, in ns at its sample rate (FIGURE path_delay_ns)
[[goal]]
figure = "bench_max_path_delay_ns"
min    = 1800.0
