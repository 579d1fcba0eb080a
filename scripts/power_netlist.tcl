# ============================================================================
# power_netlist.tcl  Pin connections of the final layout for the power trace
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach name {CHECK_LAYOUT CHECK_REPORT} {
    if {![info exists ::env($name)]} { error "$name must be set" }
}
set layout $::env(CHECK_LAYOUT)
if {![file isfile $layout]} { error "no file $layout" }
if {[string match *.def $layout]} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_def $layout
} else {
    read_db $layout
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Instance pins
# ----------------------------------------------------------------------------

# One line a signal pin: instance, master, pin, direction, net. Ports are
# written as instance PORT with the port's name as the pin.
set report [open $::env(CHECK_REPORT) w]
set pins 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        puts $report [join [list [$inst getName] [$master getName] [[$iterm getMTerm] getName] \
            [$iterm getIoType] [$net getName]] \t]
        incr pins
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    puts $report [join [list PORT PORT [$bterm getName] [$bterm getIoType] [$net getName]] \t]
    incr pins
}
close $report
puts "power_netlist: $pins pins written"
