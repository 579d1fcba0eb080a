# ============================================================================
# route.tcl  Changed nets routed below M6 around held wiring
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

# The router moves wires of nets that it was not asked to route, even where
# they are fixed, so every other net is held as special wiring in this
# scratch session, which reads the DEF because the database does not load
# without the netlist's timing. Only the changed nets are routed, on the
# layers below the held masks. The splice step then puts their wiring into
# the connected DEF, whose other wires are untouched.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $layout_dir/10_connect.def

set block [ord::get_db_block]
set changed [dict create]
set list [open $layout_dir/10_connect_nets.txt]
while {[gets $list name] >= 0} {
    dict set changed $name 1
}
close $list

# ----------------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------------

set held   0
set shapes 0
set itr    [odb::dbWireShapeItr]
set shape  [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
        set box [$shape getBox]
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set extent [$via getBBox]
            set x [expr {[$box xMin] - [$extent xMin]}]
            set y [expr {[$box yMin] - [$extent yMin]}]
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "route: $held nets held as special wiring, $shapes shapes"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set eco_signal_layers M2-M5
set_routing_layers -signal $eco_signal_layers -clock $eco_signal_layers
global_route -congestion_report_file $layout_dir/11_route_congestion.rpt -verbose

detailed_route -output_drc $layout_dir/11_route_drc.rpt -verbose 1

write_def $layout_dir/11_route_scratch.def
