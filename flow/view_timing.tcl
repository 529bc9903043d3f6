set step $::env(VIEW_STEP)
set level $::env(VIEW_LEVEL)
set work $::env(VIEW_WORK)
set margin $::env(VIEW_MARGIN_PS)
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

proc require {args} {
    foreach path $args {
        if {![file readable $path]} {
            puts "FAIL missing $path"
            exit 1
        }
    }
}

suppress_msg 1212
file mkdir $work

# CONSTRAINTS
# A hand-off SDC read back on the hand-off netlist and parasitics, at both
# corners, must repeat the figures that the level's own SDC gave on its
# database when the file was written.
if {$step eq "sdc"} {
    require $::env(VIEW_NETLIST) $::env(VIEW_SPEF) $::env(VIEW_SDC) $::env(VIEW_FIGURES)
    define_corners slow fast
    foreach {name libs blocks} {slow SLOW_LIBS BLOCK_LIBS fast FAST_LIBS BLOCK_FAST_LIBS} {
        set block_libs [expr {[info exists ::env($blocks)] ? $::env($blocks) : {}}]
        foreach lib [concat $::env($libs) $::env(SRAM_LIB) $block_libs] {
            require $lib
            read_liberty -corner $name $lib
        }
    }
    read_verilog $::env(VIEW_NETLIST)
    link_design $level
    read_spef -corner slow $::env(VIEW_SPEF)
    read_spef -corner fast $::env(VIEW_SPEF)
    read_sdc $::env(VIEW_SDC)

    set figures [dict create \
        setup_wns [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
        setup_tns [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
        hold_wns [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
        hold_tns [format %.2f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] \
        endpoints [llength [sta::endpoints]]]
    set handle [open $::env(VIEW_FIGURES)]
    set written [read $handle]
    close $handle
    set lines {}
    foreach key [dict keys $figures] {
        if {![dict exists $written $key]} {
            fail "$key missing from $::env(VIEW_FIGURES)"
            continue
        }
        set before [dict get $written $key]
        set after [dict get $figures $key]
        lappend lines [format "%-10s %12s %12s" $key $before $after]
        if {abs($after - $before) > ($key eq "endpoints" ? 0 : 0.01)} {
            fail "$key $after from [file tail $::env(VIEW_SDC)], $before from the level's SDC"
        }
    }
    set handle [open $work/[file rootname [file tail $::env(VIEW_SDC)]].txt w]
    puts $handle "[file tail $::env(VIEW_SDC)] read back on [file tail $::env(VIEW_NETLIST)] and [file tail $::env(VIEW_SPEF)], corners slow and fast, times in ps\n"
    puts $handle [format "%-10s %12s %12s" figure "level's SDC" "hand-off SDC"]
    puts $handle [join $lines \n]
    foreach message $failures {
        puts $handle "FAIL $message"
    }
    puts $handle [expr {[llength $failures] ? "view constraints: FAIL" : "view constraints: PASS"}]
    close $handle
    if {[llength $failures]} {
        exit 1
    }
    puts "[file tail $::env(VIEW_SDC)]: repeats the level's figures"
    exit 0
}

set corner $::env(VIEW_CORNER)
set layout_table $work/${level}_${corner}_layout.txt
set layout_sdc $work/${level}_${corner}_layout.sdc

# PORT TIMING
# The worst slack at every data port for setup and for hold, for a rising and a
# falling edge at the port, with the kind of path end that sets it: a register
# or block check, an output delay, or a bound from the SDC's exceptions, which a
# model does not carry.
proc port_timing {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set rows {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $clock_ports || $name in {VDD VSS}} continue
        set direction [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
        foreach {side check} {max setup min hold} {
            foreach edge {rise fall} {
                set worst ""
                set kind none
                foreach end [find_timing_paths -${edge}_$direction $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
                    set slack [sta::time_sta_ui [$end slack]]
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                        if {[$end is_path_delay]} {
                            set kind bound
                        } elseif {[$end is_output_delay]} {
                            set kind output
                        } elseif {[$end is_check]} {
                            set kind check
                        } else {
                            set kind other
                        }
                    }
                }
                if {$worst eq ""} {
                    set worst -
                } else {
                    set worst [format %.2f $worst]
                }
                lappend rows [list $name "$check $edge" $kind $worst]
            }
        }
    }
    return $rows
}

# LAYOUT
# The routed netlist with its parasitics, timed as the model was written: one
# corner, func, propagated clocks, no driver on the clock ports. Derates are
# left out on both sides, because write_timing_model sets them aside.
if {$step eq "layout"} {
    require $::env(VIEW_NETLIST) $::env(VIEW_SPEF) $::env(VIEW_SDC)
    foreach lib [concat $::env([dict get {ss SLOW_LIBS tt TYPICAL_LIBS ff FAST_LIBS} $corner]) $::env(SRAM_LIB)] {
        read_liberty $lib
    }
    if {$level eq "pucch_top"} {
        require $::env(VIEW_BLOCK_LIB)
        read_liberty $::env(VIEW_BLOCK_LIB)
    }
    read_verilog $::env(VIEW_NETLIST)
    link_design $level

    # Fill, decap and tap cells have no timing view, and nothing else may be a
    # black box.
    set unbound {}
    foreach cell [get_cells *] {
        set master [get_property $cell ref_name]
        if {![llength [get_lib_cells -quiet */$master]] && ![regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
            lappend unbound "[get_full_name $cell] ($master)"
        }
    }
    if {[llength $unbound]} {
        fail "[llength $unbound] instances have no timing view, first [lindex $unbound 0]"
    }

    source $::env(FLOW_DIR)/block_view.tcl
    read_block_view_sdc $::env(VIEW_SDC) func
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEW_SPEF)
    unset_timing_derate
    write_sdc -no_timestamp -digits 3 $layout_sdc

    set handle [open $layout_table w]
    foreach row [port_timing] {
        puts $handle $row
    }
    close $handle
    if {[llength $failures]} {
        exit 1
    }
    puts "$level $corner: port timing of the routed netlist in $layout_table"
    exit 0
}

# MODEL
# The model alone in a wrapper with the same ports, under the clocks, port
# delays and loads that the layout session was timed with.
require $::env(VIEW_MODEL) $layout_table $layout_sdc
read_liberty $::env(VIEW_MODEL)
set model_cell [get_lib_cells -quiet */$level]
if {[llength $model_cell] != 1} {
    puts "FAIL $::env(VIEW_MODEL) has no cell $level"
    exit 1
}
set declarations {}
set connections {}
foreach port [get_lib_pins -of_objects $model_cell] {
    if {[$port is_bus_bit]} continue
    set name [get_name $port]
    set range ""
    if {[$port is_bus]} {
        set indices {}
        set members [$port member_iterator]
        while {[$members has_next]} {
            regexp {\[(\d+)\]$} [get_name [$members next]] -> index
            lappend indices $index
        }
        $members finish
        set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    lappend declarations "    [get_property $port direction] $range$name;"
    lappend connections $name
}
set wrapper $work/${level}_${corner}_wrapper.v
set handle [open $wrapper w]
puts $handle "module ${level}_wrapper ([join $connections {, }]);"
puts $handle [join $declarations \n]
puts $handle "    $level u_model ([join [lmap name $connections {format .%s(%s) $name $name}] {, }]);"
puts $handle endmodule
close $handle
read_verilog $wrapper
link_design ${level}_wrapper

set handle [open $layout_sdc]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
foreach line [split $text \n] {
    if {[regexp {get_(pins|cells|nets)} $line]} continue
    if {[regexp {^(create_clock|set_clock_uncertainty|set_propagated_clock|set_input_delay|set_output_delay|set_load) } $line]} {
        eval $line
    }
}

# COMPARISON
# Checks and output delays must agree within the margin. Ports bounded by an
# exception in the layout session are listed and not judged, and write_timing_model
# keeps only the late clock-to-output, so an output's hold figure is not judged
# either.
set handle [open $layout_table]
set layout {}
foreach row [split [string trim [read $handle]] \n] {
    lassign $row name check kind slack
    dict set layout $name,$check [list $kind $slack]
}
close $handle

set report {}
set compared 0
set largest 0.0
set unjudged {}
foreach row [port_timing] {
    lassign $row name check model_kind model_slack
    if {![dict exists $layout $name,$check]} {
        fail "$name $check: the model has a port that the routed netlist lacks"
        continue
    }
    lassign [dict get $layout $name,$check] layout_kind layout_slack
    dict unset layout $name,$check
    set difference -
    if {$layout_slack ne "-" && $model_slack ne "-"} {
        set difference [format %.2f [expr {$model_slack - $layout_slack}]]
    }
    lappend report [format "%-18s %-10s %-6s %10s %-6s %10s %8s" $name $check $layout_kind $layout_slack $model_kind $model_slack $difference]
    if {$layout_kind eq "bound" || ($layout_kind eq "output" && [string match hold* $check])} {
        dict lappend unjudged "$layout_kind $check" $name
    } elseif {$layout_kind eq "none" && $model_kind eq "none"} {
        dict lappend unjudged "none $check" $name
    } elseif {$layout_kind eq "none" || $model_kind eq "none"} {
        fail "$name $check: $layout_kind in the routed netlist, $model_kind in the model"
    } elseif {abs($difference) > $margin} {
        fail "$name $check: model slack $model_slack ps, routed netlist $layout_slack ps"
    } else {
        incr compared
        set largest [expr {max($largest, abs($difference))}]
    }
}
dict for {key value} $layout {
    fail "[lindex [split $key ,] 0]: the routed netlist has a port that the model lacks"
}

set handle [open $work/${level}_${corner}.txt w]
puts $handle "$level at $corner: $::env(VIEW_MODEL) against the routed netlist, func, no derates, margin $margin ps"
puts $handle "slack in ps, difference is model minus routed\n"
puts $handle [format "%-18s %-10s %-6s %10s %-6s %10s %8s" port check routed slack model slack diff]
puts $handle [join $report \n]
puts $handle ""
puts $handle [format "%d port checks compared, largest difference %.2f ps" $compared $largest]
dict for {key names} $unjudged {
    puts $handle "not judged, $key: [llength $names] ports ([join [lrange $names 0 3] {, }][expr {[llength $names] > 4 ? ", ..." : ""}])"
}
foreach message $failures {
    puts $handle "FAIL $message"
}
puts $handle [expr {[llength $failures] ? "view timing: FAIL" : "view timing: PASS"}]
close $handle
if {[llength $failures]} {
    puts "$level $corner: [llength $failures] failures"
    exit 1
}
puts [format "%s %s: %d port checks within %s ps, largest difference %.2f ps" $level $corner $compared $margin $largest]
