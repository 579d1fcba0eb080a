# ============================================================================
# scan_stitch.tcl  Scan chains stitched by location
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage 4_global_place

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# The root port of a clock pin, found back through buffers, inverters and
# clock gates.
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

# Flops sorted by one coordinate of their place, 0 for x and 1 for y.
proc sort_by {axis flops} {
    set keyed [lmap inst $flops { list [lindex [$inst getLocation] $axis] $inst }]
    lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }
}

set core_flops {}
set reg_flops  {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    switch [clock_root [$inst findITerm CLK]] {
        clk_core { lappend core_flops $inst }
        clk_reg  { lappend reg_flops $inst }
        default  { error "scan: [$inst getName] is on no known clock" }
    }
}

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------

# A first stage samples another clock's register or an asynchronous port.
# It must not end a chain, where scan_out would load it, and its second
# stage follows it in the chain, where its scan-in shares the data net.
foreach inst $core_flops { set domain($inst) clk_core }
foreach inst $reg_flops  { set domain($inst) clk_reg }

proc data_source {inst} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [list port [[lindex $ports 0] getName]] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return {} }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match SDFH* $master]} { return [list flop $cell] }
        if {![regexp {^(BUF|INV|HB)} $master]} { return {} }
        set net [[$cell findITerm A] getNet]
    }
    return {}
}

set second_stage [dict create]
foreach inst [concat $core_flops $reg_flops] {
    lassign [data_source $inst] kind source
    if {$kind eq "port" && $source in $async_inputs} {
        set first_stage($inst) 1
    } elseif {$kind eq "flop" && $domain($source) ne $domain($inst)} {
        set first_stage($inst) 1
    }
}
foreach inst [concat $core_flops $reg_flops] {
    lassign [data_source $inst] kind source
    if {$kind eq "flop" && [info exists first_stage($source)] && $domain($source) eq $domain($inst)} {
        dict set second_stage $source $inst
    }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Each chain serpentines through its own column of the core in strips, an
# even number of them, so that it starts and ends at the north edge beside
# the scan ports.
proc serpentine {flops strips} {
    set sorted [sort_by 0 $flops]
    set count [llength $sorted]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set part [sort_by 1 [lrange $sorted [expr {$strip * $count / $strips}] [expr {($strip + 1) * $count / $strips - 1}]]]
        if {$strip % 2 == 0} { set part [lreverse $part] }
        lappend order {*}$part
    }
    return $order
}

proc place_second_stages {order} {
    set placed {}
    set taken [dict create]
    foreach inst $order {
        if {[dict exists $taken $inst]} continue
        lappend placed $inst
        dict set taken $inst 1
        if {[dict exists $::second_stage $inst]} {
            set next [dict get $::second_stage $inst]
            if {![dict exists $taken $next] && $next in $order} {
                lappend placed $next
                dict set taken $next 1
            }
        }
    }
    return $placed
}

set core_sorted [sort_by 0 $core_flops]
set core_chains [expr {$scan_chain_count - 1}]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set count [llength $core_sorted]
    set column [lrange $core_sorted [expr {$chain * $count / $core_chains}] [expr {($chain + 1) * $count / $core_chains - 1}]]
    lappend chains [serpentine $column $scan_strips]
}
lappend chains [serpentine $reg_flops 2]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_net {name} { [$::block findBTerm $name] getNet }

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set order [place_second_stages [lindex $chains $chain]]

    # The last flop that is no first stage ends the chain.
    set last [llength $order]
    while {[info exists first_stage([lindex $order [incr last -1]])]} {}
    set tail  [lindex $order $last]
    set order [concat [lreplace $order $last $last] [list $tail]]

    set previous [port_net scan_in\[$chain\]]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # scan_out is tied low through its port buffer until the chain tail
    # drives that buffer. A port without a buffer gets one.
    set out_net [port_net scan_out\[$chain\]]
    set driver  [$out_net getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
        set buffer [$driver getInst]
    } else {
        if {$driver ne "NULL"} { $driver disconnect }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] scan_out_buffer_$chain]
        $buffer setLocation {*}[$tail getLocation]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $out_net
    }
    set buffer_input [$buffer findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy [[$tie_net getFirstOutput] getInst]
        odb::dbNet_destroy $tie_net
    }

    puts [format "scan: chain %d on %s, %d flops, from %s to %s" $chain \
        [expr {$chain == $scan_reg_chain ? "clk_reg" : "clk_core"}] [llength $order] \
        [[lindex $order 0] getName] [$tail getName]]
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# The functional mode holds scan_en by case analysis, so the repair has to
# be told to buffer its net as well.
estimate_parasitics -placement
repair_design -case_ports

write_db      $layout_dir/5_scan_stitch.odb
write_def     $layout_dir/5_scan_stitch.def
write_verilog -remove_cells $tap_master $layout_dir/5_scan_stitch.v
