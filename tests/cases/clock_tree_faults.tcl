# ============================================================================
# clock_tree_faults.tcl  Clock tree with one sink delayed by a buffer chain
# ============================================================================
# FAULT_LAYOUT names a layout with its tree built and not yet routed, since
# the new buffers have no wires, and FAULT_OUTPUT the database to write.
# FAULT_BUFFERS is the length of the chain, 12 if unset, which delays the
# sink past the latency and skew limits.

read_db $::env(FAULT_LAYOUT)
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Register behind dac_valid, back through the port buffers
set flop [[[[$block findBTerm dac_valid] getNet] getFirstOutput] getInst]
while {[$flop findITerm CLK] eq "NULL"} {
    set flop [[[[$flop findITerm A] getNet] getFirstOutput] getInst]
}

# The chain in front of its clock pin
set buffers [expr {[info exists ::env(FAULT_BUFFERS)] ? $::env(FAULT_BUFFERS) : 12}]
if {![string is integer -strict $buffers] || $buffers < 1} { error "FAULT_BUFFERS is $buffers" }
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
for {set index 0} {$index < $buffers} {incr index} {
    set buffer [odb::dbInst_create $block $buffer_master clock_fault_buffer_$index]
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clock_fault_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
}
$clock_pin connect $net
global_connect

write_db $::env(FAULT_OUTPUT)
