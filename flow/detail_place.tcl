# ============================================================================
# detail_place.tcl  Port buffers, repair and legal placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage 5_scan_stitch

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
repair_design -case_ports

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
improve_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area

# Placed cells by Vt, taps and macros aside, for the SLVT cap of 25%.
set counts [dict create L 0 R 0 SL 0]
set cells 0
set taps  0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} { incr taps; continue }
    incr cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} { dict incr counts $vt }
}
puts [format "placed cells %d and %d taps: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells $taps \
    {*}[lmap vt {L R SL} { expr {100.0 * [dict get $counts $vt] / $cells} }]]
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db  $layout_dir/6_place.odb
write_def $layout_dir/6_place.def
