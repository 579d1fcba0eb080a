# ============================================================================
# route.tcl  Global and detailed routing, antenna check
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_stage 7_cts both
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# An overflow stops the stage here, before detailed routing.
global_route -congestion_report_file $layout_dir/8_congestion.rpt
estimate_parasitics -global_routing

puts "global route, before repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min

# Repair on the routed wires, with scan_en free as at the clock tree.
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $layout_dir/8_congestion.rpt
check_placement -verbose

read_sdc $func_sdc
estimate_parasitics -global_routing
puts "global route, after repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_design_area
write_db $layout_dir/8_global_route.odb

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set_thread_count $route_threads
detailed_route -output_drc $layout_dir/8_route_drc.rpt
set_thread_count 4

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_antennas -report_file $layout_dir/8_antenna.rpt

write_db  $layout_dir/8_route.odb
write_def $layout_dir/8_route.def

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so it follows the writes.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner {ss ff} {
    puts "routed clock tree at $corner"
    report_clock_latency -corner $corner
    report_checks -path_delay max -corner $corner -group_path_count 3 -format end
    report_checks -path_delay min -corner $corner -group_path_count 3 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
