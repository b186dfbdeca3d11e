run,record,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow_edges,drc,area_um2,note
S1,2026-12-25_first_synthesis.rst,05fcd94,kde_partition,synthesis LANES=4,-0.546,,,,,398036,5400 cells with macros
S2,2026-12-25_first_synthesis.rst,05fcd94,kde_partition,synthesis LANES=6,-0.206,,,,,421706,7533 cells with macros
S3,2026-12-25_first_synthesis.rst,05fcd94,kde_partition,synthesis LANES=8,0.264,0,,,,443281,9379 cells with macros; LANES kept at 8
S4,2026-12-25_top_ranker_path.rst,before 3fadbc4,kde_engine,synthesis,-0.439,-2.612,,,,,ranker margin path
S5,2026-12-25_top_ranker_path.rst,3fadbc4,kde_engine,synthesis,0.123,0,,,,498554,4881 cells with macros
F1,2026-12-25_partition_first_layout.rst,470a51e,kde_partition,global placement,0.420,0,-0.512,171,,147128,ideal clocks; utilization 60.89%
F2,2026-12-25_partition_first_layout.rst,470a51e,kde_partition,routed (flow extraction),0.329,0,0.072,,0,,
F3,2026-12-25_top_first_layout.rst,scratch,kde_engine,global route,,,,4532,,,scratch netlist; three causes fixed
F4,2026-12-25_top_first_layout.rst,470a51e,kde_engine,global placement,1.276,0,-0.608,877,,,ideal clocks
F5,2026-12-25_top_first_layout.rst,470a51e,kde_engine,routed (flow extraction),1.663,0,0.060,,0,,partitions by their views
G1,2026-12-25_partition_first_layout.rst,11b46cc,kde_partition,sign-off,0.282,0,0.070,,0,151125,SIGNOFF PASS
G2,2026-12-25_top_antenna_shift_hold.rst,e781e54,kde_engine,sign-off,1.392,0,-0.197,,0,142737,SIGNOFF FAIL: antenna 6 nets; shift hold; power window
G3,2026-12-25_top_antenna_shift_hold.rst,a9c8196,kde_engine,sign-off slack antenna routing electrical,1.561,0,0.062,,0,,the four groups pass
G4,2026-12-25_whole_signoff.rst,ddecba5,kde_partition,sign-off,0.282,0,0.070,,0,151125,SIGNOFF PASS; 10943 placed cells
G5,2026-12-25_whole_signoff.rst,ddecba5,kde_engine,sign-off,1.561,0,0.062,,0,142737,SIGNOFF PASS; 8163 placed cells; flat setup 0.839
G6,2026-12-25_whole_signoff.rst,399fb59,kde_partition,sign-off (make signoff),0.282,0,0.070,,0,151125,SIGNOFF PASS; mutants 90% and 95%
G7,2026-12-25_whole_signoff.rst,399fb59,kde_engine,sign-off (make signoff),1.561,0,0.062,,0,142737,SIGNOFF PASS; own checks pass
H1,2026-12-25_handoff_views.rst,7571bf2,kde_engine,hand-off views read-back,1.842,,0.124,,,,port groups only; setup slow and hold fast; PASS
H2,2026-12-25_handoff_views.rst,7571bf2,kde_engine,hand-off netlist with set SDC,1.699,,0.114,,,,port groups only; within 0.01 ns of sign-off
H3,2026-12-25_handoff_views.rst,7571bf2,kde_engine,sign-off slack clocks (hand-off layout),1.561,0,0.062,,,,port groups 1.690 setup and 0.116 hold
M1,2026-12-25_mutant_tests.rst,5a4cda4,kde_engine,mutants (make mutants),,,,,,,mutants 96.7% and 100% (90% and 95% at 1f86f53); FIFO write clock edge survives
M2,2026-12-25_mutant_tests.rst,5a4cda4,kde_partition,mutants (make mutants),,,,,,,mutants 93.3% and 95% as at 1f86f53; three clock-gate survivors caught by make gate-check
C1,2026-12-25_closure.rst,1f86f53,kde_partition,synthesis (sums of 21 bits),-0.261,,,,,441720,9237 cells; 941 registers (was 947)
C2,2026-12-25_closure.rst,1f86f53,kde_engine,synthesis (sums of 21 bits),-0.010,,,,,495212,4717 cells; 1314 registers (was 1356)
C3,2026-12-25_closure.rst,27badc2,kde_engine,sign-off (capture branch),1.417,0,0.061,,0,139948,FAIL: net and cell of one name; parasitics and netlist reader
C4,2026-12-25_closure.rst,5c7ecd8,kde_partition,sign-off (make signoff),0.159,0,0.079,,0,150114,SIGNOFF PASS; die 898.08 x 631.26 um
C5,2026-12-25_closure.rst,5c7ecd8,kde_engine,sign-off (make signoff),1.417,0,0.061,,0,139948,FAIL: constant outputs; strip_aspect unreadable; record
C6,2026-12-25_closure.rst,c76acc4,kde_engine,sign-off --record,1.417,0,0.061,,0,139948,29 passed; goals open (strip_aspect pending); levels read a failed partition release run; figures recorded
R1,2026-12-25_release.rst,832a9b1,kde_partition,make release (clean checkout),0.159,0,0.079,,0,150114,SIGNOFF PASS whole and release; faults 4 of 4
R2,2026-12-25_release.rst,832a9b1,kde_engine,make release (clean checkout),1.417,0,0.061,,0,139948,SIGNOFF OPEN (strip_aspect pending); release FAIL on goals only; faults 6 of 6; 3802 s
C7,2026-12-25_release.rst,dd9a8ea,kde_partition,make signoff SIGNOFF_RECORD=--record,0.159,0,0.079,,0,150114,SIGNOFF PASS; figures recorded (partition rows had predated the 21-bit sums)
C8,2026-12-25_release.rst,dd9a8ea,kde_engine,make signoff SIGNOFF_RECORD=--record,1.417,0,0.061,,0,139948,SIGNOFF PASS; strip_aspect 6.3905 recorded; other figures unchanged
R3,2026-12-25_release.rst,95980ae,kde_partition,make release (clean checkout),0.159,0,0.079,,0,150114,SIGNOFF PASS whole and release; faults 4 of 4
R4,2026-12-25_release.rst,95980ae,kde_engine,make release (clean checkout),1.417,0,0.061,,0,139948,SIGNOFF PASS whole and release; faults 6 of 6; 3356 s
H4,2026-12-25_handoff_views.rst,95980ae,kde_engine,make handoff and handoff-compare (release checkout),,,,,,,read-back PASS; databases read back; netlist = sign-off to 0.1 ps; views within 6.3 ps
A1,2026-12-25_strip_floorplan.rst,6a759f9,kde_partition,global route BANK_ARRANGEMENT=column,,,,1000,,,die 661.92 x 854.28 um; 4055 tracks of overflow; flow stopped; strip 4.19:1
A2,2026-12-25_strip_floorplan.rst,6a759f9,kde_partition,global route BANK_ARRANGEMENT=row,,,,6986,,,die 850.56 x 665.28 um; 15244 tracks of overflow; flow stopped; strip 6.10:1
A3,2026-12-25_strip_floorplan.rst,6a759f9,kde_partition,global route BANK_ARRANGEMENT=pinwheel,0.424,,0.100,0,,,die 750.24 x 756.00 um; 149 tracks of overflow and no edge short; strip 5.04:1; chosen
C9,2026-12-25_strip_floorplan.rst,71ac215,kde_partition,make signoff SIGNOFF_RECORD=--record,0.387,0,0.065,,0,150260,SIGNOFF PASS; pinwheel; figures recorded
C10,2026-12-25_strip_floorplan.rst,71ac215,kde_engine,make signoff SIGNOFF_RECORD=--record,0.866,0,0.034,,0,138268,SIGNOFF PASS; strip_aspect 5.0351 recorded; every project check passed
R5,2026-12-25_release_1_1.rst,e402716,kde_partition,make release (clean checkout),0.387,0,0.065,,0,150260,SIGNOFF PASS whole and release; faults 4 of 4
R6,2026-12-25_release_1_1.rst,e402716,kde_engine,make release (clean checkout),0.866,0,0.034,,0,138268,SIGNOFF PASS whole and release; faults 6 of 6; strip 5.0351; 2486 s
H5,2026-12-25_handoff_views.rst,e402716,kde_engine,make handoff and handoff-compare (release checkout),,,,,,,read-back of databases PASS; netlist = sign-off to 0.1 ps; views FAIL fast hold in 3 groups (-6.6 to +4.7 ps)
G8,2026-12-25_flat_capture_clock.rst,8eba4b6,kde_engine,sign-off timing; make flat-timing phy-report (release layout),0.866,0,0.034,,,,capture clock late 0.596-0.646 ns slow; flat setup 0.866
G9,2026-12-25_flat_capture_clock.rst,d217848,kde_engine,sign-off timing; make flat-timing final-checks (buf_8 capture leaves),1.241,0,0.039,,,,capture clock late 0.566-0.595 ns slow; flat setup 0.139 (scan_en)
K1,2026-12-25_antenna_strict.rst,0561d7b,kde_engine,make antenna-strict (release layout d5c8de65),,,,,,,PASS 0 markers; 558 antenna cells; 265 s
K2,2026-12-25_antenna_strict.rst,0561d7b,kde_engine,make antenna-strict (scratch layout 092ff780 without the project's diodes and repair),,,,,,,PASS 0 markers; 55 antenna cells from the router's own cure; 248 s
K3,2026-12-25_antenna_strict.rst,0561d7b,kde_engine,make antenna-strict (scratch layout fd7143bd without antenna cells or cure),,,,,,,FAIL 1114 markers on 259 gates (16 inside partitions); largest ratio 1035.2; 243 s
K4,2026-12-25_antenna_strict.rst,scratch,kde_engine,kit antenna deck by hand (layout fd7143bd),,,,,,,188 markers on 59 gates (none inside partitions); 286 s
D1,2026-12-25_data_path_slew.rst,373337c,kde_partition,make data-slew (release layout rebuilt),0.387,0,0.065,,,,worst data slew 1.730 ns; 61 nets over 0.75 ns; slacks from release 1.1 sign-off; side branch, not taken into release 1.2
D2,2026-12-25_data_path_slew.rst,373337c,kde_engine,make data-slew (release layout rebuilt),0.866,0,0.034,,,,worst data slew 2.182 ns; 799 nets over 0.75 ns; slacks from release 1.1 sign-off; side branch, not taken into release 1.2
D3,2026-12-25_data_path_slew.rst,84cc527,kde_partition,signoff --only timing and make data-slew,0.235,0,0.071,,,,timing group PASS; worst data slew 0.542 ns; side branch, not taken into release 1.2
D4,2026-12-25_data_path_slew.rst,84cc527,kde_engine,signoff --only timing and make data-slew,1.471,0,0.052,,,,electrical FAIL: 11 nets over 0.75 ns (worst 0.855 ns); register-port read +3.600 ns; side branch, not taken into release 1.2
D5,2026-12-25_data_path_slew.rst,5d9a4f3,kde_partition,signoff --only timing and make data-slew (rebased onto main),0.474,0,0.031,26,,,timing group PASS; worst data slew 0.514 ns; side branch, not taken into release 1.2
D6,2026-12-25_data_path_slew.rst,5d9a4f3,kde_engine,signoff --only timing and make data-slew (rebased onto main),1.565,0,0.016,99,,,electrical FAIL: 29 pins over 0.75 ns (worst 0.898 ns); 15 data nets over; side branch, not taken into release 1.2
D7,2026-12-25_data_path_slew.rst,ef903e6,kde_partition,signoff --only timing and make data-slew (measured wire RC),0.406,0,0.048,19,0,,timing group PASS; worst data slew 0.471 ns; side branch, not taken into release 1.2
D8,2026-12-25_data_path_slew.rst,ef903e6,kde_engine,signoff --only timing and make data-slew (measured wire RC),1.414,0,0.0001,95,0,,timing group PASS; worst data slew 0.535 ns; fast hold 0.1 ps into the FIFO; side branch, not taken into release 1.2
D9,2026-12-25_data_path_slew.rst,59e5460,both,make data-slew (release 1.2 layouts),,,,,,,partition 1.362 ns (41 nets over 0.75 ns); top 2.111 ns (710 nets); no bound in the constraints
C11,2026-12-25_spare_cells.rst,59e5460,kde_partition,make signoff SIGNOFF_RECORD=--record,0.413,0,0.073,,0,155173,SIGNOFF PASS; 222 spares in 11 clusters; figures recorded
C12,2026-12-25_spare_cells.rst,59e5460,kde_engine,make signoff SIGNOFF_RECORD=--record,1.218,0,0.068,,0,142766,SIGNOFF PASS; 168 spares in 21 clusters; every project check passed
R7,2026-12-25_release_1_2.rst,edcc05a,kde_partition,make release (clean checkout),0.413,0,0.073,,0,155173,SIGNOFF PASS whole and release; faults 5 of 5; 222 spares
R8,2026-12-25_release_1_2.rst,edcc05a,kde_engine,make release (clean checkout),1.218,0,0.068,,0,142766,SIGNOFF PASS whole and release; faults 7 of 7; 168 spares; 2578 s in all
H6,2026-12-25_release_1_2.rst,edcc05a,kde_engine,make handoff and handoff-compare (release checkout),,,,,,,read-back PASS; views within their bounds at every port and corner; handoff 93 s
R9,2026-12-25_release_1_2.rst,eae6096,kde_partition,make release (clean checkout),0.413,0,0.073,,0,155173,SIGNOFF PASS whole and release; faults 5 of 5; final DEF 1bf8dfb4 as at edcc05a
R10,2026-12-25_release_1_2.rst,eae6096,kde_engine,make release (clean checkout),1.218,0,0.068,,0,142766,SIGNOFF PASS whole and release; faults 7 of 7; final DEF 814683ba; 2608 s in all
CI1,2026-12-25_release_1_2.rst,edcc05a,kde_partition,.ci/run on a clean clone of af39dab,,,,,,,FAIL placement gate: 460 supply pins of spares and scan port buffers on no net
CI2,2026-12-25_release_1_2.rst,eae6096,kde_partition,.ci/run on a clean clone,,,,,,,PASS in 276 s
H7,2026-12-25_release_1_2.rst,eae6096,kde_engine,make handoff and handoff-compare (release checkout),,,,,,,read-back PASS; views within their bounds at every port and corner; handoff 96 s
E1,2026-12-25_results_saturate_eco.rst,uncommitted (before acab5a2),kde_engine,metal-only change (first decoder: a21oi as AND3),,,,,0,,FAIL rtl and equiv: 16 count registers' next states differ from the RTL
E2,2026-12-25_results_saturate_eco.rst,acab5a2,kde_engine,metal-only change (13 spares by cluster order),-4.869,-67.11,,,,,FAIL slack and electrical: nets of about 1 mm on single-strength spares; 3.335 ns slew
E3,2026-12-25_results_saturate_eco.rst,8adda71,kde_engine,metal-only change (16 spares by wire),1.050,0,0.068,,0,,slack and electrical PASS; frozen PASS: cells added/removed/moved/resized 0
CI3,2026-12-25_release_1_3.rst,97b71f7,kde_partition,.ci/run on a clean clone,,,,,,,PASS in 296 s
R11,2026-12-25_release_1_3.rst,97b71f7,kde_engine,make release (clean checkout),1.050,0,0.068,,0,142766,FAIL release faults: base_cell_moved's build refused (a fixed spare); everything else PASS; changed top 93ee2b62
R12,2026-12-25_release_1_3.rst,ba7b0bf,kde_partition,make release (clean checkout),0.413,0,0.073,,0,155173,SIGNOFF PASS whole and release; faults 5 of 5; final DEF 1bf8dfb4 as in release 1.2
R13,2026-12-25_release_1_3.rst,ba7b0bf,kde_engine,make release (clean checkout),1.050,0,0.068,,0,142766,SIGNOFF PASS whole and release (kde_engine_eco); faults 8 of 8; changed top 93ee2b62 from 814683ba; 2812 s in all
H8,2026-12-25_release_1_3.rst,ba7b0bf,kde_engine,make handoff and handoff-compare (release checkout),,,,,,,read-back PASS; changed top's netlist and SPEF equal sign-off's; views within their bounds; handoff 101 s
CI4,2026-12-25_release_1_3.rst,81284c4,kde_partition,.ci/run on a clean clone,,,,,,,PASS in 331 s
CI5,2026-12-25_release_1_3.rst,b92e45f,kde_partition,.ci/run on a clean clone,,,,,,,PASS in 342 s
E4,2026-12-26_eco_stage_generic.rst,5a3d520,kde_engine,generic change stage on release 1.2's top (629cbba's script),,,,,,,final DEF 93ee2b62 as release 1.3; changed paths +1.131 ns setup and +0.296 ns hold (flow's extraction); frozen template PASS 9 of 9 and FAIL 7 of 9 with a register moved
E5,2026-12-26_eco_stage_generic.rst,6f5e0a5,kde_engine,spare-choice dry run on release 1.2's top,,,,,,,FAIL as expected: farthest gate 716.5 um (reach 200 um); 11 clusters; release 1.3's 16 spares
E6,2026-12-26_eco_stage_generic.rst,6f5e0a5,kde_engine,spare-choice dry run on release 1.3's RTL through the whole flow (next),,,,,,,FAIL: farthest gate 426.6 um; 11 clusters
SR1,2026-12-26_spare_reach.rst,167129a,kde_partition,make spare-check on release 1.2's routed partition (1bf8dfb4),,,,,,,FAIL free-gate rule: fewest 12 free gates within 200 um (_10512_); 187 of 8850 cells under 16
SR2,2026-12-26_spare_reach.rst,167129a,kde_engine,spare check on release 1.2's routed top (814683ba),,,,,,,FAIL free-gate rule: fewest 3 free gates within 200 um (_04455_); 4314 of 4356 cells under 16
SR3,2026-12-26_spare_reach.rst,2eb2b02,kde_partition,make kde_partition-final LAYOUT_THREADS=4; make spare-check,,,,,0,5349,PASS; 451 spares in 11 clusters; fewest 29 free gates within 200 um; area is the spares'
SR4,2026-12-26_spare_reach.rst,2eb2b02,kde_engine,make kde_engine-final LAYOUT_THREADS=4; spare check on base/6_final.odb,,,,,0,11193,PASS; 916 spares in 22 clusters; fewest 29 free gates within 200 um; area is the spares'
DS0,2026-12-26_data_path_slew.rst,382902e (in a copy of release 1.3's build),kde_engine,global route with the channel repeaters,,,,2198,,,FAIL global routing: 603 nets to cross into the south channel on 468 tracks; broadcast split per partition by the placement's kept buffers
DS1,2026-12-26_data_path_slew.rst,b2a738f,kde_engine,layout and sign-off timing group,0.782,0,0.036,,,,FAIL electrical: 205 pins over 0.75 ns (1.342 ns); routed repairs ran without constraints
DS2,2026-12-26_data_path_slew.rst,b2a738f with the constraints read again,kde_engine,layout and sign-off timing group,1.529,0,0.035,,,,FAIL electrical: 11 pins over (0.910 ns); broadcast chains from the channels' west end
DS3,2026-12-26_data_path_slew.rst,3c19891,kde_engine,layout and sign-off timing group,1.404,0,0.060,,,,PASS timing group; data slew 0.663 ns; core clock spread 0.452 ns (FAIL)
CS4,2026-12-26_clock_spread.rst,3a3747e on release 1.4's floorplan,kde_engine,layout and sign-off timing group,,,,,,,core clock spread 0.297 ns at slow (FAIL); partitions 0.15 ns after the top's flops
CS12,2026-12-26_clock_spread.rst,91f0f6c less the drive limit,kde_engine,layout and sign-off timing group,0.760,0,0.020,,,,spread 0.116 ns; hold +0.020 ns (shift ports) before the 0.2 ns hold aim
DS4,2026-12-26_data_path_slew.rst,91f0f6c,kde_engine,layout and sign-off timing group,1.057,0,0.070,,,,PASS timing group; data slew 0.707 ns; spread 0.168 ns
W1,2026-12-26_release_1_4.rst,1ed1235,kde_partition,make signoff SIGNOFF_RECORD=--record,0.363,0,0.079,,0,159232,SIGNOFF PASS whole; final DEF b23c0b57; every project check passing
W2,2026-12-26_release_1_4.rst,1ed1235,kde_engine,make signoff SIGNOFF_RECORD=--record,1.057,0,0.070,,0,173025,SIGNOFF PASS whole; final DEF 7d62c268
R14,2026-12-26_release_1_4.rst,0112954,kde_partition,make release (clean checkout),0.363,0,0.079,,0,159232,SIGNOFF PASS whole and release; faults 5 of 5; final DEF b23c0b57
R15,2026-12-26_release_1_4.rst,0112954,kde_engine,make release (clean checkout),1.057,0,0.070,,0,173025,SIGNOFF PASS whole and release; faults 7 of 7; 3092 s in all; then make handoff-compare FAIL on cfg_addr[5] (views -11.9 ps typ setup)
DS5,2026-12-26_data_path_slew.rst,25b17e6,kde_engine,layout and sign-off timing group,1.041,0,0.061,,,,PASS timing group; data slew 0.683 ns; spread 0.164 ns
CS17,2026-12-26_clock_spread.rst,25b17e6 with PIN_BUFFERED_PORTS = cfg_* res_*,kde_engine,layout and sign-off timing group,0.953,0,0.098,,,,spread 0.257 ns at slow (FAIL); not taken
W3,2026-12-26_release_1_4.rst,25b17e6,kde_engine,signoff run --record (whole) then make handoff and handoff-compare,1.041,0,0.061,,0,,SIGNOFF PASS whole; final DEF 2140a083; handoff-compare FAIL res_data[51] +7.0 ps (hold slow) only
R16,2026-12-26_release_1_4.rst,258bef1,kde_partition,make release (clean checkout),0.363,0,0.079,,0,159232,SIGNOFF PASS whole and release; faults 5 of 5; final DEF b23c0b57
R17,2026-12-26_release_1_4.rst,258bef1,kde_engine,make release (clean checkout),1.041,0,0.061,,0,,SIGNOFF PASS whole and release; faults 7 of 7; final DEF 2140a083; 3155 s in all
H9,2026-12-26_release_1_4.rst,258bef1,kde_engine,make handoff and handoff-compare (release checkout),,,,,,,handoff PASS; handoff-compare FAIL only res_* out hold slow +7.0 ps at res_data[51] (2 ports); listed in tb/pending
CI6,2026-12-26_release_1_4.rst,db7aff7,kde_partition,.ci/run on a clean clone,,,,,,,PASS in 403 s
CI7,2026-12-26_release_1_4.rst,e744ea6,kde_partition,.ci/run on a clean clone,,,,,,,PASS in 451 s
CI8,2026-12-26_release_1_4.rst,798b5f3,kde_partition,.ci/run on a clean clone,,,,,,,PASS in 407 s
CI9,2026-12-26_release_1_4.rst,e2d0801,kde_partition,.ci/run on a clean clone,,,,,,,PASS in 387 s
G1,2026-12-26_shift_hold.rst,c5eb7cb,kde_engine,router's timer on release 1.4's global-routing database with the routed stage's hook,,,0.265,,,,scan_in[20] hold fast shift with ideal clocks in shift mode (sign-off +0.061)
G2,2026-12-26_shift_hold.rst,75ab95e,kde_engine,same session with the built-tree flag set in the hook,,,0.143,,,,scan_in[20] with propagated clocks; 5 shift endpoints under 0.2 ns
W4,2026-12-26_shift_hold.rst,75ab95e,kde_partition,make signoff SIGNOFF_RECORD=--record (whole),0.363,0,0.079,,0,159232,SIGNOFF PASS whole; final DEF b23c0b57 (unchanged)
W5,2026-12-26_shift_hold.rst,75ab95e,kde_engine,make signoff SIGNOFF_RECORD=--record (whole),1.033,0,0.129,,0,174139,SIGNOFF PASS whole; final DEF f07b1268; every project check passed; flat hold shift fast +0.079; spread 0.165/0.068; 1640 s in all
X1,2026-12-26_shift_hold.rst,75ab95e,kde_engine,side branch: second buffer beside 35 far res_* pins; signoff --only timing,1.032,0,0.130,,,,spread 0.163; handoff-compare res_* out hold slow +7.3 ps (12 ports); not taken
R18,2026-12-26_release_1_4.rst,c74fc2f,kde_partition,make release (clean checkout),0.363,0,0.079,,0,159232,SIGNOFF PASS whole and release; faults 5 of 5; final DEF b23c0b57
R19,2026-12-26_release_1_4.rst,c74fc2f,kde_engine,make release (clean checkout),1.033,0,0.129,,0,174139,SIGNOFF PASS whole and release; faults 7 of 7; final DEF f07b1268; flat hold shift fast +0.079; 3048 s in all
H10,2026-12-26_release_1_4.rst,c74fc2f,kde_engine,make handoff and handoff-compare (release checkout),,,,,,,handoff PASS; handoff-compare FAIL only res_* out hold slow +7.1 ps at res_data[14] (8 ports); listed in tb/pending
CI10,2026-12-26_release_1_4.rst,40079b2,kde_partition,.ci/run on a clean clone,,,,,,,PASS in 359 s
X2,2026-12-26_clock_pin_views.rst,1231113,kde_engine,side branch: buffer beside the core_clk and sc_clk pins; signoff --only timing; make handoff-compare,1.034,0,0.137,,,,spread 0.170/0.080; handoff-compare PASS (res_* out hold slow -0.6 to +2.4 ps); taken as 029b805
W6,2026-12-26_clock_pin_views.rst,029b805,kde_partition,make signoff SIGNOFF_RECORD=--record (whole),0.363,0,0.079,,0,159232,SIGNOFF PASS whole; final DEF b23c0b57 (unchanged)
W7,2026-12-26_clock_pin_views.rst,029b805,kde_engine,make signoff SIGNOFF_RECORD=--record (whole) then make handoff and handoff-compare,1.034,0,0.137,,0,174259,SIGNOFF PASS whole; final DEF 51c98b48; every project check passed; spread 0.170/0.080; handoff-compare PASS; 1629 s
R20,2026-12-26_release_1_4.rst,a028291,kde_partition,make release (clean checkout),0.363,0,0.079,,0,159232,SIGNOFF PASS whole and release; faults 5 of 5; final DEF b23c0b57
R21,2026-12-26_release_1_4.rst,a028291,kde_engine,make release (clean checkout),1.034,0,0.137,,0,174259,SIGNOFF PASS whole and release; faults 7 of 7; final DEF 51c98b48; every project check passed; 3137 s in all
H11,2026-12-26_release_1_4.rst,a028291,kde_engine,make handoff and handoff-compare (release checkout),,,,,,,handoff PASS; handoff-compare PASS (views -9.8 to +2.4 ps slow)
CI11,2026-12-26_release_1_4.rst,13bfbab,kde_partition,.ci/run on a clean clone,,,,,,,PASS in 396 s
CI12,2026-12-26_release_1_4.rst,3a3b157,kde_partition,.ci/run on a clean clone,,,,,,,PASS in 426 s
Q1,2026-12-26_grade_125.rst,28663a3,kde_partition,release 1.4's flow with the constraints at 8.000 ns; signoff --only timing,0.201,0,0.091,,,,worst rst_n recovery; scan_en into the clock gate +0.233; bank read +0.711
Q1,2026-12-26_grade_125.rst,28663a3,kde_engine,release 1.4's flow with the constraints at 8.000 ns; signoff --only timing; make clock-spread flat-timing,0.566,0,0.132,,,,pixel-map read worst; capture branch 0.807 ns against 0.65 (flat timing FAIL); spread 0.152/0.088
Q2,2026-12-26_grade_125.rst,scratch,kde_partition,bank capture registers at the pins; bank clock tapped at the gate's output; signoff --only timing,0.353,0,0.139,,,,lead 0.604 ns slow; gated registers 0.12 ns later; partition spread 0.180
Q3,2026-12-26_grade_125.rst,88048f5,kde_partition,bank lead 0.45 ns from the tap that keeps the gated registers; signoff --only timing,0.330,0,0.139,,,,lead 0.473 slow / 0.216 fast; bank read +0.983; partition spread 0.060; layout of the partition's wire fit
Q4,2026-12-26_grade_125.rst,5eddb15,kde_engine,partition trunk; res_ready's gates at the pin; clock mux held; signoff --only timing; make clock-spread flat-timing data-slew,0.587,0,0.140,,,,spread 0.104/0.091; capture branch 0.574-0.600; layout of the top's wire fit
Q5,2026-12-26_grade_125.rst,a659ca7,kde_partition,wire values refitted; signoff --only timing,0.285,0,0.152,,,,rst_n recovery under the +0.30 margin
Q5,2026-12-26_grade_125.rst,a659ca7,kde_engine,wire values refitted; signoff --only timing; make clock-spread flat-timing data-slew,0.541,0,0.138,,,,spread 0.197/0.099; data slew 0.714 (drive-1 slew buffers)
Q6,2026-12-26_grade_125.rst,c531f67,kde_partition,setup repair keeps 0.40 ns; signoff --only timing,0.555,0,0.145,,,,
Q6,2026-12-26_grade_125.rst,c531f67,kde_engine,slew repairs 25% under the bound; signoff --only timing; make clock-spread flat-timing data-slew,0.629,0,0.147,,,,spread 0.163/0.165; data slew 0.607
Q7,2026-12-26_grade_125.rst,768a3e0,kde_partition,release 1.4's core held (CORE_SIZE); signoff --only timing,0.429,0,0.135,,,567181,die 750.24 x 756.00; lead 0.448 slow / 0.200 fast; final DEF 12df91c4
Q7,2026-12-26_grade_125.rst,768a3e0,kde_engine,signoff --only timing; make clock-spread flat-timing data-slew,0.617,0,0.134,,,4075153,spread 0.101/0.064; flat setup +0.617 hold +0.134; final DEF 374f2545
Q8,2026-12-26_grade_125.rst,cf3e53f,kde_engine,Q7 with the result link's 61 port buffers beside their pins (scratch build); signoff --only timing; make clock-spread,0.612,0,0.135,,,,spread 0.122/0.087; final DEF 86cf8b7e
W8,2026-12-26_grade_125.rst,cf3e53f,kde_partition,make signoff SIGNOFF_RECORD=--record (whole),0.429,0,0.135,,0,159885,SIGNOFF PASS whole; final DEF 12df91c4
W9,2026-12-26_grade_125.rst,cf3e53f,kde_engine,make signoff SIGNOFF_RECORD=--record (whole),0.617,0,0.134,,0,173865,SIGNOFF PASS whole; every project check passed; spread 0.101/0.064; 1513 s
CI13,2026-12-26_release_1_5.rst,7b31d9b,kde_partition,.ci/run on a clean clone,,,,,,,PASS in 365 s
R22,2026-12-26_release_1_5.rst,7b31d9b,kde_partition,make release (clean checkout),0.429,0,0.135,,0,159885,SIGNOFF PASS whole and release; faults 5 of 5; final DEF 12df91c4
R23,2026-12-26_release_1_5.rst,7b31d9b,kde_engine,make release (clean checkout),0.617,0,0.134,,0,173865,SIGNOFF PASS whole and release; faults 7 of 7; bench-115 12 of 12; final DEF 374f2545; 3135 s
H12,2026-12-26_release_1_5.rst,7b31d9b,kde_engine,make handoff and handoff-compare (release checkout),,,,,,,handoff PASS; handoff-compare FAIL: views timed at the limits' 8.695 ns (+0.695 ns on the result link); superseded
R24,2026-12-26_release_1_5.rst,273a3d9,kde_partition,make release (clean checkout),0.429,0,0.135,,0,159885,SIGNOFF PASS whole and release; faults 5 of 5; final DEF 12df91c4
R25,2026-12-26_release_1_5.rst,273a3d9,kde_engine,make release (clean checkout),0.617,0,0.134,,0,173865,SIGNOFF PASS whole and release; faults 7 of 7; bench-115 12 of 12; final DEF 374f2545; 2911 s
H13,2026-12-26_release_1_5.rst,273a3d9,kde_engine,make handoff handoff-compare spare-table handoff-doc (release checkout),,,,,,,all passed; views -11.3 to +2.9 ps slow; nothing set aside
CI14,2026-12-26_release_1_5.rst,d33a837,kde_partition,.ci/run on a clean clone,,,,,,,PASS in 359 s
U1,2026-12-26_deep_partition.rst,2cf632d,kde_deep_partition,global route pinwheel (4 threads),0.515,,0.104,193,,807517,overflow 305 tracks; wire 693661 um; bank read +0.737; chosen
U2,2026-12-26_deep_partition.rst,2cf632d,kde_deep_partition,global route two columns of two (4 threads),0.431,,0.118,806,,807517,overflow 1668 tracks; 68 setup buffers; address/enable +1.567
U3,2026-12-26_deep_partition.rst,2cf632d,kde_deep_partition,global route central spine (4 threads),0.423,,0.148,479,,807517,overflow 638 tracks; 100 setup buffers; run with a corrected spare script copy
U4,2026-12-26_deep_partition.rst,e1ec582,kde_deep_partition,final + signoff --only timing,0.633,0,0.125,,0,807517,bank lead 0.466 slow / 0.206 fast; bank read +0.764
U5,2026-12-26_deep_partition.rst,e1ec582,kde_deep_partition,global route lanes in regions 71% fill,0.007,,0.012,1485,,807517,overflow 2564 tracks; not adopted
U6,2026-12-26_deep_partition.rst,e1ec582,kde_deep_partition,global route lanes in regions 78% fill,-0.078,,0.008,1569,,807517,overflow 2286 tracks; not adopted
U7,2026-12-26_deep_partition.rst,e1ec582,kde_deep_partition,cts one region a lane,,,,,,807517,stopped FLW-927 bank lead 0.564 ns
U8,2026-12-26_deep_partition.rst,e1ec582,kde_deep_partition,placement compact regions inner / outer end,,,,,,807517,both stopped FLW-954 at the spare cells
U9,2026-12-26_release_1_6.rst,e1ec582,kde_deep_engine,placement,,,,,,,stopped FLW-955: core reset synchronizer placed at the strip's east end
U10,2026-12-26_release_1_6.rst,2eea746,kde_deep_engine,final + signoff --only timing,0.883,0,0.140,,0,5340740,flat +0.764 / +0.125; spread 0.154 slow 0.066 fast
CI15,2026-12-26_release_1_6.rst,5c3f107,kde_engine,.ci/run on a clean clone,,,,,,,PASS in 924 s
R26,2026-12-26_release_1_6.rst,5c3f107,kde_partition,make release (clean checkout),0.429,0,0.135,,0,159885,SIGNOFF PASS whole and release; faults 5 of 5; final DEF 12df91c4 (release 1.5's)
R27,2026-12-26_release_1_6.rst,5c3f107,kde_engine,make release (clean checkout),0.617,0,0.134,,0,173865,SIGNOFF PASS whole and release; faults 7 of 7; bench-115 12 of 12; final DEF 374f2545 (release 1.5's)
R28,2026-12-26_release_1_6.rst,5c3f107,kde_deep_partition,make release (clean checkout),0.633,0,0.125,,0,160738,SIGNOFF PASS whole and release; faults 5 of 5; final DEF 9b5b9f8b
R29,2026-12-26_release_1_6.rst,5c3f107,kde_deep_engine,make release (clean checkout),0.883,0,0.140,,0,177515,SIGNOFF PASS whole and release; faults 8 of 8; final DEF 6207a961; 7022 s
H14,2026-12-26_release_1_6.rst,5c3f107,kde_engine,make handoff handoff-compare spare-table handoff-doc (release checkout),,,,,,,all passed; views -11.3 to +2.9 ps slow
H15,2026-12-26_release_1_6.rst,45637ba,kde_deep_engine,make handoff handoff-compare spare-table handoff-doc PART=deep (release checkout),,,,,,,all passed; views -10.3 to +2.7 ps slow; spare tables after the base's notes were committed
CI16,2026-12-26_release_1_6.rst,d96db81,kde_engine,.ci/run on a clean clone,,,,,,,PASS in 844 s
CI16b,2026-12-26_release_1_6.rst,bcb841f,kde_engine,.ci/run on a clean clone,,,,,,,PASS in 864 s (after the shared deep partition scripts)
V1,2026-12-26_release_1_7.rst,5c3f107,kde_partition,idle power (release 1.6 layouts; --only power lvs),,,,,,,1.004 mW idle; busy 28.706 mW from the release run
V2,2026-12-26_release_1_7.rst,5c3f107,kde_engine,idle power (release 1.6 layouts; --only power),,,,,,,44.156 mW idle; 14.059 mW less the PHY model
V3,2026-12-26_release_1_7.rst,5c3f107,kde_deep_partition,idle power (release 1.6 layouts; --only power lvs),,,,,,,0.961 mW idle
V4,2026-12-26_release_1_7.rst,5c3f107,kde_deep_engine,idle power (release 1.6 layouts; --only power),,,,,,,43.317 mW idle; 13.212 mW less the PHY model
V5,2026-12-26_release_1_7.rst,3661769,kde_partition,make signoff (working build),0.312,0,0.131,,0,567181,failed bench regport and gatesim (gated control registers missed the reset) and the stale bank_address_reset patch; power 28.395 mW
V6,2026-12-26_release_1_7.rst,9679922,kde_engine,make signoff (working build),,,,,,,stopped at the partition (sram-sources: a reset angle bin reached the pixel-map address)
V7,2026-12-26_release_1_7.rst,5f49fd0,kde_partition,make signoff SIGNOFF_RECORD=--record (working build),0.312,0,0.131,,0,567181,SIGNOFF PASS; power 28.395 mW; idle 0.378 mW
V8,2026-12-26_release_1_7.rst,5f49fd0,kde_engine,signoff run --record (working build),0.594,0,0.135,,0,4075153,all passed but levels (partition report older than the top RTL); power 156.348 mW; idle 6.363 mW less the PHY
V9,2026-12-26_release_1_7.rst,5f49fd0,kde_deep_partition,make signoff PART=deep SIGNOFF_RECORD=--record (working build),0.604,0,0.118,,0,807517,SIGNOFF PASS; power 31.404 mW; idle 0.374 mW
V10,2026-12-26_release_1_7.rst,5f49fd0,kde_deep_engine,make signoff PART=deep SIGNOFF_RECORD=--record (working build),1.259,0,0.117,,0,5340759,SIGNOFF PASS; power 167.831 mW; idle 6.035 mW less the PHY
R30,2026-12-26_release_1_7.rst,5f49fd0,kde_engine,make release (clean checkout),,,,,,,stopped after 609 s: the spare-choice dry run of the final checks would fail (no XOR at the RESULTS counter's bit 0)
R31,2026-12-26_release_1_7.rst,923a031,kde_engine,make release (clean checkout),0.594,0,0.135,,0,4075153,whole runs SIGNOFF PASS at all four levels and kde_partition --release PASS; kde_engine --release FAIL on the planted fault clock_leaf_detour (leaf 9 a 0.5 fF stub); final DEFs 61c63ff0 f99fb128 fd95e295 3ee5ebbc
R32,2026-12-26_release_1_7.rst,196016e,kde_partition,make release (clean checkout),0.312,0,0.131,,0,567181,SIGNOFF PASS whole and release; faults 5 of 5; final DEF 61c63ff0
R33,2026-12-26_release_1_7.rst,196016e,kde_engine,make release (clean checkout),0.594,0,0.135,,0,4075153,SIGNOFF PASS whole and release; faults 8 of 8; final DEF f99fb128; power 156.348 mW
R34,2026-12-26_release_1_7.rst,196016e,kde_deep_partition,make release (clean checkout),0.604,0,0.118,,0,807517,SIGNOFF PASS whole and release; faults 5 of 5; final DEF fd95e295
R35,2026-12-26_release_1_7.rst,196016e,kde_deep_engine,make release (clean checkout),1.259,0,0.117,,0,5340759,SIGNOFF PASS whole and release; faults 9 of 9; final DEF 3ee5ebbc; power 167.831 mW; 8093 s
H16,2026-12-26_release_1_7.rst,196016e,kde_engine,make handoff handoff-compare spare-table handoff-doc (release checkout),,,,,,,all passed; views -10.1 to +2.7 ps slow
H17,2026-12-26_release_1_7.rst,71a204e,kde_deep_engine,make handoff handoff-compare (at 196016e) spare-table handoff-doc PART=deep (release checkout),,,,,,,all passed; views -10.2 to +3.2 ps slow
CI17,2026-12-26_release_1_7.rst,afd5402,kde_engine,.ci/run on a clean clone,,,,,,,PASS in 1352 s (beside a release run)
CI18,2026-12-26_release_1_7.rst,677e74b,kde_engine,.ci/run on a clean clone,,,,,,,PASS in 1710 s (beside the release run)
V11,2026-12-26_release_1_7.rst,cdde5da,kde_engine,signoff --only timing at 8.695 ns (base layouts; scratch copy with the core period alone changed),1.289,0,0.135,,,,partition +0.520 / hold +0.131; top +1.289 / +0.135; 8 checks each passed
V12,2026-12-26_release_1_7.rst,cdde5da,kde_engine,make path-classes PART=base and PART=deep (working build),,,,,,,pixel-map enable +2.046 / +2.744; address +1.651 / +2.372; res_ready into the output gate +1.136 / +1.710; bank read +1.012 / +0.766 ns
V13,2026-12-26_release_1_7.rst,923a031,kde_engine,idle power of all four levels (release checkout of 923a031; layouts equal 196016e's),,,,,,,0.378 / 6.363 (base) and 0.374 / 6.035 (derivative) mW less the PHY model
B1,2026-12-27_release_1_8.rst,ff282dd,kde_engine,make layout (working build),,,,,,,stopped at the clock step: FLW-1000 partition clock pins at 0.814 ns against 0.670 ns wanted after the limit of 4 root delay buffers (top registers 1.46 to 1.56 ns)
B2,2026-12-27_release_1_8.rst,c1e4776,kde_engine,clock step in a scratch checkout (release 1.7's RTL),,,,,,,top registers' middle 2.048 ns; 0 root delay buffers; tree of 27 levels and 380 buffers against 17 and 258 on the new RTL
B3,2026-12-27_release_1_8.rst,7dae987,kde_partition,make signoff SIGNOFF_RECORD=--record (working build; commits b4b94de to fea3829 landed during the run),0.312,0,0.131,,0,567181,SIGNOFF PASS; partition layout equal to release 1.7's (61c63ff0)
B4,2026-12-27_release_1_8.rst,7dae987,kde_engine,make signoff SIGNOFF_RECORD=--record (working build; commits b4b94de to fea3829 landed during the run),0.623,0,0.143,,0,4075153,SIGNOFF FAIL on crossings only: scan chain 19 ended on stage 2 of 3 of u_hit_fifo.g_dropped_sync[7] and fed scan_out[19]; power 156.04 mW
B5,2026-12-27_release_1_8.rst,bc0647b,kde_engine,make layout of both parts and signoff --only crossings timing (scratch checkouts: the base at fea3829 with bc0647b's stitch script before its commit (one $ quoted differently); the derivative at bc0647b),0.602,0,0.129,,,,crossings pass at both tops; chain 19 ends on stage_q[2]; derivative top +1.248 / +0.126 ns; final DEFs 9e4916d0 (base) and a4432966 (derivative)
B6,2026-12-27_release_1_8.rst,bc0647b,kde_partition,make signoff SIGNOFF_RECORD=--record (working build; commits a74c360 to e5007f2 landed during the run),0.312,0,0.131,,0,567181,SIGNOFF PASS; power 28.395 mW
B7,2026-12-27_release_1_8.rst,bc0647b,kde_engine,make signoff SIGNOFF_RECORD=--record (working build; commits a74c360 to e5007f2 landed during the run),0.602,0,0.129,,0,4075153,SIGNOFF PASS; every project check passed; power 156.14 mW; spread 0.107 / 0.055 ns
B8,2026-12-27_release_1_8.rst,e5007f2,kde_engine,release fault clock_leaf_detour planted by hand on the working build's SPEFs,,,,,,,plant.py chose clknet_leaf_5_core_clk; make clock-spread FAIL 2.636 ns at slow
B9,2026-12-27_release_1_8.rst,e5007f2,kde_deep_partition,make signoff PART=deep SIGNOFF_RECORD=--record (working build),0.604,0,0.118,,0,807517,SIGNOFF PASS; power 31.406 mW
B10,2026-12-27_release_1_8.rst,e5007f2,kde_deep_engine,make signoff PART=deep SIGNOFF_RECORD=--record (working build),1.248,0,0.126,,0,5340759,SIGNOFF PASS; every project check passed; power 167.71 mW
B11,2026-12-27_release_1_8.rst,e5007f2,kde_engine,make idle-power and make path-classes (working build),,,,,,,idle 0.378 / 6.019 mW less the PHY; pixel-map enable +2.354; res_ready into the output gate +1.212; bank read +1.012 ns
B12,2026-12-27_release_1_8.rst,e5007f2,kde_deep_engine,make idle-power PART=deep and make path-classes PART=deep (working build),,,,,,,idle 0.357 / 5.736 mW less the PHY; pixel-map enable +2.887; res_ready into the output gate +1.563; bank read +0.766 ns
B13,2026-12-27_release_1_8.rst,e5007f2,kde_engine,signoff --only timing at 8.695 ns (scratch checkout with the core period alone changed; working layouts),1.297,0,0.129,,,,partition +0.520 / +0.131; top +1.297 / +0.129; 8 checks each passed
CI19,2026-12-27_release_1_8.rst,e5007f2,kde_engine,.ci/run on a clean clone,,,,,,,PASS in 1237 s
R36,2026-12-27_release_1_8.rst,e5007f2,kde_partition,make release (clean checkout),0.312,0,0.131,,0,567181,stopped after 438 s: SIGNOFF FAIL on the record check only (workload start and end 62258 and 89581 ns against release 1.7's recorded 48724 and 76053); runs/signoff.csv then took the working runs' figures (433c3d5)
R37,2026-12-27_release_1_8.rst,433c3d5,kde_partition,make release (clean checkout),0.312,0,0.131,,0,567181,SIGNOFF PASS whole and release; faults 5 of 5; final DEF 61c63ff0 (release 1.7's)
R38,2026-12-27_release_1_8.rst,433c3d5,kde_engine,make release (clean checkout),0.602,0,0.129,,0,4075153,SIGNOFF PASS whole and release; faults 8 of 8; bench-115 12 of 12; final DEF 9e4916d0; power 156.139 mW
R39,2026-12-27_release_1_8.rst,433c3d5,kde_deep_partition,make release (clean checkout),0.604,0,0.118,,0,807517,SIGNOFF PASS whole and release; faults 5 of 5; final DEF fd95e295 (release 1.7's)
R40,2026-12-27_release_1_8.rst,433c3d5,kde_deep_engine,make release (clean checkout),1.248,0,0.126,,0,5340759,SIGNOFF PASS whole and release; faults 9 of 9; final DEF a4432966; power 167.712 mW; 7266 s
H18,2026-12-27_release_1_8.rst,433c3d5,kde_engine,make handoff handoff-compare spare-table handoff-doc (release checkout),,,,,,,all passed; views -10.5 to +3.5 ps slow
H19,2026-12-27_release_1_8.rst,433c3d5,kde_deep_engine,make handoff handoff-compare (at 433c3d5) spare-table handoff-doc PART=deep (release checkout at 4dba34f),,,,,,,all passed; views -11.4 to +3.4 ps slow
CI20,2026-12-27_release_1_8.rst,ce1aa33,kde_engine,.ci/run on a clean clone,,,,,,,PASS in 1127 s
