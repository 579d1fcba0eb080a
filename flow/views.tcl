# ============================================================================
# views.tcl  Hand-off GDS, LEF, netlists and constraints of a level
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set view_dir $build_dir/views
file mkdir $view_dir

proc written {file} {
    if {![file isfile $file] || [file size $file] == 0} {
        error "views: [file tail $file] is missing or empty"
    }
    puts "views: wrote [file tail $file], [file size $file] bytes"
}

proc text_of {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# ----------------------------------------------------------------------------
# Design at every corner
# ----------------------------------------------------------------------------

# The constraints place each port budget against the register nearest the
# mean clock arrival, which is chosen here over SS, TT and FF together.
define_corners ss tt ff
foreach corner {SS TT FF} {
    foreach lib [concat [string map [list _SS_ _${corner}_] $slow_libs] $macro_libs] {
        read_liberty -corner [string tolower $corner] $lib
    }
}
read_db $layout_dir/9_finish.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

set final_gds $build_dir/final/$top.gds
set gds       $view_dir/$top.gds
file copy -force $final_gds $gds
file mtime $gds [clock seconds]
written $gds
if {[file size $gds] != [file size $final_gds]} {
    error "views: the GDS copy differs in size from [file tail $final_gds]"
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Each layer in use is blocked over the whole outline, so the top routes
# nothing across the block and joins it only at its pins.
set lef $view_dir/$top.lef
write_abstract_lef -bloat_occupied_layers $lef
written $lef
read_lef -library $lef

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# The physical netlist keeps fillers, decaps, taps and supplies for LVS at
# the top. The logical one leaves out the cells that carry no logic.
set physical_netlist $view_dir/${top}_physical.v
write_verilog -include_pwr_gnd $physical_netlist
written $physical_netlist

set no_logic [list {*}$filler_masters $tap_master]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "ENDCAP"} {
        lappend no_logic [[$inst getMaster] getName]
    }
}
set no_logic [lsort -unique $no_logic]
set netlist $view_dir/$top.v
write_verilog -remove_cells $no_logic $netlist
written $netlist

set physical_text [text_of $physical_netlist]
set logical_text  [text_of $netlist]
foreach text [list $physical_text $logical_text] file [list $physical_netlist $netlist] {
    if {![regexp "\\mmodule $top\\M" $text] || ![regexp {\mendmodule\s*$} $text]} {
        error "views: [file tail $file] holds no whole module $top"
    }
}
if {[string first $tap_master $physical_text] < 0} {
    error "views: [file tail $physical_netlist] has no $tap_master"
}
if {![regexp "\\m([join $filler_masters |])\\M" $physical_text]} {
    error "views: [file tail $physical_netlist] has no filler or decap"
}
foreach master $no_logic {
    if {[regexp "\\m$master\\M" $logical_text]} {
        error "views: [file tail $netlist] still holds $master"
    }
}

# ----------------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so the SS parasitics serve every
# corner. They are read before the constraints, whose port budgets follow
# the extracted tree. The functional mode has a view for each speed grade,
# named after the grade's constraints.
read_spef $view_dir/${top}_SS.spef
set ::clock_tree_built 1
set view_modes [dict create]
foreach sdc [concat $grade_sdcs [list $shift_sdc]] {
    set mode [file rootname [string range [file tail $sdc] [string length matelasse_] end]]
    dict set view_modes $mode $sdc
    read_sdc -mode $mode $sdc
}

foreach mode [dict keys $view_modes] {
    set sdc $view_dir/${top}_$mode.sdc
    write_sdc -mode $mode $sdc
    written $sdc
    read_sdc -mode ${mode}_view $sdc
    foreach clock {clk_core clk_reg} {
        if {![regexp "create_clock -name $clock .*set_propagated_clock \\\[get_clocks \\{$clock\\}\\\]" [text_of $sdc]]} {
            error "views: [file tail $sdc] does not propagate $clock"
        }
    }
}
