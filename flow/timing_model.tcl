source $::env(FLOW_DIR)/platform.tcl

# One corner a session, and the SDC without a driver on the clock ports, so that
# the arcs carry neither another corner's clock-to-output nor the driver's delay.
set corner $::env(MODEL_CORNER)
read_db $::env(OUT)/placed.odb
read_timing [dict get {ss SLOW tt TYPICAL ff FAST} $corner]
read_constraints
set_parasitics
estimate_parasitics -placement
write_timing_model -library_name pucch_head_$corner -cell_name pucch_head $::env(OUT)/pucch_head_$corner.lib
