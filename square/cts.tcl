source $::env(FLOW_DIR)/platform.tcl

set reports $::env(OUT)/reports
load_stage $::env(OUT)/placed.odb
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
lassign $::env(SQUARE_BAND) band_south band_north
set band_middle [expr {($band_south + $band_north) / 2.0}]
set trunk_buffer BUFx10_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L
set step 60.0

# PARTITION LATENCY
# The middle of the clock tree paths in the partition's timing view, from its
# clk pin to its registers. The top's registers are balanced to the partitions'
# registers, not to their pins.
proc tree_delay {lib kind} {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    set pin [string first {pin("clk")} $text]
    set arc [string first "timing_type : ${kind}_clock_tree_path" $text $pin]
    if {$pin < 0 || $arc < 0 || ![regexp -start $arc {values\s*\(\s*"([0-9.]+)"} $text -> delay]} {
        error "no $kind clock tree path for clk in $lib"
    }
    return $delay
}

set partition_latency {}
foreach {corner lib} [list ss $::env(BLOCK_LIBS) ff $::env(BLOCK_FAST_LIBS)] {
    dict set partition_latency $corner [expr {([tree_delay $lib min] + [tree_delay $lib max]) / 2.0}]
}
puts "partition clk to its registers: [join [lmap {corner value} $partition_latency {format {%s %.1f ps} $corner $value}] {, }]"

# SINKS
# The SRAMs come off the clock and join the nearest leaf of the register tree
# once it is built, through a buffer of their own beside the pin.
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

set srams {}
set partitions {}
set registers {}
foreach iterm [[$block findNet clk] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "fakeram_256x64"} {
        lappend srams [$iterm getInst]
        $iterm disconnect
    } elseif {[$master getName] eq "pucch_head"} {
        dict set partitions [[$iterm getInst] getName] $iterm
    } elseif {[$master isSequential]} {
        lappend registers $iterm
    }
}

# TRUNKS
# A buffer every step along a path; each takes over the loads of the one before.
# Nets get names of their own, since a net and a buffer of the same name make
# the SPEF's internal nodes read as pins of the buffer (STA-1652).
proc lay_trunk {loads points buffer name} {
    set pins [lmap iterm $loads {get_pins [pin_name $iterm]}]
    set index 0
    foreach point $points {
        insert_buffer -buffer_cell $buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
            -location [lmap value $point {format %.3f $value}] -buffer_name ${name}_$index -net_name ${name}_${index}_net
        incr index
    }
    return [get_nets -of_objects [lindex $pins 0]]
}

proc steps {from to step} {
    lassign $from x0 y0
    lassign $to x1 y1
    set count [expr {max(1, int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $step)))}]
    set points {}
    for {set k 1} {$k <= $count} {incr k} {
        lappend points [list [expr {$x0 + ($x1 - $x0) * $k / double($count)}] [expr {$y0 + ($y1 - $y0) * $k / double($count)}]]
    }
    return $points
}

# The root sits under the clk pin on the north edge, and the drop runs down the
# channel between u_head0 and u_head1 to the middle of the band. There the
# partitions' tree and the registers' hub part. The partitions' pins must be
# clocked their own latency ahead of the top's registers, so their tree has
# no more than a buffer a step and one buffer beside each pin.
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2000.0}]
set root [list $port_x [expr {[$port_box yMin] / 1000.0 - 1.0}]]
set centre [list $port_x $band_middle]
set partition_pins [dict values $partitions]
lay_trunk [concat $partition_pins $registers] [list $root] $::env(CTS_ROOT_BUF) clk_root
lay_trunk [concat $partition_pins $registers] [steps $root $centre $step] $trunk_buffer clk_drop
set hub_net [lay_trunk $registers [list $centre] $trunk_buffer clk_hub]

# West and east the partitions' pins share a column (u_head0 over u_head2,
# u_head1 over u_head3): one branch along the band's middle to each column,
# then one buffer beside each pin.
set branches {}
foreach {side heads} {west {u_head0 u_head2} east {u_head1 u_head3}} {
    set pins [lmap head $heads {dict get $partitions $head}]
    set column_x [lindex [location [lindex $pins 0]] 0]
    lay_trunk $pins [steps $centre [list $column_x $band_middle] $step] $trunk_buffer clk_$side
    foreach head $heads iterm $pins {
        lassign [location $iterm] x y
        set beside [expr {$y > $band_middle ? $y - 1.5 : $y + 1.5}]
        dict set branches $head [lay_trunk [list $iterm] [list [list $x $beside]] $trunk_buffer clk_$head]
    }
}

