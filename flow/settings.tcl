# ============================================================================
# settings.tcl  Layout settings of each level by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Level
# ----------------------------------------------------------------------------

# LEVEL names the top: the base matelasse, or the deep-history derivative
# matelasse_h512, which holds the base as u_core with four history macros.
set top [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "matelasse"}]
if {$top ni {matelasse matelasse_h512}} {
    error "settings: no level $top"
}
set core_prefix [dict get {matelasse "" matelasse_h512 u_core.} $top]

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

set project_dir [file normalize [file join [file dirname [info script]] ..]]
if {[info exists ::env(BUILD)]} {
    set build_dir [file normalize $::env(BUILD)]
} else {
    set build_dir $project_dir/build
}
set synth_netlist $build_dir/synth/$top.v
set layout_dir    $build_dir/layout
# The layout is closed at the 1.25 GHz grade. The base is signed off at both
# grades, the derivative at 1.25 GHz alone.
set func_sdc      $project_dir/constraints/matelasse_func_1g25.sdc
set grade_sdcs    [dict get [list \
    matelasse      [list $project_dir/constraints/matelasse_func.sdc $func_sdc] \
    matelasse_h512 [list $func_sdc]] $top]
set shift_sdc     $project_dir/constraints/matelasse_shift.sdc
file mkdir $layout_dir

set_thread_count 4

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir      $platform_dir/lef
set lib_dir      $platform_dir/lib/NLDM

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_masters {fakeram7_256x32 fakeram7_128x64 fakeregfile_32x46}
set macro_lefs [lmap master $macro_masters { string cat $lef_dir/$master.lef }]

set slow_libs {}
set fast_libs {}
foreach vt {LVT RVT SLVT} {
    lappend slow_libs \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    lappend fast_libs \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
}
set macro_libs [lmap master $macro_masters { string cat $lib_dir/$master.lib }]

set extraction_rules $platform_dir/rcx_patterns.rules

set site       asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L

# Cells that layout may not add: tiny drives, the flops without a scan twin,
# flops and clock gates of other Vts than LVT, and every clock gate but
# ICGx5. The DC gates' clock pin loads 6.2 fF against 2.3 fF and toggles in
# every cycle that the branch above runs (run R19), and a weaker gate gets a
# buffer behind it (run R20). The detailed placement report gives the SLVT
# share against its 25% cap.
set layout_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*
    DFF*_R SDF*_R ICG*_R DFF*_SL SDF*_SL ICG*_SL
    ICG*DC_* ICGx1_* ICGx2_* ICGx3_* ICGx4_*
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The core is sized from the synthesized area at 52% starting utilization,
# 3:2 east to west, and the die adds a margin for the pins on every side.
set start_utilization 0.52
set aspect_ratio      1.5
set core_margin       2.16

# Macros abut or keep 14 um from each other and from the core edges. The
# channel in front of a pin edge is wider, since it also holds about five
# hold buffers for each pin.
set macro_gap         14.0
set macro_channel     15.6
set macro_halo        1.0

# The base's three tall macros need a column each, and the path table shares
# one of them. Its release plan puts the path table flush north in the
# column of history copy 1 and the hop schedule flush south at the east edge;
# the other three plans were judged at global route and sign-off slack (run
# R23, specification section 13.2). The derivative has five tall macros in
# five columns: copy 1 back to back in the south, between the two macros of
# copy 0 in the north, which face each other across the north band.
if {[info exists ::env(MACRO_PLAN)]} {
    set macro_plan $::env(MACRO_PLAN)
} else {
    set macro_plan [dict get {matelasse schedule_east matelasse_h512 history_columns} $top]
}
set table_orientation    [expr {$macro_plan in {schedule_south history_columns} ? "R0" : "MY"}]
set schedule_orientation [expr {$macro_plan eq "tables_west" ? "MY" : "R0"}]

