# ============================================================================
# global_place.tcl  Timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage 3_scan

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $layout_dir/4_global_place.odb
