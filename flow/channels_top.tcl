# The top's cells live in the column between u_head1 and u_head2 (the top region
# and its two channels), in the south channel and at the ends. A partition is a
# hole in the rows, so a wire between the column and a far stretch of the
# channel must turn at the channel below the column, and so must any buffer that
# a repair puts on it.

# STRIP GEOMETRY
# Partition outlines, the column's span and the top of the south channel, in um.
proc strip_geometry {} {
    set block [ord::get_db_block]
    set heads {}
    foreach head {0 1 2 3} {
        set box [[$block findInst u_head$head] getBBox]
        lappend heads [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
            [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    }
    set die [$block getDieArea]
    return [dict create heads $heads \
        column [list [lindex $heads 1 2] [lindex $heads 2 0]] \
        channel_top [lindex $heads 0 1] \
        die [list [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]]
}

# GLOBAL PLACEMENT GUARDS
# Hard blockages, for global placement only, over the north margin beside the
# column, the channels between u_head0 and u_head1 and between u_head2 and u_head3,
# and the end channels above the end pins. Logic placed there would reach the
# rest of the top across a partition. The rows stay free for the port buffers
# and repeaters that legalization puts there later.
proc guard_narrow_areas {end_top} {
    set block [ord::get_db_block]
    set geometry [strip_geometry]
    lassign [dict get $geometry column] column_west column_east
    lassign [dict get $geometry die] die_width die_height
    lassign [dict get $geometry heads] head0 head1 head2 head3
    set north [lindex $head0 3]
    set south [dict get $geometry channel_top]
    set areas [list \
        [list 0 $north $column_west $die_height] \
        [list $column_east $north $die_width $die_height] \
        [list [lindex $head0 2] $south [lindex $head1 0] $north] \
        [list [lindex $head2 2] $south [lindex $head3 0] $north] \
        [list 0 $end_top [lindex $head0 0] $north] \
        [list [lindex $head3 2] $end_top $die_width $north]]
    set guards {}
    foreach area $areas {
        lassign [lmap value $area {expr {round($value * 1000)}}] x0 y0 x1 y1
        lappend guards [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    }
    return $guards
}

proc release_guards {guards} {
    foreach guard $guards {
        odb::dbBlockage_destroy $guard
    }
}

# STRAYS
# A cell in the north margin beside a partition belongs there only as the buffer
# of an ingress port. Any other (a repair buffer, which the resizer puts on the
# straight line between its pins) moves into the column's span of the margin, and
# one left over a partition moves first to the nearer of the margin and the
# channel.
proc pull_strays {} {
    set geometry [strip_geometry]
    lassign [dict get $geometry column] column_west column_east
    set north [lindex [dict get $geometry heads] 0 3]
    set lane_y [expr {[dict get $geometry channel_top] / 2.0}]
    set margin_y [expr {$north + 1.5}]
    set moved 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
        foreach head [dict get $geometry heads] {
            lassign $head west south east top
            if {$x > $west && $x < $east && $y > $south && $y < $top} {
                set y [expr {$top - $y < $y - $south ? $margin_y : $lane_y}]
                $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
                incr moved
            }
        }
        if {$y < $north || ($x > $column_west && $x < $column_east)} continue
        set port_buffer 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
                set port_buffer 1
            }
        }
        if {$port_buffer} continue
        set x [expr {min(max($x, $column_west + 1.0), $column_east - 1.0)}]
        $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
        incr moved
    }
    return $moved
}

# CHANNEL REGISTERS
# The two register stages between each partition's outputs and the top logic
# (north_*) and the second stage of the broadcast to the partitions (south_*)
# are placed in the south channel before global placement:
# - stage 1 of the north buses below the top region, one block a head, so that
#   their loads are straight above them,
# - stage 0 of head N halfway between head N's output pins and its stage 1 block,
# - the broadcast stage in the middle of the top region's width, above the
#   north stage 1 blocks,
# - the registers at the pins at their end of the channel.
# Stages are told apart by what feeds their D input within a few gates (the
# synchronous reset adds one): stage 0 takes a partition pin and stage 1 a
# stage 0 register.
proc d_sources {inst {levels 3}} {
    set pin [$inst findITerm D]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        return {}
    }
    set sources {}
    set nets [list [$pin getNet]]
    for {set level 0} {$level <= $levels && [llength $nets]} {incr level} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set master [[$iterm getInst] getMaster]
                if {[$master isBlock] || [$master isSequential]} {
                    lappend sources $iterm
                    continue
                }
                foreach input [[$iterm getInst] getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $sources
}

proc drives_partition {inst} {
    set queue [lmap iterm [$inst getITerms] {
        expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master getName] eq "pucch_head"} {
                return 1
            }
            if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                lappend queue [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return 0
}

proc place_block {insts center_x bottom_y {columns 8}} {
    set site_width 0.054
    set row_height 0.27
    set pitch 1.404
    set first_x [expr {$center_x - $columns * $pitch / 2.0}]
    set index 0
    foreach inst $insts {
        set column [expr {$index % $columns}]
        set row [expr {$index / $columns}]
        set x [expr {round(($first_x + $column * $pitch) / $site_width) * $site_width}]
        set y [expr {round($bottom_y / $row_height + $row) * $row_height}]
        $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
        $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
        $inst setPlacementStatus FIRM
        incr index
    }
    return [expr {($index + $columns - 1) / $columns}]
}

proc place_channel_registers {region_west region_east} {
    set block [ord::get_db_block]
    set geometry [strip_geometry]
    set stage0 {}
    set stage1 {}
    set pins {}
    set broadcast {}
    set head_of {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![[$inst getMaster] isSequential]} continue
        if {[string match north_* $name]} {
            foreach source [d_sources $inst] {
                if {[regexp {^u_head(\d)$} [[$source getInst] getName] -> head]} {
                    dict lappend stage0 $head $inst
                    dict set head_of $name $head
                    lassign [$source getAvgXY] found x y
                    dict lappend pins $head [expr {$x / 1000.0}]
                    break
                }
            }
        } elseif {[string match south_* $name]} {
            lappend broadcast $inst
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match north_* $name] || [dict exists $head_of $name]} continue
        foreach source [d_sources $inst] {
            if {[dict exists $head_of [[$source getInst] getName]]} {
                dict lappend stage1 [dict get $head_of [[$source getInst] getName]] $inst
                break
            }
        }
    }

    # Of the broadcast registers, the second stage is the one that drives the pins.
    set second [lmap inst $broadcast {expr {[drives_partition $inst] ? $inst : [continue]}}]

    set bottom 0.54
    set width [expr {($region_east - $region_west) / 4.0}]
    set top_rows 0
    set placed 0
    foreach head {0 1 2 3} {
        if {![dict exists $stage0 $head] || ![dict exists $stage1 $head]} {
            error "place_channel_registers: no north registers found for u_head$head"
        }
        set stage1_x [expr {$region_west + ($head + 0.5) * $width}]
        set rows [place_block [dict get $stage1 $head] $stage1_x $bottom]
        set top_rows [expr {max($top_rows, $rows)}]

        set head_pins [dict get $pins $head]
        set pins_x [expr {[tcl::mathop::+ {*}$head_pins] / [llength $head_pins]}]
        place_block [dict get $stage0 $head] [expr {($pins_x + $stage1_x) / 2.0}] $bottom
        incr placed [expr {[llength [dict get $stage0 $head]] + [llength [dict get $stage1 $head]]}]
    }
    set middle [expr {($region_west + $region_east) / 2.0}]
    place_block $second $middle [expr {$bottom + ($top_rows + 2) * 0.27}] 12
    incr placed [llength $second]
    puts "channel registers: $placed placed in the south channel, [llength $second] of them broadcast"

    # The port reset synchronizer feeds the partitions' rst_n pins, the top's
    # registers and the end registers, and takes rst_n from the north edge above
    # the top region; below the top region in the channel its input comes straight
    # down the column. Left to the placer it went under u_head2, and rst_n with it.
    set synchronizer [lmap inst [$block getInsts] {
        expr {[string match u_rst_sync.* [$inst getName]] && [[$inst getMaster] isSequential] ? $inst : [continue]}
    }]
    if {![llength $synchronizer]} {
        error "place_channel_registers: no port reset synchronizer u_rst_sync"
    }
    place_block $synchronizer $middle [expr {$bottom + ($top_rows + 8) * 0.27}] 4
    puts "port reset synchronizer: [llength $synchronizer] registers below the top region"

    # The registers at the pins (the command capture stage, cmd_ready, the report
    # output and skid registers, the scan stages) go to the ends of the channel,
    # beside their pins.
    lassign [dict get $geometry die] die_width
    set ends {}
    foreach {side patterns columns x} [list \
        east {cmd_ready_reg rpt_valid_reg rpt_last_reg rpt_data* u_cmd_rx.cmd_capture_* u_rpt_tx.rpt_skid_*} 16 \
            [expr {$die_width - 14.0}] \
        west {scan_pipe_in* scan_out*} 8 10.0] {
        set insts {}
        foreach inst [$block getInsts] {
            set name [string map {\\ {}} [$inst getName]]
            foreach pattern $patterns {
                if {[string match $pattern $name] && [[$inst getMaster] isSequential]} {
                    lappend insts $inst
                    break
                }
            }
        }
        if {![llength $insts]} {
            error "place_channel_registers: no port registers found for the $side end"
        }
        place_block [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts] $x $bottom $columns
        puts "port registers: [llength $insts] at the $side end"
        lappend ends {*}$insts
    }
    return [concat {*}[dict values $stage0] {*}[dict values $stage1] $second $synchronizer $ends]
}

