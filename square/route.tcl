source $::env(FLOW_DIR)/platform.tcl

set reports $::env(OUT)/reports
load_built $::env(OUT)/cts.odb
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# GLOBAL ROUTE
foreach {layer adjustment} $::env(ROUTE_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose

# REPAIR
# As at the strip's top, the repair works on the first route's parasitics and
# the design is routed again afterwards, since incremental routing there
# stopped inside repair_timing (GRT-0228). scan_en leaves case analysis for the
# design repair, and slew and capacitance keep a margin for extraction.
estimate_parasitics -global_routing
write_timing_reports $reports grt_pre_repair
set direct [direct_block_nets]
if {[llength $direct]} {
    set_dont_touch $direct
}
set margins {-slew_margin 20 -cap_margin 20}
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) {*}$margins
set_case_analysis 0 [get_ports scan_en]
detailed_placement -max_displacement $::env(DPL_DISPLACEMENT)
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement -max_displacement $::env(DPL_DISPLACEMENT)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20
detailed_placement -max_displacement $::env(DPL_DISPLACEMENT)
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
write_timing_reports $reports grt
write_summary $reports/grt_summary.txt grt
write_stage grt
