source flow/setup.tcl
source flow/summary.tcl
read_db $out/cts_tree.odb
set block [ord::get_db_block]

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)

# propagated clocks, ports timed from the mean clock arrival; read in a
# session of its own, since a second read_sdc in the tree's session keeps
# the ideal-clock port delays beside the new ones
set ::clock_tree_built 1
tee -file $out/cts_sdc.log [list read_sdc $::env(FLOW_SDC)]
stop_on_missing $out/cts_sdc.log
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASR*}

estimate_parasitics -placement
write_summary $out/cts_before_repair.rpt
report_clock_skew -setup > $out/cts_skew.rpt
report_clock_skew -hold >> $out/cts_skew.rpt
report_clock_latency >> $out/cts_skew.rpt

# timing repair at SS and FF together
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
# a second pass takes the endpoints that the first leaves when it stops
# early (RSZ-0064) on paths shared with the SRAM inputs
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set repair_cells [expr {[llength [$block getInsts]] - $cells_before}]
# optimize_mirroring follows in a session of its own (flow/mirror.tcl)
detailed_placement
check_placement -verbose

# nothing unclocked or unconstrained
estimate_parasitics -placement
tee -file $out/cts_check_setup.rpt {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
set file [open $out/cts_check_setup.rpt]
set text [read $file]
close $file
if {[regexp -line {^Warning: There (is|are) \d+} $text]} {
    error "check_setup is not clean (see $out/cts_check_setup.rpt)"
}

write_summary $out/cts_timing.rpt
set file [open $out/cts_timing.rpt a]
puts $file "repair cells added $repair_cells"
close $file
write_clock_summary $out/cts_clock.rpt
report_checks -corner ss -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $out/cts_setup.rpt
report_checks -corner ff -path_delay min -group_path_count 10 -format full_clock_expanded > $out/cts_hold.rpt

global_connect
check_supplies
write_db $out/cts_legal.odb
