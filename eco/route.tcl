source flow/setup.tcl
read_def $out/eco_route_held.def
read_guides $out/eco_route_held.guide
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)

set start [clock seconds]
set arguments {}
if {$::env(ROUTE_ITERATIONS) ne ""} {
    set arguments [list -droute_end_iter $::env(ROUTE_ITERATIONS)]
}
detailed_route -output_drc $out/eco_drc.rpt {*}$arguments -verbose 1
puts "detailed route seconds [expr {[clock seconds] - $start}]"
write_def $out/eco_route_routed.def
