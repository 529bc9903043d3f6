source $::env(FLOW_DIR)/platform.tcl

read_db $::env(OUT)/scan.odb
read_timing
read_constraints

# OUTLINE
# The core stops one row short of the south and north edges, where pdngen would
# drop the follow-pins' vias.
set width $::env(SQUARE_WIDTH)
set height $::env(SQUARE_HEIGHT)
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0.27 $width [expr {$height - 0.27}]" -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# PARTITIONS
# The north row is placed R0 and the south row MX, so that every partition's
# interface edge faces the band. Each x is a multiple of 0.192 um, the common
# pitch of M5 and M7, and each y a whole number of rows.
set block [ord::get_db_block]
foreach head {0 1 2 3} x $::env(SQUARE_HEAD_X) y $::env(SQUARE_HEAD_Y) orient {R0 R0 MX MX} {
    place_macro -macro_name u_head$head -location [list $x $y] -orientation $orient -exact
    [$block findInst u_head$head] setPlacementStatus FIRM
}

# MACROS
# The sum buffer's pair faces the middle of the band from both sides (MY west,
# R0 east), and the report queue's macro faces the stream pins at the east end.
lassign $::env(SQUARE_BAND) band_south band_north
set sram_height 42.0
set sram_bottom [expr {round((($band_south + $band_north) / 2.0 - $sram_height / 2) / 2.16) * 2.16}]
foreach {name x orient} [list \
    u_sum_buf.u_sram0.u_mem [lindex $::env(SQUARE_SRAM_X) 0] MY \
    u_sum_buf.u_sram1.u_mem [lindex $::env(SQUARE_SRAM_X) 1] R0 \
    u_rpt_queue.u_sram.u_mem [lindex $::env(SQUARE_SRAM_X) 2] MY] {
    if {[$block findInst $name] eq "NULL"} {
        error "no macro $name"
    }
    place_macro -macro_name $name -location [list $x [format %.3f $sram_bottom]] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
}

# HALOS AND KEEP-OUTS
# Hard halos around every partition and macro, and a soft keep-out beside each
# SRAM's pin edge for its buses.
set halo $::env(MACRO_HALO)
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
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    if {[$inst getOrient] eq "MY"} {
        create_blockage -region [list [expr {$x1 + $halo}] $y0 [expr {$x1 + $halo + $strip}] $y1] -soft
    } else {
        create_blockage -region [list [expr {$x0 - $halo - $strip}] $y0 [expr {$x0 - $halo}] $y1] -soft
    }
}

# TAPS
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# PINS
# Each head's ingress pins stand above its partition's (north row) or below
# them (south row). clk and rst_n enter on the north edge in the channel between
# u_head0 and u_head1, straight above the middle of the band. The stream pins
# are at the east end of the band and JTAG and scan at the west end, on M4
# between the rows, so that no end wire crosses a partition.
foreach head {0 1 2 3} edge {top top bottom bottom} {
    set box [[$block findInst u_head$head] getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set_io_pin_constraint -pin_names [get_ports ing${head}_*] -region $edge:[expr {$middle - 14}]-[expr {$middle + 14}]
}
set west_box [[$block findInst u_head0] getBBox]
set east_box [[$block findInst u_head1] getBBox]
set channel_west [expr {[$west_box xMax] / 1000.0 + 1.5}]
set channel_east [expr {[$east_box xMin] / 1000.0 - 1.5}]
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] -region top:$channel_west-$channel_east
set end_south [expr {$band_south + 2 * $halo}]
set end_north [expr {$band_north - 2 * $halo}]
set_io_pin_constraint -pin_names [get_ports {cmd_* rpt_*}] -region right:$end_south-$end_north
set_io_pin_constraint -pin_names [get_ports {tck tms tdi tdo trst_n test_mode scan_en scan_in[*] scan_out[*]}] \
    -region left:$end_south-$end_north
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 0.5 -min_distance 2 -min_distance_in_tracks

write_stage floorplan
