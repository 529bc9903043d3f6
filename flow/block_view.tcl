# BLOCK VIEW CONSTRAINTS
# write_timing_model counts the driver of a clock port into every arc of the
# model. The partition's SDC leaves that driver off with BLOCK_VIEW=1, but the
# top's SDC has no such switch, so set_driving_cell is filtered here while the
# SDC is read, for either level.
proc read_block_view_sdc {sdc mode} {
    set ::env(BLOCK_VIEW) 1
    set ::env(SIGNOFF_MODE) $mode
    rename ::set_driving_cell ::block_view_set_driving_cell
    proc ::set_driving_cell {args} {
        set clock_ports {}
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                lappend clock_ports [get_full_name $source]
            }
        }
        set ports [lmap port [lindex $args end] {expr {[get_full_name $port] in $clock_ports ? [continue] : $port}}]
        if {[llength $ports]} {
            ::block_view_set_driving_cell {*}[lrange $args 0 end-1] $ports
        }
    }
    try {
        read_sdc $sdc
    } finally {
        rename ::set_driving_cell {}
        rename ::block_view_set_driving_cell ::set_driving_cell
    }
}
