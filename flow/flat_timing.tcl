set step $::env(TIMING_STEP)
set checks $::env(CHECKS_DIR)
set heads {0 1 2 3}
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

# NETLIST
# Run in openroad: the netlist of one level from its database, or with
# ESTIMATE_SPEF the placement estimate of its parasitics for a database that has
# no extraction yet.
if {$step eq "netlist"} {
    require $::env(CHECK_ODB)
    source $::env(FLOW_DIR)/platform.tcl
    read_db $::env(CHECK_ODB)
    if {[info exists ::env(NETLIST)]} {
        write_verilog $::env(NETLIST)
    }
    if {[info exists ::env(ESTIMATE_SPEF)]} {
        read_timing
        set_parasitics
        estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
    }
    exit 0
}

# COMPARISON
# Flat timing of the top's paths against the top's own timing on the partition's
# views, mode by mode and corner by corner.
if {$step eq "compare"} {
    set margin $::env(FLAT_MARGIN_PS)
    set lines {}
    lappend lines [format "%-6s %-6s %-6s %10s %10s %10s %10s %10s" mode corner check own_wns flat_wns own_tns flat_tns all_wns]
    foreach mode {func shift} {
        foreach corner {ss ff} {
            foreach view {own flat} {
                set path $checks/timing/${view}_${mode}_${corner}.txt
                require $path
                set handle [open $path]
                set figures($view) [read $handle]
                close $handle
            }
            foreach check {setup hold} {
                foreach key {wns tns} {
                    foreach view {own flat} {
                        if {![dict exists $figures($view) ${check}_$key]} {
                            fail "no ${check}_$key in ${view}_${mode}_${corner}.txt"
                            set value($view,$key) nan
                        } else {
                            set value($view,$key) [dict get $figures($view) ${check}_$key]
                        }
                    }
                }
                set every [expr {[dict exists $figures(flat) all_${check}_wns] ? [dict get $figures(flat) all_${check}_wns] : "-"}]
                lappend lines [format "%-6s %-6s %-6s %10s %10s %10s %10s %10s" $mode $corner $check \
                    $value(own,wns) $value(flat,wns) $value(own,tns) $value(flat,tns) $every]
                if {[string is double -strict $value(flat,wns)] && [string is double -strict $value(own,wns)]
                    && $value(flat,wns) < $value(own,wns) - $margin} {
                    fail [format "%s %s %s: flat WNS %.1f ps is %.1f ps below the top's own %.1f ps" $mode $corner $check \
                        $value(flat,wns) [expr {$value(own,wns) - $value(flat,wns)}] $value(own,wns)]
                }
                # Any negative flat slack fails, also one within the margin of the top's own
                foreach {key name} {flat,wns "the top's paths" every "all paths"} {
                    set slack [expr {$key eq "every" ? $every : $value($key)}]
                    if {![string is double -strict $slack]} {
                        fail "$mode $corner $check: no flat WNS of $name"
                    } elseif {$slack < 0} {
                        fail [format "%s %s %s: flat WNS of %s is %.1f ps" $mode $corner $check $name $slack]
                    }
                }
            }
        }
    }
    set parasitics [dict get $figures(flat) parasitics]
    set handle [open $checks/flat_timing.txt w]
    puts $handle "flat timing of pucch_top with four pucch_head copies, margin $margin ps"
    puts $handle "parasitics: $parasitics"
    puts $handle "times in ps, all_wns counts the paths inside the partitions too\n"
    puts $handle [join $lines \n]
    foreach message $failures {
        puts $handle "FAIL $message"
    }
    puts $handle [expr {[llength $failures] ? "flat_timing: FAIL" : "flat_timing: PASS"}]
    close $handle
    puts [join $lines \n]
    if {[llength $failures]} {
        puts "flat_timing: [llength $failures] failures"
        exit 1
    }
    puts "flat_timing: flat timing has no negative slack and is within $margin ps of the top's own"
    exit 0
}

