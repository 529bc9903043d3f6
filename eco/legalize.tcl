proc legalize_added {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement -max_displacement $::env(DPL_DISPLACEMENT)
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
