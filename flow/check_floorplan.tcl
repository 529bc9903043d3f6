read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# UTILIZATION
# Cells, taps and macros over the core, as the plan sizes the outline.
set core [$block getCoreArea]
set used 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set utilization [expr {$used / ([$core dx] * double([$core dy]))}]
puts [format "utilization %.3f" $utilization]
if {$utilization < $::env(UTIL_MIN) || $utilization > $::env(UTIL_MAX)} {
    fail [format "utilization %.3f outside %s to %s" $utilization $::env(UTIL_MIN) $::env(UTIL_MAX)]
}

# OUTLINE
# The database must have the outline that flow/settings.mk gives its level.
proc setting {name} {
    if {![info exists ::env($name)]} {
        fail "setting $name is not in the environment"
        return {}
    }
    return $::env($name)
}

proc near {a b} {
    return [expr {abs($a - $b) < 0.001}]
}

if {$level eq "pucch_head"} {
    set planned [list [setting HEAD_WIDTH] [setting HEAD_HEIGHT]]
} else {
    set planned [list [setting DIE_WIDTH] [setting DIE_HEIGHT]]
}
puts [format "outline %.3f x %.3f um" $width $height]
if {[llength [join $planned]] == 2 && !([near $width [lindex $planned 0]] && [near $height [lindex $planned 1]])} {
    fail "outline $width x $height um, settings give [join $planned { x }] um"
}

# The strip's plan unless CHECK_PLAN names the script of another top.
set plan [expr {[info exists ::env(CHECK_PLAN)] ? $::env(CHECK_PLAN) : "strip"}]

# STRIP
# Five times as long as high, within one 25 um step of the bump columns, since
# the length must be a whole number of steps. With the south channel, the north
# margin and the end channels, a strip of height h has a length between
# 5h - 25 and 5h + 25 um.
set bump_step 25.0
set channel_max 12.0
set end_channel_min 8.0
set south_channel_min 12.0
set north_margin_min 6.0
if {$level ne "pucch_head" && $plan eq "strip"} {
    puts [format "aspect %.3f, length %.3f um against five heights %.3f um" [expr {$width / $height}] $width [expr {5 * $height}]]
    if {abs($width - 5 * $height) > $bump_step} {
        fail [format "length %.3f um is more than %.0f um from five times the height (%.3f um)" $width $bump_step [expr {5 * $height}]]
    }
    if {abs($width / $bump_step - round($width / $bump_step)) > 1e-6} {
        fail "length $width um is not a multiple of $bump_step um"
    }

    # West to east: u_head0, u_head1, the top region, u_head2, u_head3.
    set spans {}
    foreach head {0 1 2 3} {
        set inst [$block findInst u_head$head]
        if {$inst eq "NULL"} {
            fail "no partition u_head$head"
            continue
        }
        set box [$inst getBBox]
        lappend spans [list u_head$head [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
    set region [setting TOP_REGION]
    if {[llength $spans] == 4 && [llength $region] == 4} {
        set spans [linsert $spans 2 [list "top region" {*}$region]]
        set previous [list "west end" 0 0 0 0]
        foreach span [concat $spans [list [list "east end" $width 0 $width 0]]] {
            set gap [expr {[lindex $span 1] - [lindex $previous 3]}]
            set pair "[lindex $previous 0] to [lindex $span 0]"
            puts [format "channel %s %.3f um" $pair $gap]
            if {[lindex $previous 0] eq "west end" || [lindex $span 0] eq "east end"} {
                if {$gap < $end_channel_min} {
                    fail [format "end channel %s %.3f um, under %.0f um" $pair $gap $end_channel_min]
                }
            } elseif {$gap <= 0 || $gap > $channel_max} {
                fail [format "channel %s %.3f um, not within 0 to %.0f um" $pair $gap $channel_max]
            }
            set previous $span
        }
        foreach span $spans {
            lassign $span name west south east north
            if {$south < $south_channel_min - 0.001 || $height - $north < $north_margin_min - 0.001} {
                fail [format "%s from y %.3f to %.3f um leaves no %.0f um south channel or %.0f um north margin" \
                    $name $south $north $south_channel_min $north_margin_min]
            }
        }
        # The ingress port buffers need rows in the north margin above every
        # partition, clear of its halo.
        set halo [setting MACRO_HALO]
        foreach span [concat [lrange $spans 0 1] [lrange $spans 3 4]] {
            lassign $span name west south east north
            set rows 0
            foreach row [$block getRows] {
                set box [$row getBBox]
                if {[um [$box yMin]] >= $north + $halo - 0.001 && [um [$box xMin]] <= $west && [um [$box xMax]] >= $east} {
                    incr rows
                }
            }
            puts "north margin above $name: $rows rows"
            if {$rows == 0} {
                fail "no row in the north margin above $name for its ingress port buffers"
            }
        }
        lassign $region region_west region_south region_east region_north
        foreach inst $macros {
            if {[[$inst getMaster] getName] eq "pucch_head"} continue
            set box [$inst getBBox]
            if {[um [$box xMin]] < $region_west || [um [$box xMax]] > $region_east} {
                fail "macro [$inst getName] at x [um [$box xMin]] to [um [$box xMax]] lies outside the top region"
            }
        }
    }
}

# MACROS
# Partition: two stacks of two, flush with the west edge (MY) and the east edge (R0).
if {$level eq "pucch_head"} {
    set west 0
    set east 0
    foreach inst $macros {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$box xMin] == [$die xMin] && [$inst getOrient] eq "MY"} {
            incr west
        } elseif {[$box xMax] == [$die xMax] && [$inst getOrient] eq "R0"} {
            incr east
        } else {
            fail "macro $name at [um [$box xMin]] [um [$box yMin]] [$inst getOrient] is not flush west (MY) or east (R0)"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            fail "macro $name is not fixed"
        }
    }
    if {$west != 2 || $east != 2} {
        fail "macro stacks: $west west, $east east, expected 2 and 2"
    }
} else {
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne "pucch_head" && [$inst getPlacementStatus] ni {FIRM LOCKED}} {
            fail "macro [$inst getName] is not fixed"
        }
        if {$plan eq "strip" && [[$inst getMaster] getName] eq "pucch_head" && [$inst getOrient] ne "R0"} {
            fail "partition [$inst getName] is placed [$inst getOrient], not R0"
        }
    }
}

