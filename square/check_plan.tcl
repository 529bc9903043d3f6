# NEAR-SQUARE PLAN
# Sourced by flow/check_floorplan.tcl for the derivative's top. The outline is
# near square and no larger than the strip, the bump columns need a width of
# whole 50 um steps, and two rows of two partitions face the band between them.
set aspect_min 0.8
set aspect_max 1.25
set area_max 98000.0
set bump_pitch 50.0
set channel_max 12.0
set end_channel_min 6.0
set margin_min 6.0
set halo [setting MACRO_HALO]

puts [format "outline %.3f x %.3f um, %.0f um2, aspect %.3f" $width $height [expr {$width * $height}] [expr {$width / $height}]]
if {$width / $height < $aspect_min || $width / $height > $aspect_max} {
    fail [format "aspect %.3f outside %.2f to %.2f" [expr {$width / $height}] $aspect_min $aspect_max]
}
if {$width * $height > $area_max} {
    fail [format "die area %.0f um2 above %.0f um2" [expr {$width * $height}] $area_max]
}
if {abs($width / $bump_pitch - round($width / $bump_pitch)) > 1e-6} {
    fail "width $width um is not a multiple of $bump_pitch um"
}

# ROWS
# u_head0 and u_head1 R0 in the north row, u_head2 and u_head3 MX in the south
# row, west to east, the south row straight below the north one.
set boxes {}
foreach head {0 1 2 3} orient {R0 R0 MX MX} {
    set inst [$block findInst u_head$head]
    if {$inst eq "NULL"} {
        fail "no partition u_head$head"
        continue
    }
    if {[$inst getOrient] ne $orient} {
        fail "partition u_head$head is placed [$inst getOrient], not $orient"
    }
    set box [$inst getBBox]
    dict set boxes u_head$head [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
if {[dict size $boxes] == 4} {
    lassign [dict get $boxes u_head0] n0_west n0_south n0_east n0_north
    lassign [dict get $boxes u_head1] n1_west n1_south n1_east n1_north
    lassign [dict get $boxes u_head2] s0_west s0_south s0_east s0_north
    lassign [dict get $boxes u_head3] s1_west s1_south s1_east s1_north
    if {![near $n0_south $n1_south] || ![near $s0_south $s1_south]} {
        fail "the partitions of a row do not share their y"
    }
    if {![near $n0_west $s0_west] || ![near $n1_west $s1_west]} {
        fail "the south row does not stand straight below the north row"
    }
    foreach {name gap} [list "u_head0 to u_head1" [expr {$n1_west - $n0_east}] "u_head2 to u_head3" [expr {$s1_west - $s0_east}]] {
        puts [format "channel %s %.3f um" $name $gap]
        if {$gap <= 0 || $gap > $channel_max} {
            fail [format "channel %s %.3f um, not within 0 to %.0f um" $name $gap $channel_max]
        }
    }
    foreach {name gap} [list west [expr {min($n0_west, $s0_west)}] east [expr {$width - max($n1_east, $s1_east)}]] {
        puts [format "end channel %s %.3f um" $name $gap]
        if {$gap < $end_channel_min} {
            fail [format "end channel %s %.3f um, under %.0f um" $name $gap $end_channel_min]
        }
    }

    # The band, and the margins that hold the ingress port buffers
    set band_south $s0_north
    set band_north $n0_south
    puts [format "band %.3f to %.3f um, %.3f um high" $band_south $band_north [expr {$band_north - $band_south}]]
    foreach {name margin} [list north [expr {$height - $n0_north}] south $s0_south] {
        puts [format "%s margin %.3f um" $name $margin]
        if {$margin < $margin_min - 0.001} {
            fail [format "%s margin %.3f um, under %.0f um" $name $margin $margin_min]
        }
    }
    foreach head {0 1 2 3} {
        lassign [dict get $boxes u_head$head] west south east north
        set rows 0
        foreach row [$block getRows] {
            set box [$row getBBox]
            set outside [expr {$head < 2 ? [um [$box yMin]] >= $north + $halo - 0.001 : [um [$box yMax]] <= $south - $halo + 0.001}]
            if {$outside && [um [$box xMin]] <= $west && [um [$box xMax]] >= $east} {
                incr rows
            }
        }
        puts "margin rows beside u_head$head: $rows"
        if {$rows == 0} {
            fail "no row in the margin beside u_head$head for its ingress port buffers"
        }
    }
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "pucch_head"} continue
        set box [$inst getBBox]
        if {[um [$box yMin]] < $band_south + $halo - 0.001 || [um [$box yMax]] > $band_north - $halo + 0.001} {
            fail "macro [$inst getName] at y [um [$box yMin]] to [um [$box yMax]] leaves the band with its halo"
        }
    }

    # INTERFACE EDGES
    # Every partition pin but the ingress ones lies on the edge that faces the band.
    foreach head {0 1 2 3} {
        lassign [dict get $boxes u_head$head] west south east north
        set band_edge [expr {$head < 2 ? $south : $north}]
        set far_edge [expr {$head < 2 ? $north : $south}]
        set misplaced 0
        foreach iterm [[$block findInst u_head$head] getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            lassign [$iterm getAvgXY] found x y
            set edge [expr {[string match ing_* [[$iterm getMTerm] getName]] ? $far_edge : $band_edge}]
            if {!$found || abs([um $y] - $edge) > 0.2} {
                incr misplaced
            }
        }
        puts "u_head$head: $misplaced pins off their edge"
        if {$misplaced} {
            fail "u_head$head has $misplaced pins off the edge that they must face"
        }
    }

    # PINS
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set side [pin_side $bterm]
        set box [$bterm getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[regexp {^ing(\d)_} $name -> head]} {
            lassign [dict get $boxes u_head$head] west - east
            set edge [expr {$head < 2 ? "north" : "south"}]
            if {$side ne $edge || abs($x - ($west + $east) / 2) > 14} {
                fail "ingress pin $name on the $side edge at x $x, not on the $edge edge beside the middle of u_head$head"
            }
        } elseif {$name in {clk rst_n}} {
            if {$side ne "north" || $x < $n0_east || $x > $n1_west} {
                fail "pin $name on the $side edge at x $x, not in the channel between u_head0 and u_head1"
            }
        } elseif {[regexp {^(cmd|rpt)_} $name]} {
            if {$side ne "east" || $y < $band_south || $y > $band_north} {
                fail "stream pin $name on the $side edge at y $y, not at the east end of the band"
            }
        } elseif {[regexp {^(tck|tms|tdi|tdo|trst_n|test_mode|scan_)} $name]} {
            if {$side ne "west" || $y < $band_south || $y > $band_north} {
                fail "test pin $name on the $side edge at y $y, not at the west end of the band"
            }
        } else {
            fail "pin $name on the $side edge has no place in the plan"
        }
    }
}
