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
# Outline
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

lassign $core_size core_width core_height
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, start utilization %.3f" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height $utilization]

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

proc width_of {inst}  { expr {double([[$inst getMaster] getWidth]) / $::dbu} }
proc height_of {inst} { expr {double([[$inst getMaster] getHeight]) / $::dbu} }
proc box_um {inst} {
    set box [$inst getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {double($value) / $::dbu - $::core_margin}
    }
}
proc bottom_of {inst} { lindex [box_um $inst] 1 }
proc right_of {inst}  { lindex [box_um $inst] 2 }
proc top_of {inst}    { lindex [box_um $inst] 3 }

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

foreach {role master pattern count orientation} $macro_roles {
    set found [llength [macros_of $role]]
    if {$found != $count} {
        error "floorplan: $found $role macros ($master $pattern), expected $count"
    }
    set orient($role) $orientation
}
lassign [macros_of history] history_0 history_1
lassign [macros_of store]   store_0 store_1 store_2 store_3
set table    [macros_of table]
set schedule [macros_of schedule]

proc site_ceil {value} { expr {ceil($value / $::site_width - 1e-6) * $::site_width} }

# History copies flush west, copy 0 (lanes 0 and 1) north and copy 1 (lanes
# 2 and 3) south. Two copies in one column need two macro heights and a
# channel, so a lower core puts copy 1 flush south one channel east of the
# column of copy 0, and the macros east of it follow.
set history_width  [width_of $history_0]
set history_height [height_of $history_0]
if {$core_height >= 2 * $history_height + $macro_channel} {
    set history_x 0.0
} else {
    set history_x [site_ceil [expr {$history_width + $macro_channel}]]
    puts [format "floorplan: core %.2f um high, history copy 1 moves %.2f um east" $core_height $history_x]
}
put_macro $history_0 0          [expr {$core_height - $history_height}] $orient(history)
put_macro $history_1 $history_x 0                                       $orient(history)

# Coefficient stores in abutting pairs at the west end of their lanes, one
# pin channel east of history copy 1.
set store_x      [site_ceil [expr {[right_of $history_1] + $macro_channel}]]
set store_height [height_of $store_0]
put_macro $store_0 $store_x [expr {$core_height - $store_height}]        $orient(store)
put_macro $store_1 $store_x [expr {[bottom_of $store_0] - $store_height}] $orient(store)
put_macro $store_3 $store_x 0                                            $orient(store)
put_macro $store_2 $store_x [top_of $store_3]                            $orient(store)
if {[bottom_of $store_1] - [top_of $store_2] < $macro_gap} {
    error [format "floorplan: core %.2f um high, too low for both store pairs" $core_height]
}

# Path table and hop schedule in the middle band, pins west toward the
# engine and the hop sequencer.
set store_right [tcl::mathfunc::max {*}[lmap store [macros_of store] { right_of $store }]]
set table_x [site_ceil [expr {max($core_width * $path_table_share, $store_right + $macro_channel)}]]
put_macro $table $table_x [expr {($core_height - [height_of $table]) / 2}] $orient(table)
set schedule_x [site_ceil [expr {[right_of $table] + $macro_channel}]]
put_macro $schedule $schedule_x [expr {($core_height - [height_of $schedule]) / 2}] $orient(schedule)
if {[right_of $schedule] + $macro_channel > $core_width} {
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

# Every signal pin keeps its shape of release 1.0, against which the top
# was laid out. The table was written from the 1.0 LEF, whose pins
# place_pins had put on the edges that section 13 of the specification
# gives.
set placed [dict create]
set table [open $project_dir/flow/abstract_1.0.txt]
foreach line [split [read $table] "\n"] {
    lassign $line kind name direction use layer x_low y_low x_high y_high
    if {$kind ne "pin" || $use ne "SIGNAL"} continue
    if {[dict exists $placed $name]} {
        error "pin $name has more than one shape in the table"
    }
    if {[$block findBTerm $name] eq "NULL"} {
        error "pin $name of the table is not a port of the design"
    }
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]] \
        -pin_size [list [expr {$x_high - $x_low}] [expr {$y_high - $y_low}]]
    dict set placed $name 1
}
close $table
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $placed [$bterm getName]]} {
        error "port [$bterm getName] has no pin in the table"
    }
}
puts "floorplan: [dict size $placed] pins placed from the 1.0 table"

write_db $layout_dir/1_floorplan.odb
