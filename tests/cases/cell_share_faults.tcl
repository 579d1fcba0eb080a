# ============================================================================
# cell_share_faults.tcl  Layout with too many SLVT cells and ungated flops
# ============================================================================
# FAULT_LAYOUT names a placed layout, FAULT_OUTPUT the database to write.

read_db $::env(FAULT_LAYOUT)
set block [ord::get_db_block]
set db    [ord::get_db]

# Every other LVT cell turned SLVT, the dont_touch spares aside
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t)_L$} $name -> stem] || [string match TAPCELL* $name] || [$inst isDoNotTouch]} continue
    set master [$db findMaster ${stem}_SL]
    if {$master eq "NULL" || [incr parity] % 2} continue
    $inst swapMaster $master
    incr swapped
}

# One flop in five clocked straight from the clock port, ahead of every gate
proc root_net {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return $net }
        set cell  [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} { set input [$cell findITerm A] }
        set net [$input getNet]
    }
    return $net
}
set moved 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    if {[incr seen] % 5} continue
    set source [root_net [$clock_pin getNet]]
    $clock_pin disconnect
    $clock_pin connect $source
    incr moved
}
puts "cell share faults: $swapped cells made SLVT, $moved flops clocked from the port"

write_db $::env(FAULT_OUTPUT)
