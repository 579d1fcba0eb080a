# ============================================================================
# saturation.tcl  SATURATED bits patched into the routed layout
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {ECO_START ECO_CELLS} {
    if {![info exists ::env($name)]} { error "saturation: $name must be set" }
}

read_kit
read_db $::env(ECO_START)
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $layout_dont_use

set block [ord::get_db_block]
set db    [ord::get_db]
source $::env(ECO_CELLS)

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "saturation: no cell $name in the layout" }
    return $inst
}

proc pin_net {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "saturation: $name/$pin has no net" }
    return [$iterm getNet]
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} { error "saturation: net $name exists" }
    set net [odb::dbNet_create $::block $name]
    lappend ::added_nets $name
    return $net
}

# Bus bits in cell names are escaped, as the netlist reader stores them, so
# that the netlist and parasitics written from the layout name them alike.
proc new_cell {master name} {
    set name [string map {[ \\[ ] \\]} $name]
    set master_object [$::db findMaster $master]
    if {$master_object eq "NULL"} { error "saturation: no master $master" }
    if {[$::block findInst $name] ne "NULL"} { error "saturation: cell $name exists" }
    set inst [odb::dbInst_create $::block $master_object $name]
    lappend ::added_cells $name
    return $inst
}

proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "saturation: [$inst getName] has no pin $pin" }
    $iterm connect $net
}

