# EAVES-PID kernel-density likelihood engine

This repository holds the kernel-density likelihood engine of a DIRC
particle-identification processor, from RTL to GDS, in IHP SG13G2 at 125 MHz,
whose layout also serves the 115 MHz grade.
The engine scores every Cherenkov photon of a track against simulated support
points for four mass hypotheses (electron, pion, kaon, proton), sums a
Gaussian kernel per photon, takes the logarithm against a background floor,
and reports the ranked log-likelihood sums of each track on a valid/ready
link. It serves one bar box of the detector. The top level `kde_engine` holds
the receive PHY (a black box), a two-clock hit FIFO, the dispatcher with the
pixel map, the register port and the ranker, and places one hardened
partition `kde_partition` four times, once per hypothesis, each with four
support-point banks and eight kernel lanes. doc/ holds the specification,
the interface specification, the integration notes and the design review,
and runs/ the table of runs with a record of each run that decided something.

![Routed top level](doc/layout.png)

The picture shows the routed top level of release 1.5 (4.53 x 0.90 mm): the
PHY with its 40 um keep-out ring at the west end, the hit FIFO above the two
pixel-map SRAMs in the top region with the dispatcher and the register port
between them, and the four partitions in a row between the north and south
channels, whose bus repeaters run along them. The release run renders it
from the top's final DEF (6_final.def 374f2545), and `make handoff-doc`
copies it here.

## Releases

Each release builds from its own commit, and its record gives the release run.
Release 1.5 is the 125 MHz grade of release 1.4's block: the same RTL, bench,
ports and outlines with the core clock at 8.000 ns, and its layout serves
115 MHz too. Release 1.4 stays the 115 MHz base and builds from its commit.
Release 1.5 was made twice: at 7b31d9b every check of the release passed, but
the read-back of the hand-off views timed them at the limits' core period of
8.695 ns and `make handoff-compare` failed, which 273a3d9 mends; the commits
after it change documents and records only (runs/2026-12-26_release_1_5.rst).
Release 1.4 was made three times: at 258bef1, whose flat hold in shift mode
came out 4 ps short of the project's margin; at c74fc2f, which mends the
flow's shift-mode hold repair (runs/2026-12-26_shift_hold.rst) but whose
hand-off views of the result link lay just outside their bound; and at
a028291, which puts a buffer beside each clock pin for the views
(runs/2026-12-26_clock_pin_views.rst) and is release 1.4.

| release | commit | change | record |
|---|---|---|---|
| 1.5 | 273a3d9 | the 125 MHz grade (core clock 8.000 ns): bank capture registers at the banks' pins and the banks clocked 0.45 ns ahead, a trunk of equal branches to the partitions balanced against their extracted insertion, crossings bounded by the shorter period; serves 115 MHz | runs/2026-12-26_release_1_5.rst |
| 1.4 | a028291 | the 115 MHz base; new base layers: release 1.3's RESULTS saturation built from the RTL, the data-path slew bound met, spare clusters sized for release 1.3's change, core clock spread back under 0.20 ns | runs/2026-12-26_release_1_4.rst |
| 1.3 | ba7b0bf | RESULTS stops at 0xFFFF, made by a metal-only change of release 1.2's routed top, with the RTL and bench changes as patches applied to a copy | runs/2026-12-25_release_1_3.rst |
| 1.2 | eae6096 | spare cells in the base layers of both levels; hand-off views bounded, ring routes, capture clock and the stricter antenna deck checked | runs/2026-12-25_release_1_2.rst |
| 1.1 | e402716 | the strip at about 5:1 (pinwheel partition, channels sized from the buses) | runs/2026-12-25_release_1_1.rst |
| 1.0 | 95980ae | first sign-off, before the strip's shape had a bound | runs/2026-12-25_release.rst |

## Targets and results

