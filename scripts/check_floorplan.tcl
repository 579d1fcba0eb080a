# ============================================================================
# check_floorplan.tcl  Placed design against the floorplan and scan targets
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
} else {
    set database $layout_dir/6_place.odb
}
read_db $database

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set dbu    [$block getDbUnitsPerMicron]
set faults {}

proc fault {text} { lappend ::faults $text }
proc um {value} { expr {double($value) / $::dbu} }

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set cell_area  [[odb::dbDoubleProperty_find $block start_cell_area] getValue]
set macro_area [[odb::dbDoubleProperty_find $block start_macro_area] getValue]
set start [expr {($cell_area + $macro_area) / $core_area}]

# The core is sized from the netlist at the target, so a netlist that
# grows or shrinks after the outline was fixed shows here.
if {$start > $start_utilization + 0.01} {
    fault [format "starting utilization %.3f, over the target %.2f by more than 1%%" $start $start_utilization]
} elseif {$start < $start_utilization - 0.01} {
    fault [format "starting utilization %.3f, under the target %.2f by more than 1%%" $start $start_utilization]
}
puts [format "floorplan: start utilization %.3f, target %.2f" $start $start_utilization]
if {abs(double([$core dx]) / [$core dy] - $aspect_ratio) > 0.02} {
    fault [format "core aspect %.3f, target %.2f" [expr {double([$core dx]) / [$core dy]}] $aspect_ratio]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Every role has its count of macros, each in its orientation, so that the
# pins face the logic.
set macros {}
foreach {role master pattern count orientation} $macro_roles {
    set found [macros_of $role]
    if {[llength $found] != $count} {
        fault "[llength $found] $role macros ($master $pattern), expected $count"
    }
    foreach inst $found {
        lappend macros $inst
        set planned [orientation_of $inst]
        if {[$inst getOrient] ne $planned} {
            fault "[$inst getName] is [$inst getOrient], its pins should face the logic ($planned)"
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni $macros} {
        fault "[$inst getName] ([[$inst getMaster] getName]) has no role in the floorplan"
    }
}

# Two macros, or a macro and the core edge, abut or keep 14 um apart. The
# macros stand on their pins' tracks, so abutting allows under one M4 pitch.
proc gap {low high} { expr {$high - $low} }
proc check_clearance {name gap_um} {
    if {$gap_um > 0.05 && $gap_um < $::macro_gap} {
        fault [format "%s: %.2f um, neither abutting nor %.0f um" $name $gap_um $::macro_gap]
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    foreach {side distance} [list \
        west  [um [gap [$core xMin] [$box xMin]]] \
        east  [um [gap [$box xMax] [$core xMax]]] \
        south [um [gap [$core yMin] [$box yMin]]] \
        north [um [gap [$box yMax] [$core yMax]]]] {
        if {$distance < -0.001} { fault "[$inst getName] leaves the core on the $side" }
        check_clearance "[$inst getName] to the $side core edge" [expr {abs($distance)}]
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        set dx [um [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax], 0)}]]
        set dy [um [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax], 0)}]]
        if {$dx == 0 && $dy == 0} {
            set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
            set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
            if {$overlap_x > 0 && $overlap_y > 0} {
                fault "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
            }
            continue
        }
        check_clearance "[[lindex $macros $i] getName] to [[lindex $macros $j] getName]" [expr {max($dx, $dy)}]
    }
}

# The channel in front of a pin edge holds no other macro, so that its hold
# buffers have room.
foreach inst $macros {
    set box [$inst getBBox]
    set channel [expr {round(($macro_channel - 0.05) * $dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set front [list [$box xMax] [expr {[$box xMax] + $channel}]]
    } else {
        set front [list [expr {[$box xMin] - $channel}] [$box xMin]]
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box xMax] > [lindex $front 0] && [$other_box xMin] < [lindex $front 1] &&
            [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
            fault "[$other getName] stands in the pin channel of [$inst getName]"
        }
    }
}

# No pin edge faces the die edge.
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY" && [$core xMax] - [$box xMax] <= round(0.05 * $dbu)} {
        fault "[$inst getName] has its pins against the east core edge"
    } elseif {[$inst getOrient] eq "R0" && [$box xMin] - [$core xMin] <= round(0.05 * $dbu)} {
        fault "[$inst getName] has its pins against the west core edge"
    }
}