# SESSION
# Run in sta, one mode and one corner: the flat netlist with every copy's own
# parasitics, or the top alone on the partition's timing view.
set view $step
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
require $::env(TOP_NETLIST) $::env(TOP_SPEF)
if {$view eq "flat"} {
    require $::env(HEAD_NETLIST) $::env(HEAD_SPEF)
} else {
    require $::env(HEAD_LIB)
}

foreach lib $::env([dict get {ss SLOW_LIBS ff FAST_LIBS} $corner]) {
    read_liberty $lib
}
read_liberty $::env(SRAM_LIB)
if {$view eq "flat"} {
    read_verilog $::env(HEAD_NETLIST)
} else {
    read_liberty $::env(HEAD_LIB)
}
read_verilog $::env(TOP_NETLIST)
link_design pucch_top

set ::SIGNOFF_MODE $mode
read_sdc $::env(TOP_SDC)

# PARTITION EXCEPTIONS
# The top's SDC reaches only its own cells, and its bound on the partitions'
# rst_n pins does not hold on a hierarchical pin. The partitions' own exceptions
# are repeated here on each copy: the reset release, and in func the scan
# inputs, the synchronizer first stages and the ingress FIFO words.
if {$view eq "flat"} {
    set clk_period [dict get {func 1000 shift 10000} $mode]
    set_max_delay $clk_period -ignore_clock_latency -through [get_pins u_head*/rst_n]
    set_false_path -hold -through [get_pins u_head*/rst_n]
    if {$mode eq "func"} {
        foreach head $heads {
            set scan_inputs [get_pins -quiet u_head$head/*/SI]
            set_max_delay 1000 -ignore_clock_latency -to $scan_inputs
            set_false_path -hold -to $scan_inputs
            set first_stages [get_pins -quiet u_head$head/*.meta*_reg/D]
            foreach clock [list ing${head}_clk clk] {
                set_max_delay 1000 -ignore_clock_latency -from [get_clocks $clock] -to $first_stages
                set_false_path -hold -from [get_clocks $clock] -to $first_stages
            }
            set fifo_words [get_cells -quiet u_head$head/u_ing_fifo.g_entry*.entry*_reg]
            set_max_delay 1000 -ignore_clock_latency -from $fifo_words -to [get_clocks clk]
            set_false_path -hold -from $fifo_words -to [get_clocks clk]
        }
    }
}

read_spef $::env(TOP_SPEF)
if {$view eq "flat"} {
    foreach head $heads {
        read_spef -path u_head$head $::env(HEAD_SPEF)
    }
}

# FIGURES
# Paths inside one copy are the partition's own and are judged at its level, so
# the flat figures that count leave them out.
set figures {}
if {$view eq "flat"} {
    dict set figures all_setup_wns [format %.1f [worst_slack -max]]
    dict set figures all_hold_wns [format %.1f [worst_slack -min]]
    foreach head $heads {
        set cells [get_cells u_head$head/*]
        set_false_path -from $cells -to $cells
    }
}
dict set figures setup_wns [format %.1f [worst_slack -max]]
dict set figures setup_tns [format %.1f [total_negative_slack -max]]
dict set figures hold_wns [format %.1f [worst_slack -min]]
dict set figures hold_tns [format %.1f [total_negative_slack -min]]

file mkdir $checks/timing
set handle [open $checks/timing/${view}_${mode}_${corner}.txt w]
puts $handle [list parasitics [expr {$view eq "flat" ? "$::env(TOP_SPEF) $::env(HEAD_SPEF)" : $::env(TOP_SPEF)}]]
dict for {key value} $figures {
    puts $handle "$key $value"
}
close $handle
report_checks -path_delay max -group_path_count 5 -format end > $checks/timing/${view}_${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $checks/timing/${view}_${mode}_${corner}_hold.rpt
report_checks -path_delay min_max > $checks/timing/${view}_${mode}_${corner}_paths.rpt
puts "$view $mode $corner: $figures"
