# ============================================================================
# floorplan.tcl  Outline, macros, taps and pins
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_kit
read_verilog $synth_netlist
link_design matelasse
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline from the synthesized area
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} { set site_master $found }
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]

set core_area   [expr {($cell_area + $macro_area) / $start_utilization}]
set core_width  [expr {ceil(sqrt($core_area * $aspect_ratio) / $site_width) * $site_width}]
set core_height [expr {round($core_area / $core_width / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

odb::dbDoubleProperty_create $block start_cell_area  $cell_area
odb::dbDoubleProperty_create $block start_macro_area $macro_area

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Instances of one macro in the order of their names, copy 0 or lane 0 first.
proc macros_of {master {pattern *}} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            dict set found [$inst getName] $inst
        }
    }
    lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }
}

proc width_of {inst}  { expr {double([[$inst getMaster] getWidth]) / $::dbu} }
proc height_of {inst} { expr {double([[$inst getMaster] getHeight]) / $::dbu} }

# place_macro puts the pins on their tracks, which can move a macro a few
# nanometres past the core edge; such a macro is stepped back inside.
proc put_macro {inst x y orientation} {
    set core [$::block getCoreArea]
    set x [expr {$::core_margin + $x}]
    set y [expr {$::core_margin + $y}]
    for {set step 0} {$step < 10} {incr step} {
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -orientation $orientation -location [list $x $y]
        set box [$inst getBBox]
        set over_x [expr {max([$box xMax] - [$core xMax], 0)}]
        set over_y [expr {max([$box yMax] - [$core yMax], 0)}]
        if {$over_x == 0 && $over_y == 0} break
        set x [expr {$x - ($over_x ? $over_x + 1 : 0) / double($::dbu)}]
        set y [expr {$y - ($over_y ? $over_y + 1 : 0) / double($::dbu)}]
    }
    $inst setPlacementStatus FIRM
}

set histories [macros_of fakeram7_256x32 $history_pattern]
set schedule  [macros_of fakeram7_256x32 $schedule_pattern]
set stores    [macros_of fakeregfile_32x46]
set table     [macros_of fakeram7_128x64]
if {[llength $histories] != 2 || [llength $schedule] != 1 || [llength $stores] != 4 || [llength $table] != 1} {
    error "floorplan: expected 2 history, 1 schedule, 4 store and 1 path-table macros"
}

# History copies flush west, copy 0 (lanes 0 and 1) north and copy 1 south,
# mirrored so that their pins face the lanes. A core too short for both and
# a channel between them in one column puts copy 1 a channel east of copy 0
# instead, and the macros east of it follow.
set history_width  [width_of [lindex $histories 0]]
set history_height [height_of [lindex $histories 0]]
if {$core_height >= 2 * $history_height + $macro_channel} {
    set history_shift 0.0
} else {
    set history_shift [expr {$history_width + $macro_channel}]
    puts [format "floorplan: core %.2f um high, history copy 1 moves %.2f um east" $core_height $history_shift]
}
put_macro [lindex $histories 0] 0 [expr {$core_height - $history_height}] MY
put_macro [lindex $histories 1] $history_shift 0 MY

# Coefficient stores in abutting pairs at the west end of their lanes.
set store_x      [expr {$history_shift + $history_width + $macro_channel}]
set store_width  [width_of [lindex $stores 0]]
set store_height [height_of [lindex $stores 0]]
proc bottom_of {inst} { expr {double([[$inst getBBox] yMin]) / $::dbu - $::core_margin} }
proc top_of {inst}    { expr {double([[$inst getBBox] yMax]) / $::dbu - $::core_margin} }
put_macro [lindex $stores 0] $store_x [expr {$core_height - $store_height}]                 MY
put_macro [lindex $stores 1] $store_x [expr {[bottom_of [lindex $stores 0]] - $store_height}] MY
put_macro [lindex $stores 3] $store_x 0                                                    MY
put_macro [lindex $stores 2] $store_x [top_of [lindex $stores 3]]                          MY

# Path table and hop schedule in the middle band, pins west toward the
# engine and the hop sequencer.
set table_x [expr {max($core_width * $path_table_share, $store_x + $store_width + $macro_channel)}]
set table_x [expr {ceil($table_x / $site_width) * $site_width}]
put_macro $table $table_x [expr {($core_height - [height_of $table]) / 2}] R0
set schedule_x [expr {$table_x + [width_of $table] + $macro_channel}]
put_macro $schedule $schedule_x [expr {($core_height - [height_of $schedule]) / 2}] R0
if {$schedule_x + [width_of $schedule] + $macro_channel > $core_width} {
    error "floorplan: the hop schedule leaves no combiner column east of it"
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers

proc port_names {patterns} {
    lsort -dictionary [lmap port [get_ports $patterns] { get_name $port }]
}
proc box_um {inst} {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $::dbu} }
}

# Input samples on the west edge, below history copy 0 and above copy 1
# where that stands in the same column.
if {$history_shift == 0} {
    lassign [box_um [lindex $histories 1]] - - - adc_low
} else {
    set adc_low $core_margin
}
lassign [box_um [lindex $histories 0]] - adc_high - -
set_io_pin_constraint -region left:${adc_low}-${adc_high} \
    -pin_names [port_names {adc_valid adc_i[*] adc_q[*]}]

# Antenna streams on the east edge.
set_io_pin_constraint -region right:* -pin_names [port_names {dac_valid dac_i[*] dac_q[*]}]

# Scan on the north edge.
set_io_pin_constraint -region top:* -pin_names [port_names {scan_en scan_in[*] scan_out[*]}]

# Core clock at the southwest end of the south edge, east of history copy 1
# where that stands in the corner, and the rest of the south group beyond it.
if {$history_shift == 0} {
    lassign [box_um [lindex $histories 1]] - - clock_x -
    set clock_x [expr {$clock_x + $macro_halo + 1.0}]
} else {
    set clock_x [expr {$core_margin + 1.0}]
}
place_pin -pin_name clk_core -layer $pin_ver_layer -location [list $clock_x 0] -force_to_die_boundary
set south_low [expr {$clock_x + 2.0}]
set_io_pin_constraint -region bottom:${south_low}-[expr {$die_width - $core_margin}] \
    -pin_names [port_names {clk_reg rst_core_n rst_reg_n timebase_hop reg_*}]

place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance $core_margin

write_db $layout_dir/1_floorplan.odb
