source $::env(FLOW_DIR)/platform.tcl

# Cells, macros and pins only: the grid hides the placement.
read_db $::env(OUT)/placed.odb
save_image -resolution $::env(IMAGE_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} [file normalize $::env(OUT)/placed.png]
