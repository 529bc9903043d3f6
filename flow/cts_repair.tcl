source $::env(FLOW_DIR)/platform.tcl

set reports $::env(OUT)/reports
load_built $::env(OUT)/ordered.odb
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement
write_timing_reports $reports cts_pre_repair
set direct [direct_block_nets]
if {[llength $direct]} {
    set_dont_touch $direct
}

# REPAIR
# Hold is repaired at FF with a margin for flat timing, where hold inside a block
# reads a few ps worse than alone.
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20
detailed_placement -max_displacement $::env(DPL_DISPLACEMENT)
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
write_timing_reports $reports cts
write_summary $reports/cts_summary.txt cts
write_stage cts
