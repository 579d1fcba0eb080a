# ============================================================================
# floorplan_faults.tcl  Placed design broken against its floorplan targets
# ============================================================================
# make check-floorplan-faults writes these databases and runs the check on them.

source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_db $layout_dir/6_place.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# A netlist too small for the core, in a copy of its own
set cell_area [odb::dbDoubleProperty_find $block start_cell_area]
set area [$cell_area getValue]
$cell_area setValue [expr {$area * 0.90}]
write_db $layout_dir/floorplan_small.odb
$cell_area setValue $area

proc first_inst {test} {
    foreach inst [$::block getInsts] {
        if {[apply [list inst $test] $inst]} { return $inst }
    }
}
proc move_macro {inst x y orientation} {
    $inst setPlacementStatus PLACED
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# Path table turned over, so that its pins face away from the engine.
set table [macros_of table]
move_macro $table {*}[$table getLocation] R180

# Hop schedule pushed 5 um off the east edge.
set schedule [macros_of schedule]
move_macro $schedule [expr {[$core xMax] - 5 * $dbu - [[$schedule getBBox] getDX]}] \
    [lindex [$schedule getLocation] 1] R0

# The second history macro turned from its plan, its pins away from the
# logic that it serves.
set history_1 [lindex [macros_of history] 1]
move_macro $history_1 {*}[$history_1 getLocation] [expr {[orientation_of $history_1] eq "MY" ? "R0" : "MY"}]

# History copy 0 in R0, its pins against the west edge.
set history_0 [lindex [macros_of history] 0]
move_macro $history_0 {*}[$history_0 getLocation] R0

# An input sample pin on the north edge.
place_pin -pin_name adc_valid -layer $pin_ver_layer -force_to_die_boundary \
    -location [list [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# An antenna stream pin on the west edge, in front of history copy 0.
place_pin -pin_name dac_valid -layer $pin_hor_layer -force_to_die_boundary \
    -location [list 0 [expr {([[$history_0 getBBox] yMin] + [[$history_0 getBBox] yMax]) / 2.0 / $dbu}]]

# One scan chain cut open.
set flop [first_inst {expr {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"}}]
[$flop findITerm SI] disconnect

# A supply stripe on M5 over the whole core height.
set stripe [odb::dbSWire_create [$block findNet VDD] ROUTED]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
odb::dbSBox_create $stripe [[[ord::get_db] getTech] findLayer M5] \
    [expr {$x - 60}] [$core yMin] [expr {$x + 60}] [$core yMax] STRIPE

# A netlist too large for the core
$cell_area setValue [expr {$area * 1.25}]

write_db $layout_dir/floorplan_faults.odb
