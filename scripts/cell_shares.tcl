# ============================================================================
# cell_shares.tcl  SLVT share of cells and share of gated flops
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

set slvt_limit_pct  25.0
set gated_floor_pct 85.0

if {![info exists ::env(CHECK_LAYOUT)]} {
    error "CHECK_LAYOUT must name the layout (.odb or .def)"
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
# Spare cells
# ----------------------------------------------------------------------------

# A cell of the spare stage counts apart while every input hangs on a tie
# cell; one that a change has wired up counts with the function.
proc tie_cell {inst} { string match TIE* [[$inst getMaster] getName] }

proc tied {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { return 0 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![tie_cell [$driver getInst]]} { return 0 }
    }
    return 1
}

proc spare_kind {inst} {
    if {![string match ${::spare_prefix}* [$inst getName]]} { return "" }
    if {[tie_cell $inst]} { return tie }
    expr {[tied $inst] ? "spare" : ""}
}

# ----------------------------------------------------------------------------
# Threshold voltage of placed cells
# ----------------------------------------------------------------------------

# Taps, fill, decaps and macros are left out; every other placed cell counts,
# the spares and their tie cells apart.
foreach group {function spare tie} {
    set by_vt($group) [dict create LVT 0 RVT 0 SLVT 0 other 0]
}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set group [spare_kind $inst]
    if {$group eq ""} { set group function }
    switch -regexp -- $name {
        {_ASAP7_75t_SL$} { dict incr by_vt($group) SLVT }
        {_ASAP7_75t_L$}  { dict incr by_vt($group) LVT }
        {_ASAP7_75t_R$}  { dict incr by_vt($group) RVT }
        default          { dict incr by_vt($group) other }
    }
}
foreach group {function spare tie} {
    set total($group) [tcl::mathop::+ {*}[dict values $by_vt($group)]]
}
set count_all [dict create]
foreach vt {LVT RVT SLVT other} {
    dict set count_all $vt [expr {[dict get $by_vt(function) $vt] + [dict get $by_vt(spare) $vt] + [dict get $by_vt(tie) $vt]}]
}
set count $by_vt(function)
set cells $total(function)
set cells_all [expr {$cells + $total(spare) + $total(tie)}]

# ----------------------------------------------------------------------------
# Flops behind clock gates
# ----------------------------------------------------------------------------

# A cell with one signal input and one signal output is a buffer or an
# inverter, which the clock passes on the way up to a gate or a port.
proc single_input {inst} {
    set inputs {}
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
        if {[$iterm isOutputSignal]} { incr outputs }
    }
    expr {[llength $inputs] == 1 && $outputs == 1 ? [lindex $inputs 0] : ""}
}

proc gated {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return 0 }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
        set iterm [single_input $inst]
        if {$iterm eq ""} { return 0 }
    }
    return 0
}

set flops 0
set gated_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    if {[spare_kind $inst] eq "spare"} {
        incr spare_flops
        continue
    }
    incr flops
    incr gated_flops [gated [$inst findITerm CLK]]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set faults {}
if {$cells == 0} { lappend faults "no placed cells to count" }
if {$flops == 0} { lappend faults "no flip-flops to count" }
if {$unplaced} { lappend faults "$unplaced cells are not placed" }
if {[dict get $count_all other]} { lappend faults "[dict get $count_all other] cells have no known threshold voltage" }

# The bars hold the function's cells and flops. The shares with the spares
# counted, their flops as ungated, are reported beside them.
puts "cell shares: [file tail $layout]"
dict for {vt number} $count { puts [format "FIGURE cells_%s %d" [string tolower $vt] $number] }
puts "FIGURE cells $cells"
puts "FIGURE spare_cells $total(spare)"
puts "FIGURE spare_tie_cells $total(tie)"
puts "FIGURE flops $flops"
puts "FIGURE flops_gated $gated_flops"
puts "FIGURE spare_flops $spare_flops"
if {$cells && $flops} {
    set slvt_pct  [expr {100.0 * [dict get $count SLVT] / $cells}]
    set gated_pct [expr {100.0 * $gated_flops / $flops}]
    puts [format "FIGURE slvt_share_pct %.2f" $slvt_pct]
    puts [format "FIGURE gated_flop_share_pct %.2f" $gated_pct]
    puts [format "FIGURE slvt_share_with_spares_pct %.2f" [expr {100.0 * [dict get $count_all SLVT] / $cells_all}]]
    puts [format "FIGURE gated_flop_share_with_spares_pct %.2f" [expr {100.0 * $gated_flops / ($flops + $spare_flops)}]]
    if {$slvt_pct > $slvt_limit_pct} {
        lappend faults [format "SLVT share %.2f %% is over %.0f %%" $slvt_pct $slvt_limit_pct]
    }
    if {$gated_pct < $gated_floor_pct} {
        lappend faults [format "gated flop share %.2f %% is under %.0f %%" $gated_pct $gated_floor_pct]
    }
}

foreach text $faults { puts "FAULT: $text" }
if {[llength $faults]} {
    puts "FAIL: cell shares, [llength $faults] faults"
    exit 1
}
puts "PASS: cell shares"
