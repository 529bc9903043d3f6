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

# TOP
# Each head's ingress pins stand on the north edge straight above the head's own,
# clk and rst_n above the top region, the streams on the east end, and JTAG and
# scan on the west end. The end pins keep to the height of the south channel,
# so that their wires never cross a partition, and to M4, since the grid's M6
# straps reach the die edge there. clk enters at the west end of the top region,
# above the split of the partitions' clock trunk.
proc top_pin_constraints {region_west region_east} {
    set block [ord::get_db_block]
    foreach head {0 1 2 3} {
        set box [[$block findInst u_head$head] getBBox]
        set middle [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        set_io_pin_constraint -pin_names [get_ports ing${head}_*] \
            -region top:[expr {$middle - 14}]-[expr {$middle + 14}]
    }
    set end_top $::env(END_PIN_SPAN)
    set_io_pin_constraint -pin_names [get_ports clk] -region top:$region_west-[expr {$region_west + 4}]
    set_io_pin_constraint -pin_names [get_ports rst_n] -region top:$region_west-$region_east
    set_io_pin_constraint -pin_names [get_ports {cmd_* rpt_*}] -region right:0-$end_top
    set_io_pin_constraint -pin_names [get_ports {tck tms tdi tdo trst_n test_mode scan_en scan_in[*] scan_out[*]}] \
        -region left:0-$end_top
}

proc top_place_pins {} {
    place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 0.5 -min_distance 2 -min_distance_in_tracks \
        -exclude bottom:*
}