# KEEP-OUTS
# Every macro has a hard halo on each side that faces the core, and a soft
# keep-out beside its pin edge; no cell may sit in a hard one.
set hard {}
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    } else {
        lappend hard [$blockage getBBox]
    }
}
set sram_count [llength [lsearch -all -inline [lmap inst $macros {[$inst getMaster] getName}] fakeram*]]
if {$sram_count > 0 && ([llength $hard] < $sram_count || $soft < 1)} {
    fail "keep-outs: [llength $hard] hard and $soft soft blockages for $sram_count macros"
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master isEndCap]} continue
    set box [$inst getBBox]
    foreach area $hard {
        if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
            fail "cell [$inst getName] lies in a macro halo"
            break
        }
    }
}

# PINS
proc pin_side {bterm} {
    set box [$bterm getBBox]
    set die [$::block getDieArea]
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side [pin_side $bterm]
    set box [$bterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {$level eq "pucch_head"} {
        set layers [lsort -unique [lmap bpin [$bterm getBPins] {[[lindex [$bpin getBoxes] 0] getTechLayer] getName}]]
        if {$layers ne "M5"} {
            fail "pin $name on [join $layers ,], not M5"
        }
        if {[string match ing_* $name]} {
            if {$side ne "north" || abs($x - $width / 2) > 12.5} {
                fail "ingress pin $name on the $side edge at x $x, not in the middle of the north edge"
            }
        } elseif {$side ne "south"} {
            fail "pin $name on the $side edge, not the south edge"
        }
    } elseif {$plan eq "strip"} {
        if {[regexp {^ing(\d)_} $name -> head]} {
            set span [[$block findInst u_head$head] getBBox]
            set middle [um [expr {([$span xMin] + [$span xMax]) / 2}]]
            if {$side ne "north" || abs($x - $middle) > 14} {
                fail "ingress pin $name on the $side edge at x $x, not above the middle of u_head$head"
            }
        } elseif {$name in {clk rst_n}} {
            lassign [setting TOP_REGION] region_west - region_east
            if {$side ne "north" || $x < $region_west || $x > $region_east} {
                fail "pin $name on the $side edge at x $x, not above the top region"
            }
        } elseif {[regexp {^(cmd|rpt)_} $name]} {
            if {$side ne "east"} { fail "stream pin $name on the $side edge, not the east end" }
        } elseif {[regexp {^(tck|tms|tdi|tdo|trst_n|test_mode|scan_)} $name]} {
            if {$side ne "west"} { fail "test pin $name on the $side edge, not the west end" }
        } elseif {$side ne "north"} {
            fail "pin $name on the $side edge, not the north edge"
        }
    }
}

if {$level ne "pucch_head" && $plan ne "strip"} {
    source $plan
}

# SCAN CHAINS
# Follow each chain from its scan_in port through SI and QN to a scan_out port,
# across the buffers and inverters that port buffering and repair put in.
proc chain_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[chain_loads [$output getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port $bterm]
        }
    }
    return $found
}

