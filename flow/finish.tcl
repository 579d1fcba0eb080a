# ============================================================================
# finish.tcl  Filler cells and the final DEF
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_kit
read_db $layout_dir/8_eco.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

filler_placement $filler_masters
global_connect
check_placement -verbose

# Every site of every row is taken by a cell, a tap or a filler.
set rows_by_y [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows_by_y [$box yMin] [list [$box xMin] [$box xMax]]
}
set covered [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
}
set open_sites 0
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
dict for {y spans} $rows_by_y {
    set cells [lsort -integer -index 0 [expr {[dict exists $covered $y] ? [dict get $covered $y] : {}}]]
    foreach span $spans {
        lassign $span low high
        set reach $low
        foreach cell $cells {
            lassign $cell start end
            if {$end <= $low || $start >= $high} continue
            if {$start > $reach} { incr open_sites [expr {($start - $reach) / $site_width}] }
            set reach [expr {max($reach, $end)}]
        }
        if {$reach < $high} { incr open_sites [expr {($high - $reach) / $site_width}] }
    }
}
if {$open_sites} {
    error "finish: $open_sites sites of the rows are left open"
}

set fillers 0
set taps    0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $filler_masters} { incr fillers }
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} { incr taps }
}
puts "finish: $fillers fillers, $taps taps and end cells, every row filled"

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

set final_dir $build_dir/final
file mkdir $final_dir
write_db  $layout_dir/9_finish.odb
write_def $final_dir/$top.def

# The netlist of the own checks (scan shift, four-state reset run) leaves
# out the cells that carry no logic.
set no_logic [list {*}$filler_masters $tap_master]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "ENDCAP"} {
        lappend no_logic [[$inst getMaster] getName]
    }
}
write_verilog -remove_cells [lsort -unique $no_logic] $final_dir/$top.v
