source $::env(FLOW_DIR)/platform.tcl

# One corner only, and the SDC without a driver on the clock ports, so that the
# arcs carry neither another corner's clock-to-output nor the driver's delay.
read_db $::env(OUT)/placed.odb
read_timing
read_constraints
set_parasitics
estimate_parasitics -placement
write_timing_model -library_name pucch_head_ss -cell_name pucch_head $::env(OUT)/pucch_head_ss.lib
