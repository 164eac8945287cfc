source flow/setup.tcl
source flow/summary.tcl
set mode $::env(MODE)
set stage $::env(STAGE)
read_db $::env(DATABASE)

# the sign-off constraints of one mode, with the tree built
set ::clock_tree_built 1
tee -file $out/eco_${stage}_${mode}_sdc.log [list read_sdc constraints/$design.$mode.sdc]
stop_on_missing $out/eco_${stage}_${mode}_sdc.log
read_spef -corner ss $::env(PARASITICS)
read_spef -corner ff $::env(PARASITICS)

write_summary $out/eco_${stage}_$mode.rpt
report_checks -corner ss -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $out/eco_${stage}_${mode}_setup.rpt
report_checks -corner ff -path_delay min -group_path_count 10 -format full_clock_expanded > $out/eco_${stage}_${mode}_hold.rpt

# data pins of the changed registers, as the stage found them in the cones
set pins {}
set file [open $out/eco_cone.txt]
foreach line [split [read $file] "\n"] {
    if {[lindex $line 0] eq "register"} {
        lappend pins [get_pins [lindex $line 1]/[lindex $line 2]]
    }
}
close $file
if {![llength $pins]} {
    error "no register in $out/eco_cone.txt"
}
set report [open $out/eco_${stage}_$mode.rpt a]
foreach pin $pins {
    puts $report [format "%s setup %.1f ps, hold %.1f ps (worst of both corners)" [get_full_name $pin] \
        [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $report
foreach pin $pins {
    report_checks -corner ss -path_delay max -to $pin -format full_clock_expanded -fields {slew cap fanout} >> $out/eco_${stage}_${mode}_setup.rpt
    report_checks -corner ff -path_delay min -to $pin -format full_clock_expanded >> $out/eco_${stage}_${mode}_hold.rpt
}
puts [exec cat $out/eco_${stage}_$mode.rpt]
