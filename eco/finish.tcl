# ============================================================================
# finish.tcl  Final database, DEF and netlist of a metal-only change
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $layout_dir/11_route.def

set block [ord::get_db_block]
set final_dir $build_dir/final
file mkdir $final_dir
write_db  $layout_dir/9_finish.odb
write_def $final_dir/matelasse.def

# The netlist of the own checks leaves out the cells that carry no logic,
# as for the base.
set no_logic [list {*}$filler_masters $tap_master]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "ENDCAP"} {
        lappend no_logic [[$inst getMaster] getName]
    }
}
write_verilog -remove_cells [lsort -unique $no_logic] $final_dir/matelasse.v
