source flow/setup.tcl
source flow/summary.tcl
read_db $out/eco.odb
set block [ord::get_db_block]

source $platform/setRC.tcl
# the platform gives M8 and M9 no resistance; these are the extraction rules' figures
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

set ::clock_tree_built 1
tee -file $out/finish_sdc.log [list read_sdc constraints/$design.func.sdc]
stop_on_missing $out/finish_sdc.log

global_connect
check_supplies
write_db $out/final.odb
write_def $out/final.def

# netlists without the cells that have no function, with and without supplies
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/final.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/final_pg.v

# extraction after the database and DEF are written, since it drops the
# router's patches; the kit has one rule set, so every corner shares it
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/final_ss.spef
file copy -force $out/final_ss.spef $out/final_ff.spef
file copy -force $out/final_ss.spef $out/final_tt.spef
read_spef -corner ss $out/final_ss.spef
read_spef -corner ff $out/final_ff.spef

write_summary $out/final_timing.rpt
report_power -scene ss > $out/final_power.rpt
write_clock_summary $out/final_clock.rpt
report_clock_skew -setup > $out/final_skew.rpt
report_clock_skew -hold >> $out/final_skew.rpt
report_design_area > $out/final_area.rpt

# layout picture, supply nets hidden
save_image -resolution 0.2 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} $out/final.png
