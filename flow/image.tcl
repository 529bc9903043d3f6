source $::env(FLOW_DIR)/platform.tcl

read_db $::env(OUT)/placed.odb
save_image -resolution 0.08 [file normalize $::env(OUT)/placed.png]
