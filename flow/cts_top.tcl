source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/channels_top.tcl

set reports $::env(OUT)/reports
load_stage $::env(OUT)/placed.odb
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set geometry [strip_geometry]
lassign [dict get $geometry column] column_west column_east
set lane_y [expr {[dict get $geometry channel_top] / 2.0}]
set trunk_buffer BUFx10_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L

# PARTITION LATENCY
# Each partition's registers are clocked this long after its clk pin, at the
# middle of the clock tree paths of its timing view. The top's registers are
# balanced to the partitions' registers, not to their pins.
proc tree_path {lib kind} {
    set handle [open $lib]
    set lines [split [read $handle] "\n"]
    close $handle
    set start [lsearch -regexp $lines {^\s*pin\("clk"\)}]
    if {$start < 0} {
        error "no clk pin in $lib"
    }
    set type [lsearch -start $start -regexp $lines "timing_type : ${kind}_clock_tree_path"]
    set value [lsearch -start $type -regexp $lines {values\(}]
    if {$type < 0 || $value < 0 || ![regexp {"([0-9.]+)"} [lindex $lines $value] -> delay]} {
        error "no $kind clock tree path for clk in $lib"
    }
    return $delay
}

set partition_latency {}
foreach {corner lib} [list ss $::env(BLOCK_LIBS) ff $::env(BLOCK_FAST_LIBS)] {
    set early [tree_path $lib min]
    set late [tree_path $lib max]
    dict set partition_latency $corner [expr {($early + $late) / 2.0}]
    puts [format "partition clk to its registers at %s: %.1f to %.1f ps, middle %.1f ps" $corner $early $late \
        [dict get $partition_latency $corner]]
}

# SINKS
# The SRAMs come off the clock and join the nearest leaf of the register tree
# once it is built, through a buffer of their own beside the pin; the tree
# builder would give them a macro tree of their own and clock them well ahead of
# the flops.
proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc center {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs [expr {$x / 1000.0}]
        lappend ys [expr {$y / 1000.0}]
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

set clock_net [$block findNet clk]
set srams {}
set partitions {}
set groups [dict create column {} west {} east {}]
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq "fakeram_256x64"} {
        lappend srams $inst
        $iterm disconnect
    } elseif {[$master getName] eq "pucch_head"} {
        lappend partitions $iterm
    } elseif {[$master isSequential]} {
        lassign [center [list $iterm]] x y
        dict lappend groups [expr {$x < $column_west ? "west" : $x > $column_east ? "east" : "column"}] $iterm
    }
}
set partitions [lsort -command {apply {{a b} {
    expr {[lindex [center [list $a]] 0] < [lindex [center [list $b]] 0] ? -1 : 1}
}}} $partitions]

# The channel registers west and east of the column stand in a few compact
# blocks (the channel stages and the end registers), far apart. Each block is a
# group of its own, cut where two registers lie more than 20 um apart, so that no
# leaf spans two blocks.
proc blocks {sinks side} {
    set sorted [lsort -real -index 0 [lmap iterm $sinks {list [lindex [center [list $iterm]] 0] $iterm}]]
    set found {}
    set current {}
    set last {}
    foreach item $sorted {
        lassign $item x iterm
        if {$last ne "" && $x - $last > 20.0} {
            lappend found $current
            set current {}
        }
        lappend current $iterm
        set last $x
    }
    lappend found $current
    set named {}
    foreach block $found index [lsearch -all $found *] {
        dict set named $side$index $block
    }
    return $named
}

set side_groups [dict merge [blocks [dict get $groups west] west] [blocks [dict get $groups east] east]]
set groups [dict merge [dict create column [dict get $groups column]] $side_groups]
dict for {group sinks} $groups {
    lassign [center $sinks] x y
    puts [format "%s registers: %d around x %.1f um" $group [llength $sinks] $x]
}

