# ============================================================================
# clock_tree_check.tcl  Insertion delay, skew and slew of every clock sink
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set latency_limit 350.0
set skew_limit    80.0
set judged_clocks {clk_core}

# ----------------------------------------------------------------------------
# Run settings
# ----------------------------------------------------------------------------

if {![info exists ::env(CHECK_LAYOUT)]} {
    error "CHECK_LAYOUT must name the layout (.odb or .def)"
}
set layout $::env(CHECK_LAYOUT)
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
set mode   [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
if {$corner ni {SS FF}} { error "CHECK_CORNER is $corner, not SS or FF" }
if {$mode ni {func shift}} { error "CHECK_MODE is $mode, not func or shift" }
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : [set ${mode}_sdc]}]
foreach file [list $layout $sdc] {
    if {![file isfile $file]} { error "no file $file" }
}
set tag [string tolower "${mode}_$corner"]

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

foreach lib [concat [string map [list _SS_ _${corner}_] $slow_libs] $macro_libs] {
    if {![file isfile $lib]} { error "no library $lib" }
    read_liberty $lib
}
if {[string match *.def $layout]} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_def $layout
} else {
    read_db $layout
}

# A limit on clock-path slew is recorded as the constraints set it.
set clock_slew_limits {}
rename set_max_transition set_max_transition_of_sdc
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set words [lsearch -all -inline -not -glob $args -*]
        foreach clock [lindex $words 1] {
            if {[catch {get_name $clock} name]} { set name $clock }
            lappend ::clock_slew_limits $name [lindex $words 0]
        }
    }
    uplevel 1 [list set_max_transition_of_sdc {*}$args]
}

set ::clock_tree_built 1
read_sdc $sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Parasitics from the SPEF if one is given, else extracted from the wires
# of a routed layout, else estimated from the placement.
proc routed {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { return 1 }
    }
    return 0
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    if {![file isfile $::env(CHECK_SPEF)]} { error "no file $::env(CHECK_SPEF)" }
    read_spef $::env(CHECK_SPEF)
    set parasitics "SPEF $::env(CHECK_SPEF)"
} elseif {[routed]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    close [file tempfile spef .spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
    set parasitics "extracted from the wires"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
puts "clock tree check: [file tail $layout], $mode mode, $corner, $parasitics"

# ----------------------------------------------------------------------------
# Clock networks
# ----------------------------------------------------------------------------

set faults {}
proc fault {text} { lappend ::faults $text; puts "FAULT: $text" }

proc sta_pin {iterm} {
    sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc cell_kind {master} {
    if {[string match ICG* $master]} { return gate }
    set cell [get_lib_cells -quiet */$master]
    if {$cell eq ""} { return other }
    if {[get_property $cell is_buffer]} { return buffer }
    if {[get_property $cell is_inverter]} { return inverter }
    return other
}

# Walks a clock net down through buffers, inverters and clock gates. Tree
# pins are every pin passed on the way; sinks are the register and macro
# clock pins where it ends, each with the inversion in front of it.
proc walk {clock net inversion} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [sta_pin $iterm]
        lappend ::tree_pins($clock) $pin
        switch [cell_kind $master] {
            gate     { set output [$inst findITerm GCLK]; set step 0 }
            buffer   { set output [output_of $inst]; set step 0 }
            inverter { set output [output_of $inst]; set step 1 }
            default  { set output "" }
        }
        if {$output ne "" && [$output getNet] ne "NULL"} {
            lappend ::tree_pins($clock) [sta_pin $output]
            walk $clock [$output getNet] [expr {$inversion ^ $step}]
        } elseif {[get_property $pin is_register_clock] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            lappend ::sinks($clock) [list $pin $inversion]
        } else {
            fault "$clock reaches [get_full_name $pin], which is no clock pin"
        }
    }
}

set block [ord::get_db_block]
set clocks {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    lappend clocks $name
    set tree_pins($name) {}
    set sinks($name) {}
    if {![get_property $clock is_propagated]} { fault "$name is not propagated" }
    foreach source [get_property $clock sources] {
        set port [$block findBTerm [get_full_name $source]]
        if {$port eq "NULL" || [$port getNet] eq "NULL"} {
            fault "$name has no source port in the layout"
            continue
        }
        walk $name [$port getNet] 0
    }
}
if {"clk_core" ni $clocks} { fault "the constraints define no clk_core" }

# Every register clock pin must hang on some clock's tree. A spare flop's
# clock pin is tied to a tie cell of its cluster and is no clock sink, so it
# is counted apart.
set reached [dict create]
foreach name $clocks {
    foreach sink $sinks($name) { dict set reached [get_full_name [lindex $sink 0]] $name }
}
proc tied_spare {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match ${::spare_prefix}* [[$iterm getInst] getName]]} { return 0 }
    set driver [$net getFirstOutput]
    expr {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]}
}
set stray 0
set spare_flops 0
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    if {[dict exists $reached [get_full_name $pin]]} continue
    if {[tied_spare $iterm]} {
        incr spare_flops
    } elseif {[incr stray] <= 5} {
        fault "[get_full_name $pin] is on no clock tree"
    }
}
if {$stray > 5} { fault "[expr {$stray - 5}] more register clock pins are on no clock tree" }
puts "FIGURE spare_flops_${tag} $spare_flops"

