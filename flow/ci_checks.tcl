# ============================================================================
# ci_checks.tcl  Constraint, macro and supply checks after placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "5_scan_stitch"}]
read_kit
read_db $layout_dir/$stage.odb
source $platform_dir/setRC.tcl

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set faults {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every name in the constraints must match an object of the design.
proc read_checked {sdc} {
    with_output_to_variable messages { read_sdc $sdc }
    foreach line [split $messages \n] {
        if {[regexp {not found|does nothing} $line]} {
            lappend ::faults "[file tail $sdc]: $line"
        }
    }
}

# Functional mode is timed first, since shift mode holds the clock gates
# open and the timer then clocks none of the registers behind them.
read_checked $func_sdc
estimate_parasitics -placement
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
if {[regexp {There (?:is|are) ([0-9]+) unconstrained endpoint} $unconstrained -> count]} {
    lappend faults "$count unconstrained endpoints in functional mode"
    puts $unconstrained
}
read_checked $shift_sdc

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is not fixed in place"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend faults "$name is oriented [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name leaves the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no $type net"
        }
    }
}
# Cells stand on the rails only after detailed placement.
set grid_options [expr {$stage eq "6_place" ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
        lappend faults "$net grid: $message"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

foreach fault [lrange $faults 0 49] { puts "FAULT $fault" }
if {[llength $faults]} {
    error "ci checks: [llength $faults] faults on $stage"
}
puts "ci checks: $stage passed"
