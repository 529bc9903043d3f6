# Chains are cut from the placed flops by location: the die is split west to east
# into strips of equal flop count, and each chain climbs the west half of its strip
# and comes down the east half, so both ends lie near the south edge.

proc scan_port_x {name} {
    set block [ord::get_db_block]
    set box [[$block findBTerm $name] getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc remove_dangling {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            return
        }
    }
    if {[llength [$net getBTerms]]} {
        return
    }
    set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs [lmap iterm [$inst getITerms] {
            expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
        }]
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dangling $input
        }
    }
}

proc stitch_scan {chains in_first out_first report_file} {
    set block [ord::get_db_block]

    # Falling-edge flops lead each chain, so no bit passes two flops in one cycle.
    set flops {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF([HL])x} $master -> edge]} {
            lassign [$inst getLocation] x y
            lappend flops [list $inst [expr {$edge eq "L" ? 0 : 1}] $x $y]
        }
    }
    set count [llength $flops]
    if {$count < $chains} {
        error "stitch_scan: $count scan flops for $chains chains"
    }

    # Chains in the west-to-east order of their scan_in pins.
    set indices {}
    for {set i 0} {$i < $chains} {incr i} {
        lappend indices [list $i [scan_port_x "scan_in\[[expr {$in_first + $i}]\]"]]
    }
    set indices [lmap item [lsort -integer -index 1 $indices] {lindex $item 0}]

    set by_x [lsort -integer -index 2 $flops]
    set report [open $report_file w]
    set start 0
    foreach index $indices position [lsearch -all $indices *] {
        set end [expr {($position + 1) * $count / $chains}]
        set strip [lrange $by_x $start [expr {$end - 1}]]
        set start $end

        set half [expr {[llength $strip] / 2}]
        set up [lsort -integer -index 3 [lrange $strip 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 3 [lrange $strip $half end]]
        set chain [lmap flop [lsort -integer -index 1 [concat $up $down]] {lindex $flop 0}]

        set scan_in "scan_in\[[expr {$in_first + $index}]\]"
        set scan_out "scan_out\[[expr {$out_first + $index}]\]"
        set previous [[$block findBTerm $scan_in] getNet]
        foreach inst $chain {
            [$inst findITerm SI] connect $previous
            set qn [$inst findITerm QN]
            set previous [$qn getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                $qn connect $previous
            }
        }

        # The last flop's output becomes the scan_out port. Whatever drove the port
        # before (a tie in the RTL) is removed with its net.
        set bterm [$block findBTerm $scan_out]
        set old [$bterm getNet]
        $bterm disconnect
        $bterm connect $previous
        remove_dangling $old

        puts $report "$scan_in -> $scan_out: [llength $chain] flops, [[lindex $chain 0] getName] .. [[lindex $chain end] getName]"
    }
    close $report
}
