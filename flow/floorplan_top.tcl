source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/pins.tcl

read_db $::env(OUT)/scan.odb
read_timing
read_constraints

# OUTLINE
# The core stops one row short of the south and north edges, where pdngen would
# drop the follow-pins' vias. Above the partitions the north margin keeps 18
# rows outside their halos for the ingress port buffers.
set width $::env(DIE_WIDTH)
set height $::env(DIE_HEIGHT)
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0.27 $width [expr {$height - 0.27}]" -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# PARTITIONS
# Every copy is placed R0 at a multiple of 0.192 um, the common pitch of M5 and
# M7, so that its pins and power straps stay on the top's tracks.
set block [ord::get_db_block]
foreach head {0 1 2 3} x $::env(HEAD_X) {
    place_macro -macro_name u_head$head -location [list $x $::env(HEAD_Y)] -orientation R0 -exact
    [$block findInst u_head$head] setPlacementStatus FIRM
}

# MACROS
# The sum buffer sits in the top region: two stacked on its west side facing
# east (MY), one on its east side facing west (R0).
lassign $::env(TOP_REGION) region_west region_south region_east region_north
set macros [lsort [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? [$inst getName] : [continue]}
}]]
set halo $::env(MACRO_HALO)
set sram_width 16.72
set sram_height 42.0
set middle [expr {($region_south + $region_north) / 2.0}]
# On the M4 tracks and the rows at once, as in the partition.
set stack_gap 2.16
set stack_bottom [expr {round(($middle - $sram_height - $stack_gap / 2) / 2.16) * 2.16}]
set single_bottom [expr {round(($middle - $sram_height / 2) / 2.16) * 2.16}]
set west [expr {$region_west + 2 * $halo}]
set east [expr {$region_east - 2 * $halo - $sram_width}]
foreach {name x y orient} [list \
    [lindex $macros 0] $west $stack_bottom MY \
    [lindex $macros 1] $west [expr {$stack_bottom + $sram_height + $stack_gap}] MY \
    [lindex $macros 2] $east $single_bottom R0] {
    place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# HALOS AND KEEP-OUTS
# Hard halos around every partition and macro, and a soft keep-out beside each
# macro's pin edge for its read bus.
set strip $::env(PIN_STRIP)
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] / 1000.0}]
    set y0 [expr {[$box yMin] / 1000.0}]
    set x1 [expr {[$box xMax] / 1000.0}]
    set y1 [expr {[$box yMax] / 1000.0}]
    create_blockage -region [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] $x0 [expr {$y1 + $halo}]]
    create_blockage -region [list $x1 [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    create_blockage -region [list $x0 [expr {$y0 - $halo}] $x1 $y0]
    create_blockage -region [list $x0 $y1 $x1 [expr {$y1 + $halo}]]
    switch [$inst getOrient] {
        MY { create_blockage -region [list [expr {$x1 + $halo}] $y0 [expr {$x1 + $halo + $strip}] $y1] -soft }
        R0 {
            if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
                create_blockage -region [list [expr {$x0 - $halo - $strip}] $y0 [expr {$x0 - $halo}] $y1] -soft
            }
        }
    }
}

# TAPS
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# PINS
top_pin_constraints $region_west $region_east
top_place_pins

write_stage floorplan