# Pins of every signal net, as in the repair stage
proc net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        lappend names {*}[lmap bterm [$net getBTerms] { $bterm getName }]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Master, origin and orientation of every cell but fillers and taps
proc cell_states {} {
    set states [dict create]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

set added_cells {}
set added_nets  {}
set pins_before  [net_pins]
set cells_before [cell_states]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Nets of the patch
# ----------------------------------------------------------------------------

# A cone end on a frozen register is that register's output net in the
# layout. Every other net of the table is new. New nets and cells take
# prefixes of their own, since the synthesis numbers both afresh.
set nets [dict create]
dict for {net end} $patch_ends {
    lassign $end kind name pin
    switch $kind {
        frozen { dict set nets $net [pin_net $name $pin] }
        port   { dict set nets $net [$block findNet $name] }
        new    { dict set nets $net [new_net eco_net$net] }
    }
}

proc patch_net {net} {
    if {![dict exists $::nets $net]} {
        dict set ::nets $net [new_net eco_net$net]
    }
    dict get $::nets $net
}

# ----------------------------------------------------------------------------
# Gates of the cones
# ----------------------------------------------------------------------------

foreach {name master pins} $patch_gates {
    set inst [new_cell $master eco_cell$name]
    foreach {pin net} $pins {
        join_pin $inst $pin [patch_net $net]
    }
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Each new register is a scan flop of the layout's kind. It takes the clock
# leaf and scan enable of its sibling and goes into the sibling's chain
# just ahead of it, so that the chain grows by one.
set scan_master SDFHx1_ASAP7_75t_L
set chain_inserts {}
set flop_siblings [dict create]
foreach {name pins sibling} $patch_registers {
    set flop [new_cell $scan_master $name]
    join_pin $flop D   [patch_net [dict get $pins D]]
    join_pin $flop QN  [patch_net [dict get $pins QN]]
    join_pin $flop CLK [pin_net $sibling CLK]
    join_pin $flop SE  [pin_net $sibling SE]

    set sibling_si [[find_inst $sibling] findITerm SI]
    set scan_net [$sibling_si getNet]
    $sibling_si disconnect
    join_pin $flop SI $scan_net
    $sibling_si connect [patch_net [dict get $pins QN]]
    lappend chain_inserts "$name ahead of $sibling"
    dict set flop_siblings [$flop getName] $sibling
}

# ----------------------------------------------------------------------------
# ERRORS read data
# ----------------------------------------------------------------------------

# The read value of bits 5:2 gains the SATURATED flags where a read of ERRORS
# loads the register. The decode works on the inverted register outputs:
# address 0x05, a read, and the control access in its cycle.
set address_n [lmap bit {0 1 2 3 4 5} { pin_net "u_table_access.access_address\[$bit\]\$_DFFE_PP_" QN }]
set write_n   [pin_net {u_table_access.access_write$_DFFE_PP_} QN]
set access_n  [pin_net {u_table_access.control_access$_DFF_P_} QN]

set select_high [new_cell NOR3x1_ASAP7_75t_L eco_errors_select_high]
join_pin $select_high A [lindex $address_n 0]
join_pin $select_high B [lindex $address_n 2]
join_pin $select_high C $access_n
join_pin $select_high Y [new_net eco_net_errors_select_high]

set select_low [new_cell AND5x1_ASAP7_75t_L eco_errors_select_low]
foreach pin {A B C D} bit {1 3 4 5} {
    join_pin $select_low $pin [lindex $address_n $bit]
}
join_pin $select_low E $write_n
join_pin $select_low Y [new_net eco_net_errors_select_low]

set select_n [new_cell NAND2x1_ASAP7_75t_L eco_errors_select_n]
join_pin $select_n A [$block findNet eco_net_errors_select_high]
join_pin $select_n B [$block findNet eco_net_errors_select_low]
join_pin $select_n Y [new_net eco_net_errors_select_n]

foreach antenna {0 1 2 3} {
    set bit [expr {$antenna + 2}]
    set flop "u_control_registers.saturated_seen\[$antenna\]\$_DFFE_PP_"
    set read_flop [find_inst "u_control_registers.access_read_data\[$bit\]\$_DFFE_PP_"]

    set term [new_cell NOR2x1_ASAP7_75t_L eco_errors_read_$bit]
    join_pin $term A [$block findNet eco_net_errors_select_n]
    join_pin $term B [pin_net $flop QN]
    join_pin $term Y [new_net eco_net_errors_read_$bit]

    set data_pin [$read_flop findITerm D]
    set old_data [$data_pin getNet]
    $data_pin disconnect
    set merge [new_cell OR2x2_ASAP7_75t_L eco_errors_data_$bit]
    join_pin $merge A $old_data
    join_pin $merge B [$block findNet eco_net_errors_read_$bit]
    join_pin $merge Y [new_net eco_net_errors_data_$bit]
    $data_pin connect [$block findNet eco_net_errors_data_$bit]
}

global_connect

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new flip-flop starts on its sibling, so that the clock leaf that they
# share keeps its extent. Each new gate starts at the mean of the drivers of
# its inputs and the loads of its output, frozen cells first. The legalizer
# then moves only the new cells into free sites beside them. Clock and scan
# pins do not count.
set new_names [dict create]
foreach name $added_cells {
    dict set new_names $name 1
}
dict for {name sibling} $flop_siblings {
    set inst [$block findInst $name]
    $inst setLocation {*}[[find_inst $sibling] getLocation]
    $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 4} {incr round} {
    foreach name $added_cells {
        if {[dict exists $flop_siblings $name]} continue
        set inst [$block findInst $name]
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
            if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
            set output [$iterm isOutputSignal]
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst || [[$neighbour getMaster] isBlock]} continue
                if {$output ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
                set new [dict exists $new_names [$neighbour getName]]
                if {$new && ($round == 0 || [$neighbour getPlacementStatus] eq "NONE")} continue
                lassign [$neighbour getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
            [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        $inst setPlacementStatus PLACED
    }
}
foreach name $added_cells {
    if {[[$block findInst $name] getPlacementStatus] eq "NONE"} {
        error "saturation: $name has no placed neighbour"
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Only nets whose pins changed lose their wires and are routed again.
set pins_after [net_pins]
set touched {}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        lappend touched $name
    }
}
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $layout_dir/8_route_congestion.rpt

set_thread_count $route_threads
detailed_route -output_drc $layout_dir/8_route_drc.rpt
set_thread_count 4
check_antennas -report_file $layout_dir/8_route_antenna.rpt

write_db  $layout_dir/8_route.odb
write_def $layout_dir/8_route.def

# ----------------------------------------------------------------------------
# Change log
# ----------------------------------------------------------------------------

# Cells of the start that changed master or place, or are gone
set cells_after [cell_states]
set resized {}
set moved   {}
set removed {}
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
        lappend removed $name
    } elseif {[lindex [dict get $cells_after $name] 0] ne [lindex $state 0]} {
        lappend resized $name
    } elseif {[dict get $cells_after $name] ne $state} {
        lappend moved $name
    }
}

set log [open $layout_dir/8_route_changes.txt w]
puts $log [format "%-20s %d" "cells added" [llength $added_cells]]
puts $log [format "%-20s %d" "cells resized" [llength $resized]]
puts $log [format "%-20s %d" "cells moved" [llength $moved]]
puts $log [format "%-20s %d" "cells removed" [llength $removed]]
puts $log [format "%-20s %d" "nets added" [llength $added_nets]]
puts $log [format "%-20s %d" "nets routed again" [llength $touched]]
puts $log [format "%-20s %d" "chain inserts" [llength $chain_inserts]]
puts $log ""
foreach name $added_cells {
    set inst [$block findInst $name]
    puts $log [format "added     %-52s %-22s %s" $name [[$inst getMaster] getName] [$inst getLocation]]
}
foreach name $resized {
    puts $log "resized   $name"
}
foreach name $moved {
    puts $log "moved     $name"
}
foreach name $removed {
    puts $log "removed   $name"
}
foreach insert $chain_inserts {
    puts $log "scan      $insert"
}
foreach name [lsort $touched] {
    puts $log "rerouted  $name"
}
close $log
puts [format "saturation: %d cells added, %d resized, %d moved, %d removed, %d nets added, %d nets routed again, %d chain inserts" \
    [llength $added_cells] [llength $resized] [llength $moved] [llength $removed] [llength $added_nets] \
    [llength $touched] [llength $chain_inserts]]
