source $::env(FLOW_DIR)/platform.tcl

set out $::env(OUT)
set reports $out/reports
file mkdir $reports
set helper [file join [file dirname [file normalize [info script]]] netlist_eco.py]
load_built $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

# FILL
# Fill goes back in after routing, from a script of its own.
remove_fillers

# NETLIST DUMP
# Masters, ports, cells and signal pins, one a line, for the comparison with the
# new synthesis.
proc dump_netlist {file} {
    set block [ord::get_db_block]
    set handle [open $file w]
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    puts $handle "mterm [$master getName] [$mterm getName] [$mterm getIoType]"
                }
            }
        }
    }
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set box [$bterm getBBox]
        puts $handle "port [$bterm getName] [$bterm getIoType] [$net getName]\
            [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
    }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        puts $handle "inst [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus]\
            [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                puts $handle "pin [$inst getName] [[$iterm getMTerm] getName] [$net getName]"
            }
        }
    }
    close $handle
}

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {
        expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
    }]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    return [lsort $pins]
}

proc snapshot {} {
    set cells [dict create]
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [[$inst getMaster] getName]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] [net_pins $net]
        }
    }
    return [list $cells $nets]
}

proc helper_command {mode netlist} {
    global helper out
    return [list python3 $helper $mode --start $netlist --synth $::env(ECO_SYNTH) --out $out \
        --liberty {*}$::env(SLOW_LIBS) --chains $::env(SCAN_CHAINS) --scan-in-first $::env(SCAN_IN_FIRST) \
        --scan-out-first $::env(SCAN_OUT_FIRST) --max-fanout $::env(MAX_FANOUT)]
}

dump_netlist $out/start_netlist.txt
lassign [snapshot] cells_before nets_before

# PLAN
# The helper compares every register, output port and macro pin of the two
# netlists by simulation and writes the edits: copied cones, new and removed
# flops, their chain links, clock leaves and first places.
exec {*}[helper_command plan $out/start_netlist.txt] >@ stdout 2>@ stderr

# EDITS
set created [dict create]
set touched {}
set handle [open $out/patch.txt]
while {[gets $handle line] >= 0} {
    set fields [split $line " "]
    switch -- [lindex $fields 0] {
        "#" {}
        net {
            odb::dbNet_create $block [lindex $fields 1]
        }
        inst {
            lassign [lrange $fields 1 end] name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "netlist_eco: no master $master_name"
            }
            odb::dbInst_create $block $master $name
            dict set created $name 1
        }
        connect {
            lassign [lrange $fields 1 end] name pin net_name
            set iterm [[$block findInst $name] findITerm $pin]
            if {[$iterm getNet] ne "NULL"} {
                lappend touched [[$iterm getNet] getName]
                $iterm disconnect
            }
            $iterm connect [$block findNet $net_name]
        }
        port {
            lassign [lrange $fields 1 end] name net_name
            set bterm [$block findBTerm $name]
            lappend touched [[$bterm getNet] getName]
            $bterm disconnect
            $bterm connect [$block findNet $net_name]
        }
        remove {
            set inst [$block findInst [lindex $fields 1]]
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL"} {
                    lappend touched [[$iterm getNet] getName]
                }
            }
            odb::dbInst_destroy $inst
        }
        place {
            lassign [lrange $fields 1 end] name x y
            set inst [$block findInst $name]
            set master [$inst getMaster]
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
        }
        default {
            error "netlist_eco: unknown edit $line"
        }
    }
}
close $handle
foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# A clock buffer whose every flop was removed drives nothing, and the router
# stops on its one-pin net (DRT-0222). Cells without a load go, until none is left.
proc unloaded {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            return 0
        }
    }
    return 1
}
set dead_cells 0
while 1 {
    set dead {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || [string match {*TAP*} [$master getName]] || [string match {TIE*} [$master getName]]} {
            continue
        }
        set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
        if {[llength $outputs] && [unloaded $inst]} {
            lappend dead $inst
        }
    }
    if {![llength $dead]} {
        break
    }
    foreach inst $dead {
        set nets [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? [continue] : [$iterm getNet]}}]
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        incr dead_cells
    }
}
puts "netlist_eco: $dead_cells cells without a load removed"
global_connect