set chains 0
set seen {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    set length 0
    set ends {}
    while 1 {
        set loads [chain_loads $net]
        set flops [lsearch -all -inline -index 0 $loads flop]
        set ends [lmap item [lsearch -all -inline -index 0 $loads port] {[lindex $item 1] getName}]
        if {[llength $flops] != 1} break
        set next [lindex $flops 0 1]
        if {[dict exists $seen [$next getName]]} {
            fail "flop [$next getName] is in two chains"
            break
        }
        dict set seen [$next getName] 1
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {$length == 0} continue
    if {[llength [lsearch -all -inline $ends {scan_out*}]] != 1} {
        fail "chain from scan_in\[$index\] ends after $length flops on [join $ends ,], not on one scan_out port"
    }
    incr chains
    puts "chain scan_in\[$index\] -> [join $ends ,]: $length flops"
}
if {$chains != $::env(SCAN_CHAINS)} {
    fail "$chains scan chains, expected $::env(SCAN_CHAINS)"
}
set scan_flops [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] SDF*]]
if {$scan_flops != [dict size $seen]} {
    fail "[expr {$scan_flops - [dict size $seen]}] scan flops are in no chain"
}

# LAYERS
# Signals and pins up to the level's top signal layer, supply wires up to its top
# supply layer, and the top's M8 and M9 for supply alone.
set signal_top [[$tech findLayer $::env(SIGNAL_TOP)] getRoutingLevel]
set supply_top [[$tech findLayer $::env(SUPPLY_TOP)] getRoutingLevel]
set max_layer [$block getMaxRoutingLayer]
if {$max_layer > $signal_top} {
    fail "signal routing allowed up to level $max_layer, above $::env(SIGNAL_TOP)"
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_top : $signal_top}]
            if {[$layer getRoutingLevel] > $limit} {
                fail "pin [$bterm getName] on [$layer getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$box isVia]} continue
            if {[$layer getRoutingLevel] > $supply_top} {
                fail "supply wire of [$net getName] on [$layer getName]"
                break
            }
        }
    }
}
if {$level eq "pucch_head"} {
    set pins [lmap bterm [$block getBTerms] {
        expr {[$bterm getSigType] eq "POWER" ? $bterm : [continue]}
    }]
    set pin_layers [lsort -unique [lmap bterm $pins {[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName}]]
    if {$pin_layers ne $::env(SUPPLY_TOP)} {
        fail "power pins on [join $pin_layers ,], expected $::env(SUPPLY_TOP)"
    }
}

# THRESHOLD VOLTAGE MIX
# Standard cells of this level by flavour, taps and fill left out.
set slvt_max 0.35
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master isEndCap]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
        fail "cell [$inst getName] of [$master getName] has no known threshold flavour"
        continue
    }
    dict incr flavours $flavour
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
if {$cells == 0} {
    fail "no standard cells to count"
} else {
    set slvt_share [expr {[dict get $flavours SL] / double($cells)}]
    puts [format "threshold mix of %d cells: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
        [expr {100.0 * [dict get $flavours L] / $cells}] [expr {100.0 * [dict get $flavours R] / $cells}] [expr {100 * $slvt_share}]]
    if {$slvt_share > $slvt_max} {
        fail [format "SLVT share %.1f%% above %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_max}]]
    }
}

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] departures from the plan"
    exit 1
}
puts "check_floorplan: $level matches the plan"
