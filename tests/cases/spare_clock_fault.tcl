# ============================================================================
# spare_clock_fault.tcl  Spare flop clocked from the clock pin's net
# ============================================================================
# FAULT_LAYOUT names a layout with its tree built and not yet routed, and
# FAULT_OUTPUT the database to write.

read_db $::env(FAULT_LAYOUT)
set block [ord::get_db_block]

# The clock pin's own net, ahead of the root buffer, reaches the flop about
# 225 ps before the registers beside spare_x7y2. A coarse gate's output
# gives too small a fault: with every gate an ICGx5 it lay within 80 ps of
# the latest sink on the 1.4 layout, and its skew is 96 ps on the 1.5 one.
set flop [$block findInst spare_x7y2_flop_0]
set port [$block findBTerm clk_core]
if {$flop eq "NULL" || $port eq "NULL"} { error "no spare_x7y2_flop_0 or no port clk_core" }

# The fix releases dont_touch on the used flop and its tie net.
set clock_pin [$flop findITerm CLK]
set tie_net [$clock_pin getNet]
$flop setDoNotTouch 0
$tie_net setDoNotTouch 0
$clock_pin disconnect
$clock_pin connect [$port getNet]
puts "spare_clock_fault: [$flop getName]/CLK moved from [$tie_net getName] to [[$port getNet] getName]"

write_db $::env(FAULT_OUTPUT)
