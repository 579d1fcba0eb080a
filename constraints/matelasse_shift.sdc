# ============================================================================
# matelasse_shift.sdc  Scan shift mode constraints
# ============================================================================

set core_period 10000.0
set reg_period  10000.0
source [file join [file dirname [info script]] matelasse_common.sdc]

# Shift mode selects the scan input of every scan flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set reg_reference  [at_mean_arrival clk_reg]

# ----------------------------------------------------------------------------
# clk_core ports
# ----------------------------------------------------------------------------

set core_inputs [get_ports {adc_valid adc_i[*] adc_q[*] timebase_hop rst_core_n scan_en
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {dac_valid dac_i[*] dac_q[*]
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_reference -max 5000.0 $core_inputs
set_input_delay  {*}$core_reference -min    0.0 $core_inputs
set_output_delay {*}$core_reference -max 5000.0 $core_outputs
set_output_delay {*}$core_reference -min    0.0 $core_outputs

# ----------------------------------------------------------------------------
# clk_reg ports
# ----------------------------------------------------------------------------

set reg_inputs  [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] rst_reg_n scan_in[7]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] reg_error scan_out[7]}]
set_input_delay  {*}$reg_reference -max 5000.0 $reg_inputs
set_input_delay  {*}$reg_reference -min    0.0 $reg_inputs
set_output_delay {*}$reg_reference -max 5000.0 $reg_outputs
set_output_delay {*}$reg_reference -min    0.0 $reg_outputs
