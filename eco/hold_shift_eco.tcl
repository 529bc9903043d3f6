source $::env(FLOW_DIR)/platform.tcl
source [file join [file dirname [file normalize [info script]]] legalize.tcl]

set out $::env(OUT)
set reports $out/reports
set stage $::env(ECO_STAGE)
set ::env(FLOW_MODE) shift
load_built $::env(ECO_IN)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

proc read_names {files} {
    set names [dict create]
    foreach file $files {
        set handle [open $file]
        foreach name [split [read $handle] "\n"] {
            if {$name ne ""} {
                dict set names $name 1
            }
        }
        close $handle
    }
    return $names
}

# PARASITICS
# The extraction that the func repair timed on, with estimates for the nets that
# it edited.
estimate_parasitics -placement
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/${stage}_shift_hold_pre.txt

# SHIFT HOLD
# In shift every chain hop is timed on clk, and the hops that the patch made
# (into a new flop, or a link closed over a removed one) are new paths. A hop
# into a new flop missed hold by 9.9 ps at FF in shift (run e05), which the func
# repair does not see because scan_en is held there. The resizer's hold repair
# gives up at the first endpoint that it may not touch, so each hop of the patch
# below the flow's hold margin gets a buffer of its own, one a round.
set new_cells [read_names $::env(ECO_ADDED)]
set patched_nets [read_names $::env(ECO_NETS)]
set margin [expr {$::env(HOLD_MARGIN) * 1e-12}]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set nets [dict create]
for {set round 1} {$round <= 4} {incr round} {
    set pins {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $::env(HOLD_MARGIN)] {
        set pin [$path_end pin]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} {
            continue
        }
        set inst [$iterm getInst]
        set net [$iterm getNet]
        if {[dict exists $new_cells [$inst getName]] || [dict exists $patched_nets [$net getName]]} {
            lappend pins [get_full_name $pin]
        }
    }
    if {![llength $pins]} {
        break
    }
    foreach name [lsort -unique $pins] {
        insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins [get_pins $name] -buffer_name eco_shift_hold -net_name eco_shift_hold_net
    }
    estimate_parasitics -placement
    read_spef -corner slow $::env(ECO_SPEF)
    read_spef -corner fast $::env(ECO_SPEF)
}
# The tool numbers the names that it is given.
set added [lmap inst [$block getInsts] {expr {[dict exists $before [$inst getName]] ? [continue] : [$inst getName]}}]
puts "ECO $stage shift hold: [llength $added] buffers, worst hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"

# LEGALIZATION
legalize_added $before

# EDITS
# The buffers and their nets join the stage's lists for the next route.
foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] 1
        }
    }
}
set handle [open $out/${stage}_added.txt a]
foreach name $added {
    puts $handle $name
}
close $handle
set handle [open $out/${stage}_nets.txt a]
foreach name [dict keys $nets] {
    puts $handle $name
}
close $handle
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/${stage}_shift_hold.txt
write_db $::env(ECO_OUT)