# No standard cell stands in a macro's halo.
set halo [expr {round($macro_halo * $dbu)}]
foreach macro $macros { set intruders($macro) 0 }
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders($macro)
        }
    }
}
foreach macro $macros {
    if {$intruders($macro)} {
        fault "$intruders($macro) cells stand in the keep-out of [$macro getName]"
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_side {bterm} {
    set box [$bterm getBBox]
    set die [$::block getDieArea]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

set side_of_group {
    adc_*        west
    dac_*        east
    reg_*        south
    timebase_hop south
    rst_*        south
    clk_*        south
    scan_*       north
}

# A pin may not stand in front of a macro that abuts its edge, where its
# wire would have to cross the macro.
proc blocked_by_macro {bterm side} {
    set core [$::block getCoreArea]
    set box  [$bterm getBBox]
    set near [expr {round(0.05 * $::dbu)}]
    foreach inst $::macros {
        set keep [$inst getBBox]
        switch $side {
            west  { set edge [expr {[$keep xMin] - [$core xMin]}]; set along {yMin yMax} }
            east  { set edge [expr {[$core xMax] - [$keep xMax]}]; set along {yMin yMax} }
            south { set edge [expr {[$keep yMin] - [$core yMin]}]; set along {xMin xMax} }
            north { set edge [expr {[$core yMax] - [$keep yMax]}]; set along {xMin xMax} }
            default { return "" }
        }
        lassign $along low high
        if {$edge <= $near && [$box $high] > [$keep $low] && [$box $low] < [$keep $high]} {
            return [$inst getName]
        }
    }
    return ""
}

set south_west 1e12
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set side [pin_side $bterm]
    foreach {pattern wanted} $side_of_group {
        if {[string match $pattern $name]} break
    }
    if {$side ne $wanted} {
        fault "$name is on the $side edge, not $wanted"
    }
    set box [$bterm getBBox]
    set blocker [blocked_by_macro $bterm $side]
    if {$blocker ne ""} {
        fault "$name stands in front of $blocker"
    }
    if {$side eq "south" && $name ne "clk_core"} {
        set south_west [expr {min($south_west, [$box xMin])}]
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getRoutingLevel]
            if {$layer > 7} { fault "$name has a pin on metal $layer" }
        }
    }
}
set clock_box [[$block findBTerm clk_core] getBBox]
if {[$clock_box xMin] > $south_west} {
    fault "clk_core is not the westernmost pin of the south edge"
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

proc over_macro {shape} {
    set halo [expr {round($::macro_halo * $::dbu)}]
    foreach inst $::macros {
        set keep [$inst getBBox]
        if {[$shape xMin] >= [$keep xMin] - $halo && [$shape xMax] <= [$keep xMax] + $halo &&
            [$shape yMin] >= [$keep yMin] - $halo && [$shape yMax] <= [$keep yMax] + $halo} {
            return 1
        }
    }
    return 0
}

regexp {^M([0-9]+)-M([0-9]+)$} $signal_layers -> low high
if {$low < 1 || $high > 7} {
    fault "signal routing layers $signal_layers reach beyond M1-M7"
}
foreach net {VDD VSS} {
    set levels {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            lappend levels [[$shape getTechLayer] getRoutingLevel]
        }
    }
    set levels [lsort -integer -unique $levels]
    if {8 ni $levels || 9 ni $levels} {
        fault "$net has no mesh on M8 and M9 (layers $levels)"
    }

    # Outside the macros, M3 to M7 carry via pads and the short straps with
    # which the grid joins rails between macros. A stripe longer than half
    # the core is allowed only on M7 under an M9 strap of its net.
    set m9_spans {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] == 9} {
                lappend m9_spans [list [$shape xMin] [$shape xMax]]
            }
        }
    }
    set stripes 0
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia]} continue
            set level [[$shape getTechLayer] getRoutingLevel]
            if {$level < 3 || $level > 7 || [over_macro $shape]} continue
            if {max([$shape getDX], [$shape getDY]) <= min([$core dx], [$core dy]) / 2} continue
            set covered 0
            foreach span $m9_spans {
                if {[$shape xMin] >= [lindex $span 0] && [$shape xMax] <= [lindex $span 1]} { set covered 1 }
            }
            if {$level < 7 || !$covered} { incr stripes }
        }
    }
    if {$stripes} {
        fault "$net has $stripes supply stripes on M3 to M7 outside the macros and the via stacks"
    }
    set pin_levels {}
    foreach bterm [[$block findNet $net] getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] { lappend pin_levels [[$shape getTechLayer] getRoutingLevel] }
        }
    }
    if {[lsort -unique $pin_levels] ne {9}} {
        fault "$net block pins are on layers [lsort -unique $pin_levels], not M9"
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc buffered {inst} { regexp {^(BUF|INV|HB)} [[$inst getMaster] getName] }

# Flops whose scan-in a net reaches through buffers and inverters, and
# whether the net reaches a scan output.
proc scan_loads {net} {
    set flops {}
    set ports {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend ports [$bterm getName] }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend flops $inst
            } elseif {[buffered $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend nets [$output getNet] }
                }
            }
        }
    }
    list $flops $ports
}

proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set cell [$driver getInst]
        set next [$cell findITerm CLK]
        if {$next eq "NULL"} { set next [$cell findITerm A] }
        if {$next eq "NULL"} { return "" }
        set net [$next getNet]
    }
    return ""
}

# A first stage samples a flop of another clock or an asynchronous port.
proc first_stage {flop} {
    set net [[$flop findITerm D] getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [expr {[[lindex $ports 0] getName] in $::async_inputs}] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set cell [$driver getInst]
        if {[string match SDFH* [[$cell getMaster] getName]]} {
            return [expr {[clock_root [$cell findITerm CLK]] ne [clock_root [$flop findITerm CLK]]}]
        }
        if {![buffered $cell]} { return 0 }
        set net [[$cell findITerm A] getNet]
    }
    return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
    if {[regexp {^DFF} [[$inst getMaster] getName]]} { fault "[$inst getName] is not a scan flop" }
}
set chained 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set wanted_clock [expr {$chain == $scan_reg_chain ? "clk_reg" : "clk_core"}]
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    set ended 0
    while {$length <= $scan_flops} {
        lassign [scan_loads $net] flops ports
        if {"scan_out\[$chain\]" in $ports} { set ended 1; break }
        if {[llength $flops] != 1} {
            fault "chain $chain breaks after $length flops ([llength $flops] scan-in loads)"
            break
        }
        set flop [lindex $flops 0]
        incr length
        set clock [clock_root [$flop findITerm CLK]]
        if {$clock ne $wanted_clock} {
            fault "chain $chain holds [$flop getName] on $clock, not $wanted_clock"
        }
        set net [[$flop findITerm QN] getNet]
    }
    if {$ended} {
        puts "chain $chain: $length flops on $wanted_clock"
        incr chained $length
        if {[first_stage $flop]} {
            fault "chain $chain ends on the synchronizer stage [$flop getName]"
        }
    }
}
if {$chained != $scan_flops} {
    fault "$chained of $scan_flops scan flops are in the chains"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [format "floorplan: core %.2f x %.2f um, start utilization %.3f, %d macros, %d scan flops" \
    [um [$core dx]] [um [$core dy]] $start [llength $macros] $scan_flops]
foreach item [lrange $faults 0 49] { puts "FAULT $item" }
if {[llength $faults]} {
    error "check_floorplan: [llength $faults] faults in [file tail $database]"
}
puts "check_floorplan: [file tail $database] passed"
