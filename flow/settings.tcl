# ============================================================================
# settings.tcl  Layout settings of matelasse by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

set project_dir [file normalize [file join [file dirname [info script]] ..]]
if {[info exists ::env(BUILD)]} {
    set build_dir [file normalize $::env(BUILD)]
} else {
    set build_dir $project_dir/build
}
set synth_netlist $build_dir/synth/matelasse.v
set layout_dir    $build_dir/layout
set func_sdc      $project_dir/constraints/matelasse_func.sdc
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
foreach vt {LVT RVT SLVT} {
    lappend slow_libs \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
set macro_libs [lmap master $macro_masters { string cat $lib_dir/$master.lib }]

set site       asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L

# Cells that layout may not add: tiny drives, the flops without a scan twin,
# and flops and clock gates of other Vts than LVT. The detailed placement
# report gives the SLVT share against its 25% cap.
set layout_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*
    DFF*_R SDF*_R ICG*_R DFF*_SL SDF*_SL ICG*_SL
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set start_utilization 0.52
set aspect_ratio      1.5
set core_margin       2.16

# Macros that do not abut keep 14 um apart. The channel in front of a pin
# edge is wider, since it also holds about five hold buffers for each pin.
set macro_channel     15.6
set macro_halo        1.0
set history_pattern   *u_history*
set schedule_pattern  *u_hop_sequencer*
set path_table_share  0.49

set pin_hor_layer     M4
set pin_ver_layer     M5
set signal_layers     M2-M7
set clock_layers      M4-M7

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width        0.018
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
# Common steps
# ----------------------------------------------------------------------------

proc read_kit {} {
    foreach lib [concat $::slow_libs $::macro_libs] {
        read_liberty $lib
    }
}

proc load_stage {name} {
    read_kit
    read_db $::layout_dir/$name.odb
    read_sdc $::func_sdc
    source $::platform_dir/setRC.tcl
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_dont_use $::layout_dont_use
}
