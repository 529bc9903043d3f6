source $::env(FLOW_DIR)/platform.tcl

set out $::env(OUT)
set reports $out/reports
set stage $::env(ECO_STAGE)
file mkdir $reports
load_built $::env(ECO_IN)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]

# CHANGED NETS
# The stage's own list, the untouched nets whose wiring lies over the stage's
# new cells, and the nets that an earlier attempt found without pin access (see
# below). The router can't move a net that keeps its wires, so a new cell under
# another net's M2 wire was left with shorts at its pins (run e05).
proc read_names {file} {
    if {![file exists $file]} {
        return {}
    }
    set handle [open $file]
    set names [lsearch -all -inline -not [split [read $handle] "\n"] {}]
    close $handle
    return $names
}
set access_file $out/${stage}_access_nets.txt
set changed {}
foreach name [lsort -unique [concat [read_names $::env(ECO_NETS)] [read_names $::env(ECO_NEIGHBOURS)] [read_names $access_file]]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "changed net $name is not in $::env(ECO_IN)"
    }
    if {[$net getSigType] ni {POWER GROUND}} {
        lappend changed $net
    }
}
puts "ECO $stage: [llength $changed] nets to route"

proc wire_state {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    return [$wire length]
}

# Nothing to route: the database is copied as it is and dated now, so that make
# sees it newer than its stamp.
if {![llength $changed]} {
    file copy -force $::env(ECO_IN) $::env(ECO_OUT)
    file mtime $::env(ECO_OUT) [clock seconds]
    file copy -force [file rootname $::env(ECO_IN)].spef [file rootname $::env(ECO_OUT)].spef
    set handle [open $reports/${stage}_rerouted.txt w]
    close $handle
    exit
}

# GLOBAL ROUTE
# The netlist already holds the edits when it is read, so an incremental route
# opened here would see no change and leave the new nets without guides. The
# changed nets lose their wires, and a full global route then routes exactly the
# nets without wires, with every other net's wires taken as used tracks.
set before [dict create]
foreach net [$block getNets] {
    dict set before [$net getName] [wire_state $net]
}
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
# The flow's layer adjustments are left out: the routed wires of every other
# net already take their tracks, and with both the global router ran for over
# 20 minutes on the sequencer's patch without an end.
foreach {layer adjustment} $::env(ECO_ROUTE_ADJUST) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $reports/congestion_$stage.rpt

# The detailed router lays out every net that has a guide, over its old wires.
# The 1.0 database still holds the guides of the flow's own route, so only the
# changed nets keep theirs.
set routed [dict create]
foreach net $changed {
    dict set routed [$net getName] 1
}
foreach net [$block getNets] {
    if {![dict exists $routed [$net getName]] && [llength [$net getGuides]]} {
        $net clearGuides
    }
}
set unguided [lmap net $changed {expr {[llength [$net getGuides]] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 ? [continue] : [$net getName]}}]
if {[llength $unguided]} {
    error "no global route for [llength $unguided] changed nets, first [lindex $unguided 0]"
}

# DETAILED ROUTE
# The router sweeps the whole die in its first two iterations whatever it has to
# route, and may move neighbours of the changed nets. DRT-1231 (a pin without
# access point) can stop it on a net that was not touched: that net is added to
# the access list and the stage fails, and the next run routes it as well.
set failed [catch {
    detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter $::env(ECO_DROUTE_ITER) -verbose 1
} message]
if {$failed} {
    if {[regexp {Pin (\S+) does not have access point} $message -> pin]} {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
        set handle [open $access_file a]
        puts $handle [[$iterm getNet] getName]
        close $handle
        puts "ECO $stage: [[$iterm getNet] getName] added to $access_file, run the stage again"
    }
    error $message
}
write_db $::env(ECO_OUT)

# Markers that the router leaves are judged by their nets and cells. Those on
# nets it did not route and on old cells were in the 1.0 database already as the
# router reads it back (the clock nets' double-spaced rule against the M1 rails),
# and it can't move them.
set new_cells [dict create]
foreach name [concat {*}[lmap file $::env(ECO_CELLS) {read_names $file}]] {
    dict set new_cells [string map {\\ {}} $name] 1
}
set handle [open $reports/${stage}_drc.rpt]
set own 0
set others 0
foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
        continue
    }
    set mine 0
    foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name] && [dict exists $routed $name]} {
            set mine 1
        }
        if {[regexp {^inst:(.*)$} $source -> name] && [dict exists $new_cells [string map {\\ {}} $name]]} {
            set mine 1
        }
    }
    if {$mine} {
        incr own
    } else {
        incr others
    }
}
close $handle
puts "ECO $stage: $own router markers on the routed nets, $others on nets left alone"
if {$own} {
    error "$own router markers on the nets that this stage routed, see $reports/${stage}_drc.rpt"
}

# Nets whose wires differ from the stage's start, beyond the ones it routed. The
# length of the wire's data stands for the wire, which serves to spot a net that
# the router laid again. The sign-off figure nets_rerouted is the exact count.
set handle [open $reports/${stage}_rerouted.txt w]
set moved 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $routed $name]} {
        puts $handle $name
    } elseif {[dict exists $before $name] && [dict get $before $name] ne [wire_state $net]} {
        puts $handle $name
        incr moved
    }
}
close $handle
puts "ECO $stage: [llength $changed] nets routed, $moved neighbours moved by the router"

# REPORTS
# The extraction is written for the next stage, after the database, because
# extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef [file rootname $::env(ECO_OUT)].spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
write_timing_reports $reports $stage
write_summary $reports/${stage}_summary.txt $stage
