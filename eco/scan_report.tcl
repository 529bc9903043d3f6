source $::env(FLOW_DIR)/platform.tcl

# Chains of the patched netlist, traced from each scan input through the scan
# flops and any buffers to the scan output, in the form of the flow's chain report
read_db $::env(ECO_IN)
set block [ord::get_db_block]

proc next_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend loads $iterm
        } elseif {[string match {[BH][UB]*} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend loads {*}[next_loads $output]
            }
        }
    }
    return $loads
}

proc chain_end {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            return [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match {[BH][UB]*} [[$inst getMaster] getName]]} {
            set found [chain_end [[$inst findITerm Y] getNet]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

set report [open $::env(OUT)/reports/scan_chains.txt w]
set ports [lsort -dictionary [lmap bterm [$block getBTerms] {expr {[string match {scan_in\[*\]} [$bterm getName]] ? [$bterm getName] : [continue]}}]]
set traced 0
foreach scan_in $ports {
    set net [[$block findBTerm $scan_in] getNet]
    set flops {}
    while 1 {
        set loads [next_loads $net]
        if {[llength $loads] == 0} {
            break
        }
        if {[llength $loads] > 1} {
            error "scan_report: [$net getName] reaches [llength $loads] scan inputs"
        }
        set inst [[lindex $loads 0] getInst]
        lappend flops $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {![llength $flops]} {
        continue
    }
    set scan_out [chain_end $net]
    if {$scan_out eq ""} {
        error "scan_report: the chain from $scan_in ends at [[lindex $flops end] getName] without a scan output"
    }
    puts $report "$scan_in -> $scan_out: [llength $flops] flops, [[lindex $flops 0] getName] .. [[lindex $flops end] getName]"
    incr traced
}
close $report
if {$traced != $::env(SCAN_CHAINS)} {
    error "scan_report: $traced chains traced, $::env(SCAN_CHAINS) expected"
}
puts "scan_report: $traced chains"
