yosys -import

set top $::env(TOP)
set out $::env(OUT)
file mkdir $out/reports

set dont_use {}
foreach cell $::env(DONT_USE) {
    lappend dont_use -dont_use $cell
}
set liberty {}
foreach lib [concat $::env(SLOW_LIBS) $::env(SRAM_LIB)] {
    lappend liberty -liberty $lib
}

# CELLS AND MACROS AS BLACK BOXES
read_liberty -overwrite -setattr liberty_cell -lib {*}[concat $::env(SLOW_LIBS) $::env(SRAM_LIB)]

# RTL
set slang_args [list --top $top --ignore-assertions --keep-hierarchy]
if {$top eq "pucch_head"} {
    lappend slang_args -G LANES=$::env(LANES)
}
foreach block $::env(BLOCKS) {
    lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Map the arrays to word registers before synth. Its memory passes drop constant
# bits and join the words into one, and the flops were then named by their place
# in the joined word (product[0][19]_reg held product[0][20] in every lane), so
# the register match with the RTL paired the wrong bits.
memory_map

# GENERIC SYNTHESIS
# No adder map and no ABC here: the FA/HA cells of the kit made the carry chains
# slower than the gates ABC picks once it sees the clock period.
# Registers stay out of the ROMs' read ports (-nordff), so every RTL register
# keeps a flop of its own name for the register-level comparison with the RTL.
set options [expr {[info exists ::env(SYNTH_OPTIONS)] ? $::env(SYNTH_OPTIONS) : ""}]
synth -top $top -flatten -noabc -nordff {*}$options -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
opt -purge

# REGISTERS
# Name every flop after the register it holds so that later stages and the
# equivalence check can find it.
splitnets
yosys rename -wire -suffix _reg t:*DFF*
dfflibmap -liberty $::env(FLOP_LIB) {*}$dont_use
opt

# GATES
setundef -zero
set constr $out/abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell [lindex $::env(BUF_CELL) 0]"
puts $handle "set_load 3.898"
close $handle
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty {*}$dont_use -constr $constr -D $::env(CLOCK_PS)
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf {*}$::env(BUF_CELL)

# The partition's parameter is fixed by its own synthesis, and the netlist
# readers take no parameter on an instance.
foreach block $::env(BLOCKS) {
    setparam -unset LANES t:$block
}

# REPORTS
tee -o $out/reports/synth_check.txt check
tee -o $out/reports/synth_stat.txt stat {*}$liberty
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