# History macros of the level, and their orientations in the order of their
# names: copy 0 lower and upper, then copy 1 lower and upper.
set history_count       [dict get {matelasse 2 matelasse_h512 4} $top]
set history_orientation [expr {$macro_plan eq "history_columns" ? {MY R0 R0 MY} : "MY"}]

# Macros by role: master, instance pattern, count and orientation, one for
# the role or one for each instance in name order. The kit puts every macro
# pin on the west edge, so MY turns the pins east.
set macro_roles [list \
    history   fakeram7_256x32   *u_history*       $history_count  $history_orientation \
    schedule  fakeram7_256x32   *u_hop_sequencer* 1               $schedule_orientation \
    table     fakeram7_128x64   *u_path_table*    1               $table_orientation \
    store     fakeregfile_32x46 *u_lane*          4               MY]

# Signal pins of the level's release, from the pin plan by flow/pin_table.py
set pin_table         $project_dir/flow/[dict get {matelasse pins_1.7.txt matelasse_h512 pins_h512.txt} $top]
if {[info exists ::env(PIN_TABLE)]} { set pin_table $::env(PIN_TABLE) }
set pin_plan          $project_dir/flow/abstract_1.0.txt

set pin_hor_layer     M4
set pin_ver_layer     M5
set signal_layers     M2-M7
set clock_layers      M4-M7

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# VDD and VSS straps alternate on M8 and M9 at a half pitch of at most
# 5.4 um, spread evenly over the core from these end margins. At a half
# pitch of 10.8 um the rows between history copy 0 and the stores, fed from
# one side only, dropped 2.07% on VDD (run R03a).
set rail_width        0.018
set mesh_width        1.600
set mesh_half_pitch   5.400
set mesh_offset_m8    2.000
set mesh_offset_m9    4.000
set grid_pin_layer    M9

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chain_count  8
set scan_reg_chain    7
set scan_strips       8
set async_inputs      {rst_core_n rst_reg_n}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density     0.60
set port_buffer       BUFx3_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One cluster at the centre of each tile of the core, 8 columns by 5 rows,
# so the pitch follows the outline. The clusters that fall on a macro or its
# halo move to its edge.
set spare_prefix      spare_
set spare_grid        {8 5}

# The scan flop in LVT, and gates by master and count with the inputs of
# their AND terms, which are tied high; every other input is tied low.
set spare_flop        SDFHx1_ASAP7_75t_L
set spare_flop_count  2
set spare_gates {
    INVx1_ASAP7_75t_R     2  {}
    NAND2x1_ASAP7_75t_R   1  {A B}
    NOR2x1_ASAP7_75t_R    1  {}
    AND2x2_ASAP7_75t_R    1  {A B}
    OR2x2_ASAP7_75t_R     1  {}
    OR3x1_ASAP7_75t_R     1  {}
    OR4x1_ASAP7_75t_R     1  {}
    AO21x1_ASAP7_75t_R    1  {A1 A2}
    OA21x2_ASAP7_75t_R    1  {B}
    AO22x1_ASAP7_75t_R    1  {A1 A2 B1 B2}
    XNOR2x1_ASAP7_75t_R   1  {}
}

# Extra flops by column. The combiner column (7) takes one more in each
# cluster for the flags of the combiner.
set spare_extra_flops {7 1}

# A cluster whose plain mix lies within reach of a control-register flop,
# centre to centre, also takes the flops up to four and a second copy of
# each gate below. The reach is 1 um beyond the spare check's 20 um, since
# the legalizer moves the registers after the tree. The plain mix lost an
# inverter and an OR2 when the power recovery of release 1.4 took the share
# with the tie cells over 3% (run R21a), and these clusters keep them.
set spare_control_cells  ${core_prefix}u_control_registers.*
set spare_control_reach  21.0
set spare_control_flops  4
set spare_control_gates {
    INVx1_ASAP7_75t_R     1  {}
    OR2x2_ASAP7_75t_R     1  {}
    NAND2x1_ASAP7_75t_R   1  {A B}
    NOR2x1_ASAP7_75t_R    1  {}
    AO21x1_ASAP7_75t_R    1  {A1 A2}
    OA21x2_ASAP7_75t_R    1  {B}
    AO22x1_ASAP7_75t_R    1  {A1 A2 B1 B2}
}

