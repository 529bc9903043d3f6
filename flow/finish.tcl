source $::env(FLOW_DIR)/platform.tcl

set reports $::env(OUT)/reports
set out $::env(OUT)
load_built $out/eco.odb

# FILL
# Decaps first, then plain fillers for what is left.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# DATABASE
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
write_verilog -include_pwr_gnd $out/final_pg.v

# PARASITICS
# Written after the database, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/final.spef
read_spef -corner slow $out/final.spef
read_spef -corner fast $out/final.spef
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.txt
write_summary $reports/final_summary.txt final
