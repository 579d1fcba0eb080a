# ============================================================================
# floorplan_faults.tcl  Placed design broken against its floorplan targets
# ============================================================================
# make check-floorplan-faults writes this database and runs the check on it.

source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_db $layout_dir/6_place.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc first_inst {test} {
    foreach inst [$::block getInsts] {
        if {[apply [list inst $test] $inst]} { return $inst }
    }
}

# Path table turned over, so that its pins face away from the engine.
set table [first_inst {expr {[[$inst getMaster] getName] eq "fakeram7_128x64"}}]
$table setPlacementStatus PLACED
$table setOrient R180
$table setPlacementStatus FIRM

# Hop schedule pushed to 5 um from the path table.
set schedule [first_inst {string match $::schedule_pattern [$inst getName]}]
$schedule setPlacementStatus PLACED
$schedule setLocation [expr {[[$table getBBox] xMax] + 5 * $dbu}] [lindex [$schedule getLocation] 1]
$schedule setPlacementStatus FIRM

# An input sample pin on the north edge.
set die [$block getDieArea]
place_pin -pin_name adc_valid -layer $pin_ver_layer -force_to_die_boundary \
    -location [list [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# One scan chain cut open.
set flop [first_inst {expr {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"}}]
[$flop findITerm SI] disconnect

write_db $layout_dir/floorplan_faults.odb
