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

# ----------------------------------------------------------------------------
# Free-running leaves beside the control-register clusters
# ----------------------------------------------------------------------------

# A later metal-only change in the control registers clocks its spare flops
# from a free-running leaf, on the chain of one of that leaf's flops. Where
# the built tree has no cell of such a leaf within reach of a cluster, the
# sinks of the nearest leaf that lie closer to the cluster than to their
# buffer move to a new buffer of the same master beside the cluster.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {point inst} {
    lassign $point x y
    lassign [centre $inst] cx cy
    expr {(abs($cx - $x) + abs($cy - $y)) / $::dbu}
}

# Leaves reached from the clock pin through buffers alone, each with its
# buffer and the flops of the function that it clocks
proc free_running_leaves {net} {
    set leaves {}
    set flops {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
            set output [$inst findITerm Y]
            if {[$output getNet] ne "NULL"} {
                lappend leaves {*}[free_running_leaves [$output getNet]]
            }
        } elseif {[string match {[SD][DF]F*} $master] && [[$iterm getMTerm] getName] eq "CLK"
                  && ![string match ${::spare_prefix}* [$inst getName]]} {
            lappend flops $inst
        }
    }
    if {[llength $flops]} {
        set driver [[$net getFirstOutput] getInst]
        lappend leaves [list $net $driver $flops]
    }
    return $leaves
}

set control_clusters {}
set table [open $layout_dir/6_spares.txt]
while {[gets $table line] >= 0} {
    if {[regexp {^# control-register mix in (\S+)} $line -> cluster]} { lappend control_clusters $cluster }
}
close $table

# A leaf added for one cluster is left to it, since taking its flops for
# the next cluster can leave it with none.
set clock_net [[$block findBTerm clk_core] getNet]
set added_leaves 0
set added_nets {}
foreach cluster $control_clusters {
    set x_low 1e18; set y_low 1e18; set x_high -1e18; set y_high -1e18
    foreach inst [$block getInsts] {
        if {![string match ${cluster}_flop_* [$inst getName]] && ![string match ${cluster}_gate_* [$inst getName]]} continue
        set box [$inst getBBox]
        set x_low  [expr {min($x_low, [$box xMin])}]
        set y_low  [expr {min($y_low, [$box yMin])}]
        set x_high [expr {max($x_high, [$box xMax])}]
        set y_high [expr {max($y_high, [$box yMax])}]
    }
    set point [list [expr {($x_low + $x_high) / 2.0}] [expr {($y_low + $y_high) / 2.0}]]

    set nearest {1e18}
    foreach leaf [free_running_leaves $clock_net] {
        lassign $leaf net driver flops
        if {$net in $added_nets} continue
        foreach inst [list $driver {*}$flops] {
            set reach [distance $point $inst]
            if {$reach < [lindex $nearest 0]} { set nearest [list $reach $net $driver $flops] }
        }
    }
    lassign $nearest reach net driver flops
    if {$reach <= $spare_leaf_reach} {
        puts [format "leaf: %s has %s at %.2f um" $cluster [$net getName] $reach]
        continue
    }

    set name [string range $cluster [string length $spare_prefix] end]
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_leaf_${name}_clk_core]
    set leaf_net [odb::dbNet_create $block clknet_leaf_${name}_clk_core]
    $leaf_net setSigType CLOCK
    lappend added_nets $leaf_net
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $leaf_net
    $buffer setLocation [expr {round([lindex $point 0])}] [expr {round([lindex $point 1])}]
    $buffer setPlacementStatus PLACED

    set moved {}
    foreach inst $flops {
        if {[distance $point $inst] < [distance [centre $driver] $inst]} { lappend moved $inst }
    }
    if {![llength $moved]} {
        set moved [lindex [lsort -real -index 0 [lmap inst $flops { list [distance $point $inst] $inst }]] 0 1]
    }
    foreach inst $moved {
        set clock_pin [$inst findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $leaf_net
    }
    incr added_leaves
    puts [format "leaf: %s had %s at %.2f um, %d of its %d flops moved to %s" $cluster [$net getName] \
        $reach [llength $moved] [llength $flops] [$leaf_net getName]]
}
puts "leaf: $added_leaves free-running leaves added beside [llength $control_clusters] control-register clusters"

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
