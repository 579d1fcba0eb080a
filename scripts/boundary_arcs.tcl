# ============================================================================
# boundary_arcs.tcl  Port arcs of the Liberty model against flat timing
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set corner [expr {[info exists ::env(ARC_CORNER)] ? $::env(ARC_CORNER) : ""}]
set source [expr {[info exists ::env(ARC_SOURCE)] ? $::env(ARC_SOURCE) : ""}]
if {$corner ni {SS TT FF}} { error "ARC_CORNER is '$corner', not SS, TT or FF" }
if {$source ni {flat model}} { error "ARC_SOURCE is '$source', not flat or model" }

set view_dir  $build_dir/views
set arc_dir   $build_dir/checks/boundary_arcs
set model_sdc $build_dir/timing_model/$corner/[file tail $func_sdc]
file mkdir $arc_dir

# Port, clock and direction of each arc
set arcs {
    adc_i[0]      clk_core  input
    adc_valid     clk_core  input
    dac_i[0]      clk_core  output
    dac_valid     clk_core  output
    reg_addr[0]   clk_reg   input
    reg_rdata[0]  clk_reg   output
}

foreach file [list $model_sdc $view_dir/matelasse_$corner.lib $view_dir/matelasse_$corner.spef $view_dir/matelasse.lef] {
    if {![file isfile $file]} { error "no file $file" }
}

# ----------------------------------------------------------------------------
# Flat design or model at one corner
# ----------------------------------------------------------------------------

set corner_libs [concat [string map [list _SS_ _${corner}_] $slow_libs] $macro_libs]

if {$source eq "flat"} {
    foreach lib $corner_libs { read_liberty $lib }
    read_db $layout_dir/9_finish.odb
    set ::clock_tree_built 1
    read_sdc $model_sdc
    read_spef $view_dir/matelasse_$corner.spef
} else {
    # The harness holds one instance of the model, with a port of the same
    # name on every pin. The macros' libraries are read only so that the
    # constraints find their cells.
    read_lef $tech_lef
    read_lef -library $view_dir/matelasse.lef
    read_liberty $view_dir/matelasse_$corner.lib
    foreach lib $macro_libs { read_liberty $lib }

    set master [[ord::get_db] findMaster matelasse]
    set widths [dict create]
    set directions [dict create]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {![regexp {^(\w+)(?:\[(\d+)\])?$} [$mterm getName] -> base bit]} {
            error "pin [$mterm getName] has no plain name"
        }
        set width [expr {$bit eq "" ? 0 : $bit + 1}]
        if {![dict exists $widths $base] || [dict get $widths $base] < $width} {
            dict set widths $base $width
        }
        dict set directions $base [string tolower [$mterm getIoType]]
    }
    set harness $arc_dir/harness_$corner.v
    set channel [open $harness w]
    puts $channel "module arc_harness ([join [dict keys $widths] {, }]);"
    dict for {base width} $widths {
        set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
        puts $channel "  [dict get $directions $base] $range$base;"
    }
    set connections [lmap base [dict keys $widths] { string cat ".$base" "($base)" }]
    puts $channel "  matelasse block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $harness
    link_design arc_harness

    foreach {port clock direction} $arcs {
        set net [get_nets -of_objects [get_pins "block/$port"]]
        if {[get_full_name $net] ne $port} {
            error "harness joins block/$port to [get_full_name $net]"
        }
    }

    # The model's clock-to-output arcs are written without the 5% cell
    # derate, so the constraints' derate stays on here as a top sets it. Its
    # setup and hold checks already hold the derates and take none.
    set ::clock_tree_built 1
    read_sdc $model_sdc
}

# ----------------------------------------------------------------------------
# Arcs against the clock port
# ----------------------------------------------------------------------------

# Each arc's port is timed against the edge at the clock port without
# uncertainty, so that its figures read as the model's setup, hold and
# clock-to-output.
set_clock_uncertainty -setup 0.0 [all_clocks]
set_clock_uncertainty -hold  0.0 [all_clocks]

proc ps {seconds} { format %.1f [expr {$seconds * 1e12}] }

proc worst {kind port} {
    set option [expr {$kind eq "input" ? "-from" : "-to"}]
    set late  [lindex [find_timing_paths $option [get_ports $port] -path_delay max] 0]
    set early [lindex [find_timing_paths $option [get_ports $port] -path_delay min] 0]
    if {$late eq "" || $early eq ""} { error "no timed path at $port" }
    return [list $late $early]
}

set rows {}
foreach {port clock direction} $arcs {
    set period [get_property [get_clocks $clock] period]
    if {$direction eq "input"} {
        unset_input_delay -clock $clock [get_ports $port]
        set_input_delay 0.0 -clock $clock [get_ports $port]
        lassign [worst input $port] late early
        lappend rows $port setup [format %.1f [expr {$period - [ps [$late slack]]}]]
        lappend rows $port hold  [format %.1f [expr {-[ps [$early slack]]}]]
    } else {
        unset_output_delay -clock $clock [get_ports $port]
        set_output_delay 0.0 -clock $clock [get_ports $port]
        lassign [worst output $port] late early
        lappend rows $port clock_to_output_max [ps [$late data_arrival_time]]
        lappend rows $port clock_to_output_min [ps [$early data_arrival_time]]
    }
}

set figures $arc_dir/${source}_$corner.tsv
set channel [open $figures w]
foreach {port check value} $rows { puts $channel "$port\t$check\t$value" }
close $channel
puts "boundary arcs: $source at $corner written to [file tail $figures]"

# ----------------------------------------------------------------------------
# Table of the corner
# ----------------------------------------------------------------------------

# The model run comes second and sets its figures beside the flat ones.
if {$source eq "model"} {
    set flat_file $arc_dir/flat_$corner.tsv
    if {![file isfile $flat_file]} { error "no flat figures $flat_file" }
    set channel [open $flat_file]
    set flat [dict create]
    foreach line [split [string trim [read $channel]] \n] {
        lassign [split $line \t] port check value
        dict set flat "$port $check" $value
    }
    close $channel
    set table $arc_dir/table_$corner.txt
    set channel [open $table w]
    foreach {port check value} $rows {
        if {![dict exists $flat "$port $check"]} { error "no flat figure for $port $check" }
        set flat_value [dict get $flat "$port $check"]
        set line [format "%-6s %-14s %-20s %9.1f %9.1f %9.1f" $corner $port $check \
            $value $flat_value [expr {$value - $flat_value}]]
        puts $channel $line
        puts "ARC $line"
    }
    close $channel
}