# PLACEMENT
# Only the new cells move. Placed at the centre of their nets, most of the
# sequencer's new cells piled up in the south channel below the top region (up
# to 98% of a 10 um bin), and spread by the global placer alone they still lay
# along the channel, whose buses then left their routes 821 markers. A fence over
# the top region, above the channel by ECO_FENCE_SOUTH, holds them beside the
# sequencer's own cells. The global placer spreads them with every start cell
# fixed, and the legalizer then moves only them.
lassign $::env(TOP_REGION) fence_west fence_south fence_east fence_north
set fence_south [expr {$fence_south + $::env(ECO_FENCE_SOUTH)}]
set region [odb::dbRegion_create $block eco_fence]
odb::dbBox_create $region {*}[lmap value [list $fence_west $fence_south $fence_east $fence_north] {
    expr {round($value * [$block getDbUnitsPerMicron])}
}]
set group [odb::dbGroup_create $region eco_fence]
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $created [$inst getName]]} {
        $group addInst $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend locked $inst
    }
}
global_placement -skip_initial_place -skip_io -density $::env(ECO_DENSITY) -overflow 0.02 -bin_grid_count 256 -pad_left 2 -pad_right 2
foreach inst $locked {
    $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement $::env(DPL_DISPLACEMENT)
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
# The fence served the placement only; later buffers are placed without it.
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# CLOCK LEAVES
# The helper hangs each new flop on a leaf of the register tree by its first
# place, but the fence moves it, and leaves that took up to 15 far flops broke
# the clock-pin slew limit of 60 ps at TT (run e05). Each new flop now goes to
# the nearest leaf buffer of its tree from where it stands, and no leaf takes
# more sinks than the fullest leaf that the start keeps.
set leaf_sinks [dict create]
set leaf_driver [dict create]
set leaf_limit 0
foreach net [$block getNets] {
    if {![regexp {^clknet_leaf_\d+_(.*)$} [$net getName] -> tree]} {
        continue
    }
    set driver ""
    set sinks 0
    set start_sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr sinks
            if {![dict exists $created [[$iterm getInst] getName]]} {
                incr start_sinks
            }
        }
    }
    if {$driver eq ""} {
        continue
    }
    set box [$driver getBBox]
    dict set leaf_driver [$net getName] [list $tree [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict set leaf_sinks [$net getName] $sinks
    set leaf_limit [expr {max($leaf_limit, $start_sinks)}]
}
set moved_leaves 0
foreach name [lsort [dict keys $created]] {
    set inst [$block findInst $name]
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![dict exists $leaf_driver [[$clock getNet] getName]]} {
        continue
    }
    set current [[$clock getNet] getName]
    set tree [lindex [dict get $leaf_driver $current] 0]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    dict for {leaf place} $leaf_driver {
        lassign $place leaf_tree leaf_x leaf_y
        if {$leaf_tree ne $tree || ($leaf ne $current && [dict get $leaf_sinks $leaf] >= $leaf_limit)} {
            continue
        }
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    # A leaf over the limit keeps no new flop that another leaf can take.
    if {$best eq $current && [dict get $leaf_sinks $current] > $leaf_limit} {
        set best ""
        dict for {leaf place} $leaf_driver {
            lassign $place leaf_tree leaf_x leaf_y
            if {$leaf_tree ne $tree || $leaf eq $current || [dict get $leaf_sinks $leaf] >= $leaf_limit} {
                continue
            }
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
    }
    if {$best eq "" || $best eq $current} {
        continue
    }
    $clock disconnect
    $clock connect [$block findNet $best]
    dict incr leaf_sinks $current -1
    dict incr leaf_sinks $best
    incr moved_leaves
}
puts "netlist_eco: $moved_leaves new flops moved to another leaf, at most $leaf_limit sinks a leaf"

# CHECK
dump_netlist $out/netlist_dump.txt
exec {*}[helper_command check $out/netlist_dump.txt] >@ stdout 2>@ stderr

# LISTS
lassign [snapshot] cells_after nets_after
set added [lsort [lmap name [dict keys $cells_after] {expr {[dict exists $cells_before $name] ? [continue] : $name}}]]
set removed [lsort [lmap name [dict keys $cells_before] {expr {[dict exists $cells_after $name] ? [continue] : $name}}]]
set resized [lsort [lmap name [dict keys $cells_after] {
    expr {[dict exists $cells_before $name] && [dict get $cells_before $name] ne [dict get $cells_after $name] ? $name : [continue]}
}]]
set changed_nets [lsort [lmap name [dict keys $nets_after] {
    expr {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [dict get $nets_after $name] ? [continue] : $name}
}]]
set gone_nets [lmap name [dict keys $nets_before] {expr {[dict exists $nets_after $name] ? [continue] : $name}}]
foreach {file names} [list added.txt $added removed.txt $removed resized.txt $resized nets.txt $changed_nets] {
    set handle [open $out/$file w]
    foreach name $names {
        puts $handle $name
    }
    close $handle
}

# DATABASE
write_db $out/netlist.odb
write_verilog $out/netlist.v

# REPORT
set handle [open $out/scan.txt]
set scan [dict create]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^(closed|off|clock) } $line -> kind]} {
        dict incr scan $kind
    }
}
close $handle
set handle [open $reports/netlist_eco.txt w]
puts $handle "# generated by eco/netlist_eco.tcl"
puts $handle [exec grep -m1 "^new " $out/compare.txt]
foreach kind {closed off} title {"chain links closed" "new flops off the chains"} {
    puts $handle [format "%-32s %d" $title [expr {[dict exists $scan $kind] ? [dict get $scan $kind] : 0}]]
}
puts $handle [format "%-32s %d" "cells added" [llength $added]]
puts $handle [format "%-32s %d" "cells removed" [llength $removed]]
puts $handle [format "%-32s %d" "cells resized" [llength $resized]]
puts $handle [format "%-32s %d" "nets with new pins" [llength $changed_nets]]
puts $handle [format "%-32s %d" "nets removed" [llength $gone_nets]]
puts $handle [format "%-32s %s" "check" [exec grep -m1 "^chains:" $out/check.txt]]
close $handle
puts [exec cat $reports/netlist_eco.txt]
