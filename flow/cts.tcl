# ============================================================================
# cts.tcl  Clock trees, timing repair at SS and FF
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage 6_spares both
set_wire_rc -clock -layer $clock_wire_layer

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Every clock gate takes the strongest plain ICG before the trees are built,
# so that it drives its up to 32 flops itself. Left at ICGx1 or ICGx2, each
# got a BUFx24 behind it, 1.1 mW at full load (run R20a).
set gate_master [[ord::get_db] findMaster $clock_gate_master]
set gates_sized 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master] || $master eq $clock_gate_master} continue
    $inst swapMaster $gate_master
    incr gates_sized
}
puts "clock gates sized to $clock_gate_master: $gates_sized"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# clk_core enters at the southwest corner. The builder buffers the long
# wire from the pin to the middle of the core as the trunk, and balances
# the tree below it, the branches behind the coarse gates included.
# The macros' clock pins stay on their nets, so that each becomes a leaf of
# its own register tree. Taken off for the build and hung on the nearest
# register leaf after it, history copy 0 ended 73 um from that leaf and
# beyond the insertion limit.
# The spare flops keep their dont_touch through the build, since their
# clock pins are tied and the builder never reaches them.
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    {*}$cts_tool_options

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers, which the
# constraints take from the built tree.
set ::clock_tree_built 1
read_sdc $func_sdc

# scan_en is left free for the repair, so that the scan paths, which only
# shift mode times, get their hold buffers too.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

read_sdc $func_sdc
estimate_parasitics -placement

# Insertion delay and skew over every clock sink, macro clock pins
# included, at each corner.
foreach corner {ss ff} {
    puts "clock tree at $corner"
    report_clock_latency -corner $corner
    report_clock_skew -setup -corner $corner
    report_clock_skew -hold -corner $corner
}

report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
foreach corner {ss ff} {
    puts "timing at $corner"
    report_checks -path_delay max -corner $corner -group_path_count 3 -format end
    report_checks -path_delay min -corner $corner -group_path_count 3 -format end
}
report_checks -path_delay max -corner ss -fields {slew cap fanout}
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db  $layout_dir/7_cts.odb
write_def $layout_dir/7_cts.def
