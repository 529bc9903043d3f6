source $::env(FLOW_DIR)/platform.tcl

set reports $::env(OUT)/reports
load_corners $::env(OUT)/placed.odb
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own and clock them
# well ahead of the flops. They come off the clock here and join the nearest leaf
# of the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        set pin [$inst findITerm clk]
        lappend srams [list $inst [[$pin getNet] getName]]
        $pin disconnect
    }
}

# TREE
# Dummy loads are left out: with two corners loaded the builder finds no master
# for them (CTS-0118).
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUFS) \
    -sink_clustering_enable -balance_levels -apply_ndr root_only -repair_clock_nets \
    -dont_use_dummy_load

# DELAY BUFFERS BEFORE THE CLOCK MUX
# The builder finds no sinks behind the ingress clock mux and pads the mux's clk
# leg with delay buffers (some 250 ps) to meet its latency target. Only shift uses
# that leg, where the ingress tree then ran 300 ps behind the core's and every
# chain hop into it needed hold buffers. The padding comes out, so in shift the
# ingress tree starts from the core tree's leaf as it is.
proc feeds_logic {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach sink [[$iterm getNet] getITerms] {
            if {![$sink isInputSignal]} {
                continue
            }
            set load [$sink getInst]
            set master [[$load getMaster] getName]
            if {[string match delaybuf_* [$load getName]]} {
                if {[feeds_logic $load]} {
                    return 1
                }
            } elseif {![regexp {^(BUF|ICG)} $master] && ![[$load getMaster] isSequential]} {
                return 1
            }
        }
    }
    return 0
}

set padding {}
foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]] && [feeds_logic $inst]} {
        lappend padding [$inst getName]
    }
}
puts "delay buffers before clock logic: [llength $padding]"
if {[llength $padding]} {
    remove_buffers {*}$padding
}

# SRAM LEAVES
proc leaf_nets {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential]} {
                incr sinks
            } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]] && [$iterm isInputSignal]} {
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
        if {$sinks} {
            lappend leaves $net
        }
    }
    return $leaves
}

foreach entry $srams {
    lassign $entry inst net_name
    set leaves [leaf_nets [$block findNet $net_name]]
    lassign [[$inst findITerm clk] getAvgXY] found x y
    set best ""
    set best_distance 1e12
    foreach net $leaves {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] found dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq ""} {
        error "no leaf of $net_name for [$inst getName]"
    }
    [$inst findITerm clk] connect $best
    puts "sram [$inst getName] on [$best getName], driver [expr {$best_distance / 1000.0}] um away"
}

write_stage tree
