source $::env(FLOW_DIR)/platform.tcl

# SHIFT HOLD
# In func the chains' hops into another clock domain are crossings, but in shift
# every domain runs on clk and those hops are timed like any other. They get hold
# repair of their own, in a session that reads the shift constraints.
set reports $::env(OUT)/reports
set ::env(FLOW_MODE) shift
load_built $::env(OUT)/$::env(HOLD_STAGE).odb
set_dont_use $::env(DONT_USE)
set direct [direct_block_nets]
if {[llength $direct]} {
    set_dont_touch $direct
}
set stage $::env(HOLD_STAGE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# After global routing the hops are judged again on its parasitics, because the
# routed clock nets moved some capture edges by up to 27 ps against the estimate
# after the tree (two hops missed by 17 ps in run s04). The design is routed
# globally again after the repair, not incrementally, which stopped at the top.
if {$stage eq "grt"} {
    foreach {layer adjustment} $::env(ROUTE_ADJUST) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations 100
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/shift_hold_${stage}_pre_repair.txt
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20
detailed_placement -max_displacement $::env(DPL_DISPLACEMENT)
check_placement -verbose
if {$stage eq "grt"} {
    global_route -congestion_iterations 100 -congestion_report_file $reports/congestion_shift.rpt
    estimate_parasitics -global_routing
}
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/shift_hold_$stage.txt
write_summary $reports/shift_hold_${stage}_summary.txt shift_hold_$stage
write_stage $stage
