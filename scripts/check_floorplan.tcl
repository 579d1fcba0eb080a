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
if {abs($start - $start_utilization) > 0.01} {
    fault [format "starting utilization %.3f, target %.2f" $start $start_utilization]
}
if {abs(double([$core dx]) / [$core dy] - $aspect_ratio) > 0.02} {
    fault [format "core aspect %.3f, target %.2f" [expr {double([$core dx]) / [$core dy]}] $aspect_ratio]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set expected_orientation [dict create \
    fakeram7_128x64   R0 \
    fakeregfile_32x46 MY]
set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MY}} {
        fault "[$inst getName] is oriented $orientation"
    }
    if {$master eq "fakeram7_256x32"} {
        set wanted [expr {[string match $history_pattern [$inst getName]] ? "MY" : "R0"}]
    } else {
        set wanted [dict get $expected_orientation $master]
    }
    if {$orientation ne $wanted} {
        fault "[$inst getName] is $orientation, its pins should face the logic ($wanted)"
    }
}

# Two macros, or a macro and the core edge, abut or keep 14 um apart. The
# macros stand on their pins' tracks, so abutting allows under one M4 pitch.
proc gap {low high} { expr {$high - $low} }
proc check_clearance {name gap_um} {
    if {$gap_um > 0.05 && $gap_um < 14.0} {
        fault [format "%s: %.2f um, neither abutting nor 14 um" $name $gap_um]
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    foreach {side distance} [list \
        west  [um [gap [$core xMin] [$box xMin]]] \
        east  [um [gap [$box xMax] [$core xMax]]] \
        south [um [gap [$core yMin] [$box yMin]]] \
        north [um [gap [$box yMax] [$core yMax]]]] {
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
set histories [lsort [lmap inst $macros {
    expr {[string match $history_pattern [$inst getName]] ? $inst : [continue]}
}]]
# The input window on the west edge runs from the south edge, or from a
# history copy there, up to the copy in the northwest corner.
set adc_low  [$core yMin]
set adc_high [$core yMax]
foreach inst $histories {
    set box [$inst getBBox]
    if {[$box xMin] > [$core xMin]} continue
    if {[$box yMin] > [$core yMin]} { set adc_high [$box yMin] } else { set adc_low [$box yMax] }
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
    if {[string match adc_* $name] && ([$box yMin] < $adc_low || [$box yMax] > $adc_high)} {
        fault "$name is not between the history copies"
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
