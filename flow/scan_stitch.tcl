proc scan_port_position {name axis} {
    set block [ord::get_db_block]
    set box [[$block findBTerm $name] getBBox]
    if {$axis == 2} {
        return [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    return [expr {([$box yMin] + [$box yMax]) / 2}]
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

# Functional clock domain of every register, by instance name. A register that
# several clocks reach is keyed by all of them.
proc register_domains {} {
    set domains [dict create]
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
        foreach cell [all_registers -clock $clock -cells] {
            dict lappend domains [[sta::sta_to_db_inst $cell] getName] $clock
        }
    }
    return $domains
}

# Chains are cut from the placed flops by location, across the edge that holds
# the scan ports: into strips of equal flop count, each walked out along the first
# half of its strip and back along the second, so both ends lie near the ports.
# The partition's ports are on the south edge, the top's on the west end.
#
# In shift every domain runs on clk, but each through its own tree. The flops of
# the main domain take the walk out and back; those of any other domain in the
# strip are taken together at the turn, one domain after another, so a chain
# enters and leaves each tree once and hold repair in shift has few hops to mend.
proc stitch_scan {chains in_first out_first report_file} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set first_port [[$block findBTerm "scan_in\[$in_first\]"] getBBox]
    if {[$first_port yMin] <= [$die yMin]} {
        set across 2
        set along 3
    } else {
        set across 3
        set along 2
    }

    # Falling-edge flops lead each chain, so no bit passes two flops in one cycle.
    set domains [register_domains]
    set flops {}
    set sizes [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^SDF([HL])x} $master -> edge]} {
            lassign [$inst getLocation] x y
            set domain [expr {[dict exists $domains [$inst getName]] ? [dict get $domains [$inst getName]] : "none"}]
            lappend flops [list $inst [expr {$edge eq "L" ? 0 : 1}] $x $y $domain]
            dict incr sizes $domain
        }
    }
    set main [lindex [lsort -stride 2 -index 1 -integer -decreasing $sizes] 0]
    set count [llength $flops]
    if {$count < $chains} {
        error "stitch_scan: $count scan flops for $chains chains"
    }

    # Chains in the order of their scan_in pins along that edge.
    set indices {}
    for {set i 0} {$i < $chains} {incr i} {
        lappend indices [list $i [scan_port_position "scan_in\[[expr {$in_first + $i}]\]" $across]]
    }
    set indices [lmap item [lsort -integer -index 1 $indices] {lindex $item 0}]

    set sorted [lsort -integer -index $across $flops]
    set report [open $report_file w]
    set start 0
    foreach index $indices position [lsearch -all $indices *] {
        set end [expr {($position + 1) * $count / $chains}]
        set strip [lrange $sorted $start [expr {$end - 1}]]
        set start $end

        set own [lmap flop $strip {expr {[lindex $flop 4] eq $main ? $flop : [continue]}}]
        set others [lmap flop $strip {expr {[lindex $flop 4] ne $main ? $flop : [continue]}}]
        set half [expr {[llength $own] / 2}]
        set out [lsort -integer -index $along [lrange $own 0 [expr {$half - 1}]]]
        set back [lsort -integer -decreasing -index $along [lrange $own $half end]]
        set turn [lsort -index 4 [lsort -integer -index $across $others]]
        set ordered [lsort -integer -index 1 [concat $out $turn $back]]
        set chain [lmap flop $ordered {lindex $flop 0}]
        set crossings 0
        foreach previous_flop [lrange $ordered 0 end-1] flop [lrange $ordered 1 end] {
            if {[lindex $previous_flop 4] ne [lindex $flop 4]} {
                incr crossings
            }
        }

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

        puts $report "$scan_in -> $scan_out: [llength $chain] flops, [llength $others] outside $main, $crossings domain changes, [[lindex $chain 0] getName] .. [[lindex $chain end] getName]"
    }
    close $report
}