# ----------------------------------------------------------------------------
# Latency, skew and slew
# ----------------------------------------------------------------------------

# Latency is the late arrival of the active edge at the sink, less that
# edge's time at the source. Skew is the spread of latencies at one derate,
# and the derated skew the spread from the earliest early arrival to the
# latest late one. Both are judged against the skew limit.
proc number {value} { expr {[string is double -strict $value] && abs($value) < 1e20} }

if {[info exists ::env(CHECK_REPORT)]} {
    set report [open $::env(CHECK_REPORT) w]
    puts $report "clock\tmode\tcorner\tsink\tlatency_ps\tslew_ps"
}
foreach name $clocks {
    set half_period [expr {[get_property [get_clocks $name] period] / 2.0}]
    set latest  -1e30
    set earliest 1e30
    set earliest_early 1e30
    set unclocked 0
    foreach sink $sinks($name) {
        lassign $sink pin inversion
        set arrival [get_property $pin arrival_max_rise]
        if {![number $arrival] || $name ni [lmap clock [get_property $pin clocks] { get_name $clock }]} {
            if {[incr unclocked] <= 5} { fault "$name reaches [get_full_name $pin], but the timer gives it no arrival" }
            continue
        }
        set latency [expr {$arrival - $inversion * $half_period}]
        set early [expr {[get_property $pin arrival_min_rise] - $inversion * $half_period}]
        if {$early < $earliest_early} { set earliest_early $early; set earliest_early_pin [get_full_name $pin] }
        if {$latency > $latest}  { set latest $latency;  set latest_pin  [get_full_name $pin] }
        if {$latency < $earliest} { set earliest $latency; set earliest_pin [get_full_name $pin] }
        if {[info exists report]} {
            puts $report [format "%s\t%s\t%s\t%s\t%.2f\t%.2f" $name $mode $corner [get_full_name $pin] \
                $latency [get_property $pin slew_max]]
        }
    }
    if {$unclocked > 5} { fault "[expr {$unclocked - 5}] more sinks of $name have no arrival" }
    set counted [expr {[llength $sinks($name)] - $unclocked}]
    puts "FIGURE ${name}_${tag}_sinks $counted"
    if {$counted == 0} {
        fault "$name has no timed sinks"
        continue
    }

    set worst_slew 0.0
    foreach pin $tree_pins($name) {
        set slew [get_property $pin slew_max]
        if {[number $slew] && $slew > $worst_slew} { set worst_slew $slew; set slew_pin [get_full_name $pin] }
    }
    set skew [expr {$latest - $earliest}]
    set derated_skew [expr {$latest - $earliest_early}]
    set judged [expr {$name in $judged_clocks}]
    set note [expr {$judged ? "" : " (reported, not judged)"}]
    puts [format "FIGURE %s_%s_latency_max_ps %.1f" $name $tag $latest]
    puts [format "FIGURE %s_%s_latency_min_ps %.1f" $name $tag $earliest]
    puts [format "FIGURE %s_%s_skew_ps %.1f" $name $tag $skew]
    puts [format "FIGURE %s_%s_skew_with_derates_ps %.1f" $name $tag $derated_skew]
    puts [format "FIGURE %s_%s_tree_slew_max_ps %.1f" $name $tag $worst_slew]
    puts [format "%s: latency %.1f to %.1f ps (limit %.0f), skew %.1f ps and %.1f ps with the derates (limit %.0f)%s" \
        $name $earliest $latest $latency_limit $skew $derated_skew $skew_limit $note]
    puts "  latest  $latest_pin"
    puts "  earliest $earliest_pin"
    puts "  earliest early $earliest_early_pin"
    puts "  slowest edge $slew_pin"
    if {$judged && $latest > $latency_limit} {
        fault [format "%s latency %.1f ps at %s is over %.0f ps" $name $latest $latest_pin $latency_limit]
    }
    if {$judged && $skew > $skew_limit} {
        fault [format "%s skew %.1f ps is over %.0f ps" $name $skew $skew_limit]
    }
    if {$judged && $derated_skew > $skew_limit} {
        fault [format "%s derated skew %.1f ps, from %s early to %s late, is over %.0f ps" \
            $name $derated_skew $earliest_early_pin $latest_pin $skew_limit]
    }

    # Every tree pin against a clock-path slew limit of the constraints
    if {[dict exists $clock_slew_limits $name]} {
        set slew_limit [dict get $clock_slew_limits $name]
        set over 0
        foreach pin $tree_pins($name) {
            set slew [get_property $pin slew_max]
            if {[number $slew] && $slew > $slew_limit && [incr over] <= 5} {
                fault [format "%s slew %.1f ps at %s is over %.1f ps" $name $slew [get_full_name $pin] $slew_limit]
            }
        }
        puts [format "FIGURE %s_%s_tree_slew_limit_ps %.1f" $name $tag $slew_limit]
        puts "FIGURE ${name}_${tag}_tree_slew_over $over"
        if {$over > 5} { fault "[expr {$over - 5}] more pins of $name are over the slew limit" }
    }
}
if {[info exists report]} { close $report }

if {[llength $faults]} {
    puts "FAIL: clock tree, $mode mode at $corner, [llength $faults] faults"
    exit 1
}
puts "PASS: clock tree, $mode mode at $corner"
