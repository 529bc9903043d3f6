source $::env(FLOW_DIR)/platform.tcl

read_views
read_timing
read_verilog $::env(OUT)/synth.v
link_design $::env(TOP)

# Shift mode decides which flops can shift: those clocked by clk once test_mode
# is set, the ingress flops behind the clock mux included.
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(SDC)

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [$block findNet scan_en]

# True when a scan_in port or a partition's scan_out pin drives the net within
# a few gates.
proc from_scan_path {net depth} {
    foreach bterm [$net getBTerms] {
        if {[string match scan_in* [$bterm getName]]} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "pucch_head"} {
            if {[string match scan_out* [[$iterm getMTerm] getName]]} {
                return 1
            }
            continue
        }
        if {$depth == 0 || [[$inst getMaster] isSequential]} continue
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL" && [from_scan_path [$input getNet] [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}

# SWAP
# ASAP7 has no scan flop with an asynchronous reset, so the synchronizers and the
# port handshake flops (DFFASRHQN) keep their cells and stay out of the chains.
# Flops of other clocks (tck) stay out too, so that no chain mixes clocks.
# All clocks are looked up before the first edit, because a query after an edit
# retimes the design.
set candidates {}
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive flavour]} {
        if {[string match DFF* $master]} {
            lappend kept "[$inst getName] $master asynchronous clear"
        }
        continue
    }
    set name [$inst getName]
    set clocks [lmap clock [get_property [get_pins -of_objects [get_cells $name] -filter "name==CLK"] clocks] {
        get_name $clock
    }]
    if {$clocks ne "clk"} {
        lappend kept "$name $master clocked by [join $clocks ,]"
        continue
    }
    # The top's pipeline stages on the partitions' scan inputs and outputs are
    # links of the partitions' chains, so they must keep shifting from D.
    if {[from_scan_path [[$inst findITerm D] getNet] 4]} {
        lappend kept "$name $master on the partitions' scan path"
        continue
    }
    lappend candidates [list $inst SDF${edge}x${drive}_ASAP7_75t_$flavour]
}

foreach item $candidates {
    lassign $item inst scan_name
    set name [$inst getName]
    set d   [[$inst findITerm D] getNet]
    set clk [[$inst findITerm CLK] getNet]
    set qn  [[$inst findITerm QN] getNet]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    [$inst findITerm D] connect $d
    [$inst findITerm CLK] connect $clk
    [$inst findITerm SE] connect $scan_en
    if {$qn ne "NULL"} {
        [$inst findITerm QN] connect $qn
    }
}
set swapped [llength $candidates]

set report [open $::env(OUT)/reports/scan_replace.txt w]
puts $report "scan flops: $swapped"
puts $report "kept: [llength $kept]"
foreach line [lsort $kept] {
    puts $report "  $line"
}
close $report
puts "scan_replace: $swapped flops swapped, [llength $kept] kept"

write_db $::env(OUT)/scan.odb
