source $::env(FLOW_DIR)/platform.tcl

set step $::env(IR_STEP)
set checks $::env(CHECKS_DIR)
foreach path [list $::env(CHECK_ODB) {*}[expr {$step eq "map" ? $::env(POWER_FILE) : ""}]] {
    if {![file readable $path]} {
        puts "FAIL missing $path"
        exit 1
    }
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set level [$block getName]
set dbu [$block getDbUnitsPerMicron]

# POWER
# Power of every instance at the typical corner, in func, from the default
# activity propagated from the inputs. The scaling to the workload's total is
# done afterwards across both levels.
if {$step eq "power"} {
    read_timing TYPICAL
    read_constraints
    set_parasitics
    estimate_parasitics -placement
    set handle [open $checks/ir/${level}_power.csv w]
    puts $handle "instance,master,x,y,power"
    foreach cell [get_cells *] {
        set inst [sta::sta_to_db_inst $cell]
        set master [$inst getMaster]
        if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} continue
        set box [$inst getBBox]
        set power [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
        puts $handle [format "%s,%s,%.3f,%.3f,%.6e" [$inst getName] [$master getName] \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $power]
    }
    close $handle
    exit 0
}

# RESISTANCE
# The kit's rules, with signoff's 10 ohm/mm on the top's M8 and M9 in place of
# the extraction rules' values that the flow uses. The partition's timing model
# is read for its units alone: it has no power, and at the top its instances
# are taken off the supply nets below.
if {![file readable $::env(HEAD_LIB)]} {
    puts "FAIL missing $::env(HEAD_LIB)"
    exit 1
}
read_liberty $::env(HEAD_LIB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2

# SUPPLY PINS
# Buffers added by placement and repair have no supply connection in the placed
# database, so they are connected here, in this session only.
global_connect

# INSTANCE POWER
# Without Liberty the analysis takes exactly these scaled powers.
set handle [open $::env(POWER_FILE)]
gets $handle
while {[gets $handle line] >= 0} {
    lassign [split $line ,] name - - - power
    if {$power > 0} {
        set_pdnsim_inst_power -inst $name -power $power
    }
}
close $handle

# PARTITION LOADS
# At the top each partition draws its power where the mesh lands on its M7
# pins. Its supply pins are taken off the nets, which would otherwise tie all
# its pins together at one node, and a sink with an M7 pin is placed on every
# V7 landing inside the partition. Each bin of the partition's power map feeds
# the nearest landing.
if {$level eq "pucch_top"} {
    # Sinks come from a LEF of their own, since a master made in odb alone has
    # no cell in the timer's network and stops the analysis.
    set sink_lef $checks/ir/ir_sinks.lef
    set handle [open $sink_lef w]
    foreach net {VDD VSS} use {POWER GROUND} {
        puts $handle "MACRO IR_SINK_$net\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 0.2 BY 0.2 ;"
        puts $handle "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M7 ;\n        RECT 0 0 0.2 0.2 ;"
        puts $handle "    END\n  END $net\nEND IR_SINK_$net\n"
    }
    puts $handle "END LIBRARY"
    close $handle
    read_lef $sink_lef
    set db [ord::get_db]
    set half [expr {round(0.1 * $dbu)}]
    foreach net {VDD VSS} {
        set sink($net) [$db findMaster IR_SINK_$net]
    }

    # Partition coordinates (um) to die coordinates (dbu)
    proc to_die {name orient area dbu x y} {
        if {$orient ni {R0 MX MY R180}} {
            puts "FAIL $name is placed $orient, and the IR map handles R0, MX, MY and R180 only"
            exit 1
        }
        list [expr {$orient in {MY R180} ? [$area xMax] - $x * $dbu : [$area xMin] + $x * $dbu}] \
            [expr {$orient in {MX R180} ? [$area yMax] - $y * $dbu : [$area yMin] + $y * $dbu}]
    }

    set handle [open $::env(HEAD_BINS)]
    gets $handle
    set bins {}
    while {[gets $handle line] >= 0} {
        lappend bins [split $line ,]
    }
    close $handle

    set landing_file [open $checks/ir/landings.csv w]
    puts $landing_file "instance,net,x,y,power"
    set placement_file [open $checks/ir/placements.csv w]
    puts $placement_file "instance,orient,x0,y0,x1,y1"
    foreach head {0 1 2 3} {
        set inst [$block findInst u_head$head]
        set area [$inst getBBox]
        set orient [$inst getOrient]
        puts $placement_file [join [list u_head$head $orient {*}[lmap value [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] {
            expr {$value / double($dbu)}
        }]] ,]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                $iterm disconnect
            }
        }
        foreach net {VDD VSS} {
            set landings {}
            foreach swire [[$block findNet $net] getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia]} continue
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    if {[[$via getBottomLayer] getName] ne "M7"} continue
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                    if {$x > [$area xMin] && $x < [$area xMax] && $y > [$area yMin] && $y < [$area yMax]} {
                        lappend landings [list $x $y]
                    }
                }
            }
            if {![llength $landings]} {
                puts "FAIL no $net landings on u_head$head"
                exit 1
            }
            set load [lrepeat [llength $landings] 0.0]
            foreach bin $bins {
                lassign $bin bin_x bin_y bin_power
                lassign [to_die u_head$head $orient $area $dbu $bin_x $bin_y] x y
                set best 0
                set best_distance inf
                set index 0
                foreach landing $landings {
                    set distance [expr {abs([lindex $landing 0] - $x) + abs([lindex $landing 1] - $y)}]
                    if {$distance < $best_distance} {
                        set best $index
                        set best_distance $distance
                    }
                    incr index
                }
                lset load $best [expr {[lindex $load $best] + $bin_power}]
            }
            set index 0
            foreach landing $landings power $load {
                set name ir_sink_${head}_${net}_$index
                set sink_inst [odb::dbInst_create $block $sink($net) $name]
                $sink_inst setLocation [expr {[lindex $landing 0] - $half}] [expr {[lindex $landing 1] - $half}]
                $sink_inst setPlacementStatus FIRM
                [$sink_inst findITerm $net] connect [$block findNet $net]
                if {$power > 0} {
                    set_pdnsim_inst_power -inst $name -power $power
                }
                puts $landing_file [format "u_head%d,%s,%.3f,%.3f,%.6e" $head $net \
                    [expr {[lindex $landing 0] / double($dbu)}] [expr {[lindex $landing 1] / double($dbu)}] $power]
                incr index
            }
        }
    }
    close $landing_file
    close $placement_file
}

# DROP
# The partition is fed over its M7 pins, the top over the bump map's points.
set supply $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net {VDD VSS} voltage [list $supply 0] {
    set sources {}
    if {$level eq "pucch_top"} {
        set sources [list -vsrc $checks/ir/$net.vsrc]
    }
    analyze_power_grid -net $net {*}$sources -voltage_file $checks/ir/${level}_$net.csv \
        -error_file $checks/ir/${level}_$net.errors
}
