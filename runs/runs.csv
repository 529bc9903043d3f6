run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
f01,77c7620,pucch_head,place,,,,,624,,,early netlist with the partition's ports; end taps in a 30% partial blockage fail check_placement; keep-out made soft
h01,77c7620,pucch_head,synth,,,,,,8008.1,56923,LANES=8; 11110 flops; 10.2% SLVT
h02,77c7620,pucch_head,synth,,,,,,6544.4,46074,LANES=5 taken; 9675 flops; 10.4% SLVT
h03,77c7620,pucch_head,place,-0.159,-9.564,0.009,0.10,0,9820.3,,first placement of the real netlist; worst paths are scan hops across clocks; density 0.60 below the feasible 0.68
h04,d67dfd2,pucch_head,place,-0.004,-0.007,0.009,0.10,0,9822.1,,SI checks out of func timing; density 0.70; worst path u_search.base_cover to u_rot_rom.near (22 levels)
h05,d67dfd2,pucch_head,check,,,,,,,,check_floorplan fails on a pin moved west; check_design fails on a name matching nothing and on missing output delays; multiple-clock warning removed
h06,d67dfd2,pucch_head,early,,,,,,,,signoff early: sdc and constrained fail (SI hops unbounded between clocks; no ingress and shift port entries); scan_en found unbuffered
t01,d67dfd2,pucch_top,pdn,,,,,,,,PDN-0179 on M7 in the north margin; then on M6 without top M7
t01,d67dfd2,pucch_top,place,,,,,272,,,DPL-0036: ingress port buffers find no rows above the partitions
h07,449712e,pucch_head,place,-0.004,-0.007,0.009,0.10,0,9882.1,44249,scan_en and test_mode released for port buffering and repair; SI hops bounded in func; 5.9% SLVT
t02,449712e,pucch_top,synth,,,,,,2062.7,15545,top without partitions; 2765 flops; 17.1% SLVT
t02,449712e,pucch_top,place,-0.155,-9.075,-0.101,0.10,0,71656.8,16047,stream ports 300 um from their logic: cmd_valid to u_cmd_rx.fifo_word -155 ps; rpt_ready to rpt_data_reg -29 ps; scan_in to u_head3 -32 ps
h08,449712e,pucch_head,early,,,,,,,,signoff early PARTIAL with the port entries of h08_port_entries.rst; without them sdc fails on ingress load and shift budgets
t03,97deee9,pucch_top,early,,,,,,,,signoff early stops without a pucch_head view and then without TT; with views: shift fails on ingress clocks and loads; PARTIAL after the SDC fix
b01,6f6cfa6,pucch_top,pdn,,,,,,,,bump sources off the M9 straps; pdngen centres straps on the offset and started with VSS; check_bumps added
t04,6f6cfa6,pucch_top,place,-0.036,-0.189,-0.101,0.10,0,71735.2,,RTL with stream and scan pipeline registers; pipeline stages wrongly stitched into the top's chains; check_floorplan fails
t04,92ee162,pucch_top,place,0.001,0.000,-0.101,0.10,0,71735.0,16436,scan pipeline kept out of the swap; chains 698 and 699 flops; hold on ingN_ready from the pre-tree model; 11.7% SLVT
t05,2646170,pucch_top,place,0.011,0.000,-0.101,0.10,0,71738.5,15896,committed port registers at the east and west ends; worst cmd_ready_reg to cmd_ready +11 ps; hold on ingN_ready waits for the partition's tree
c01,8dd7ef5,both,ci,,,,,,,,fresh clone with an empty HOME: make -j 3 ci passes in 10 min; bench 12 runs and mutants pass at both levels; early passes every judged check
h09,705e96e,pucch_head,place,-0.010,-0.068,0.009,0.10,0,9866.9,,ring positions tagged with their slot; write enable through a 2-bit tag compare; placed in a fresh clone (run c02)
c02,705e96e,both,ci,,,,,,,,fresh clone with an empty HOME: make -j 3 ci passes in 11.5 min; top mutants 26/30 and 19/20 (new survivor in ring_held), partition 27/30 and 19/20
h10,b743ef1,pucch_head,route,-0.121,-1.230,0.008,0,,10561.6,52171,tree and global route clean (4097 hold buffers); detailed route stops with DRT-0255: SRAM M4 pins off the M4 tracks (DRT-0419 on all 556); scan_in budget on the hop bound; shared TIEHI slew
h11,cda93bd,pucch_head,route,-0.017,-0.143,0.008,0,3279,10495.8,51284,macros on track: all pin access found; stopped in iteration 2 (3279 violations) for the partition grid, whose IR map read about 1.0% against 0.6%
t06,89f7fc0,pucch_top,cts,-0.528,-1.819,-0.001,,,71918.4,25014,early partition views from h12 global route; scan_in ports on the SI hop bound; DPL-0036 at global route on repair buffers over partitions
h12,89f7fc0,pucch_head,final,0.002,0.000,0.003,0,2,10496.6,108661,first full pass of the partition: M5 every 2.7 um; 3355 hold buffers; 2 M4 spacing markers between abutting stacked macros; fillers of all flavours
s01,89f7fc0,pucch_head,signoff,0.002,,-0.487,,2,7633.2,49421,whole sign-off of h12: hold in shift -487 ps; crossings unlisted; 2 routing markers; rtl register match 310 of 9252; IR 0.223%; 29.1 mW
t07,89f7fc0,pucch_top,final,-0.054,-1.109,-0.061,0,1,72030.8,109130,first full pass of the top: three legalizer fixes; stream port registers at the east end squeezed by late clock; 1 macro-edge marker; max slew in the channels
s02,89f7fc0,pucch_top,signoff,-0.045,,-0.191,,1,,,whole sign-off of t07: supplies of late cells unconnected; stream port registers late on the tree (setup -45 ps, hold -71 ps, port skew 173 ps); shift hold -191 ps; 273 unbuffered direct ports; TAP budgets; crossings unlisted
s03,89f7fc0,pucch_top,signoff,,,,,,,,grid power and ir on t07 with late cells connected: ir 0.989% against 1.8% at 131.9 mW
c03,f7373f2,both,ci,,,,,,,,fresh clone with an empty HOME: make -j 3 ci passes in 11.3 min with coverage at both levels; top mutants 26/30 and 18/20, partition 27/30 and 18/20; coverage top 99.8/99.7%, partition 100%
b02,70a8b7f,both,bist,,,,,,,,memory BIST of all 19 macros through the TAP on the synthesized netlists: fault-free, one stuck cell per run in 4 head and 3 top macros, trst_n abort with and without a fault; 10 of 10 pass in 4.9 min; routed h12/t07 netlists fail only on tdo at trst_n (older RTL)
v01,ebcfa8a,both,views,,,,,,,,views of the first pass (h12 and t07) read back: LEF sides and layers pass; GDS top cells and the four partition copies pass; models within 1.32 ps of the routed netlists on 590 and 1436 port checks at SS TT and FF; SDC per mode repeats the figures; h12 models lack scan_in arcs
h13,09ce189,pucch_head,final,0.003,0.000,0.005,0,0,10576.1,52592,frozen RTL; chains by domain and reordered by clock leaf; shift hold repair 580 buffers at 528 endpoints (first pass trial 8957); func hold 4182 buffers
s04,09ce189,pucch_head,signoff,0.00594,0.000,-0.016891,,0,,50726,frozen partition h13: all layout checks pass except shift hold -16.9 ps on 2 endpoints; rtl 200 lane registers differ; gatesim fails on an undriven bench rst_n; IR 0.526% at 28.4 mW; mutants 90/90%
t08,0153fcd,pucch_top,place,0.015,0.000,0.006,,,72022.5,18590,frozen RTL on the first pass views; die 700 x 139.86 with an 18-row north margin; channel registers placed in the south channel; 7 turn buffers and no net across a partition; 374 port buffers; largest legalization move 2.4 um at a 27 um reach (first pass 68.9 um at 200 um)
t09,919b24b,pucch_top,final,0.028,0.000,0.003,0,6,72177.6,122593,frozen partition views; own tree: port registers within 21 ps of the mean at SS and FF (first pass 173 ps); shift hold +12.8 SS and -5.5 FF on 2 hops (first pass -191 on 82); 6 shorts of M6 end pins to the M6 grid; no SRAM gap marker; 11 broadcast pins over the slew limit after extraction
c04,0b65002,both,ci,,,,,,,,fresh clone with an empty HOME: .ci/run (make -j 3 ci) passes in 17.9 min beside an 8-thread layout run; bench 20 and 16 runs pass; early passes on both levels
r01,cda5a72,pucch_head,signoff,-0.01239,,-0.005374,,0,,50019,clean checkout make signoff: FAIL on setup -12.4 ps (correlator stage B) and -9.5 ps at scan_out[1]; hold -0.1 func and -5.4 shift; 40 pins over slew on cfg_data_q[31]; rtl and gatesim pass; IR 0.212%; mutants 28/30 19/20
r01,cda5a72,pucch_top,signoff,-0.017733,,,,0,,,clean checkout make signoff: FAIL on setup -17.7 ps rpt_ready to rpt_data and 7 slew pins; crossings entry fixed after the run; all other checks pass but for stale pending rows
e01,uncommitted trial,both,eco,,,,,,,,ECO on r01's routed databases: partition 400 cells in func and 94 hold buffers in shift, detailed route not finished; top 15 cells, routed with 0 markers, shift hold -1 ps, 2 slew pins left
e02,3f7b2aa,both,eco,-0.008833,,0.006852,,0,,,ECO database of e01 read in func: setup -8.8 ps hold +6.9 ps no slew pin; placement estimate repairs r01 top (266 + 143 buffers) without RSZ-0074; four ways to route only the edits all rerouted the whole design
c05,9b6b3be,both,ci,,,,,,,,fresh clone with an empty HOME: .ci/run passes in 25 min beside an 8-thread detailed route; bench 20 and 16 runs, coverage and mutants pass at both levels with the survivors of m01; early passes on both levels
p01,72b4fef,pucch_top,route,0.008006,,0.002262,,0,,122795,top on views of r02 routed partition without its ECO (preview build): setup +8.0 ps hold +2.3 ps 0 slew pins 0 markers on own extraction; not signed off
r02,9b6b3be,pucch_head,signoff,0.002272,,0.003517,,,,108494,fresh clone at 6ca991f with the ECO script of 9b6b3be: slack and electrical pass (flow +10 ps setup +8 ps hold); routing fails (ECO wrote its database after extraction and lost the patches) and lvs on 6 short M2 wire ends joined by the GDS stream; power 28.0 mW IR 0.386% mutants 28/30 19/20
c06,c31a9b6,both,ci,,,,,,,,fresh clone with an empty HOME: .ci/run passes in 29 min beside an 8-thread layout run; bench 20 and 16 runs coverage and mutants pass; early passes on both levels
r03,520e5b8,pucch_head,signoff,0.002272,,0.003517,,0,10436.0,108494,clean checkout make -j 2 signoff: every layout check passes (routing 0 markers; drc no judged marker; lvs; slack; electrical); FAIL only on three stale pending rows from r02; record open; power 28.04 mW IR 0.386%; ECO route 1 h 29 min; 0 joined wire paths in the stream
r03,520e5b8,pucch_top,route,0.008,,0.0023,,0,72281.9,122795,laid out on the partition's pre-ECO views; ECO on the final views had nothing to repair; flow extraction setup +8.0 ps hold +2.3 ps; sign-off running at the time of the record
r03,520e5b8,pucch_head,signoff,0.002272,,0.003517,,0,10436.0,108494,signoff run --record on r03's build with the stale pending rows removed: SIGNOFF PASS (28 checks); figures in runs/signoff.csv
c07,2bc5ddc,both,ci,,,,,,,,fresh clone with an empty HOME: .ci/run passes in 29 min beside the sign-off runs; includes the partition's new grid halo through placement
r03,520e5b8,pucch_top,signoff,0.021215,,0.001903,,0,97902.0,20516,signoff run --record on r03's build with the partition's passing folder: SIGNOFF PASS (29 checks incl. levels); strip 128.3 mW; top drop 1.019%; mutants 26/30 18/20
c08,5e7df85,both,ci,,,,,,,,fresh clone with an empty HOME: .ci/run passes in 25 min beside the release run r04
r04,5e7df85,pucch_head,signoff,0.003441,,0.002293,,0,10435.5,108489,release run: clean checkout make -j 2 signoff with SIGNOFF_FLAGS=--release; SIGNOFF PASS with the release bars (29 checks incl. record within 2%); power 28.04 mW IR 0.212% (0.386% in r03, new grid); ECO 102 func and 19 shift hold buffers
r04,5e7df85,pucch_top,route,0.0072,,0.0043,,0,72283.9,122944,release run: GRT -39 ps setup on a report path; DR 0 markers; ECO on the final views had nothing to repair; release sign-off running at the time of the record
r04,5e7df85,pucch_top,signoff,0.023121,,0.004274,,0,97902.0,122944,first release sign-off started beside the partition's: FAIL on levels (no finished partition run) and record (power 16.2 mW without the partitions); make order fixed in cc18f31
r04,5e7df85,pucch_top,signoff,0.023121,,0.004274,,0,97902.0,122944,the same command rerun on r04's build after the partition's verdict: SIGNOFF PASS with the release bars (30 checks incl. levels and record); strip 128.3 mW; drop 0.814% VDD 1.019% VSS
r04,5e7df85,both,checks,,,,,,,,make own-checks on r04's databases: floorplan both levels; flat timing PASS; IR maps PASS (partition 0.563% worst sum u_head3 VDD 1.618%); scan 8/8 and 20/20 (cut chain fails); xsim 2/2; BIST 10/10 (wrong status fails)
c09,fb0c19c,both,ci,,,,,,,,fresh clone with an empty HOME: .ci/run passes in 33 min beside the release run r05
r05,f142333,pucch_head,signoff,0.003441,,0.002293,,0,10435.5,108489,release 1.0: clean checkout make -j 3 signoff with SIGNOFF_FLAGS=--release; SIGNOFF PASS (29 checks); figures and routed netlists equal to r04
r05,f142333,pucch_top,signoff,0.023121,,0.004274,,0,97902.0,122944,release 1.0: SIGNOFF PASS with the release bars after the partition's verdict (30 checks incl. levels and record); strip 128.3 mW; own checks all pass
e03,63eac22,pucch_top_eco,bench,,,,,,,,patched copy: design 14/14 and bench 20/20 (12 runs) with bench_slot_cycles 62312; 1.0 RTL with the bench patch fails backpressure/late_report and outage/six_slots (held_release fails alone); mutants 26/30 and 17/20 (survivor 90 proved equivalent in scratch)
e03,63eac22,pucch_top_eco,netlist,,,,,,,,netlist patch on the 1.0 top's routed database: 186 flops added and 43 removed; 2071 cells added and 925 removed; 2552 nets with new pins; chains 798 798 797 797; own check 0 problems
c11,63eac22,both,ci,,,,,,,,fresh clone with an empty HOME: .ci/run passes in 31 min beside the ECO route (ci-eco: lock not applicable; design 14/14; bench 20/20)
e04,63eac22,pucch_top_eco,route,,,,,821,,,ECO route of 2552 changed nets on the spread patch: 8 iterations in 42 min; 821 markers (561 shorts) mostly in the south channel; 448 on routed nets; stage failed
e04,63eac22,pucch_top_eco,route,,,,,,,,second try with a placement blockage over the south channel below the top region: global route still in its maze stage after 19 min; stopped; blockage taken out
e04,6d885bf,pucch_top_eco,route,,,,,821,,,detailed route continued from the first try's database for two more iterations: 821 and 821 markers; not converging; stopped
e05,45cc070,pucch_top_eco,route,,,,,799,,,trial: e04's patch in a fence over the top region (scratch script); 8 iterations; 423 markers on routed nets or new cells (M2 shorts against 1.0 wires over the new cells); stopped
e05,07bb7ad,pucch_top_eco,route,-0.150,-9.085,0.002,,0,72433.4,28912,fence placement and 1693 neighbour nets laid out again with the 2552 changed ones; 17 iterations in 55 min; 138 clock-spacing markers on untouched nets
e05,37ca991,pucch_top_eco,repair,0.024,,0.002,,0,,,repair_eco.tcl of 37ca991 without its case-analysis lines; held start nets instead of cells; 34 buffers in 13 nets on estimates; repair route of 182 nets clean (139 markers on untouched nets); retime on the final views made no edit (+23.3 ps)
e05,07bb7ad,pucch_top_eco,signoff,,,,,,,,first ECO layout (route of 07bb7ad and the repair above) from a copy without --record: frozen equiv routing lvs ir pass; electrical (slew 867 ps) slack (shift hold -9.9 ps FF) clocks (clock-pin slew 76.8 ps TT) fail
e05,444c11c,pucch_top_eco,route,-0.144,-6.524,0.002,,0,,,netlist stage with new flops on the nearest leaf (at most 11 sinks); 4261 nets; 138 clock-spacing markers on untouched nets; own TT session: 0 of 3303 clock pins over 60 ps (worst 30.1 ps)
c12,e0bbb84,both,ci,,,,,,,,fresh clone with an empty HOME: .ci/run passes in 31 min beside the ECO's second layout (ci-eco: lock not applicable; design and bench pass)
e06,34e1292,pucch_top_eco,repair,0.024,,0.002,,0,,,repair without case analysis on test_mode/scan_en: 44 buffers 2 resized; shift-hold session 35 buffers (worst shift hold +1.8 ps on a 1.0 path); repair route of 392 nets clean (140 markers on untouched nets); retime made no edit (+23.3 ps)
e06,34e1292,pucch_top_eco,signoff,0.023,,0.004,,0,,,signoff run --record (6 jobs; 70 min): SIGNOFF PASS 30 checks; cells added 2150 removed 925 moved 0; nets rerouted 5270; slew 316.3 ps SS; clock-pin slew 30.1 ps TT; 128.6 mW; drop 1.020%; make eco-checks beside it
e06,34e1292,pucch_top_eco,signoff,0.023,,0.004,,0,,,signoff run --release on the same build (10 jobs; 47 min): SIGNOFF PASS 31 checks; record 17 of 17 against the committed rows; not the release run
c13,2b53758,both,ci,,,,,,,,fresh clone with an empty HOME: .ci/run passes in 28 min beside make signoff-eco-checks with 3 jobs (41 min)
c14,ff696f6,both,ci,,,,,,,,fresh clone with an empty HOME: .ci/run passes in 33 min beside the release run r06
r06,cc6f204,pucch_head,signoff,0.003,,0.002,,0,16744,,release 1.1 from a clean checkout (make -j 3 THREADS=8 SIGNOFF_TOP_JOBS=10 SIGNOFF_FLAGS=--release signoff; 13:34 to 18:43): SIGNOFF PASS 28 checks; lock not applicable in the scratch clone and LOCK PASS by signoff lock; netlist DEF LEF equal to r05
r06,cc6f204,pucch_top_eco,signoff,0.023,,0.004,,0,97902,,SIGNOFF PASS 30 checks with --release; final.v and final.def equal to e06; 100 of 101 figures equal to e06; every project check on the ECO's netlists passed; views 14 of 14
c15,100972f,both,ci,,,,,,,,fresh clone with an empty HOME: .ci/run passes in 19 min on a quiet machine after the release run
q01,ee31d7f,pucch_top_square,grt,0.007,0.000,0.009,0,,72259,,near-square derivative through global route on the partition's early views: no overflow; SRAMs moved to the strip's M5 phases after 55 PDN-0110 vias were dropped
q02,bebcbe9,pucch_top_square,signoff,0.026,,0.004,,0,92826,20398,full build and signoff run --record: SIGNOFF PASS 29 checks; every project check passed; views 14 of 14; first build failed parasitics and lvs (tree nets named as their buffers; MX copies streamed without the partition's LEF)
q02,bebcbe9,pucch_head,signoff,0.003,,0.002,,0,16744,,partition signed off again on its re-streamed GDS for the derivative's levels check: SIGNOFF PASS 29 checks
i01,c7f14bf,pucch_top_eco,ir-maps,,,,,,,,IR maps with orientations: the strip's 57 figures equal e06's; an MX copy sums its worst points at the band; every wrong mirror fails the frame test
v02,55574f1,both,views,,,,,,,,views repeat byte for byte between builds of e06 and r06 apart from GDS dates: sorted model groups; exact area; SPEF in name order
e07,b604171,pucch_top_eco,markers,,,,,,,,140 clock-spacing markers are 1.0 tapered pin ends read back under the tree's rule; drawn gaps 18 to 34 nm in both GDS
c16,2b948e7,both,ci,,,,,,,,fresh clone with an empty HOME: .ci/run passes in 23 min with the derivative's lock and design checks
x01,2b948e7,pucch_top_eco,rebuild,,,,,,,,1.0 top and 1.1 ECO built again on release 1.0's partition: routed.odb and both final netlists and DEFs equal to r05 and r06 (make compare-release)
r07,655aecd,pucch_top_square,release,0.0255,0,0.0037,0,0,2946.2,,release-square from a clean clone in 2 h 54 min: SIGNOFF PASS pucch_head (29) and pucch_top_square (30) with the release bars and lock; every own check and 14 view checks pass; partition from RTL equal to r06; figures equal to q02
k01,6b1f73c,both,checks,,,,,,,,make reset-data lists 17 framing and 3 BIST-link flops on the 1.1 RTL and none on 1.2; flat timing fails on -5.9 ps and -1.2 ps flat hold
c17,6b1f73c,both,ci,,,,,,,,FAIL: the top's mutants caught 25 of 30 (new survivor in the test-mode bypass of u_head0.u_ing_rst_core); bench; coverage; partition mutants; placement checks; early runs and reset-data passed. Phase error_count then caught mutant 27 (26 of 30)
d01,6b1f73c,pucch_head,grt,-0.0051,-0.039,-0.009,0,,10446.4,51879,1.2 RTL at THREADS=6 beside r07: worst setup in a search lane and the correlator; hold at cfg_data inputs; first detailed route killed by the out-of-memory killer; run again: routed 12:41, ECO's extraction setup -8.8 ps (3 endpoints; a configuration word to scan_out[1]) repaired by 4 resizes to +6.0 ps, hold +5.4 ps func and +4.2 ps shift
c18,ad1a3b9,both,ci,,,,,,,,fresh clone with an empty HOME: .ci/run passes in 16 min; bench, mutants (top 26 of 30 and 18 of 20) and coverage on the delivered RTL; reset-data; partition placement checks; early runs
c19,95a08d4,both,ci,,,,,,,,fresh clone with an empty HOME: .ci/run passes in 15 min with the phase idle_reset; top mutants 26 of 30 and 18 of 20
d01s,6b1f73c,pucch_head,signoff,-0.0060,-0.0248,0.0040,0,0,7623.2,43213,sign-off of the 1.2 partition from run d01 (THREADS=6): FAIL on slack (setup -6.0 ps from cfg_data[10] to cfg_data_q[10]_reg; 10 input endpoints) and record (17 exceptions and 19614 excepted endpoints against 16 and 19564 recorded for 1.0; wire +2.0%); crossings with the narrowed entries; lock; bench; mutants; coverage; equiv; lvs; drc; ir and 20 more pass; 28.28 mW
d01t,6b1f73c,pucch_top,signoff,0.0065,0,0.0026,0,0,3108.4,18421,sign-off of the 1.2 strip top from run d01 on the d01 partition (THREADS=6): 28 checks pass (slack setup +6.5 ps and hold +2.6 ps; crossings with the narrowed trst_n entries; equiv; rtl; lvs; drc; routing; ir 1.028%; mutants; bench; coverage); levels fails on the partition's FAIL and record on the changed design; 129.57 mW
c20,2ad8197,both,ci,,,,,,,,fresh clone with an empty HOME: .ci/run passes in 16 min
d02,a6bc7c7,pucch_head,eco,-0.0057,,0.0043,,,,,ECO and finish with the extraction read before the SDC; on d01's routed database (THREADS=6): ECO func -8.4 ps on 17 endpoints; 36 resizes to +5.1 ps; after its full route sign-off's timing group read setup -5.7 ps (cfg_data[23] to cfg_data_q[23]_reg) and hold +4.3 ps; the flow's own session on the result -5.7 ps at SS alone; the ECO margin goes to 20 ps (bce8c2f)
d02t,f894cf4,pucch_head,trim,0.0034,0,0.0054,,,,,trim stage tried on r08's partition database in a scratch folder before it was committed: 14 buffers on the paths of cfg_data[4] and cfg_data[23] swapped one flavour faster; setup -1.5 to +3.4 ps in the flow's timing; hold unchanged
r08,f894cf4,pucch_head,signoff,0.0036,0,0.0041,0,0,7630.6,43213,release 1.2 build in one checkout (make restarted at bce8c2f and f894cf4): SIGNOFF PASS with --record (28 checks) and then with --release at 19b195d (29 checks with record and lock); setup +3.6 ps at cfg_data[13]; hold +4.1 ps shift FF; 28.28 mW; drop 0.212%; mutants 29 of 30 and 17 of 20
r08t,f894cf4,pucch_top,signoff,0.0141,0,0.0012,0,0,3103.0,18421,release 1.2 strip top on r08's partition: SIGNOFF PASS with --record (29 checks) and with --release at 19b195d (30 checks with levels; record and lock); setup +14.1 ps at rpt_ready; hold +1.2 ps FF into a sum buffer SRAM; 129.57 mW; drop 1.028%; own checks and 14 view checks pass
r08s,f894cf4,pucch_top_square,signoff,0.0430,0,0.0026,0,0,2948.5,18421,release 1.2 derivative on r08's partition: SIGNOFF PASS with --record (29 checks) and with --release at 19b195d (30 checks with levels; record and lock); setup +43.0 ps; hold +2.6 ps FF; 128.78 mW; drop 0.955%; own checks and 14 view checks pass
c22,19b195d,both,ci,,,,,,,,fresh clone with an empty HOME: .ci/run passes in 35 min at low priority beside the release sign-off of both tops (load about 28 on 15 cores)
c23,9717dae,both,ci,,,,,,,,fresh clone with an empty HOME: .ci/run passes in 14 min beside the start of run r09; top mutants 26 of 30 and 17 of 20 with survivor 90 in the draw
r09,a5bfd67,pucch_head,signoff,0.0076,0,0.0065,0,0,7626.2,43385,release 1.3 build in one checkout (make started at 9717dae and restarted at a5bfd67): first sign-off failed electrical (slew 324.6 ps at a clock gate enable on scan_en) and record (excepted_endpoints); after the trim's slew swap SIGNOFF PASS with --record (28 checks) and with --release at 5a688f8 (29 checks); 28.11 mW; drop 0.212%
r09t,a5bfd67,pucch_top,signoff,0.0056,0,0.0020,0,0,3109.0,18421,release 1.3 strip top on r09's partition: SIGNOFF PASS with --release at 5a688f8 (30 checks with levels; record against 1.2's figures and lock); setup +5.6 ps at rpt_ready; hold +2.0 ps FF on the north bus; 128.91 mW; drop 1.022%; own checks and 14 view checks pass
r09s,a5bfd67,pucch_top_square,signoff,0.0106,0,0.0049,0,0,2946.0,18421,release 1.3 derivative on r09's partition: SIGNOFF FAIL with --release at 5a688f8 on record alone (setup +10.6 ps against 1.2's +43.0 ps); SIGNOFF PASS with --record (29 checks) and then with --release at 0a8bb76 (30 checks with levels; record and lock); 128.12 mW; drop 0.950%; own checks and 14 view checks pass
m02,0e654bf,pucch_top,bench,,,,,,,,phase search_cut (reset_core): 12 core resets 20 cycles apart inside a search; bench PASS on 1.3 (93 s at -j 12; reset_core 267 us in 16.4 s); with the reset of running in lane_ctrl taken out the bench fails in reset_core alone after the third reset; scratch sweep: fail windows of about 25 cycles every 226
c24,af66059,both,ci,,,,,,,,fresh clone with an empty HOME: .ci/run passes in 19 min with the phase search_cut in the top's bench; top mutants 26 of 30 and 17 of 20 (survivors 2 6 19 24 90 102 104); partition 29 of 30 and 17 of 20 (survivors 18 92 98 101); coverage passes at both levels
