# ============================================================================
# eco.tcl  Timing repair on the extracted routed design
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_stage 8_route both
set block [ord::get_db_block]
source $project_dir/eco/change_log.tcl

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# The rules hold one model, so both corners take the same extraction. Each
# corner reads the file on its own, since one read for all corners has left
# hold at FF off sign-off's.
proc read_extraction {spef} {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $spef
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}

# Slacks in ps at one corner
proc slack_of {corner check} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $check]
}

proc tns_of {corner check} {
    sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $check]
}

proc limit_violators {} {
    list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
}

proc check_fails {check} {
    switch $check {
        design  { expr {[tcl::mathop::+ {*}[limit_violators]] > 0} }
        setup   { expr {min([slack_of ss max], [slack_of ff max]) < 0} }
        hold    { expr {min([slack_of ss min], [slack_of ff min]) < $::eco_hold_floor} }
    }
}

proc report_slacks {when} {
    foreach {check corner} {max ss min ff min ss} {
        set name [expr {$check eq "max" ? "setup" : "hold"}]
        puts [format "eco %-6s %-5s %s  WNS %8.2f ps  TNS %9.2f ps" $when $name $corner \
            [slack_of $corner $check] [tns_of $corner $check]]
    }
    puts [format "eco %-6s violators  slew %d  capacitance %d  fanout %d" $when {*}[limit_violators]]
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# ----------------------------------------------------------------------------
# Slacks before
# ----------------------------------------------------------------------------

read_extraction $layout_dir/8_route.spef
report_slacks before

# State before the repair
set cells_before [cell_states]
set pins_before  [net_pins]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The repairs see the design with scan_en free, as in the earlier stages,
# so that the scan paths get hold buffers too. With scan_en held at 0 the
# timer here has read a full adder's arc 15 ps faster than sign-off, and
# shown a hold miss that sign-off did not see.
unset_case_analysis [get_ports scan_en]
puts [format "eco: scan_en free, setup WNS %.2f ps, hold WNS %.2f ps" \
    [expr {min([slack_of ss max], [slack_of ff max])}] [expr {min([slack_of ss min], [slack_of ff min])}]]

# Each repair runs only where its check fails, hold where it is under its
# floor.
set repairs {}
foreach check {design setup hold} {
    if {![check_fails $check]} continue
    if {![llength $repairs]} {
        global_route -start_incremental
    }
    lappend repairs $check
    switch $check {
        design { repair_design }
        setup  { repair_timing -setup -setup_margin $setup_margin }
        hold   { repair_timing -hold -hold_margin $hold_margin }
    }
}
set repair_list [expr {[llength $repairs] ? [join $repairs {, }] : {none}}]
puts "eco: repairs $repair_list"

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

# Cells that the repair left as they were are locked, so that only new,
# resized and moved cells are legalized.
lassign [changed_cells $cells_before [cell_states]] added resized moved removed
set changed [dict create]
foreach name [concat $added $resized $moved] {
    dict set changed $name 1
}
if {[dict size $changed]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $changed [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    lassign [changed_cells $cells_before [cell_states]] added resized moved removed
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set rerouted [touched_nets $pins_before [concat $added $resized $moved]]

if {[llength $rerouted]} {
    foreach name $rerouted {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $layout_dir/8_eco_congestion.rpt

    set_thread_count $route_threads
    detailed_route -output_drc $layout_dir/8_eco_drc.rpt
    set_thread_count 4

    check_antennas -report_file $layout_dir/8_eco_antenna.rpt
} elseif {[llength $repairs]} {
    global_route -end_incremental
}

write_db  $layout_dir/8_eco.odb
write_def $layout_dir/8_eco.def

# ----------------------------------------------------------------------------
# Change log
# ----------------------------------------------------------------------------

write_change_log $layout_dir/8_eco_changes.txt $cells_before [cell_states] $rerouted \
    [list "repairs        $repair_list"]
puts [format "eco: %d cells added, %d resized, %d moved, %d removed, %d nets rerouted" \
    [llength $added] [llength $resized] [llength $moved] [llength $removed] [llength $rerouted]]

# ----------------------------------------------------------------------------
# Slacks after
# ----------------------------------------------------------------------------

read_sdc $func_sdc
read_extraction $layout_dir/8_eco.spef
report_slacks after
report_design_area
foreach corner {ss ff} {
    puts "timing at $corner"
    report_checks -path_delay max -scenes $corner -group_path_count 3 -format end
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format end
}
