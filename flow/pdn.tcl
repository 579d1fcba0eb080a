# ============================================================================
# pdn.tcl  Supply rails, M8/M9 mesh and macro straps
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

# Signals own M1 to M7, so the core grid has no stripes there but one: an
# M7 strap under each M9 strap. An M8 strap covers whole rows of the other
# net's rails, which a stack from the rails to M9 could not pass, so the
# stacks end on M7 below M8, and M7 meets the mesh where an M8 strap of its
# own net crosses it. M3 to M6 carry only the pads of those stacks.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer -starts_with POWER

# Strap count and pitch of each mesh layer from the core edge it spans
set core [[ord::get_db_block] getCoreArea]
set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
proc mesh_pitch {length margin} {
    set straps [expr {int(ceil(($length - 2 * $margin) / $::mesh_half_pitch)) + 1}]
    set pitch  [expr {ceil(2 * ($length - 2 * $margin) / ($straps - 1) / 0.008 - 1e-9) * 0.008}]
    list $straps [format %.3f $pitch]
}
lassign [mesh_pitch [expr {double([$core dx]) / $dbu}] $mesh_offset_m9] straps_m9 mesh_pitch_m9
lassign [mesh_pitch [expr {double([$core dy]) / $dbu}] $mesh_offset_m8] straps_m8 mesh_pitch_m8
puts "pdn: $straps_m9 M9 straps at a pitch of $mesh_pitch_m9 um, $straps_m8 M8 straps at $mesh_pitch_m8 um"

set m7_width 0.544
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$mesh_pitch_m9 / 2 - $m7_width}] \
    -pitch $mesh_pitch_m9 -offset $mesh_offset_m9
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch_m8 / 2 - $mesh_width}] \
    -pitch $mesh_pitch_m8 -offset $mesh_offset_m8
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch_m9 / 2 - $mesh_width}] \
    -pitch $mesh_pitch_m9 -offset $mesh_offset_m9

# The default V6 and V8 arrays break the deck's cut spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

# The macros' supply pins run east to west on M4. M5 straps cross them, and
# M6 and M7 straps over the macro spread the current of 3 to 4 mW into
# enough cuts before it reaches the M8 straps, which cross every macro with
# both nets at their pitch. Each master gets its M5 straps centred on its
# pins, so that none is cut short at an edge.
foreach master $macro_masters {
    set height [expr {double([[[ord::get_db] findMaster $master] getHeight]) / $dbu}]
    if {$mesh_pitch_m8 + $mesh_width > $height} {
        error "pdn: the M8 pitch leaves $master, $height um high, without a strap of each net"
    }
}

set m5_pitch 1.080
set m5_pair  [expr {2 * 0.120 + 0.072}]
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
    set span   [expr {$pin_high - $pin_low}]
    set pairs  [expr {int(($span - $m5_pair) / $m5_pitch) + 1}]
    set offset [expr {($span - ($pairs - 1) * $m5_pitch - $m5_pair) / 2}]

    define_pdn_grid -name $master -macro -cells $master -voltage_domains CORE -grid_over_pg_pins
    add_pdn_stripe -grid $master -layer M5 -width 0.120 -spacing 0.072 -pitch $m5_pitch -offset $offset
    add_pdn_stripe -grid $master -layer M6 -width 0.288 -spacing 0.096 -pitch 2.160 -offset 0.300
    add_pdn_stripe -grid $master -layer M7 -width 0.544 -spacing 0.544 -pitch 4.320 -offset 0.400
    add_pdn_connect -grid $master -layers {M4 M5}
    add_pdn_connect -grid $master -layers {M5 M6}
    add_pdn_connect -grid $master -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid $master -layers {M7 M8}
}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_db $layout_dir/2_pdn.odb
