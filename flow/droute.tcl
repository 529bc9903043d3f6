source $::env(FLOW_DIR)/platform.tcl

set reports $::env(OUT)/reports
read_views
read_db $::env(OUT)/grt.odb
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/antenna.rpt
write_stage routed
