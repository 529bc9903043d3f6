source $::env(FLOW_DIR)/platform.tcl

# Any object query of the SDC that matches nothing stops the check. Queries
# written with -quiet are allowed to come back empty.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::checked_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [checked_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            error "COMMAND $args matches nothing"
        }
        return $found
    }]
}

read_db $::env(OUT)/placed.odb
read_timing
set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
read_sdc $::env(SDC)
set_parasitics
estimate_parasitics -placement

set failures 0

# CONSTRAINTS
# Every register and output is timed against a clock, no register sees two or
# none, and no combinational loop is left for the timer to cut.
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    incr failures
}

# PLACEMENT
# Macros and cells legal and on their rows; an error here stops the script.
check_placement -verbose

# SUPPLIES
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "supply $net: $message"
        incr failures
    }
}

if {$failures} {
    puts "check_design: $failures failed in $::env(CHECK_MODE)"
    exit 1
}
puts "check_design: $::env(CHECK_MODE) clean"
