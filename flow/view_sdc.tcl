source $::env(FLOW_DIR)/platform.tcl

# The level's SDC is read once per mode on the routed database, with both
# corners and the extracted parasitics, and written out whole. The file then
# carries the mode's own constraints, the registers that the port budgets count
# from in this layout, and nothing from the sign-off command's own Tcl.
set mode $::env(VIEW_MODE)
set ::clock_tree_built 1
read_db $::env(OUT)/final.odb
read_timing_corners
read_spef -corner slow $::env(OUT)/final.spef
read_spef -corner fast $::env(OUT)/final.spef
set ::env(FLOW_MODE) $mode
read_constraints
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 3 $::env(VIEW_FILE)

# Figures that the readback must repeat from the written file
set handle [open $::env(VIEW_FIGURES) w]
puts $handle "setup_wns [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $handle "setup_tns [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $handle "hold_wns [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $handle "hold_tns [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
puts $handle "endpoints [llength [sta::endpoints]]"
close $handle
