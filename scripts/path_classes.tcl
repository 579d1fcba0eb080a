# ============================================================================
# path_classes.tcl  Setup endpoints at SS by path class
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {CHECK_LAYOUT CHECK_SDC} {
    if {![info exists ::env($name)]} { error "$name must be set" }
}
set layout $::env(CHECK_LAYOUT)
set sdc    $::env(CHECK_SDC)
foreach file [list $layout $sdc] {
    if {![file isfile $file]} { error "no file $file" }
}

read_kit
if {[string match *.def $layout]} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]

# A layout with its tree is timed with propagated clocks, and with the
# extracted wires where a SPEF is given.
set has_tree 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} { set has_tree 1; break }
}
set ::clock_tree_built $has_tree
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
} else {
    estimate_parasitics -placement
}
read_sdc $sdc
puts "path classes: [file tail $layout], [file tail $sdc], clock tree [expr {$has_tree ? "built" : "ideal"}]"

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# The first rule that matches a path gives its class.
proc macro_pin {name} {
    if {[get_ports -quiet $name] ne ""} { return 0 }
    set inst [[sta::sta_to_db_pin [get_pins $name]] getInst]
    return [[$inst getMaster] isBlock]
}

proc class_of {start end} {
    set start_name [get_full_name $start]
    set end_name   [get_full_name $end]
    if {[string match rst_* $start_name]}                   { return reset_input }
    if {[string match scan_* $start_name] || [string match scan_* $end_name]} { return scan_port }
    if {[string match dac_* $end_name]}                     { return dac_output }
    if {[string match adc_* $start_name]}                   { return adc_input }
    if {$start_name eq "timebase_hop"}                      { return timebase_input }
    if {[string match reg_* $start_name] || [string match reg_* $end_name]} { return register_port }
    if {[macro_pin $start_name]}                            { return sram_read }
    if {[macro_pin $end_name]}                              { return sram_write }
    if {[regexp {/ENA$} $end_name]}                         { return gate_enable }
    if {[string match *u_cordic* $end_name]}                { return cordic }
    if {[string match *u_coefficient_engine* $end_name]}    { return engine }
    if {[string match *u_lane* $end_name]}                  { return lane }
    if {[string match *u_combiner* $end_name]}              { return combiner }
    return control
}

set classes {lane cordic engine sram_read sram_write gate_enable timebase_input adc_input dac_output
             combiner register_port reset_input scan_port crossing control}
foreach class $classes {
    set count($class) {0 0 0}
    set worst($class) {}
}

# Every endpoint's worst path, so that each class gives its worst slack
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
set under_30 0
foreach path $paths {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set class [class_of $start $end]
    set start_clock [get_property $path startpoint_clock]
    set end_clock   [get_property $path endpoint_clock]
    if {$class eq "control" && $start_clock ne "" && $end_clock ne ""
        && [get_name $start_clock] ne [get_name $end_clock]} {
        set class crossing
    }
    lassign $count($class) below_0 below_10 below_30
    if {$slack < 0.0}  { incr below_0 }
    if {$slack < 10.0} { incr below_10 }
    if {$slack < 30.0} { incr below_30; incr under_30 }
    set count($class) [list $below_0 $below_10 $below_30]
    if {$worst($class) eq ""} {
        set worst($class) [list $slack [get_full_name $start] [get_full_name $end]]
    }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

puts [format "%-15s %9s %6s %6s %6s  %s" class worst_ps "<0" "<10" "<30" "worst path"]
foreach class $classes {
    lassign $count($class) below_0 below_10 below_30
    if {$worst($class) eq ""} {
        puts [format "%-15s %9s %6d %6d %6d" $class none 0 0 0]
        continue
    }
    lassign $worst($class) slack start end
    puts [format "%-15s %9.1f %6d %6d %6d  %s -> %s" $class $slack $below_0 $below_10 $below_30 $start $end]
}
puts "path classes: $under_30 of [llength $paths] endpoints under +30 ps"

# The DAC outputs share what the period leaves after the uncertainty and
# the output budget between the launching flop's clock, its clock-to-output
# and the wire to the pin.
set dac_path [lindex [find_timing_paths -path_delay max -to [get_ports {dac_valid dac_i[*] dac_q[*]}]] 0]
if {$dac_path ne ""} {
    report_checks -path_delay max -to [get_ports {dac_valid dac_i[*] dac_q[*]}] -fields {slew cap fanout} \
        -format full_clock_expanded
}
foreach class {lane cordic sram_read gate_enable timebase_input} {
    if {$worst($class) eq ""} continue
    lassign $worst($class) slack start end
    set target [get_ports -quiet $end]
    if {$target eq ""} { set target [get_pins $end] }
    report_checks -path_delay max -to $target -format full_clock_expanded
}
report_worst_slack -max
report_tns -max
