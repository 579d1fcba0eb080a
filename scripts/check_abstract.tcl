# ============================================================================
# check_abstract.tcl  Outline, pins and blockages of the LEF abstract
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set blocked_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layer   M9

set lef [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "$build_dir/views/$top.lef"}]
if {![file isfile $lef]} { error "no file $lef" }

read_db $layout_dir/9_finish.odb
read_lef -library $lef
set block [ord::get_db_block]

set faults {}
proc fault {text} { lappend ::faults $text; puts "FAULT: $text" }

proc box_text {box} {
    format "(%.3f %.3f) (%.3f %.3f)" {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        expr {$value / 1000.0}
    }]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set master ""
foreach library [[ord::get_db] getLibs] {
    if {[file rootname [file tail $lef]] ne [$library getName]} continue
    set master [$library findMaster $top]
}
if {$master eq "" || $master eq "NULL"} {
    error "[file tail $lef] has no macro $top"
}
set die [$block getDieArea]
set width  [$die dx]
set height [$die dy]
if {[$master getWidth] != $width || [$master getHeight] != $height} {
    fault "outline is [$master getWidth] x [$master getHeight], the die is $width x $height (nm)"
}
if {[$master getType] ne "BLOCK"} {
    fault "class is [$master getType], not BLOCK"
}

# ----------------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------------

# Every routing layer of the signals must be blocked over the whole outline.
set covered {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        lappend covered [$layer getName]
    }
}
foreach layer $blocked_layers {
    if {$layer ni $covered} { fault "$layer is not blocked over the whole outline" }
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

foreach {name type} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} { fault "no supply pin $name"; continue }
    if {[$mterm getSigType] ne $type} { fault "$name is [$mterm getSigType], not $type" }
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            incr shapes
            set layer [[$box getTechLayer] getName]
            if {$layer ne $supply_layer} { fault "$name has a shape on $layer at [box_text $box]" }
        }
    }
    if {!$shapes} { fault "$name has no shape" }
}

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------

# Each signal pin has exactly the layer and shape of its port in the layout,
# and touches the outline.
set signal_pins 0
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} continue
    set name [$port getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} { fault "no pin $name"; continue }
    incr signal_pins
    set expected {}
    foreach bpin [$port getBPins] {
        foreach box [$bpin getBoxes] {
            lappend expected [list [[$box getTechLayer] getName] [box_text $box]]
        }
    }
    set found {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend found [list [[$box getTechLayer] getName] [box_text $box]]
            if {[$box xMin] > 0 && [$box yMin] > 0 && [$box xMax] < $width && [$box yMax] < $height} {
                fault "$name at [box_text $box] does not touch the outline"
            }
        }
    }
    if {[lsort $found] ne [lsort $expected]} {
        fault "$name is [join [lsort $found] {, }] in the abstract and [join [lsort $expected] {, }] in the layout"
    }
}
set extra [expr {[llength [$master getMTerms]] - $signal_pins - 2}]
if {$extra > 0} { fault "the abstract has $extra pins that the layout lacks" }

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

puts "abstract check: [file tail $lef], $signal_pins signal pins, blocked [lsort -unique $covered]"
if {[llength $faults]} {
    puts "FAIL: [llength $faults] faults in the abstract"
    exit 1
}
puts "PASS: abstract"
