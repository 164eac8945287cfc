source flow/setup.tcl
read_def $out/eco_route_held.def
read_guides $out/eco_route_held.guide
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)

set start [clock seconds]
detailed_route -output_drc $out/eco_drc.rpt -droute_end_iter 5 -verbose 1
puts "detailed route seconds [expr {[clock seconds] - $start}]"
write_def $out/eco_route_routed.def
