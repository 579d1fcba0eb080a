# ============================================================================
# matelasse_func_interfaces.sdc  Functional mode interfaces of both grades
# ============================================================================
# The grade's file sets core_period and reg_period (ps) before sourcing this.

source [file join [file dirname [info script]] matelasse_common.sdc]

# Functional mode selects the data input of every scan flop.
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set reg_reference  [at_mean_arrival clk_reg]

# ----------------------------------------------------------------------------
# ADC interface
# ----------------------------------------------------------------------------

set adc_ports [get_ports {adc_valid adc_i[*] adc_q[*]}]
set_input_delay {*}$core_reference -max 311.0 $adc_ports
set_input_delay {*}$core_reference -min   0.0 $adc_ports

# ----------------------------------------------------------------------------
# DAC interface
# ----------------------------------------------------------------------------

set dac_ports [get_ports {dac_valid dac_i[*] dac_q[*]}]
set_output_delay {*}$core_reference -max 356.0 $dac_ports
set_output_delay {*}$core_reference -min   0.0 $dac_ports

# ----------------------------------------------------------------------------
# Timebase
# ----------------------------------------------------------------------------

set_input_delay {*}$core_reference -max 489.0 [get_ports timebase_hop]
set_input_delay {*}$core_reference -min   0.0 [get_ports timebase_hop]

# ----------------------------------------------------------------------------
# Register port
# ----------------------------------------------------------------------------

set reg_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] reg_error}]
set_input_delay  {*}$reg_reference -max 5000.0 $reg_inputs
set_input_delay  {*}$reg_reference -min    0.0 $reg_inputs
set_output_delay {*}$reg_reference -max 5000.0 $reg_outputs
set_output_delay {*}$reg_reference -min    0.0 $reg_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The reset bound in the common constraints replaces these for setup.
set_input_delay {*}$core_reference 0.0 [get_ports rst_core_n]
set_input_delay {*}$reg_reference  0.0 [get_ports rst_reg_n]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_reference 0.0 $core_scan_in
set_output_delay {*}$core_reference 0.0 $core_scan_out
set_input_delay  {*}$reg_reference  0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$reg_reference  0.0 [get_ports {scan_out[7]}]

# Scan data moves only in shift mode, which gives the scan ports their
# budget; here the scan-in pins stay timed and one core period bounds the
# paths through the scan ports.
set_max_delay -ignore_clock_latency -from [get_ports {scan_in[*]}] $core_period
# Same bound on the paths from the chain ends.
set_max_delay -ignore_clock_latency -to [get_ports {scan_out[*]}] $core_period
