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
        if {[[$inst getMaster] getName] eq "pucch_head" && [$inst getOrient] ne "R0"} {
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
        if {[string match ing_* $name]} {
            if {$side ne "north" || abs($x - $width / 2) > 12.5} {
                fail "ingress pin $name on the $side edge at x $x, not in the middle of the north edge"
            }
        } elseif {$side ne "south"} {
            fail "pin $name on the $side edge, not the south edge"
        }
    } else {
        if {[regexp {^ing(\d)_} $name -> head]} {
            set inst [$block findInst u_head$head]
            set span [$inst getBBox]
            if {$side ne "north" || $x < [um [$span xMin]] || $x > [um [$span xMax]]} {
                fail "ingress pin $name on the $side edge at x $x, not above u_head$head"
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

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] departures from the plan"
    exit 1
}
puts "check_floorplan: $level matches the plan"
