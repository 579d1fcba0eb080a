# ============================================================================
# connect.tcl  Spare cells of the base wired to the logic of a change
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {ECO_START ECO_MAP} {
    if {![info exists ::env($name)]} { error "connect: $name must be set" }
}

read_kit
read_db $::env(ECO_START)

set block [ord::get_db_block]
source [file join [file dirname [info script]] change_log.tcl]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "connect: no cell $name in the layout" }
    return $inst
}

proc find_iterm {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "connect: $name has no pin $pin" }
    return $iterm
}

# A net of the table is a new net (eco_ prefix) or one of the base.
proc table_net {name} {
    set net [$::block findNet $name]
    if {$net ne "NULL"} {
        return $net
    }
    if {![string match eco_* $name]} { error "connect: no net $name in the layout" }
    set net [odb::dbNet_create $::block $name]
    lappend ::added_nets $name
    return $net
}

set added_nets   {}
set pins_before  [net_pins]
set cells_before [cell_states]

# ----------------------------------------------------------------------------
# Spares and moved pins
# ----------------------------------------------------------------------------

# A used spare loses dont_touch, and so do the tie nets of its inputs, which
# keep their other loads. An output is joined to its new net, and each
# input is cut from its tie net before it takes its function net.
set used 0
set moved 0
set map [open $::env(ECO_MAP)]
while {[gets $map line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    set fields [regexp -all -inline {\S+} $line]
    if {[lindex $fields 0] eq "move"} {
        lassign $fields - - reference net old
        set pin  [string range $reference [expr {[string last / $reference] + 1}] end]
        set name [string range $reference 0 [expr {[string last / $reference] - 1}]]
        set iterm [find_iterm $name $pin]
        if {[[$iterm getNet] getName] ne $old} {
            error "connect: $reference is on [[$iterm getNet] getName], not $old"
        }
        $iterm disconnect
        $iterm connect [table_net $net]
        incr moved
        continue
    }
    lassign $fields function kind spare cluster
    set inst [find_inst $spare]
    $inst setDoNotTouch 0
    foreach item [lrange $fields 4 end] {
        lassign [split $item =] pin net
        set iterm [find_iterm $spare $pin]
        set tie [$iterm getNet]
        if {$tie ne "NULL"} {
            if {![string match spare_* [$tie getName]]} {
                error "connect: $spare/$pin is on [$tie getName], not on a tie net"
            }
            $tie setDoNotTouch 0
            $iterm disconnect
        }
        $iterm connect [table_net $net]
    }
    incr used
}
close $map

# A tie net that has lost all its loads keeps its tie cell as its driver
# and loses its wires with the other changed nets.
set emptied 0
foreach net [$block getNets] {
    if {![string match spare_* [$net getName]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0} {
        incr emptied
    }
}

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

set pins_after [net_pins]
set changed {}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        lappend changed $name
    }
}
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# No cell may change in a metal-only change.
lassign [changed_cells $cells_before [cell_states]] cells_added cells_resized cells_moved cells_removed
if {[llength [concat $cells_added $cells_resized $cells_moved $cells_removed]]} {
    error "connect: cells changed: [llength $cells_added] added, [llength $cells_resized] resized,\
        [llength $cells_moved] moved, [llength $cells_removed] removed"
}

set list [open $layout_dir/10_connect_nets.txt w]
foreach name [lsort $changed] {
    puts $list $name
}
close $list

# The pins in the order of the base database, which the splice gives the
# routed DEF, so that the abstract written from it lists them as the base
# abstract does
set list [open $layout_dir/10_connect_pins.txt w]
foreach bterm [$block getBTerms] {
    puts $list [$bterm getName]
}
close $list

write_db  $layout_dir/10_connect.odb
write_def $layout_dir/10_connect.def
puts [format "connect: %d spares wired, %d pins moved, %d nets added, %d tie nets emptied, %d nets to route" \
    $used $moved [llength $added_nets] $emptied [llength $changed]]
