source flow/setup.tcl
source flow/scan_cells.tcl
source flow/density.tcl
read_db $out/scan.odb
set block [ord::get_db_block]

# wires: the platform's layer figures, clock nets estimated on M5
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

tee -file $out/place_sdc.log [list read_sdc $::env(FLOW_SDC)]
stop_on_missing $out/place_sdc.log

# the platform's exclusions, and DFFHQx4, which has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASR*}

# first placement without pins, then chains and pins by location
set density $::env(PLACE_DENSITY)
global_placement -skip_io -density $density
source flow/stitch.tcl
source flow/pins.tcl
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 0.4 -corner_avoidance 3

global_placement {*}$::env(GLOBAL_PLACEMENT_ARGS) -density $density
write_db $out/global_place.odb

set report [open $out/density.rpt w]
set highest 0.0
foreach entry [lsort -real -decreasing -index 2 [cell_density 20.0]] {
    lassign $entry x y value
    puts $report [format "bin at %6.1f %6.1f um: %5.1f%%" $x $y [expr {100 * $value}]]
    set highest [expr {max($highest, $value)}]
}
close $report
puts [format "highest cell density after global placement %.1f%%" [expr {100 * $highest}]]

# electrical repair, ports buffered
estimate_parasitics -placement
buffer_ports
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
repair_design -slew_margin 20 -cap_margin 20
detailed_placement

# timing repair at SS and FF together
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 10
# optimize_mirroring follows in a session of its own (flow/mirror.tcl)
detailed_placement
check_placement -verbose

# nothing unclocked or unconstrained
estimate_parasitics -placement
tee -file $out/check_setup.rpt {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
set file [open $out/check_setup.rpt]
set text [read $file]
close $file
if {[regexp -line {^Warning: There (is|are) \d+} $text]} {
    error "check_setup is not clean (see $out/check_setup.rpt)"
}

# timing reports
set report [open $out/place_timing.rpt w]
puts $report [format "setup WNS at SS %.1f ps" [sta::worst_slack -max -corner ss]]
puts $report [format "setup TNS at SS %.1f ps" [sta::total_negative_slack -max -corner ss]]
puts $report [format "hold worst at FF %.1f ps" [sta::worst_slack -min -corner ff]]
close $report
report_checks -corner ss -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $out/place_setup.rpt
report_checks -corner ff -path_delay min -group_path_count 10 -format full_clock_expanded > $out/place_hold.rpt

# GHASH accumulate loop, from its accumulator back to it
set accumulator [get_cells $::env(GHASH_ACCUMULATOR)]
if {![llength $accumulator]} {
    error "no cells match $::env(GHASH_ACCUMULATOR)"
}
report_checks -corner ss -path_delay max -from $accumulator -to $accumulator -format full_clock_expanded -fields {slew cap fanout} > $out/ghash_loop.rpt

global_connect
check_supplies
check_power_grid -net VDD -error_file $out/place_vdd.rpt
check_power_grid -net VSS -error_file $out/place_vss.rpt

write_db $out/place_legal.odb
write_verilog $out/place.v

# layout picture, supply nets hidden
save_image -resolution 0.2 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $out/place.png
