read_db $::env(CHECK_ODB)

# Every source point of the bump map must lie on an M9 strap of its own rail,
# or signoff feeds the grid where it has no metal.
set block [ord::get_db_block]
set handle [open $::env(BUMPS)]
set text [read $handle]
close $handle

set failures 0
foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    if {![regexp "sources\\.$net = \\\[(\[^\n\]*)\\\]\n" $text -> body]} {
        puts "FAIL no sources for $net"
        incr failures
        continue
    }
    set on 0
    set off 0
    foreach {all x y} [regexp -all -inline {"M9", ([\d.]+), ([\d.]+)} $body] {
        set px [expr {round($x * 1000)}]
        set py [expr {round($y * 1000)}]
        set hit 0
        foreach strap $straps {
            lassign $strap x0 y0 x1 y1
            if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
                set hit 1
                break
            }
        }
        incr [expr {$hit ? "on" : "off"}]
    }
    puts "$net: [llength $straps] M9 straps, $on points on them, $off off"
    if {$off || !$on} {
        incr failures
    }
}

if {$failures} {
    puts "check_bumps: the bump map misses the grid"
    exit 1
}
puts "check_bumps: every source point lies on its rail"