proc release_registers {insts} {
    foreach inst $insts {
        $inst setPlacementStatus PLACED
    }
}

# GATEWAYS
# A net whose wire from its driver to a load would pass more than depth um over
# a partition gets a buffer where the wire can turn: in the south channel, below
# the column's edge on the side of the far pins. The buffer takes over the far
# loads, so both nets keep to the channel and the column. Setup repair may
# remove such a buffer as surplus, judging the new wire by its straight line, so
# the flow looks again after each setup repair and repairs the nets around it;
# dont_touch would stop repair_design from buffering those nets.
proc pin_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set role [expr {[$iterm isOutputSignal] ? "driver" : "load"}]
        lappend points [list $role [expr {$x / 1000.0}] [expr {$y / 1000.0}] $iterm pin]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set role [expr {[$bterm getIoType] eq "INPUT" ? "driver" : "load"}]
        lappend points [list $role [expr {([$box xMin] + [$box xMax]) / 2000.0}] \
            [expr {([$box yMin] + [$box yMax]) / 2000.0}] $bterm port]
    }
    return $points
}

proc crosses {x0 y0 x1 y1 heads depth} {
    set steps [expr {max(1, int(hypot($x1 - $x0, $y1 - $y0) / 2.0))}]
    for {set step 0} {$step <= $steps} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
        set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
        foreach head $heads {
            lassign $head west south east north
            if {$x > $west + $depth && $x < $east - $depth && $y > $south + $depth && $y < $north - $depth} {
                return 1
            }
        }
    }
    return 0
}

