# ============================================================================
# layout_picture.tcl  Small PNG of a layout for the README
# ============================================================================
# openroad -exit -no_splash scripts/layout_picture.tcl, with DEF and PNG set

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram7_256x32 fakeram7_128x64 fakeregfile_32x46} {
    read_lef $lef_dir/$master.lef
}
read_def $::env(DEF)

# The supply mesh covers the whole core, so it is left out of the picture
# to show the macro plan and the cells below it.
save_image -width 720 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PNG)
