# ============================================================================
# change_log.tcl  Cells and nets that an ECO changes
# ============================================================================

# Sourced by the repair stage after routing, and kept for later ECOs on a
# routed database: take the states before the edit, compare them after it,
# route the nets that touched_nets returns and write the log.

# Master, origin and orientation of every cell but fillers and taps.
proc cell_states {} {
    set states [dict create]
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# Pins of every signal net, by instance and terminal.
proc net_pins {} {
    set pins [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set names [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        lappend names {*}[lmap bterm [$net getBTerms] { $bterm getName }]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Added, resized, moved and removed cells between two states.
proc changed_cells {before after} {
    set added   {}
    set resized {}
    set moved   {}
    dict for {name state} $after {
        if {![dict exists $before $name]} {
            lappend added $name
        } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
            lappend resized $name
        } elseif {[dict get $before $name] ne $state} {
            lappend moved $name
        }
    }
    set removed [lmap name [dict keys $before] { if {[dict exists $after $name]} continue; set name }]
    list $added $resized $moved $removed
}

# Nets whose pins changed, and every signal net on a changed cell
proc touched_nets {pins_before changed_cells} {
    set touched [dict create]
    dict for {name pins} [net_pins] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            dict set touched $name 1
        }
    }
    foreach name $changed_cells {
        foreach iterm [[$::block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set touched [$net getName] 1
            }
        }
    }
    lsort [dict keys $touched]
}

# Counts, then one line for each changed cell and rerouted net
proc write_change_log {path before after rerouted {header {}}} {
    lassign [changed_cells $before $after] added resized moved removed
    set log [open $path w]
    foreach line $header {
        puts $log $line
    }
    foreach {kind names} [list "cells added" $added "cells resized" $resized "cells moved" $moved \
            "cells removed" $removed "nets rerouted" $rerouted] {
        puts $log [format "%-14s %d" $kind [llength $names]]
    }
    puts $log ""
    foreach name [lsort $added] {
        puts $log "added     $name [lindex [dict get $after $name] 0]"
    }
    foreach name [lsort $resized] {
        puts $log "resized   $name [lindex [dict get $before $name] 0] -> [lindex [dict get $after $name] 0]"
    }
    foreach name [lsort $moved] {
        puts $log "moved     $name"
    }
    foreach name [lsort $removed] {
        puts $log "removed   $name [lindex [dict get $before $name] 0]"
    }
    foreach name $rerouted {
        puts $log "rerouted  $name"
    }
    close $log
}
