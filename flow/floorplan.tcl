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
link_design $top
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

# Core from the synthesized area at the starting utilization, 3:2 east
# to west, the width to a whole site and the height to a whole row.
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set core_target [expr {($cell_area + $macro_area) / $start_utilization}]
set core_width  [format %.3f [expr {round(sqrt($aspect_ratio * $core_target) / $site_width) * $site_width}]]
set core_height [format %.3f [expr {round($core_width / $aspect_ratio / $row_height) * $row_height}]]

# The outline of the pin table stays while the netlist starts within the
# floorplan check's 1% of the target in it, so that the abstract and the
# pins of that release stay as well. FLOORPLAN_KEEP_OUTLINE keeps it in any
# case, for a trial netlist.
# A level without its pin table yet takes the derived outline, from which
# make pin-table writes the table.
if {[file exists $pin_table]} {
    set table [open $pin_table]
    if {![regexp -line {^size ([0-9.]+) BY ([0-9.]+)$} [read $table] -> table_die_width table_die_height]} {
        error "pin table [file tail $pin_table] has no size line"
    }
    close $table
    set table_width  [format %.3f [expr {$table_die_width - 2 * $core_margin}]]
    set table_height [format %.3f [expr {$table_die_height - 2 * $core_margin}]]
    set table_utilization [expr {($cell_area + $macro_area) / ($table_width * $table_height)}]
    if {abs($table_utilization - $start_utilization) <= 0.01 || [info exists ::env(FLOORPLAN_KEEP_OUTLINE)]} {
        puts [format "floorplan: outline of %s kept, start utilization %.3f in it, derived core %.3f x %.3f um" \
            [file tail $pin_table] $table_utilization $core_width $core_height]
        set core_width  $table_width
        set core_height $table_height
    }
} elseif {![info exists ::env(FLOORPLAN_MACROS_ONLY)]} {
    error "no pin table [file tail $pin_table]: run make pin-table"
}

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
proc put_macro {inst x y} {
    set orientation [orientation_of $inst]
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
}
if {$history_count == 2} {
    lassign [macros_of history] history_0 history_1
} else {
    lassign [macros_of history] history_0 upper_0 history_1 upper_1
}
lassign [macros_of store]   store_0 store_1 store_2 store_3
set table    [macros_of table]
set schedule [macros_of schedule]

proc site_ceil {value} { expr {ceil($value / $::site_width - 1e-6) * $::site_width} }

# Two history copies need 2 x 42 um and a channel in one column, more than
# the core's height, so copy 0 (lanes 0 and 1) stands flush north in the
# west column and copy 1 (lanes 2 and 3) flush south in a column east of
# it.
set history_height [height_of $history_0]
if {$core_height >= 2 * $history_height + $macro_channel} {
    error [format "floorplan: core %.2f um high, the history copies would share one column" $core_height]
}
put_macro $history_0 0 [expr {$core_height - $history_height}]
set column_x [site_ceil [expr {[right_of $history_0] + $macro_channel}]]

# Each column stands one pin channel east of the pin edge before it. The
# hop schedule stands flush south, and the path table flush north.
proc next_column {insts} {
    set edge [tcl::mathfunc::max {*}[lmap inst $insts { right_of $inst }]]
    site_ceil [expr {$edge + $::macro_channel}]
}
proc put_stores {x} {
    set height [height_of $::store_0]
    put_macro $::store_0 $x [expr {$::core_height - $height}]
    put_macro $::store_1 $x [expr {[bottom_of $::store_0] - $height}]
    put_macro $::store_3 $x 0
    put_macro $::store_2 $x [top_of $::store_3]
    if {[bottom_of $::store_1] - [top_of $::store_2] < $::macro_gap} {
        error [format "floorplan: core %.2f um high, too low for both store pairs" $::core_height]
    }
}
set table_y [expr {$core_height - [height_of $table]}]

