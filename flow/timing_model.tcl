# ============================================================================
# timing_model.tcl  Liberty model and SPEF of a level at one corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
if {$corner ni {SS TT FF}} {
    error "VIEW_CORNER is '$corner', not SS, TT or FF"
}
set view_dir $build_dir/views
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Constraints without input drivers
# ----------------------------------------------------------------------------

# The model is written from a copy of the constraints without their
# set_driving_cell lines. The driver's delay would otherwise enter every arc,
# the clock's included, and the top adds its own driver again.
set model_sdc_dir $build_dir/timing_model/$corner
file mkdir $model_sdc_dir
set dropped 0
foreach source [lsort [glob $project_dir/constraints/*.sdc]] {
    set input  [open $source]
    set output [open $model_sdc_dir/[file tail $source] w]
    foreach line [split [string trimright [read $input] \n] \n] {
        if {[regexp {^\s*set_driving_cell\M} $line]} {
            if {[string index $line end] eq "\\"} {
                error "timing model: set_driving_cell continues past one line in $source"
            }
            incr dropped
            continue
        }
        puts $output $line
    }
    close $input
    close $output
}
puts "timing model: $dropped set_driving_cell lines left out of the constraints"

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

# Only this corner's libraries are loaded. With several corners in one
# session the fast model takes the slow clock-to-output.
foreach lib [concat [string map [list _SS_ _${corner}_] $slow_libs] $macro_libs] {
    if {![file isfile $lib]} { error "timing model: no library $lib" }
    read_liberty $lib
}
read_db $layout_dir/9_finish.odb

set ::clock_tree_built 1
read_sdc $model_sdc_dir/[file tail $func_sdc]
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so every corner gets the same RC.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $view_dir/${top}_$corner.spef
write_spef $spef
read_spef $spef

puts "timing model: $corner, functional mode, parasitics from [file tail $spef]"
report_worst_slack -max
report_worst_slack -min
report_clock_latency

# ----------------------------------------------------------------------------
# Liberty model
# ----------------------------------------------------------------------------

set library ${top}_$corner
set model   $view_dir/$library.lib
write_timing_model -library_name $library -cell_name $top $model

# The model must read back as one cell with a pin for every signal port.
read_liberty $model
set ports 0
foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    incr ports
    if {[get_lib_pins -quiet $library/$top/[$port getName]] eq ""} {
        error "timing model: [file tail $model] has no pin [$port getName]"
    }
}
puts "timing model: [file tail $model] holds $top with all $ports signal pins"
