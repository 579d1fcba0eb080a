# ============================================================================
# spare_clock_fault.tcl  Spare flop clocked from a coarse clock gate
# ============================================================================
# FAULT_LAYOUT names a layout with its tree built and not yet routed, and
# FAULT_OUTPUT the database to write.

read_db $::env(FAULT_LAYOUT)
set block [ord::get_db_block]

# The combiner's coarse gate sits on a trunk tap, a level above the fine
# gates that clock the registers beside spare_x7y2.
set flop [$block findInst spare_x7y2_flop_0]
set gate [$block findInst u_combiner.combiner_clock_gate.u_cell]
if {$flop eq "NULL" || $gate eq "NULL"} { error "no spare_x7y2_flop_0 or no combiner clock gate" }

# The fix releases dont_touch on the used flop and its tie net.
set clock_pin [$flop findITerm CLK]
set tie_net [$clock_pin getNet]
$flop setDoNotTouch 0
$tie_net setDoNotTouch 0
$clock_pin disconnect
$clock_pin connect [[$gate findITerm GCLK] getNet]
puts "spare_clock_fault: [$flop getName]/CLK moved from [$tie_net getName] to [[[$gate findITerm GCLK] getNet] getName]"

write_db $::env(FAULT_OUTPUT)
