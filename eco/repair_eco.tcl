source $::env(FLOW_DIR)/platform.tcl
source [file join [file dirname [file normalize [info script]]] legalize.tcl]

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

# START CELLS AND NETS
# The repair may work only on nets with a pin on a new cell, so every other net
# is held by dont_touch. Held cells can't be used, because the resizer stops
# with RSZ-3006 when it buffers a net that ends on one (run e05). A start cell
# that the repair widens gets its old master back after the repair, so that no
# start cell has to move, and one resized in its own footprint is kept.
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
set start_masters [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $added [$inst getName]]} {
        dict set start_masters [$inst getName] [$inst getMaster]
    }
}
set start_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
        continue
    }
    set patched 0
    foreach iterm [$net getITerms] {
        if {[dict exists $added [[$iterm getInst] getName]]} {
            set patched 1
            break
        }
    }
    if {!$patched} {
        $net setDoNotTouch 1
        lappend start_nets $net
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
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]]
}
set net_pins [dict create]
foreach net [$block getNets] {
    dict set net_pins [$net getName] [net_pins $net]
}

# REPAIR
# The resizer estimates the nets that it edits from their placement, and the
# extraction is read again over the estimate, so that every net it leaves alone
# keeps its extracted parasitics.
estimate_parasitics -placement
read_spef -corner slow $spef
read_spef -corner fast $spef
# The SDC holds test_mode and scan_en by case analysis in func, and the resizer
# leaves a constant net alone. The patch's loads on their trees then kept up to
# 866 ps of slew (run e05), so the design repair runs without that case analysis.
if {$electrical > 0} {
    set test_ports [get_ports {test_mode scan_en}]
    unset_case_analysis $test_ports
    repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -slew_margin 10 -cap_margin 10
    set_case_analysis 0 $test_ports
}
if {$setup_slack < 0} {
    repair_timing -setup -setup_margin 5 -sequence "sizeup,swap,buffer" -skip_gate_cloning -skip_buffer_removal
}
if {[sta::worst_slack_cmd min] < 0} {
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5
}

# WIDENED START CELLS
set restored 0
dict for {name master} $start_masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getMaster] ne $master && [[$inst getMaster] getWidth] != [$master getWidth]} {
        $inst swapMaster $master
        incr restored
    }
}
puts "ECO $stage: $restored widened start cells restored"

# LEGALIZATION
# Every cell that was placed before the repair is locked, so that only its new
# buffers move.
legalize_added $before
foreach net $start_nets {
    $net setDoNotTouch 0
}

# EDITS
# New and resized cells, and every net whose pins changed, for the next route.
# A cell that only had a load moved to a new buffer keeps its other wires.
set new_cells {}
set resized {}
set nets [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend new_cells $name
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        lappend resized $name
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
    if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [net_pins $net]} {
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