Table 1 gives the targets of the statement of work and the project's own
bounds against the release run of release 1.5 (commit 273a3d9,
runs/2026-12-26_release_1_5.rst). Figures marked as estimates rest on the
PHY's own views.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner, 0.3 ns uncertainty, 5% OCV | 125 MHz (8.000 ns); the project keeps +0.30 ns | setup slack +0.429 ns (partition), +0.617 ns (top), +0.617 ns flat | sign-off; make flat-timing |
| the 115 MHz grade | served by the same layout | a longer period changes no hold check; the testbench passes at 8.695 ns (12 of 12 runs) | make bench-115 |
| hold, fast corner, 50 ps uncertainty | no negative slack; the project keeps +0.050 ns | +0.135 ns (partition), +0.134 ns (top, function and shift modes); flat +0.134 ns in both modes | sign-off; make flat-timing |
| scan shift, PHY clock replaced by the scan clock | 25 MHz | shift setup +14.30 ns flat, hold +0.134 ns; all 24 chains shift, spare flops included | make flat-timing; make scan-shift |
| PHY pins (outputs 3.4 / 0.6 ns, inputs 1.5 / 0.3 ns) | no negative slack | worst +0.234 ns (rx_enable hold, fast), estimate | make phy-report (doc/phy_report.rst) |
| phy_clk at the capture registers | about 0.4 ns (plan's guide; 0.65 ns with the scan flop's hold time) | late arrival 0.575 to 0.585 ns slow (bound 0.65 ns), 0.252 to 0.257 ns fast | make flat-timing |
| bank read (review T2) | +0.30 ns at 8.000 ns | +0.969 ns, capture registers at the banks' outputs, banks clocked 0.448 ns ahead at slow (0.200 ns at fast); bank address and enable +2.37 ns and more | sign-off (slack); runs/2026-12-26_grade_125.rst |
| hit broadcast and dispatch latency of 6 cycles | met at the strip's distances | bc_ into u_proton, the farthest partition, +3.45 ns setup at slow, results back from it +3.22 ns (flat); the bench's latency assertion holds | make flat-timing; sign-off (bench) |
| commit pointer of the hit FIFO, core_clk into phy_clk (review T1) | the shorter of the two periods, 8.000 ns | bound 8.000 ns as sign-off reads the constraints, slack +7.28 ns | sign-off (exceptions, slack) |
| result link, north edge | 3.5 ns out, 3.9 ns on res_ready | met with the budgets as SDC port delays; res_ready into the result queue +1.03 ns | sign-off (sdc, slack) |
| register port and clock entry, south edge | 22 ns in and out | met | sign-off (sdc, slack) |
| data-path slew (specification, section 12.1) | 0.75 ns at slow | 0.488 ns (partition), 0.667 ns (top); set in both functional SDCs, so sign-off's electrical check holds it too | make data-slew; sign-off (electrical) |
| core clock spread across both levels | 0.20 ns (the project's limit) | 0.101 ns slow, 0.064 ns fast; 0.122 and 0.087 ns with the result link's port buffers moved to their pins (run Q8) | make clock-spread |
| strip shape (locked goal) | about 5:1, 4.5 to 5.5 | 5.04:1 (5.0351), 4,529.76 x 899.64 um | sign-off (goals: strip_aspect) |
| area (locked goals) | partition at most 576,000 um², top at most 4,164,000 um² | 567,181 um² (750.24 x 756.00 um), 4,075,153 um², release 1.4's outlines | sign-off (goals) |
| partition starting utilization | 52%, between 51% and 53% with release 1.4's outline | 51.33% | floorplan run; make check |
| channels between partitions | at most 30 um | 20 um, no cells | make check |
| routing layers | partition to Metal5 (supply Metal5, TopMetal1); top to TopMetal1 (supply TopMetal2) | held | sign-off (routing) |
| static IR drop | 2% in all, 1.0% per level | 0.03% partition, 0.40% top; VDDA and VSSA 0.14% at 25 mA (estimate) | sign-off (ir); make phy-report |
| power, typical corner, workload window | recorded beside release 1.4's | 28.706 mW a partition and 168.503 mW at the top, against 26.779 and 160.153 mW at 115 MHz (groups in the release record) | sign-off (power) |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | closest 8.0 um | make tm2-spacing |
| PHY keep-out ring | no signal route but the PHY's own, nothing over the macro below TopMetal2 | held: 41 wire shapes in the ring, all of PHY nets | make ring-routes |
| lane efficiency (locked goal) | at least 95% | 97.3% (7,781 evaluations per 1,000 cycles at 8 lanes, core at 8.000 ns) | bench run +test=workload |
| DRC, LVS, antennas, router | clean, no waiver | 0 at both levels; stricter antenna deck 0 markers on the top | sign-off; make antenna-strict |
| hand-off timing views of the top | within release 1.1's measured writer error of the netlist (-14 to +7 ps slow, -10 to +6 typical, -8 to +6 fast) at every port | within -11.3 to +2.9 ps at slow, -6.8 to +1.8 ps typical, -4.0 to +1.5 ps fast over every budget port; netlist and SPEF equal sign-off's | make handoff-compare |
| coverage | 90% of lines and branches | 100% / 100% (partition), 99.6% / 99.4% (top) | sign-off |
| mutants | 85% of 30, 70% of 20 in control | 93.3% / 95% (partition), 96.7% / 100% (top) | sign-off |
| planted faults | each own check fails on its fault | 5 of 5 (partition) and 7 of 7 (top) caught in the release runs | signoff run --release |
| spare cells (base layers) | every logic cell within 200 um of a spare, with 16 free gates of release 1.3's mix | 492 a partition in 12 clusters, 668 at the top in 16; farthest logic cell 127.8 um and 133.9 um; at least 29 free gates of the mix near every logic cell | make spare-check |
| spare reach of release 1.3's change | release 1.3's decode tree within 200 um | 2 clusters, farthest gate 94.2 um from the RESULTS counter | make eco-spare-choice |
| size | about 72,000 placed cells (15,000 a partition, 12,000 top) | 55,938 placed: 4 x 11,528 and 9,826, of which spares 4 x 492 and 668 and channel repeaters 793 | sign-off (placement); make spare-check |

No SDC limits the slew on clock paths (set_max_transition -clock_path), so the
project measures no clock-path slew of its own; sign-off's clock check holds
the clock-pin slew at the typical corner (52 ps in the partition and 50 ps at
the top, against 150 ps).

## Open items

- The banks lead their capture registers by 0.45 ns, not the plan's 0.7 ns.
  Inside the gated branch, a tap at the gate's own output gives about
  0.59 ns but makes every gated register 0.12 ns later than the free ones,
  and more would need a tap ahead of the gate. With the capture registers at
  the banks' outputs the read keeps +0.969 ns (runs/2026-12-26_grade_125.rst).
- The partition trunk is tapped so that the partitions meet the top's
  registers at slow; the fast corner is not balanced by it (0.064 ns of
  spread at fast in the release, up to 0.165 ns in run Q6). The top's own
  tree is still built by the tree builder, whose own spread varied between
  0.05 and 0.20 ns across this grade's runs.
- The design is smaller than the plan's estimate: 55,938 placed cells, of
  which 2,636 are spares and 793 channel repeaters, against about 72,000.
  LANES is 8, the largest value the plan allows, and nothing was added to
  reach a size.
- One mutant of the top survives: the FIFO's write clock edge, which no
  simulation can tell, since the write port's inputs hold for the whole
  cycle. The partition's clock-gate survivors are caught by `make
  gate-check`, which sign-off's mutant check does not run
  (runs/2026-12-25_mutant_tests.rst).
- The PHY's views, its power and its supply drop are the project's model of
  the stated figures, so every figure at the PHY is an estimate
  (doc/phy_report.rst lists what the mixed-signal team must confirm).
- The top's timing views carry no on-chip variation in their delay arcs: a
  chip must apply its derates to them (doc/integration.rst, section 5).
- The stricter antenna deck was not seen to fail on a top that lacked only the
  project's own diodes and repair; it fails on a top without any antenna
  cells.
- The wire values of the router and of the clock tree are fitted to this
  grade's layouts of runs Q3 and Q4, one fit before the release's layouts.

## Tools

The project needs the synthesis tool, the router, the simulator and the
equivalence checker named in tools/README.rst, which also holds every command
line that names them. The open tools on the machine do the rest: OpenROAD and
its flow scripts, Yosys, Verilator, KLayout and Magic. The `signoff` command
is the project's sign-off, configured in signoff/ for each level, and
`signoff lock` holds the limits in signoff/*.limits.toml and the base's cases
in tests/cases to the specification's.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the reference model and the derivative's derived constraints,
runs the SRAM source check on all four levels, proves the base's synthesized
netlists equal to release 1.5's, runs the four-state and random-start
simulations and the gated-clock check of both parts, runs the testbench and
the mutant check of all four levels through the sign-off command, runs the
base's testbench at the 115 MHz grade's period, takes each partition
through global placement with its placement gate, floorplan check and
equivalence proof, proves each top's synthesized netlist equal to its RTL,
and runs the early sign-off of all four levels. Layout, checks and hand-off
serve one part at a time, the base unless PART=deep names the derivative
(kde_deep_partition and kde_deep_engine). Other targets:

| target | result |
|---|---|
| make model | regenerates tests/cases (the base's set and tests/cases/deep) from model/gen_cases.py and checks the model |
| make constraints | writes the derivative's constraints from the base's (scripts/deep_constraints.py); make check-constraints compares them |
| make synth | synthesized netlists of all four levels |
| make equiv-release | the base's synthesized netlists proved equal to those of release 1.5's sources (EQ_RELEASE names another commit) |
| make place | the part's two levels through placement |
| make kde_partition-final kde_partition-abstract kde_engine-final | the base's levels to GDS, and the partition's abstract and timing views; kde_deep_partition and kde_deep_engine likewise |
| make kde_partition-grt, make kde_engine-grt | a level through global routing, to judge a floorplan before detailed routing |
| make signoff | the part's levels rebuilt to GDS, the whole sign-off of the partition and the top, the floorplan checks, make final-checks (writing the PHY report to build/checks/phy_report.rst, build/checks_deep/ for the derivative) and the four-state simulation; with SIGNOFF_RECORD=--record both runs write their figures to runs/signoff.csv |
| make release | make signoff of both parts, then `signoff run --release` of all four levels with every planted fault, the base's testbench at 8.695 ns, and both tops' pictures in build/ |
| make handoff | the part's hand-off set in build/handoff (build/handoff_deep), its read-back check and the read-back of both routed databases (doc/integration.rst and doc/integration_deep.rst name every file) |
| make handoff-compare | after make signoff and make handoff: the set's netlist, SPEF and port slacks (netlist and views) against the top's sign-off run |
| make handoff-doc | the generated tables and IR-drop figures of the part's integration notes, from the hand-off set and sign-off's run on its layouts, and its PHY report and picture copied from build/ (doc/phy_report.rst and doc/layout.png; doc/phy_report_deep.rst and doc/layout_deep.png) |
| make final-checks | the checks of the routed layouts that make signoff runs after sign-off: flat timing, clock spread, TopMetal2 spacing, the ring routes, the stricter antenna deck, the scan shift, the spare cells, the data-path slew, the spare-choice dry run and the PHY report |
| make data-slew | the worst data-path slew of each routed level at slow, against 0.75 ns |
| make clock-spread | core_clk's late arrival over every flop of both levels, against 0.20 ns |
| make spare-check | the spare cells of each routed level: counts, contents, ties, open outputs, each spare flop's clock, reset and chain, the reach, the free gates near every logic cell, and no spare in a blockage |
| make spare-table SPARE_DOC=doc/integration.rst | the tables of spare clusters, from the routed databases, into the integration notes |
| make eco-spare-choice | dry run of the change library's spare choice: release 1.3's decode tree at the RESULTS counter placed on the routed top, which is only read; fails beyond the 200 um spare reach |
| make kde_engine-eco ECO_CHANGE=eco/NAME.tcl ECO_START_SHA=HASH | a metal-only change of the routed top by a change script on eco/eco_lib.tcl, only if the start's final DEF has that hash; the eco variant to GDS with the slack of the changed paths before and after, signed off with signoff/kde_engine_eco.toml (specification, section 9.5) |
| make gate-check | the testbench's runs of the part's design description with a checker of each partition's gated datapath clock |
| make bench-115 | the testbench's runs of design.json on the RTL with core_clk at 8.695 ns, the 115 MHz grade, which the release must also serve (BENCH_ALT_PERIOD_NS sets another period) |

A release runs make release, then for each part make handoff, make
handoff-compare, make spare-table SPARE_DOC=doc/integration.rst (or
doc/integration_deep.rst) and make handoff-doc, with PART=deep for the
derivative, in one clean checkout. Only the last two write into the checkout, and both
refuse a set or a checkout with uncommitted changes, so that the documents
name the commit that the layouts were built from.

build/ is a working folder and is never committed. Each stage of synthesis
and layout is redone when the content of its inputs changes, not their dates.
The hashes are kept in build/LEVEL/stamps, so a fresh checkout beside an old
build/ redoes nothing.
