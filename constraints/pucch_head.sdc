# MODE
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "pucch_head.sdc: unknown mode $mode"
}
# Views of the block are written without a driver on the clock ports, because
# write_timing_model would count that driver into every arc.
set block_view [expr {[info exists ::env(BLOCK_VIEW)] && $::env(BLOCK_VIEW)}]

# CLK
set clk_period [dict get {func 1000 shift 10000} $mode]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# ING_CLK
# In shift the clock mux hands the ingress domain to clk, so ing_clk reaches nothing.
if {$mode eq "func"} {
    create_clock -name ing_clk -period 2034.5 [get_ports ing_clk]
    set_clock_uncertainty -setup 60 [get_clocks ing_clk]
    set_clock_uncertainty -hold 10 [get_clocks ing_clk]
}

# TEST CONTROLS
# test_mode is static, and scan_en shifts only in the shift mode.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_case_analysis 1 [get_ports test_mode]
}

# CLOCK MUX
# In func the mux passes ing_clk alone, but check_setup builds its clock network
# without the case analysis and counts clk at every ingress register too. The mux
# leg that clk reaches (through the tree, once there is one) is disabled in func.
proc reaches_port {pin port depth} {
    set net [get_nets -of_objects $pin]
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $ports] && [get_full_name $ports] eq $port} {
        return 1
    }
    if {$depth == 0} {
        return 0
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
        foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction==input"] {
            if {[reaches_port $input $port [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}
if {$mode eq "func"} {
    set mux_out [get_pins -of_objects [get_nets ing_clk_mux] -filter "direction==output"]
    set mux_cell [get_cells -of_objects $mux_out]
    foreach mux_in [get_pins -of_objects $mux_cell -filter "direction==input"] {
        if {[reaches_port $mux_in clk 40]} {
            set_disable_timing -from [get_property $mux_in lib_pin_name] -to [get_property $mux_out lib_pin_name] $mux_cell
        }
    }
}

# PORT DRIVERS AND LOADS
proc ports_except {ports patterns} {
    lmap port $ports {
        set name [get_full_name $port]
        set listed 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set listed 1
            }
        }
        expr {$listed ? [continue] : $port}
    }
}
set clock_ports [get_ports {clk ing_clk}]
set ingress_in  [get_ports {ing_valid ing_first ing_data[*]}]
set ingress_out [get_ports ing_ready]
set core_in  [ports_except [all_inputs] {clk ing_clk rst_n ing_rst_n ing_valid ing_first ing_data*}]
set core_out [ports_except [all_outputs] {ing_ready}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [ports_except [all_inputs] {clk ing_clk}]
if {!$block_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $clock_ports
}
set_load 4 $ingress_out
set_load 10 $core_out

# CORE INTERFACE
# Every port is registered at its pin. The budget is 300 ps inside the block from
# the mean clock arrival, so the top owns the other 700 ps of the cycle.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set core_budget [dict get {func 700 shift 5000} $mode]
set_input_delay {*}$core_clock -max $core_budget $core_in
set_input_delay {*}$core_clock -min 0 $core_in
set_output_delay {*}$core_clock -max $core_budget $core_out
set_output_delay {*}$core_clock -min 0 $core_out

# INGRESS INTERFACE
# The head's ingress pins face the top's pins across the 2 um north margin, so
# the block takes the top's pin budget unchanged.
if {$mode eq "func"} {
    set_input_delay -clock ing_clk -max 900 $ingress_in
    set_input_delay -clock ing_clk -min 0 $ingress_in
    set_output_delay -clock ing_clk -max 900 $ingress_out
    set_output_delay -clock ing_clk -min 0 $ingress_out
} else {
    set_input_delay {*}$core_clock -max $core_budget $ingress_in
    set_input_delay {*}$core_clock -min 0 $ingress_in
    set_output_delay {*}$core_clock -max $core_budget $ingress_out
    set_output_delay {*}$core_clock -min 0 $ingress_out
}

# SCAN CHAINS
# In func scan_en is held at 0, so no scan input ever captures. The kit's scan
# flops keep an SI check without a condition, which would time each hop of a
# chain in func, across clocks where a chain passes from one domain to another.
# Those hops get the crossings' bound instead of a clock edge. The netlist before
# scan replacement has no SI pins.
# The chain heads take their scan_in port's budget, which counts from the
# registers' mean clock arrival, so only the hops between flops get the bound.
set scan_inputs [get_pins -quiet */SI]
if {$mode eq "func" && [llength $scan_inputs]} {
    set heads {}
    foreach pin [get_fanout -from [get_ports scan_in*] -endpoints_only -flat] {
        lappend heads [get_full_name $pin]
    }
    set hops [lmap pin $scan_inputs {expr {[get_full_name $pin] in $heads ? [continue] : $pin}}]
    set_max_delay 1000 -ignore_clock_latency -to $hops
    set_false_path -hold -to $hops
}

# RESETS
# Both resets assert asynchronously and release through the synchronizers (in
# shift through their bypass), so they are bounded to one period of the clock they
# release into instead of being timed against a clock edge. In func the ingress
# reset reaches only its two synchronizers, one for each domain.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
if {$mode eq "func"} {
    set_max_delay 2034.5 -ignore_clock_latency -from [get_ports ing_rst_n] -to [get_cells {u_ing_rst_core.meta_reg u_ing_rst.meta_reg}]
} else {
    set_max_delay $clk_period -ignore_clock_latency -from [get_ports ing_rst_n]
}
set_false_path -hold -from [get_ports ing_rst_n]

# CROSSINGS
if {$mode eq "func"} {
    set first_stages [get_pins *.meta*_reg/D]

    # Gray pointers of the ingress FIFO meet their synchronizers in both directions.
    # A bound of one core period keeps the pointer bits' skew below one period of
    # either clock.
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks ing_clk] -to $first_stages
    set_false_path -hold -from [get_clocks ing_clk] -to $first_stages
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to $first_stages
    set_false_path -hold -from [get_clocks clk] -to $first_stages

    # FIFO words are read by the core domain while they are held. A word is written
    # on the same ingress edge as its Gray pointer, which the core sees two edges
    # later at the earliest, so the word gets the same bound as the pointer.
    set fifo_words [get_cells u_ing_fifo.g_entry*.entry*_reg]
    set_max_delay 1000 -ignore_clock_latency -from $fifo_words -to [get_clocks clk]
    set_false_path -hold -from $fifo_words -to [get_clocks clk]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The macros have only a typical view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