proc insert_gateways {depth buffer_cell} {
    set block [ord::get_db_block]
    set geometry [strip_geometry]
    set heads [dict get $geometry heads]
    lassign [dict get $geometry column] column_west column_east
    set lane_y [expr {[dict get $geometry channel_top] / 2.0}]
    set clock_nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_nets [get_full_name $source]
        }
    }
    set strays [pull_strays]
    set inserted 0
    set unresolved {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} continue
        if {[$net getName] in $clock_nets} continue
        set points [pin_points $net]
        set driver [lsearch -inline -index 0 $points driver]
        if {$driver eq ""} continue
        set driver_object [lindex $driver 3]
        if {[lindex $driver 4] eq "pin" && [string match TIE* [[[$driver_object getInst] getMaster] getName]]} continue
        lassign $driver - driver_x driver_y
        set far {}
        foreach point [lsearch -all -inline -index 0 $points load] {
            lassign $point - x y
            if {[crosses $driver_x $driver_y $x $y $heads $depth]} {
                lappend far $point
            }
        }
        if {![llength $far]} continue
        if {[llength [lsearch -all -inline -index 4 $far port]]} {
            lappend unresolved [$net getName]
            continue
        }

        # Candidate turns: below the column's west and east edges and below the driver.
        set far_x [expr {[tcl::mathop::+ {*}[lmap point $far {lindex $point 1}]] / [llength $far]}]
        set turns {}
        if {$far_x < $column_west || $driver_x < $column_west} {
            lappend turns [expr {$column_west + 1.5}]
        }
        if {$far_x > $column_east || $driver_x > $column_east} {
            lappend turns [expr {$column_east - 1.5}]
        }
        lappend turns $driver_x [expr {min(max($driver_x, $column_west + 1.5), $column_east - 1.5)}]
        set found {}
        foreach turn_x $turns {
            if {[crosses $driver_x $driver_y $turn_x $lane_y $heads $depth]} continue
            set clear 1
            foreach point $far {
                if {[crosses $turn_x $lane_y [lindex $point 1] [lindex $point 2] $heads $depth]} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                set found $turn_x
                break
            }
        }
        if {$found eq ""} {
            lappend unresolved [$net getName]
            continue
        }
        set loads [lmap point $far {
            set iterm [lindex $point 3]
            get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }]
        insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -load_pins $loads \
            -location [list [format %.3f $found] [format %.3f $lane_y]] -buffer_name gateway
        incr inserted
    }
    puts "gateways: $strays stray cells moved, $inserted buffers inserted, [llength $unresolved] nets left crossing"
    foreach name $unresolved {
        puts "  crossing: $name"
    }
    return $unresolved
}

# CELLS OVER PARTITIONS
# Cells that repair left over a partition, each with its depth there: the
# legalizer must move it at least that far.
proc report_cells_over_partitions {file} {
    set block [ord::get_db_block]
    set heads [dict get [strip_geometry] heads]
    set handle [open $file w]
    set count 0
    set deepest 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
        foreach head $heads {
            lassign $head west south east north
            if {$x > $west && $x < $east && $y > $south && $y < $north} {
                set depth [expr {min($x - $west, $east - $x, $y - $south, $north - $y)}]
                set deepest [expr {max($deepest, $depth)}]
                puts $handle [format "%-40s %-26s %8.2f %8.2f depth %6.2f" [$inst getName] \
                    [[$inst getMaster] getName] $x $y $depth]
                incr count
            }
        }
    }
    close $handle
    puts [format "cells over partitions: %d, deepest %.1f um" $count $deepest]
}
