source $::env(FLOW_DIR)/platform.tcl

# write_timing_model adds up the cell areas in single precision in the order of
# the database's instance numbers, so two databases of one layout can give two
# figures, and at the partition the sum falls 0.7 um2 short. The area is summed
# here in double precision by master instead.
read_db $::env(OUT)/final.odb
read_timing [dict get {ss SLOW tt TYPICAL ff FAST} $::env(MODEL_CORNER)]

# COUNT BY MASTER
set counts [dict create]
set samples [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    dict incr counts $master
    if {![dict exists $samples $master]} {
        dict set samples $master [$inst getName]
    }
}

# SUM
# Fillers, decaps and taps have no Liberty cell and count for nothing, as in
# the writer. A master with signal pins and no Liberty cell means a library is
# missing, and the figure would be too small.
set area 0.0
set cells 0
set masters 0
set physical {}
foreach master [lsort [dict keys $counts]] {
    set lib_cell [get_lib_cells -quiet -of_objects [get_cells [dict get $samples $master]]]
    if {$lib_cell in {{} NULL}} {
        foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                error "$master has signal pins and no Liberty cell at $::env(MODEL_CORNER)"
            }
        }
        lappend physical $master
        continue
    }
    set count [dict get $counts $master]
    set area [expr {$area + $count * [get_property $lib_cell area]}]
    incr cells $count
    incr masters
}
if {$cells == 0} {
    error "no instance of $::env(TOP) has a Liberty cell"
}
set handle [open $::env(MODEL_AREA) w]
puts $handle "area [format %.3f $area]"
close $handle
puts "$::env(TOP) $::env(MODEL_CORNER): area [format %.3f $area] of $cells cells, $masters masters"
puts "without a Liberty cell: [join $physical {, }]"
