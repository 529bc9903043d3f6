set level $::env(VIEW_LEVEL)
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

foreach path [list $::env(VIEW_LEF) $::env(VIEW_NETLIST)] {
    if {![file readable $path]} {
        puts "FAIL missing $path"
        exit 1
    }
}

# READ BACK
read_lef $::env(TECH_LEF)
read_lef $::env(VIEW_LEF)
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    puts "FAIL $::env(VIEW_LEF) has no macro $level"
    exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# OUTLINE
if {$level eq "pucch_head"} {
    set planned [list $::env(HEAD_WIDTH) $::env(HEAD_HEIGHT)]
} else {
    set planned [list $::env(DIE_WIDTH) $::env(DIE_HEIGHT)]
}
puts [format "%s: %s, %.3f x %.3f um" $level [$master getType] $width $height]
if {[$master getType] ne "BLOCK"} {
    fail "macro class [$master getType], not BLOCK"
}
if {abs($width - [lindex $planned 0]) > 0.001 || abs($height - [lindex $planned 1]) > 0.001} {
    fail "size $width x $height um, settings give [join $planned { x }] um"
}

# PORTS
# Every port of the level's netlist must have its pin, so that no port escapes
# the side rules below.
set ports {}
set handle [open $::env(VIEW_NETLIST)]
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction msb lsb name]} {
        if {$msb eq ""} {
            lappend ports $name
        } else {
            for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                lappend ports "$name\[$bit\]"
            }
        }
    } elseif {[regexp {^\s*endmodule} $line]} {
        break
    }
}
close $handle
if {![llength $ports]} {
    fail "no ports found in $::env(VIEW_NETLIST)"
}

# PIN SIDES AND LAYERS
# Partition: ingress pins within 12.5 um of the middle of the north edge and the
# others on the south edge, all on M5, supply on M7. Top: each head's ingress
# pins within 14 um of the middle of that head, clk and rst_n above the top
# region, the streams on the east end and JTAG, test and scan on the west end,
# M5 on the north edge and M4 on the ends, supply on M9. The abstract also
# gives a supply pin the ends of the lower grid layers where they meet the
# outline, so only the plan's supply layer is required.
proc pin_side {box} {
    if {[$box yMin] <= 0} { return south }
    if {[$box yMax] >= [$::master getHeight]} { return north }
    if {[$box xMin] <= 0} { return west }
    if {[$box xMax] >= [$::master getWidth]} { return east }
    return inside
}

set head_middles {}
foreach x $::env(HEAD_X) {
    lappend head_middles [expr {$x + $::env(HEAD_WIDTH) / 2.0}]
}
lassign $::env(TOP_REGION) region_west - region_east
# The edge of each head's ingress pins, north for every head of the strip
set ingress_sides [expr {[info exists ::env(INGRESS_SIDES)] ? $::env(INGRESS_SIDES) : {north north north north}}]
set supply_layer [expr {$level eq "pucch_head" ? "M7" : "M9"}]
set sides {}
set pins {}
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
    if {![llength $boxes]} {
        fail "pin $name has no shape"
        continue
    }
    set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies $name
        puts "supply pin $name on [join $layers {, }]"
        if {$supply_layer ni $layers} {
            fail "supply pin $name has no shape on $supply_layer"
        }
        continue
    }
    lappend pins $name
    if {[llength $boxes] != 1} {
        fail "pin $name has [llength $boxes] shapes"
    }
    set box [lindex $boxes 0]
    set side [pin_side $box]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    dict incr sides $side
    if {$level eq "pucch_head"} {
        set layer M5
        if {[string match ing_* $name]} {
            if {$side ne "north" || abs($x - $width / 2) > 12.5} {
                fail "ingress pin $name on the $side edge at x $x, not in the middle of the north edge"
            }
        } elseif {$side ne "south"} {
            fail "pin $name on the $side edge, not the south edge"
        }
    } else {
        set layer [dict get {north M5 south M5 east M4 west M4 inside -} $side]
        if {[regexp {^ing(\d)_} $name -> head]} {
            set middle [lindex $head_middles $head]
            if {$side ne [lindex $ingress_sides $head] || abs($x - $middle) > 14} {
                fail "ingress pin $name on the $side edge at x $x, not beside the middle of u_head$head ($middle)"
            }
        } elseif {$name in {clk rst_n}} {
            if {$side ne "north" || $x < $region_west || $x > $region_east} {
                fail "pin $name on the $side edge at x $x, not above the top region"
            }
        } elseif {[regexp {^(cmd|rpt)_} $name]} {
            if {$side ne "east"} {
                fail "stream pin $name on the $side edge, not the east end"
            }
        } elseif {[regexp {^(tck|tms|tdi|tdo|trst_n|test_mode|scan_en|scan_in\[|scan_out\[)} $name]} {
            if {$side ne "west"} {
                fail "test pin $name on the $side edge, not the west end"
            }
        } else {
            fail "pin $name has no side in the plan"
        }
    }
    if {$layers ne $layer} {
        fail "pin $name on the $side edge on [join $layers ,], not $layer"
    }
}
foreach rail {VDD VSS} {
    if {$rail ni $supplies} {
        fail "no supply pin $rail"
    }
}
set missing [lmap port $ports {expr {$port in $pins ? [continue] : $port}}]
set extra [lmap pin $pins {expr {$pin in $ports ? [continue] : $pin}}]
if {[llength $missing]} {
    fail "[llength $missing] ports of the netlist have no pin: [lrange $missing 0 5]"
}
if {[llength $extra]} {
    fail "[llength $extra] pins are no port of the netlist: [lrange $extra 0 5]"
}
puts "[llength $pins] signal pins, by side: $sides"

if {[llength $failures]} {
    puts "check_lef: $level: [llength $failures] failures"
    exit 1
}
puts "check_lef: $level: every pin on its side and layer"