# TRUNK
# A buffer every step along a planned path; each takes over the loads of the one
# before. The paths keep to the column and the south channel.
proc lay_trunk {loads points buffer name} {
    set pins [lmap iterm $loads {get_pins [pin_name $iterm]}]
    set index 0
    foreach point $points {
        set net [get_nets -of_objects [lindex $pins 0]]
        insert_buffer -buffer_cell $buffer -net $net -load_pins $pins \
            -location [lmap value $point {format %.3f $value}] -buffer_name ${name}_$index -net_name ${name}_$index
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

set step 60.0
set register_sinks [concat {*}[dict values $groups]]
set all_sinks [concat $partitions $register_sinks]
set port [$block findBTerm clk]
set port_box [$port getBBox]
set root [list [expr {([$port_box xMin] + [$port_box xMax]) / 2000.0}] [expr {[$port_box yMin] / 1000.0 - 1.0}]]
lay_trunk $all_sinks [list $root] $::env(CTS_ROOT_BUF) clk_root

# Two trees leave the root. The partitions' pins must be clocked their own
# latency ahead of the top's registers, so their trunk is short; the top's
# registers share one hub and the delay that follows it, which keeps most of
# their clock path common and the derates' pessimism between them small.
set hub_net [lay_trunk $register_sinks [list $root] $trunk_buffer clk_hub]

# Both trees drop to the south channel at the point from which all four
# partition pins are equally far, halfway between the middles of each pair, and
# run along it side by side.
set pin_x [lmap iterm $partitions {lindex [center [list $iterm]] 0}]
set west_middle [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2.0}]
set east_middle [expr {([lindex $pin_x 2] + [lindex $pin_x 3]) / 2.0}]
set split [list [expr {($west_middle + $east_middle) / 2.0}] $lane_y]
set west_sinks [concat {*}[lmap {group sinks} $side_groups {expr {[string match west* $group] ? $sinks : [continue]}}]]
set east_sinks [concat {*}[lmap {group sinks} $side_groups {expr {[string match east* $group] ? $sinks : [continue]}}]]

lay_trunk $partitions [steps $root $split $step] $trunk_buffer clk_drop
lay_trunk [lrange $partitions 0 1] [steps $split [list $west_middle $lane_y] $step] $trunk_buffer clk_trunk_west
lay_trunk [lrange $partitions 2 3] [steps $split [list $east_middle $lane_y] $step] $trunk_buffer clk_trunk_east

# The registers' drop ends at the same point; the column's registers branch
# off there and go back up into the top region, which makes their path about
# as long as the side branches' and leaves the drop common to all.
set register_split [list [lindex $split 0] [expr {$lane_y + 1.5}]]
lay_trunk $register_sinks [steps $root $register_split $step] $trunk_buffer clk_register_drop
set column_center [center [dict get $groups column]]
set column_net [lay_trunk [dict get $groups column] [steps $register_split $column_center $step] $trunk_buffer clk_column]
lay_trunk $west_sinks [steps $register_split [list $west_middle [lindex $register_split 1]] $step] \
    $trunk_buffer clk_register_west
lay_trunk $east_sinks [steps $register_split [list $east_middle [lindex $register_split 1]] $step] \
    $trunk_buffer clk_register_east

# Each partition pin gets a buffer of its own in the channel below it.
set partition_nets {}
foreach iterm $partitions head {0 1 2 3} {
    lassign [center [list $iterm]] x y
    set middle [expr {$head < 2 ? $west_middle : $east_middle}]
    lappend partition_nets [lay_trunk [list $iterm] [steps [list $middle $lane_y] [list $x $lane_y] $step] \
        $trunk_buffer clk_head$head]
}

# Each block of channel registers west and east of the column gets a branch from
# the middle of its side, along the channel and up to the block.
set branches [dict create column [list $column_net] partitions $partition_nets]
dict for {group sinks} $side_groups {
    set middle [expr {[string match west* $group] ? $west_middle : $east_middle}]
    lassign [center $sinks] x y
    set path [concat [steps [list $middle [lindex $register_split 1]] [list $x [lindex $register_split 1]] $step] \
        [list [list $x $y]]]
    dict set branches $group [list [lay_trunk $sinks $path $trunk_buffer clk_$group]]
}

# TCK
# From the west end along the channel, then up into the column to the TAP.
set tck_net [$block findNet tck]
set tck_sinks [lmap iterm [$tck_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set tck_box [[$block findBTerm tck] getBBox]
set tck_port [list [expr {[$tck_box xMax] / 1000.0 + 1.0}] $lane_y]
set tck_center [center $tck_sinks]
set tck_x [lindex $tck_center 0]
if {$tck_x >= $column_west && $tck_x <= $column_east} {
    set tck_x [expr {min(max($tck_x, $column_west + 1.5), $column_east - 1.5)}]
}
set tck_turn [list $tck_x $lane_y]
set tck_net [lay_trunk $tck_sinks [concat [list $tck_port] [steps $tck_port $tck_turn $step] [steps $tck_turn $tck_center $step]] \
    $trunk_buffer tck_trunk]

# LEAVES
# The tree builder clusters each group's registers under the buffers above.
# Dummy loads are left out, as in the partition's tree.
set leaf_roots [list [get_name $column_net] [get_name $tck_net]]
dict for {group sinks} $side_groups {
    if {[llength $sinks] > 1} {
        lappend leaf_roots [get_name [lindex [dict get $branches $group] 0]]
    }
}
clock_tree_synthesis -clk_nets $leaf_roots \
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

set leaves [leaf_nets [sta::sta_to_db_net $column_net]]
foreach inst $srams {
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
    [$inst findITerm clk] connect $best
    set pin [get_pins "[$inst getName]/clk"]
    set box [$inst getBBox]
    set outside [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 2.5 : -2.5}]
    insert_buffer -buffer_cell $trunk_buffer -net [get_nets [$best getName]] -load_pins $pin \
        -location [list [format %.3f [expr {$x / 1000.0 + $outside}]] [format %.3f [expr {$y / 1000.0}]]] \
        -buffer_name clk_sram -net_name clk_sram
    puts "sram [$inst getName] on [$best getName] through its own buffer, leaf driver [expr {$best_distance / 1000.0}] um away"
}

# BALANCE
# Every register group and the partitions' registers are brought to the latest of
# them at SS with delay buffers ahead of their branch, in two rounds: the first
# at the nominal delay of one buffer, the second at the delay that each branch
# has shown. ASAP7 buffers keep their ratio between SS and FF, so the corners
# follow.
proc arrival {iterm} {
    set pin [get_pins [pin_name $iterm]]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    return [expr {($late + $early) / 2.0}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc measure {groups partitions partition_latency} {
    estimate_parasitics -placement
    set found {}
    dict for {group sinks} $groups {
        dict set found $group [mean [lmap iterm $sinks {arrival $iterm}]]
    }
    dict set found partitions [expr {[mean [lmap iterm $partitions {arrival $iterm}]] + $partition_latency}]
    return $found
}

proc delay_branch {net count buffer name} {
    set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    set location [lmap value [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] {expr {$value / 1000.0 + 0.5}}]
    for {set k 0} {$k < $count} {incr k} {
        set net [get_nets -of_objects [lindex $loads 0]]
        insert_buffer -buffer_cell $buffer -net $net -load_pins $loads -location $location \
            -buffer_name ${name} -net_name ${name}
    }
}

proc report_round {round target found} {
    puts [format "round %d, target %.1f ps: %s" $round $target [join [lmap {key value} $found {format "%s %.1f" $key $value}] ", "]]
}

set latency [dict get $partition_latency ss]
set nominal 25.0
set found [measure $groups $partitions $latency]
set registers_latest [tcl::mathfunc::max {*}[dict values [dict remove $found partitions]]]
set common [expr {int(floor(([dict get $found partitions] - $registers_latest) / $nominal))}]
if {$common > 0} {
    delay_branch $hub_net $common $delay_buffer clk_delay_common
}
puts "common register delay: $common buffers"
set before [measure $groups $partitions $latency]
set target [tcl::mathfunc::max {*}[dict values $before]]
report_round 0 $target $before
set added {}
dict for {group value} $before {
    set count [expr {int(round(($target - $value) / $nominal))}]
    dict set added $group $count
    foreach net [dict get $branches $group] {
        delay_branch $net $count $delay_buffer clk_delay_${group}
    }
}
set after [measure $groups $partitions $latency]
report_round 1 $target $after
dict for {group value} $after {
    set count [dict get $added $group]
    set each [expr {$count > 0 ? ($value - [dict get $before $group]) / $count : $nominal}]
    set more [expr {int(round(($target - $value) / $each))}]
    if {$more <= 0} continue
    foreach net [dict get $branches $group] {
        delay_branch $net $more $delay_buffer clk_delay_${group}
    }
}

# REPORT
set found [measure $groups $partitions $latency]
set handle [open $reports/tree_latency.txt w]
puts $handle [format "partition clk to registers: ss %.1f ps, ff %.1f ps" \
    [dict get $partition_latency ss] [dict get $partition_latency ff]]
foreach iterm $partitions {
    puts $handle [format "%-16s arrival %.1f ps, its registers %.1f ps" [pin_name $iterm] [arrival $iterm] \
        [expr {[arrival $iterm] + $latency}]]
}
dict for {group sinks} $groups {
    set values [lmap iterm $sinks {arrival $iterm}]
    puts $handle [format "%-8s %5d registers, mean %.1f ps, %.1f to %.1f ps" $group [llength $sinks] [mean $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
close $handle
puts [exec cat $reports/tree_latency.txt]

write_stage tree
