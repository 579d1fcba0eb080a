# ============================================================================
# spares.tcl  Spare-cell clusters with their own tie cells
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

load_stage 6_place

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

foreach object [concat [$block getInsts] [$block getNets]] {
    if {[string match ${spare_prefix}* [$object getName]]} {
        error "spares: [$object getName] exists before the stage"
    }
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Keep-outs: each macro with its halo, and the hard placement blockages
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Placed cells and taps by the rows they cover
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
}

# Free spans of each row, trimmed to whole sites
set row_count 0
foreach row [$block getRows] {
    set box    [$row getBBox]
    set y      [$box yMin]
    set site   [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set blocked [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    foreach keepout $keepouts {
        lassign $keepout x_low y_low x_high y_high
        if {$y_low < $y + $row_height && $y_high > $y} { lappend blocked [list $x_low $x_high] }
    }
    set free {}
    set reach [$box xMin]
    foreach span [lsort -integer -index 0 $blocked] {
        lassign $span start end
        if {$start >= [$box xMax]} break
        if {$start > $reach} { lappend free [list $reach $start] }
        set reach [expr {max($reach, $end)}]
    }
    if {$reach < [$box xMax]} { lappend free [list $reach [$box xMax]] }
    set row_free($row_count) {}
    foreach span $free {
        lassign $span low high
        set low  [expr {$origin + int(ceil(double($low - $origin) / $site)) * $site}]
        set high [expr {$origin + int(floor(double($high - $origin) / $site)) * $site}]
        if {$high > $low} { lappend row_free($row_count) [list $low $high] }
    }
    set row_y($row_count)      $y
    set row_site($row_count)   $site
    set row_origin($row_count) $origin
    set row_orient($row_count) [$row getOrient]
    incr row_count
}

# Takes the free place nearest to a point for a cell of the given width and
# returns its origin and the row's orientation.
proc take_place {width x y} {
    set order [lsort -real -index 1 [lmap index [array names ::row_y] {
        list $index [expr {abs($::row_y($index) + $::row_height / 2.0 - $y)}]
    }]]
    set best_cost 1e18
    foreach pair $order {
        lassign $pair index dy
        if {$dy >= $best_cost} break
        set site $::row_site($index)
        set position 0
        foreach span $::row_free($index) {
            lassign $span low high
            if {$high - $low >= $width} {
                set left [expr {$::row_origin($index) + round(($x - $width / 2.0 - $::row_origin($index)) / $site) * $site}]
                set left [expr {min(max($left, $low), $high - $width)}]
                set cost [expr {abs($left + $width / 2.0 - $x) + $dy}]
                if {$cost < $best_cost} {
                    set best_cost $cost
                    set best [list $index $position $left]
                }
            }
            incr position
        }
    }
    if {![info exists best]} { error "spares: no free place for a cell of width $width" }

    lassign $best index position left
    lassign [lindex $::row_free($index) $position] low high
    set parts {}
    if {$left > $low} { lappend parts [list $low $left] }
    if {$left + $width < $high} { lappend parts [list [expr {$left + $width}] $high] }
    set ::row_free($index) [lreplace $::row_free($index) $position $position {*}$parts]
    list $left $::row_y($index) $::row_orient($index)
}

# Creates a cell FIXED on the free place nearest to a point.
proc place_spare {name master x y} {
    set master [$::db findMaster $master]
    if {$master eq "NULL"} { error "spares: no master for $name" }
    set inst [odb::dbInst_create $::block $master $name]
    lassign [take_place [$master getWidth] $x $y] left bottom orient
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if {[$box xMin] != $left || [$box yMin] != $bottom} { error "spares: $name is not where it was put" }
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
lassign $spare_grid columns rows
set pitch_x [expr {double([$core xMax] - [$core xMin]) / $columns}]
set pitch_y [expr {double([$core yMax] - [$core yMin]) / $rows}]
puts [format "spares: %d by %d tiles of %.4f by %.4f um" $columns $rows [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]

set gates {}
set gate 0
foreach {master count high_pins} $spare_gates {
    for {set n 0} {$n < $count} {incr n} {
        lappend gates gate_$gate $master $high_pins
        incr gate
    }
}
set control_gates {}
foreach {master count high_pins} $spare_control_gates {
    for {set n 0} {$n < $count} {incr n} {
        lappend control_gates gate_$gate $master $high_pins
        incr gate
    }
}

# Control registers by the centres of their flops
set control_points {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match $spare_control_cells [$inst getName]] && [string match {[SD][DF]F*} $master]} {
        lappend control_points [centre $inst]
    }
}
if {![llength $control_points]} { error "spares: no flop matches $spare_control_cells" }

proc control_distance {members} {
    set x_low 1e18; set y_low 1e18; set x_high -1e18; set y_high -1e18
    foreach inst $members {
        set box [$inst getBBox]
        set x_low  [expr {min($x_low, [$box xMin])}]
        set y_low  [expr {min($y_low, [$box yMin])}]
        set x_high [expr {max($x_high, [$box xMax])}]
        set y_high [expr {max($y_high, [$box yMax])}]
    }
    set x [expr {($x_low + $x_high) / 2.0}]
    set y [expr {($y_low + $y_high) / 2.0}]
    set nearest 1e18
    foreach point $::control_points {
        lassign $point px py
        set nearest [expr {min($nearest, abs($px - $x) + abs($py - $y))}]
    }
    expr {$nearest / $::dbu}
}

set clusters {}
set spares   {}
set ties     {}
set tie_nets {}
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set cluster ${spare_prefix}x${column}y$row
        set flop_count $spare_flop_count
        if {[dict exists $spare_extra_flops $column]} {
            incr flop_count [dict get $spare_extra_flops $column]
        }
        set mix {}
        for {set n 0} {$n < $flop_count} {incr n} {
            lappend mix flop_$n $spare_flop {}
        }
        lappend mix {*}$gates
        set grid_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
        set grid_y [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]

        # The first flop takes the free place nearest the grid point, which
        # is off a macro, and the other cells gather round it. A cluster of
        # the plain mix near the control registers then takes the extra
        # cells round the same point.
        set anchor [list $grid_x $grid_y]
        set members {}
        set pins [dict create high {} low {}]
        set cluster_ties {}
        set control 0
        while {[llength $mix]} {
            foreach {suffix master high_pins} $mix {
                set inst [place_spare ${cluster}_$suffix $master {*}$anchor]
                if {![llength $members]} { set anchor [centre $inst] }
                lappend members $inst
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set level [expr {[[$iterm getMTerm] getName] in $high_pins ? "high" : "low"}]
                    dict lappend pins $level [list {*}[centre $inst] $iterm]
                }
            }
            set mix {}
            if {!$control && [control_distance $members] <= $spare_control_reach} {
                set control 1
                for {set n $flop_count} {$n < max($flop_count, $spare_control_flops)} {incr n} {
                    lappend mix flop_$n $spare_flop {}
                }
                lappend mix {*}$control_gates
            }
        }

        # Tie cells of the cluster, each on the inputs nearest it
        foreach level {high low} {
            set inputs [lsort -real -index 0 [dict get $pins $level]]
            if {![llength $inputs]} continue
            set groups [expr {int(ceil(double([llength $inputs]) / $spare_tie_fanout))}]
            set size   [expr {int(ceil(double([llength $inputs]) / $groups))}]
            for {set group 0} {$group < $groups} {incr group} {
                set part [lrange $inputs [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
                set x [expr {[tcl::mathop::+ {*}[lmap input $part { lindex $input 0 }]] / [llength $part]}]
                set y [expr {[tcl::mathop::+ {*}[lmap input $part { lindex $input 1 }]] / [llength $part]}]
                set tie [place_spare ${cluster}_tie_${level}_$group [set spare_tie_$level] $x $y]
                set net [odb::dbNet_create $block ${cluster}_${level}_$group]
                foreach iterm [$tie getITerms] {
                    if {[$iterm isOutputSignal]} { $iterm connect $net }
                }
                foreach input $part {
                    [lindex $input 2] connect $net
                }
                lappend cluster_ties $tie
                lappend tie_nets $net
            }
        }
        lappend spares {*}$members
        lappend ties {*}$cluster_ties
        lappend clusters [list $cluster $grid_x $grid_y $members $cluster_ties $control]
    }
}

global_connect

# dont_touch refuses new connections, so it is set once every pin is tied.
foreach object [concat $spares $ties $tie_nets] {
    $object setDoNotTouch 1
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Table and summary
# ----------------------------------------------------------------------------

set def_orient {R0 N R90 W R180 S R270 E MY FN MYR90 FE MX FS MXR90 FW}
proc um {value} { format %.3f [expr {$value / double($::dbu)}] }

set table [open $layout_dir/6_spares.txt w]
puts $table "# Spare and tie cells of 6_spares.odb: origin in um, DEF orientation, the net of each signal pin"
puts $table "# prefix $spare_prefix"
set columns_format "%-28s %-12s %-5s %-22s %9s %9s %-6s %s"
puts $table [format $columns_format name cluster kind master x y orient pins]
set offset_worst 0.0
set spread_worst 0.0
foreach entry $clusters {
    lassign $entry cluster grid_x grid_y members cluster_ties control
    set x_low 1e18; set y_low 1e18; set x_high -1e18; set y_high -1e18
    foreach inst $members {
        set box [$inst getBBox]
        set x_low  [expr {min($x_low, [$box xMin])}]
        set y_low  [expr {min($y_low, [$box yMin])}]
        set x_high [expr {max($x_high, [$box xMax])}]
        set y_high [expr {max($y_high, [$box yMax])}]
    }
    set offset [expr {abs(($x_low + $x_high) / 2.0 - $grid_x) + abs(($y_low + $y_high) / 2.0 - $grid_y)}]
    set spread [expr {($x_high - $x_low) + ($y_high - $y_low)}]
    set offset_worst [expr {max($offset_worst, $offset)}]
    set spread_worst [expr {max($spread_worst, $spread)}]
    puts [format "spares: %s grid %s %s, cells %s %s to %s %s, centre %s um off the grid point" $cluster \
        [um $grid_x] [um $grid_y] [um $x_low] [um $y_low] [um $x_high] [um $y_high] [um $offset]]

    puts $table "# cluster $cluster, grid point [um $grid_x] [um $grid_y]"
    if {$control} {
        puts $table "# control-register mix in $cluster"
    }
    foreach inst [concat $members $cluster_ties] {
        regexp {_(flop|gate|tie)_} [$inst getName] -> kind
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
        }
        lassign [$inst getLocation] x y
        puts $table [format $columns_format [$inst getName] $cluster $kind [[$inst getMaster] getName] \
            [um $x] [um $y] [dict get $def_orient [$inst getOrient]] [join [lsort $pins] " "]]
    }
}
close $table

set flops [llength [lsearch -all -glob [lmap inst $spares { $inst getName }] *_flop_*]]
set control_clusters [lmap entry $clusters { expr {[lindex $entry 5] ? [lindex $entry 0] : [continue]} }]
puts [format "spares: %d clusters on a %d x %d grid of %s x %s um, %d spare cells (%d flops, %d gates), %d tie cells and nets, cluster centres within %s um of their grid points and at most %s um across (width and height)" \
    [llength $clusters] $columns $rows [um $pitch_x] [um $pitch_y] [llength $spares] $flops \
    [expr {[llength $spares] - $flops}] [llength $ties] [um $offset_worst] [um $spread_worst]]
puts "spares: control-register mix in [llength $control_clusters] clusters: $control_clusters"
report_design_area

write_db  $layout_dir/6_spares.odb
write_def $layout_dir/6_spares.def
