--- a/tests/cases/assertion_faults.tsv
+++ b/tests/cases/assertion_faults.tsv
@@ -32,7 +32,8 @@
 schedule_priority	schedule_priority	hop_sequencer.sv	workload	assign register_access = schedule_request && 	assign register_access = (schedule_request || entry_read_pending) && 
 schedule_priority	schedule_priority	hop_sequencer.sv	workload	&& !entry_read_pending && !register_access_issued	&& !register_access_issued
 output_hold	output_hold	antenna_combiner.sv	partial	dac_i <= 48'd0;\s+dac_q <= 48'd0;	dac_i <= dac_q; dac_q <= dac_i;
-antenna_zero	antenna_zero	antenna_combiner.sv	partial	dac_i      <= \{rounded_i, early_i\} & field_mask;	dac_i      <= {rounded_i, early_i};
+antenna_zero	antenna_zero	antenna_combiner.sv	partial	dac_i         <= \{rounded_i, early_i\} & field_mask;	dac_i         <= {rounded_i, early_i};
+saturation_pulse	saturation_pulse	antenna_combiner.sv	saturation	(dac_valid     <= 1'b0;)\s+dac_saturated <= 4'd0;	\1
 step_cleared	step_cleared	input_port.sv	reset_core	(remaining     <= 16.d0;\n)\s+step_depth    <= 8.d0;\n	\1
 sample_spacing	sample_spacing	input_port.sv	samples	taken  = step_active & adc_valid & on_slot;	taken  = step_active & adc_valid;
 sum_slots_operand	sum_slots	tap_lane.sv	swaps	operand_slot   <= read_slot;	operand_slot   <= 1'b1;