# TCK
# From the west end along the band to the TAP's registers.
set tck_sinks [lmap iterm [[$block findNet tck] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set tck_box [[$block findBTerm tck] getBBox]
set tck_port [list [expr {[$tck_box xMax] / 1000.0 + 1.0}] [expr {([$tck_box yMin] + [$tck_box yMax]) / 2000.0}]]
set tck_xs [lmap iterm $tck_sinks {lindex [location $iterm] 0}]
set tck_ys [lmap iterm $tck_sinks {lindex [location $iterm] 1}]
set tck_centre [list [expr {[tcl::mathop::+ {*}$tck_xs] / [llength $tck_xs]}] [expr {[tcl::mathop::+ {*}$tck_ys] / [llength $tck_ys]}]]
set tck_net [lay_trunk $tck_sinks [concat [list $tck_port] [steps $tck_port $tck_centre $step]] $trunk_buffer tck_trunk]

# LEAVES
# The tree builder clusters the registers under the hub and the TAP's under the
# tck trunk. Dummy loads are left out, as in the partition's tree.
clock_tree_synthesis -clk_nets [list [get_name $hub_net] [get_name $tck_net]] \
    -root_buf $::env(CTS_ROOT_BUF) -buf_list $::env(CTS_BUFS) -sink_clustering_enable -repair_clock_nets \
    -dont_use_dummy_load

# SRAM LEAVES
proc leaf_nets {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential]} {
                incr sinks
            } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
                lappend queue [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$sinks} {
            lappend leaves $net
        }
    }
    return $leaves
}

set leaves [leaf_nets [sta::sta_to_db_net $hub_net]]
foreach inst $srams {
    lassign [location [$inst findITerm clk]] x y
    set best ""
    set best_distance 1e12
    foreach net $leaves {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            lassign [location $iterm] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    [$inst findITerm clk] connect $best
    set box [$inst getBBox]
    set outside [expr {$x > ([$box xMin] + [$box xMax]) / 2000.0 ? 2.5 : -2.5}]
    insert_buffer -buffer_cell $trunk_buffer -net [get_nets [$best getName]] -load_pins [get_pins "[$inst getName]/clk"] \
        -location [list [format %.3f [expr {$x + $outside}]] [format %.3f $y]] -buffer_name clk_sram -net_name clk_sram_net
    puts [format "sram %s on %s through its own buffer, leaf driver %.1f um away" [$inst getName] [$best getName] $best_distance]
}

# BALANCE
# The top's registers and each partition's registers are brought to the latest
# of them at SS with delay buffers ahead of their branch, in two rounds: the
# first at the nominal delay of one buffer, the second at the delay that each
# branch has shown.
proc arrival {iterm} {
    set pin [get_pins [pin_name $iterm]]
    return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
}

proc measure {registers partitions latency} {
    estimate_parasitics -placement
    set values [lmap iterm $registers {arrival $iterm}]
    set found [dict create registers [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    dict for {head iterm} $partitions {
        dict set found $head [expr {[arrival $iterm] + $latency}]
    }
    return $found
}

proc delay_branch {net count buffer name} {
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set location [lmap value [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] {expr {$value / 1000.0 + 0.5}}]
    for {set k 0} {$k < $count} {incr k} {
        insert_buffer -buffer_cell $buffer -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
            -location $location -buffer_name $name -net_name ${name}_net
    }
}

dict set branches registers $hub_net
set latency [dict get $partition_latency ss]
set nominal 25.0
set before [measure $registers $partitions $latency]
set target [tcl::mathfunc::max {*}[dict values $before]]
puts "round 0, target [format %.1f $target] ps: $before"
set added {}
dict for {group value} $before {
    set count [expr {int(round(($target - $value) / $nominal))}]
    dict set added $group $count
    delay_branch [dict get $branches $group] $count $delay_buffer clk_delay_$group
}
set after [measure $registers $partitions $latency]
puts "round 1: $after"
dict for {group value} $after {
    set count [dict get $added $group]
    set each [expr {$count > 0 ? ($value - [dict get $before $group]) / $count : $nominal}]
    set more [expr {int(round(($target - $value) / $each))}]
    if {$more > 0} {
        delay_branch [dict get $branches $group] $more $delay_buffer clk_delay_$group
    }
}

# REPORT
set found [measure $registers $partitions $latency]
set handle [open $reports/tree_latency.txt w]
puts $handle [format "partition clk to registers: ss %.1f ps, ff %.1f ps" [dict get $partition_latency ss] [dict get $partition_latency ff]]
dict for {head iterm} $partitions {
    puts $handle [format "%-16s arrival %.1f ps, its registers %.1f ps" [pin_name $iterm] [arrival $iterm] [dict get $found $head]]
}
set values [lmap iterm $registers {arrival $iterm}]
puts $handle [format "registers %5d, mean %.1f ps, %.1f to %.1f ps" [llength $registers] [dict get $found registers] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
close $handle
puts [exec cat $reports/tree_latency.txt]

write_stage tree
