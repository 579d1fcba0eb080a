# ============================================================================
# pdn.tcl  Supply rails, straps and the M8/M9 mesh
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $layout_dir/1_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.400 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.800 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch 21.600 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 21.600 -offset 4.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 and V8 arrays break the deck's cut spacing on wide straps.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# Close M5 straps over every macro reach its M4 supply pins, which the core
# straps at 5.4 um would miss on the narrow coefficient stores. Each master
# gets its straps centred on its pins, so that none is cut short at an edge.
set macro_pitch 1.080
set pair_width  [expr {2 * 0.120 + 0.072}]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach master $macro_masters {
    set pin_low  1e9
    set pin_high -1e9
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set pin_low  [expr {min($pin_low,  [$box xMin] / double($dbu))}]
                set pin_high [expr {max($pin_high, [$box xMax] / double($dbu))}]
            }
        }
    }
    set span  [expr {$pin_high - $pin_low}]
    set pairs [expr {int(($span - $pair_width) / $macro_pitch) + 1}]
    set offset [expr {($span - ($pairs - 1) * $macro_pitch - $pair_width) / 2}]

    define_pdn_grid -name $master -macro -cells $master -voltage_domains CORE -grid_over_pg_pins
    add_pdn_stripe -grid $master -layer M5 -width 0.120 -spacing 0.072 -pitch $macro_pitch -offset $offset
    add_pdn_connect -grid $master -layers {M4 M5}
    add_pdn_connect -grid $master -layers {M5 M6}
}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_db $layout_dir/2_pdn.odb
