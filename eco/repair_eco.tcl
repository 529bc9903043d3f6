source $::env(FLOW_DIR)/platform.tcl

set out $::env(OUT)
set reports $out/reports
set stage $::env(ECO_STAGE)
load_built $::env(ECO_IN)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set direct [direct_block_nets]
if {[llength $direct]} {
    set_dont_touch $direct
}
set block [ord::get_db_block]

# PARASITICS
# The route stage's extraction of this database. No extraction runs here,
# because the database is written at the end and extraction drops the router's
# patches.
set spef [file rootname $::env(ECO_IN)].spef
read_spef -corner slow $spef
read_spef -corner fast $spef
write_timing_reports $reports ${stage}_pre

set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "ECO $stage: setup [format %.1f [expr {$setup_slack * 1e12}]] ps, hold [format %.1f [expr {$hold_slack * 1e12}]] ps, $electrical slew and capacitance violations"

# START CELLS
# Every cell of the 1.0 database is held by dont_touch, so that the repair can
# size only the cells that the patch added and otherwise inserts buffers. A
# start cell keeps its master and its place.
set added [dict create]
foreach file $::env(ECO_ADDED) {
    set handle [open $file]
    foreach name [split [read $handle] "\n"] {
        if {$name ne ""} {
            dict set added $name 1
        }
    }
    close $handle
}
set start_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend start_cells $inst
    }
}

proc cell_state {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend pins [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] $pins]
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}
set net_pins [dict create]
foreach net [$block getNets] {
    dict set net_pins [$net getName] [llength [$net getITerms]]
}

# REPAIR
# The resizer estimates the nets that it edits from their placement, and the
# extraction is read again over the estimate, so that every net it leaves alone
# keeps its extracted parasitics.
estimate_parasitics -placement
read_spef -corner slow $spef
read_spef -corner fast $spef
if {$electrical > 0} {
    repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -slew_margin 10 -cap_margin 10
}
if {$setup_slack < 0} {
    repair_timing -setup -setup_margin 5 -sequence "sizeup,swap,buffer"
}
if {[sta::worst_slack_cmd min] < 0} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5
}

# LEGALIZATION
# Every cell that was placed before the repair is locked, so that only its new
# buffers move.
set locked {}
foreach inst [$block getInsts] {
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
foreach inst $start_cells {
    $inst setDoNotTouch 0
}

# EDITS
# New and resized cells, and every net whose pins changed, for the next route.
set new_cells {}
set resized {}
set nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend new_cells $name
    } elseif {[dict get $before $name] ne [cell_state $inst]} {
        if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            lappend resized $name
        }
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $net_pins $name] || [dict get $net_pins $name] != [llength [$net getITerms]]} {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set nets $name 1
        }
    }
}
foreach {file names} [list ${stage}_added.txt $new_cells ${stage}_resized.txt $resized ${stage}_nets.txt [dict keys $nets]] {
    set handle [open $out/$file w]
    foreach name $names {
        puts $handle $name
    }
    close $handle
}
puts "ECO $stage: [llength $new_cells] cells added, [llength $resized] resized, [dict size $nets] nets to route"
puts "ECO $stage: after repair on estimates, setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
write_timing_reports $reports $stage
write_summary $reports/${stage}_summary.txt $stage
write_db $::env(ECO_OUT)
