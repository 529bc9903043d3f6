# PARTITION
# Ingress pins sit in the middle of the north edge above the FIFO, every other
# pin (clk and rst_n too) on the south edge, and none on the west and east edges,
# which face the neighbouring partitions.
proc head_pin_constraints {width} {
    set ingress {}
    set interface {}
    foreach port [get_ports *] {
        if {[string match ing_* [get_name $port]]} {
            lappend ingress $port
        } else {
            lappend interface $port
        }
    }
    set middle [expr {$width / 2.0}]
    set_io_pin_constraint -pin_names $ingress -region top:[expr {$middle - 12}]-[expr {$middle + 12}]
    set_io_pin_constraint -pin_names $interface -region bottom:*
}

proc head_place_pins {} {
    place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 18 -min_distance 2 \
        -min_distance_in_tracks -exclude left:* -exclude right:*
}
