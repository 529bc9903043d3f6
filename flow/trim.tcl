source $::env(FLOW_DIR)/platform.tcl

# TRIM
# The last setup misses of the routed, filled database, on its own extraction.
# A cell on a missing path is swapped for the faster flavour of the same cell
# (RVT to LVT, LVT to SLVT), which has the same outline and pins, so no cell
# moves, no wire changes and the extraction stays that of the database. The
# ECO before this sizes on placement estimates and then routes every net again,
# which cost the partition's input ports up to 21 ps against its estimate (run
# r08). The same swap of a net's driver takes the last slew misses, which the
# ECO's route can leave on a long branch (run r09). Hold must stay met: a swap
# that leaves hold below zero, or below where it was, stops the stage.
set out $::env(OUT)
set reports $out/reports
load_unconstrained $out/final.odb
constrain_extracted $out/final.spef

set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set dont_use {}
foreach pattern $::env(DONT_USE) {
    foreach cell [get_lib_cells -quiet */$pattern] {
        lappend dont_use [get_name $cell]
    }
}
proc faster_master {master} {
    foreach {from to} $::faster {
        if {[string match *$from $master]} {
            set name [string range $master 0 end-[string length $from]]$to
            if {$name ni $::dont_use && [[ord::get_db] findMaster $name] ne "NULL"} {
                return $name
            }
            return ""
        }
    }
    return ""
}

proc swap_faster {inst note} {
    set master [get_name [$inst liberty_cell]]
    set new [faster_master $master]
    if {$new eq ""} {
        return 0
    }
    replace_cell $inst [lindex [get_lib_cells */$new] 0]
    puts $::handle "$note: [get_full_name $inst] $master -> $new"
    return 1
}

proc slew_violators {} {
    set file $::reports/trim_slew.txt
    report_check_types -max_slew -violators -max_count 1000 > $file
    set pins {}
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[string match *VIOLATED* $line]} {
            lappend pins [lindex $line 0]
        }
    }
    close $channel
    return [lsort -unique $pins]
}

set hold_before [sta::worst_slack_cmd min]
set setup_before [sta::worst_slack_cmd max]
set slew_before [llength [slew_violators]]
set handle [open $reports/trim.txt w]
puts $handle [format "before: setup %.1f ps, hold %.1f ps, %d slew misses" [expr {$setup_before * 1e12}] \
    [expr {$hold_before * 1e12}] $slew_before]
set swaps 0

# Slew misses: the driver of each missing pin's net, one flavour faster per round
for {set round 1} {$round <= 3} {incr round} {
    set swapped 0
    set seen {}
    foreach name [slew_violators] {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
        if {$net eq ""} {
            continue
        }
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set inst [$pin instance]
            set driver [get_full_name $inst]
            if {![dict exists $seen $driver]} {
                dict set seen $driver 1
                incr swapped [swap_faster $inst "slew round $round"]
            }
        }
    }
    incr swaps $swapped
    if {!$swapped} {
        break
    }
}
set slew_after [llength [slew_violators]]

set round 0
# Each round swaps every cell on the worst path to each endpoint below the
# margin one flavour faster, then times again; a path whose cells are all at the
# fastest flavour is left. The margin covers the flow's timing against sign-off's
# on the same extraction (0.2 ps apart on r08's partition).
set margin 3
while {[sta::worst_slack_cmd max] < $margin * 1e-12 && $round < 10} {
    incr round
    set swapped 0
    set seen {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
        foreach pin [[$path_end path] pins] {
            set inst [$pin instance]
            if {$inst eq "NULL" || ![$inst is_leaf]} {
                continue
            }
            set name [get_full_name $inst]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            set master [get_name [$inst liberty_cell]]
            if {[string match ICG* $master] || [string match *DFF* $master] || [string match *SDF* $master]} {
                continue
            }
            incr swapped [swap_faster $inst "setup round $round"]
        }
    }
    incr swaps $swapped
    if {!$swapped} {
        break
    }
}
set setup_after [sta::worst_slack_cmd max]
set hold_after [sta::worst_slack_cmd min]
puts $handle [format "after: setup %.1f ps, hold %.1f ps, %d slew misses, %d cells swapped" \
    [expr {$setup_after * 1e12}] [expr {$hold_after * 1e12}] $slew_after $swaps]
close $handle
puts [format "TRIM: setup %.1f to %.1f ps, hold %.1f to %.1f ps, slew misses %d to %d, %d cells swapped" \
    [expr {$setup_before * 1e12}] [expr {$setup_after * 1e12}] [expr {$hold_before * 1e12}] \
    [expr {$hold_after * 1e12}] $slew_before $slew_after $swaps]
if {$hold_after < 0 && $hold_after < $hold_before} {
    puts "TRIM: the swaps broke hold; the database is left as it was"
    exit 1
}
if {$swaps} {
    write_db $out/final.odb
    write_def $out/final.def
    write_verilog $out/final.v
    write_verilog -include_pwr_gnd $out/final_pg.v
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/final_setup.txt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/final_hold.txt
    write_summary $reports/final_summary.txt final
}
