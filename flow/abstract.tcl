source $::env(FLOW_DIR)/platform.tcl

read_db $::env(OUT)/placed.odb
write_abstract_lef -bloat_occupied_layers $::env(OUT)/pucch_head.lef
