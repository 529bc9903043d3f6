# MODE
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "pucch_top.sdc: unknown mode $mode"
}
set heads {0 1 2 3}

# CLK
set clk_period [dict get {func 1000 shift 10000} $mode]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# ING0_CLK TO ING3_CLK
# In shift each head's clock mux hands its ingress domain to clk, but the
# partitions' timing model still clocks the ingress pins from ing_clk, so the
# ingress clocks stay at the scan period.
set ing_period [dict get {func 2034.5 shift 10000} $mode]
foreach head $heads {
    create_clock -name ing${head}_clk -period $ing_period [get_ports ing${head}_clk]
    set_clock_uncertainty -setup 60 [get_clocks ing${head}_clk]
    set_clock_uncertainty -hold 10 [get_clocks ing${head}_clk]
}

# TCK
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 30 [get_clocks tck]
set_clock_uncertainty -hold 10 [get_clocks tck]

# TEST CONTROLS
# test_mode is static, and scan_en shifts only in the shift mode.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_case_analysis 1 [get_ports test_mode]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
if {$mode eq "func"} {
    set_load 4 [get_ports {ing*_ready}]
}

# COMMAND AND REPORT STREAMS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set stream_in  [get_ports {cmd_valid cmd_last cmd_data[*] rpt_ready}]
set stream_out [get_ports {cmd_ready rpt_valid rpt_last rpt_data[*]}]
set stream_budget [dict get {func 550 shift 3000} $mode]
set_input_delay {*}$core_clock -max $stream_budget $stream_in
set_input_delay {*}$core_clock -min 0 $stream_in
set_output_delay {*}$core_clock -max $stream_budget $stream_out
set_output_delay {*}$core_clock -min 0 $stream_out

# SCAN PORTS
# Half the core period in func, where scan_en is held, and 3 ns of the 10 ns scan
# clock in shift.
set scan_in_ports [get_ports {scan_in[*]}]
set scan_budget [dict get {func 500 shift 3000} $mode]
if {$mode eq "shift"} {
    lappend scan_in_ports [get_ports scan_en]
}
set_input_delay {*}$core_clock -max $scan_budget $scan_in_ports
set_input_delay {*}$core_clock -min 0 $scan_in_ports
set_output_delay {*}$core_clock -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# INGRESS STREAMS
# Timed against the clock at the pin, as the radio heads launch and capture
# against ingN_clk as it arrives.
foreach head $heads {
    set ingress_in [get_ports [list ing${head}_valid ing${head}_first ing${head}_data[*]]]
    set ingress_out [get_ports ing${head}_ready]
    set ingress_clock [list -clock ing${head}_clk]
    set ingress_budget [dict get {func 900 shift 3000} $mode]
    set_input_delay {*}$ingress_clock -max $ingress_budget $ingress_in
    set_input_delay {*}$ingress_clock -min 0 $ingress_in
    set_output_delay {*}$ingress_clock -max $ingress_budget $ingress_out
    set_output_delay {*}$ingress_clock -min 0 $ingress_out
}

# TEST ACCESS PORT
# TDO leaves on the falling edge of tck, which the 6 ns budget leaves 4 ns to reach.
set tap_clock [at_mean_arrival tck]
set_input_delay {*}$tap_clock -max 6000 [get_ports {tdi tms}]
set_input_delay {*}$tap_clock -min 0 [get_ports {tdi tms}]
set_output_delay {*}$tap_clock -max 6000 [get_ports tdo]
set_output_delay {*}$tap_clock -min 0 [get_ports tdo]

# SCAN CHAINS
# In func scan_en is held at 0, so no scan input ever captures. The kit's scan
# flops keep an SI check without a condition, so the hops get the partitions'
# func bound instead of a clock edge. The netlist before scan replacement has no
# SI pins.
# The chain heads take their scan_in port's budget, which counts from the
# registers' mean clock arrival, so only the hops between flops get the bound.
set scan_inputs [get_pins -quiet */SI]
if {$mode eq "func" && [llength $scan_inputs]} {
    set chain_heads {}
    foreach pin [get_fanout -from [get_ports scan_in*] -endpoints_only -flat] {
        lappend chain_heads [get_full_name $pin]
    }
    set hops [lmap pin $scan_inputs {expr {[get_full_name $pin] in $chain_heads ? [continue] : $pin}}]
    set_max_delay 1000 -ignore_clock_latency -to $hops
    set_false_path -hold -to $hops
}

# RESETS
# Every reset asserts asynchronously and releases through a synchronizer (in shift
# through its bypass), so it is bounded to one period of the clock it releases
# into instead of being timed against a clock edge.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# In func trst_n is bounded only into its three synchronizers. Beyond them it
# clears flops, and no flop takes it as data.
if {$mode eq "func"} {
    set trst_syncs [get_cells {u_trst_sync.stage*_reg u_trst_core_sync.stage*_reg u_trst_abort_sync.meta_reg}]
    set_max_delay 20000 -ignore_clock_latency -from [get_ports trst_n] -to $trst_syncs
} else {
    set_max_delay 20000 -ignore_clock_latency -from [get_ports trst_n]
}
set_false_path -hold -from [get_ports trst_n]
# The core reset reaches the partitions from the top's synchronizer and is
# synchronized again inside each of them, into the core and the ingress domain.
set_max_delay $clk_period -ignore_clock_latency -to [get_pins u_head*/rst_n]
set_false_path -hold -to [get_pins u_head*/rst_n]
foreach head $heads {
    set_max_delay [expr {$mode eq "func" ? 2034.5 : $clk_period}] -ignore_clock_latency -from [get_ports ing${head}_rst_n]
    set_false_path -hold -from [get_ports ing${head}_rst_n]
}

# CROSSINGS
# BIST start, mask and status and the TAP reset cross between tck and clk only
# into synchronizer first stages. A bound of one core period keeps the mask and
# status bits together within a period of either clock.
set first_stages [get_pins *.meta*_reg/D]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to $first_stages
set_false_path -hold -from [get_clocks tck] -to $first_stages
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $first_stages
set_false_path -hold -from [get_clocks clk] -to $first_stages

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The macros have only a typical view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
