source [file join [file dirname [info script]] common.tcl]

# The router, left to itself, also rips up and reroutes wires next to the
# nets that it routes. In this session every routed net that is not listed
# becomes a special net with its shapes as special wires, which the router
# must route round, and the listed nets are routed alone. Only their wiring
# is taken from the DEF written here.
read_def [flow_env ROUTE_DEF]
set block [ord::get_db_block]

set handle [open [flow_env ROUTE_NETS]]
set listed [dict create]
foreach name [split [string trim [read $handle]] "\n"] {
    if {$name eq ""} continue
    if {[$block findNet $name] eq "NULL"} { error "flow: listed net $name is not in the design" }
    dict set listed $name 1
}
close $handle
if {[dict size $listed] == 0} { error "flow: no net to route" }

set held 0
set held_nets {}
set boxes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $listed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held_nets $net
    incr held
}
puts "flow: $held nets held as $boxes special shapes, [dict size $listed] nets to route"

set_global_routing_layer_adjustment met1 $route_adjust_met1
set_global_routing_layer_adjustment met2 $route_adjust_met2
set_global_routing_layer_adjustment met3 $route_adjust_met3
set_global_routing_layer_adjustment met4 $route_adjust_met4
set_routing_layers -signal $signal_layers
global_route -congestion_report_file $flow_build/route_nets_congestion.rpt
# A metal-only change cures antennas with metal alone, since it may add no
# diode.
set antenna_options {}
if {[info exists ::env(ROUTE_METAL_ONLY)] && $::env(ROUTE_METAL_ONLY) eq "1"} {
    set antenna_options -bridge_antennas
}
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $flow_build/route_nets_drc.rpt \
    -droute_end_iter 64 -verbose 1 {*}$antenna_options

# the router writes its report only where violations remain
if {[file size $flow_build/route_nets_drc.rpt] > 0} {
    error "flow: routing violations remain, see $flow_build/route_nets_drc.rpt"
}

set open {}
dict for {name value} $listed {
    if {[[$block findNet $name] getWire] eq "NULL"} { lappend open $name }
}
if {[llength $open]} { error "flow: [llength $open] listed nets have no wire after routing: [lrange $open 0 9]" }
# The held shapes are dropped again before the DEF is written, since a
# router's patch can't stand as a special wire there.
foreach net $held_nets {
    foreach special [$net getSWires] { odb::dbSWire_destroy $special }
    $net clearSpecial
}
write_def [flow_env ROUTE_OUT]
puts "flow: [dict size $listed] nets routed, written to [flow_env ROUTE_OUT]"