# At 16 inputs a tie cell, a cluster of the plain mix takes one tie-high
# and two tie-low cells, with room on each for the inputs that a partly
# used AND-OR or OR-AND spare moves across. At 12 the larger clusters took
# the share with the tie cells over 3%.
set spare_tie_high    TIEHIx1_ASAP7_75t_R
set spare_tie_low     TIELOx1_ASAP7_75t_R
set spare_tie_fanout  16

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Clock wires are estimated on M5, whose resistance is far below the
# platform's default clock wire. The tree is built of strong LVT buffers.
# The leaves aim at a slew of 70 ps at the registers, which an ICGx5 meets
# at 32 flops (60 ps at 23 fF and SS); at the default aim of 37.5 ps every
# gate took a buffer behind it (run R20).
set clock_wire_layer  M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers     {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_gate_master ICGx5_ASAP7_75t_L
set clock_leaf_slew   70.0
# At a bound of 40 ps the derivative's first routed tree spread 48.4 ps,
# 83.5 ps with the derates, so its bound is tighter.
set clock_skew_bound  [dict get {matelasse 40.0 matelasse_h512 30.0} $top]
set insertion_limit   350.0
set skew_limit        80.0
source $project_dir/tools/layout_options.tcl

# Each control-register cluster gets a cell of a free-running leaf of
# clk_core within this distance, 2 um inside the spare check's bar of 10 um
# for the moves of the legalizer.
set spare_leaf_reach  8.0

# Hold is repaired at SS and FF with a margin, and setup with a small
# reserve for the routed wires.
set hold_margin       10.0
set setup_margin      5.0

# The repair on extracted wires also runs where hold at FF is under +7 ps:
# the target margin of release 1.4 is +5 ps, and the flow's timer has read
# up to 0.4 ps more than sign-off's (runs R20d, R21a).
set eco_hold_floor    7.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_adjustment  0.25
set route_threads     8

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------

# Fillers of every Vt, since a gap takes the implant of the cells beside it.
set filler_masters {}
foreach vt {L R SL} {
    foreach filler {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend filler_masters ${filler}_ASAP7_75t_$vt
    }
}

# ----------------------------------------------------------------------------
# Common steps
# ----------------------------------------------------------------------------

proc read_kit {} {
    foreach lib [concat $::slow_libs $::macro_libs] {
        read_liberty $lib
    }
}

# Both corners, for the stages behind the clock tree that repair hold.
proc read_kit_corners {} {
    define_corners ss ff
    foreach lib [concat $::slow_libs $::macro_libs] {
        read_liberty -corner ss $lib
    }
    foreach lib [concat $::fast_libs $::macro_libs] {
        read_liberty -corner ff $lib
    }
}

proc load_stage {name {corners slow}} {
    if {$corners eq "both"} { read_kit_corners } else { read_kit }
    read_db $::layout_dir/$name.odb
    read_sdc $::func_sdc
    source $::platform_dir/setRC.tcl
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_dont_use $::layout_dont_use
}

# Instances of one macro role in the order of their names, so that copy 0
# and lane 0 come first.
proc macros_of {role} {
    foreach {name master pattern count orientation} $::macro_roles {
        if {$name ne $role} continue
        set found [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
                dict set found [$inst getName] $inst
            }
        }
        return [lmap key [lsort -dictionary [dict keys $found]] { dict get $found $key }]
    }
    error "no macro role $role"
}

# Planned orientation of a macro instance
proc orientation_of {inst} {
    foreach {name master pattern count orientation} $::macro_roles {
        set index [lsearch -exact [macros_of $name] $inst]
        if {$index < 0} continue
        if {[llength $orientation] == 1} { return $orientation }
        return [lindex $orientation $index]
    }
    error "[$inst getName] has no macro role"
}
