source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl

set reports $::env(OUT)/reports
load_stage $::env(OUT)/pdn.odb
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# GLOBAL PLACEMENT
# Hard blockages over both rows, for global placement only, keep the logic in
# the band. Logic placed in a channel or a margin would reach the band across a
# partition. The rows there stay free for the port buffers and repeaters that
# legalization puts in later.
lassign $::env(SQUARE_BAND) band_south band_north
set die [$block getDieArea]
set guards [list \
    [odb::dbBlockage_create $block [$die xMin] [$die yMin] [$die xMax] [expr {round($band_south * 1000)}]] \
    [odb::dbBlockage_create $block [$die xMin] [expr {round($band_north * 1000)}] [$die xMax] [$die yMax]]]
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
foreach guard $guards {
    odb::dbBlockage_destroy $guard
}

# SCAN CHAINS
stitch_scan $::env(SCAN_CHAINS) $::env(SCAN_IN_FIRST) $::env(SCAN_OUT_FIRST) $reports/scan_chains.txt

# REPAIR
# Every port gets a buffer, the ingress ports' in the margin beside their
# partition. scan_en and test_mode leave case analysis while the ports are
# buffered and the nets repaired, since the resizer leaves a constant net alone.
estimate_parasitics -placement
set held [get_ports {scan_en test_mode}]
unset_case_analysis $held
buffer_ports
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
set_case_analysis 0 $held

# TIE CELLS
# One tie cell a pin, as in the strip.
foreach tie [list $::env(TIE_HI) $::env(TIE_LO)] {
    repair_tie_fanout -separation 1 [lindex [get_lib_pins */[lindex $tie 0]/[lindex $tie 1]] 0]
}
repair_timing -setup -setup_margin 0 -sequence "unbuffer,sizeup,swap,buffer"

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.txt
report_checks -unconstrained -path_delay max -group_path_count 3 > $reports/place_unconstrained.txt
write_summary $reports/place_summary.txt placed

write_stage placed
write_def $::env(OUT)/placed.def