switch $macro_plan {
    schedule_south {
        put_macro $history_1 $column_x 0
        put_stores [next_column [list $history_1]]
        set column_x [next_column [list $store_0]]
        put_macro $schedule $column_x 0
        put_macro $table    $column_x $table_y
        set east_x [tcl::mathfunc::max [right_of $table] [right_of $schedule]]
    }
    table_with_history - schedule_east {
        put_macro $history_1 $column_x 0
        put_macro $table     $column_x $table_y
        put_stores [next_column [list $table]]
        if {$macro_plan eq "table_with_history"} {
            put_macro $schedule [next_column [list $store_0]] 0
            set east_x [right_of $schedule]
        } else {
            put_macro $schedule [expr {$core_width - [width_of $schedule]}] 0
            set east_x [right_of $store_0]
        }
    }
    tables_west {
        put_macro $table    $column_x $table_y
        put_macro $schedule [expr {[right_of $table] - [width_of $schedule]}] 0
        put_macro $history_1 [next_column [list $table]] 0
        put_stores [next_column [list $history_1]]
        set east_x [right_of $store_0]
    }
    history_columns {
        # Copy 1 stands back to back flush south, the pins of its lower macro
        # west toward the input port and those of its upper macro east. The
        # upper macro of copy 0 faces the lower one across the north band.
        # Stores 0 and 1 abut the back of that macro, and the path table
        # stands flush south so far east that stores 2 and 3, abutting its
        # back, keep the gap from the column of copy 0.
        put_macro $history_1 $column_x 0
        put_macro $upper_1   [right_of $history_1] 0
        put_macro $upper_0   [next_column [list $upper_1]] [expr {$core_height - $history_height}]
        set height [height_of $store_0]
        put_macro $store_0 [right_of $upper_0] [expr {$core_height - $height}]
        put_macro $store_1 [right_of $upper_0] [expr {[bottom_of $store_0] - $height}]
        put_macro $table   [site_ceil [expr {[right_of $upper_0] + $macro_gap - [width_of $table]}]] 0
        if {[lindex [box_um $table] 0] < [next_column [list $upper_1]]} {
            error "floorplan: the path table stands in the pin channel of [$upper_1 getName]"
        }
        put_macro $store_3 [right_of $table] 0
        put_macro $store_2 [right_of $table] [top_of $store_3]
        put_macro $schedule [expr {$core_width - [width_of $schedule]}] 0
        set east_x [right_of $store_3]
    }
    default { error "floorplan: no macro plan $macro_plan" }
}
set table_gap [expr {max([bottom_of $table] - [top_of $schedule], [bottom_of $schedule] - [top_of $table])}]
if {$table_gap < $macro_gap && [right_of $table] > [lindex [box_um $schedule] 0]
    && [lindex [box_um $table] 0] < [right_of $schedule]} {
    error [format "floorplan: core %.2f um high, too low for the path table over the hop schedule" $core_height]
}
puts [format "floorplan: macro plan %s, the last column ends at %.2f um, %.2f um short of the east edge" \
    $macro_plan $east_x [expr {$core_width - $east_x}]]
if {$core_width - $east_x < 2 * $macro_channel} {
    error "floorplan: the macros leave no combiner column"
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

# The pin table is generated from this database (make pin-table), before
# any pin is placed.
write_def $layout_dir/1_macros.def
if {[info exists ::env(FLOORPLAN_MACROS_ONLY)]} { exit }

# Every signal pin takes its shape from the pin table of release 1.5, which
# holds the names, order, edges and layers of the pin plan at the new
# outline.
set placed [dict create]
set table [open $pin_table]
foreach line [split [read $table] "\n"] {
    lassign $line kind name direction use layer x_low y_low x_high y_high
    if {$kind eq "size"} {
        lassign $line kind width by height
        if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
            error [format "pin table is for a die of %s x %s um, not %.3f x %.3f um: run make pin-table" \
                $width $height $die_width $die_height]
        }
    }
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
puts "floorplan: [dict size $placed] pins placed from [file tail $pin_table]"

write_db $layout_dir/1_floorplan.odb
