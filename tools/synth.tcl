# ============================================================================
# synth.tcl  Synthesis of a level at the slow corner
# ============================================================================
# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..   (SYNTH_TOP names the level)

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set top [expr {[info exists ::env(SYNTH_TOP)] ? $::env(SYNTH_TOP) : "matelasse"}]
file mkdir $out_dir

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LVT comes first: it sets the units and gives the flops and clock gates,
# which the clock tree and the insertion delay target want fast.
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir   $::env(FLOW_HOME)/platforms/asap7/lef
foreach vt {LVT RVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
read_liberty [list \
    $lib_dir/fakeram7_256x32.lib \
    $lib_dir/fakeram7_128x64.lib \
    $lib_dir/fakeregfile_32x46.lib]

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef -library $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -library [list \
    $lef_dir/fakeram7_256x32.lef \
    $lef_dir/fakeram7_128x64.lef \
    $lef_dir/fakeregfile_32x46.lef]

# ----------------------------------------------------------------------------
# Cells barred
# ----------------------------------------------------------------------------

# DFFHQx4 and DFFLQx4 have no scan twin, scan flops are swapped in by the
# layout, and flops and gates of the slower and leakier Vts are left out.
set_dont_use [list \
    *x1p*_ASAP7* *xp*_ASAP7* \
    DFFHQx4_* DFFLQx4_* SDF* DFFASR* DHL* DLL* \
    DFF*_R DFF*_SL ICG*_SL]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top $rtl_files
link_design $top
read_sdc -read_dir /opt/signoff $sdc_file

# Up to 32 bits share a fine gate. Left to itself, synthesis split the
# enables into gates of about seven bits, whose clock pins and the trees
# feeding them toggled in every cycle of a step (run R04).
set_clock_gating -cells ICGx1_ASAP7_75t_L -max_bits 32

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages
write_hints $out_dir/hints
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv

report_cell_usage
report_design_area
report_worst_slack -max
report_tns -max
report_checks -path_count 5 -format end
