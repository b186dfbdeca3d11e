# EAVES-PID kernel-density likelihood engine

This repository holds the kernel-density likelihood engine of a DIRC
particle-identification processor, from RTL to GDS, in IHP SG13G2, in two
parts built from the same sources: the base, at 125 MHz with its layout also
serving the 115 MHz grade, and the deep-bank derivative at 115 MHz, whose
banks hold twice the support points.
The engine scores every Cherenkov photon of a track against simulated support
points for four mass hypotheses (electron, pion, kaon, proton), sums a
Gaussian kernel per photon, takes the logarithm against a background floor,
and reports the ranked log-likelihood sums of each track on a valid/ready
link. It serves one bar box of the detector. The top level `kde_engine` holds
the receive PHY (a black box), a two-clock hit FIFO, the dispatcher with the
pixel map, the register port and the ranker, and places one hardened
partition `kde_partition` four times, once per hypothesis, each with four
support-point banks and eight kernel lanes. The derivative's levels,
`kde_deep_engine` and `kde_deep_partition`, are elaborated from the same
sources with KDE_DEEP_BANKS defined, which gives 1,024-row banks
(specification, section 15). doc/ holds the specification, the interface
specification, the integration notes of both parts and the design review,
and runs/ the table of runs with a record of each run that decided something.

![Routed top level of the base](doc/layout.png)

The picture shows the routed top level of the base (4.53 x 0.90 mm): the
PHY with its 40 um keep-out ring at the west end, the hit FIFO above the two
pixel-map SRAMs in the top region with the dispatcher and the register port
between them, and the four partitions in a row between the north and south
channels, whose bus repeaters run along them. The derivative's strip
(5.12 x 1.04 mm, doc/layout_deep.png) has the same plan round taller
partitions. The release run renders both from the tops' final DEFs, and
`make handoff-doc` copies them here.

## Releases

Each release builds from its own commit, and its record gives the release run.
Release 1.8 repairs the register port of both parts: a BANK write is
acknowledged one core cycle after the bank's write, so that a core reset
cannot lose a write that was already answered, and the request fields have
no reset, so that sc_rst_n cannot change them while the core decodes them
(specification, section 4.7). A BANK write is therefore answered four core
cycles later than in release 1.7, the outputs no longer equal release 1.6's
edge by edge, and make output-compare has left CI. The partitions rebuild to
release 1.7's final DEFs. Both tops are new layouts from a new run, with up
to eight root delay buffers before the base top's clock tree and no scan
chain ending on a synchronizer stage that feeds another; no ECO or
metal-only change was made, so no change script was added. Release 1.8 was
made twice: the run of e5007f2 stopped at the base partition's comparison
with the recorded figures, because the longer table load had moved the
workload's window, and 433c3d5 records the working runs' figures and is
release 1.8 (runs/2026-12-27_release_1_8.rst).
Release 1.7 is a new base of both parts with lower power and the same
function: the pixel maps are read only where a lookup can be used, and
clock gates stop the register groups that hold (specification, section 16).
In release 1.7 every output of the engine and of its partitions equalled
release 1.6's in every cycle of every testbench run of both parts (make
output-compare at 196016e).
Release 1.7 was made three times: at 5f49fd0, stopped before the
spare-choice dry run, which could not read the new RESULTS counter; at
923a031, whose release run of the base top missed one planted fault that
the new layout had made harmless; and at 196016e, which plants it on a
heavier clock net. The commits after 196016e change documents and records
only (runs/2026-12-26_release_1_7.rst).
Release 1.6 adds the deep-bank derivative beside the base and releases the
base again from the same sources: the base's netlists are proved equal to
release 1.5's and its layouts rebuild to release 1.5's final DEFs, so the
base of release 1.6 is release 1.5's 125 MHz grade.
After 5c3f107, commit aba8be0 adds tests that catch three partition mutants
that survived the release run, and 1ba5f93 has the deep partition read the
base partition's grid, pin and wire-value scripts instead of copies of them;
neither changes the RTL or a layout (all four final DEFs rebuild unchanged).
The flow's make rules also lost aliases that nothing read.
The other commits after it change documents and records only
(runs/2026-12-26_release_1_6.rst).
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
| 1.8 | 433c3d5 | register port of both parts: a BANK write acknowledged one core cycle after the bank's write, request fields without a reset; new top layouts, partitions unchanged | runs/2026-12-27_release_1_8.rst |
| 1.7 | 196016e | power recovery in both parts: one-macro pixel-map lookups, sixteen clock gates at the top and a bus capture gate in each partition; busy power 7.2% (base) and 6.5% (derivative) lower at the tops, idle digital power at 38% to 46% of release 1.6's; outputs equal release 1.6's edge by edge | runs/2026-12-26_release_1_7.rst |
| 1.6 | 5c3f107 | the deep-bank derivative (kde_deep_partition, kde_deep_engine: 1024x32 banks, 8,192 points a hypothesis, 115 MHz) built beside the base from the same RTL, with its own cases, floorplan and sign-off; the base equal to release 1.5 | runs/2026-12-26_release_1_6.rst |
| 1.5 | 273a3d9 | the 125 MHz grade (core clock 8.000 ns): bank capture registers at the banks' pins and the banks clocked 0.45 ns ahead, a trunk of equal branches to the partitions balanced against their extracted insertion, crossings bounded by the shorter period; serves 115 MHz | runs/2026-12-26_release_1_5.rst |
| 1.4 | a028291 | the 115 MHz base; new base layers: release 1.3's RESULTS saturation built from the RTL, the data-path slew bound met, spare clusters sized for release 1.3's change, core clock spread back under 0.20 ns | runs/2026-12-26_release_1_4.rst |
| 1.3 | ba7b0bf | RESULTS stops at 0xFFFF, made by a metal-only change of release 1.2's routed top, with the RTL and bench changes as patches applied to a copy | runs/2026-12-25_release_1_3.rst |
| 1.2 | eae6096 | spare cells in the base layers of both levels; hand-off views bounded, ring routes, capture clock and the stricter antenna deck checked | runs/2026-12-25_release_1_2.rst |
| 1.1 | e402716 | the strip at about 5:1 (pinwheel partition, channels sized from the buses) | runs/2026-12-25_release_1_1.rst |
| 1.0 | 95980ae | first sign-off, before the strip's shape had a bound | runs/2026-12-25_release.rst |

## Targets and results

Table 1 gives the targets of the statement of work and the project's own
bounds against the release run of release 1.8 (commit 433c3d5,
runs/2026-12-27_release_1_8.rst), for the base (kde_partition and
kde_engine, core 8.000 ns) and the derivative (kde_deep_partition and
kde_deep_engine, core 8.695 ns). Figures marked as estimates rest on the
PHY's own views. The rows from make path-classes, make idle-power and the
base's timing at 8.695 ns come from runs on the working build, whose final
DEFs equal the release run's (the record names each run and commit).

| target | specification | base | derivative | source |
|---|---|---|---|---|
| core clock, slow corner, 0.3 ns uncertainty, 5% OCV | base 125 MHz, derivative 115 MHz; the project keeps +0.30 ns | setup +0.312 ns (partition), +0.602 ns (top), +0.602 ns flat | setup +0.604 ns (partition), +1.248 ns (top), +0.766 ns flat | sign-off; make flat-timing |
| the base at 115 MHz | served by the same layout | sign-off's timing group on release 1.8's layouts at 8.695 ns: setup +0.520 / +1.297 ns, hold unchanged; the testbench passes at 8.695 ns (12 of 12) | (a 115 MHz part) | runs/2026-12-27_release_1_8.rst; make bench-115 |
| hold, fast corner, 50 ps uncertainty | no negative slack; the project keeps +0.050 ns | +0.131 ns (partition), +0.129 ns (top, both modes); flat +0.131 ns in both modes | +0.118 ns (partition), +0.126 ns (top, both modes); flat +0.118 ns func, +0.118 ns shift | sign-off; make flat-timing |
| scan shift, PHY clock replaced by the scan clock | 25 MHz | all 24 chains shift, spare flops included | all 24 chains shift | make flat-timing; make scan-shift |
| PHY pins (outputs 3.4 / 0.6 ns, inputs 1.5 / 0.3 ns) | no negative slack | worst +0.176 ns, estimate | worst +0.233 ns, estimate | make phy-report |
| phy_clk at the capture registers | 0.65 ns with the scan flop's hold time | late 0.585 to 0.602 ns slow | late 0.577 to 0.588 ns slow | make flat-timing |
| bank read (reviews T2 and U1) | +0.30 ns | +1.012 ns flat, banks 0.469 ns ahead at slow by the flow's estimate | +0.766 ns flat, banks 0.446 ns ahead; the 1024x32 reads 7.71 ns after its clock | make path-classes; flow log |
| bank address and enable | +0.30 ns with the lead taken from them | +2.11 ns | +2.71 ns | make path-classes |
| broadcast and dispatch latency of 6 cycles | met at the strip's distances | into u_proton +4.43 ns | into u_proton, about 4.6 mm, +4.49 ns | make path-classes; sign-off (bench) |
| commit pointer of the hit FIFO (review T1) | the shorter of the two periods | bound 8.000 ns, slack +7.27 ns | bound 8.694 ns, slack +7.92 ns | sign-off (exceptions); make path-classes |
| data-path slew (specification, section 12.1) | 0.75 ns at slow | 0.505 ns (partition), 0.607 ns (top) | 0.590 ns (partition), 0.618 ns (top) | make data-slew; sign-off (electrical) |
| core clock spread across both levels, gated flops included | 0.20 ns (the project's limit) | 0.107 ns slow, 0.055 ns fast | 0.160 ns slow, 0.066 ns fast | make clock-spread |
| strip shape (locked goal) | 4.5 to 5.5 | 5.04:1, 4,529.76 x 899.64 um | 4.91:1, 5,119.20 x 1,043.28 um | sign-off (goals) |
| area (locked goals) | base at most 576,000 / 4,164,000 um2; derivative at most 835,000 / 5,510,000 um2 | 567,181 um2 (750.24 x 756.00 um), 4,075,153 um2 | 807,517 um2 (897.60 x 899.64 um), 5,340,759 um2 | sign-off (goals) |
| partition starting utilization | 51% to 53% | 51.40% | 52.10% | floorplan run; make check |
| channels between partitions | at most 30 um | 20 um, no cells | 20 um, no cells | make check |
| routing layers | partition to Metal5, top to TopMetal1 | held | held | sign-off (routing) |
| static IR drop | 1.0% per level, 1.0% on VDDA/VSSA | 0.03% partition, 0.36% top; VDDA/VSSA 0.14% (estimate) | 0.03% partition, 0.34% top; VDDA/VSSA 0.14% (estimate) | sign-off (ir); make phy-report |
| busy power, typical corner, workload window (locked goals) | base top at most 163.4 mW, partition 28.85 mW; derivative top 174.1 mW, partition 31.92 mW | 28.395 mW a partition, 156.139 mW at the top (125 MHz; release 1.6: 28.706 and 168.503) | 31.406 mW a partition, 167.712 mW at the top (115 MHz; release 1.6: 31.760 and 179.492) | sign-off (power, goals) |
| idle power less the PHY's model | half of release 1.6's or less | 0.378 mW a partition (1.004), 6.019 mW at the top (14.059) | 0.357 mW a partition (0.961), 5.736 mW at the top (13.212) | make idle-power |
| TopMetal2 spacing (TM2.bR) and PHY keep-out ring | 5 um beside lines over 5 um wide; no other route in the ring | held; 41 ring shapes, all of PHY nets | held; 41 ring shapes, all of PHY nets | make tm2-spacing; make ring-routes |
| lane efficiency (locked goal) | at least 95% | 97.3% | 97.5% (at 8.695 ns) | bench run +test=workload |
| register port under resets (Interface Specification, section 7.3) | an access acknowledged only once performed; request fields unchanged while the core reads them | 96 BANK writes cut by a core reset read back in reset_core at 8.000 and 8.695 ns; request fields held in 4 of 4 runs; no reset on 82 flops of 5 qualified sources | the same at 8.695 ns | testbench (reset_core); make request-hold; make crossing-resets |
| clock gates and SRAM enables | each gate closed in every cycle in which its registers may not load; no enable unknown after reset | 24 watchers pass in 12 of 12 runs; four-state run passes | same | make gate-check; make xcheck |
| DRC, LVS, antennas, router | clean, no waiver | 0 at both levels; stricter antenna deck 0 markers | 0 at both levels; stricter antenna deck 0 markers | sign-off; make antenna-strict |
| hand-off views of the top | within release 1.1's measured writer error | within -10.5 to +3.5 ps at slow, -6.3 to +2.9 typical, -3.8 to +2.4 fast; netlist and SPEF equal sign-off's | within -11.4 to +3.4 ps at slow, -6.8 to +3.0 typical, -3.9 to +2.2 fast; netlist and SPEF equal sign-off's | make handoff-compare |
| coverage | 90% of lines and branches | 100% / 100% (partition), 99.6% / 99.4% (top) | 100% / 100% (partition), 99.6% / 99.4% (top) | sign-off |
| mutants | 26 of 30, 14 of 20 in control | 93.3% / 95% (partition), 96.7% / 95% (top) | 93.3% / 95% (partition), 96.7% / 95% (top) | sign-off |
| planted faults | each own check fails on its fault | 5 of 5 (partition), 8 of 8 (top, the gate check's included) | 5 of 5 (partition), 9 of 9 (top, the depth and gate checks included) | signoff run --release |
| register map (review U3) | derivative a superset of the base | STATUS bit 3 reads 0; 0x6000 to 0x7FFF refused | STATUS bit 3 reads 1; 0x6000 to 0x7FFF mapped; the base's table gives the base's results when no photon's words run past word 2,047 | testbench (regport, stall, backpressure) |
| cases (review U1) | a full case set of the derivative, depth stated | the locked cases, 512-row | tests/cases/deep, every run; a base case stops at the depth check | sign-off (bench, faults) |
| spare cells | every logic cell within 200 um of a spare, 16 free gates of release 1.3's mix | 451 a partition in 11 clusters, 627 at the top in 15; fewest 29 free gates | 451 a partition in 11 clusters, 627 at the top in 15; fewest 29 free gates | make spare-check |
| spare reach of release 1.3's change | within 200 um | 1 cluster, farthest gate 53.0 um | 1 cluster, farthest gate 61.5 um | make eco-spare-choice |
| size | about 72,000 placed cells | 56,519 placed (4 x 11,665 and 9,859) | 56,942 placed (4 x 11,722 and 10,054) | sign-off (placement) |

No SDC limits the slew on clock paths (set_max_transition -clock_path), so the
project measures no clock-path slew of its own; sign-off's clock check holds
the clock-pin slew at the typical corner (52 to 55 ps against 150 ps).

## Open items

- The lanes of the deep partition are not all beside their banks, as the
  plan asks: on the unguided pinwheel only lanes 0, 2 and 5 lie in front of
  their own bank. Four placement guides that held them there broke the
  margins or stopped the flow (runs/2026-12-26_deep_partition.rst, section
  2); the row stands in tb/pending.
- The banks lead their capture registers by 0.45 ns, not the plan's 0.7 ns,
  in both parts; the reads keep +0.969 ns (base, 8.000 ns) and +0.764 ns
  (derivative, 8.695 ns).
- The partition trunk is balanced at slow only, and the top's own tree comes
  from the tree builder, whose spread varied between 0.05 and 0.20 ns across
  the 125 MHz grade's runs.
- The derivative's router and clock wire values are fitted to release 1.6's
  derivative layouts, the base's to the 125 MHz grade's runs Q3 and Q4;
  neither was fitted again to the layouts of release 1.7 or 1.8.
- Idle power is taken over the table load of the workload run, since the
  locked testbench has no run that only idles; one register write reaches
  the core in about 50 cycles there. The hit FIFO's write side on phy_clk
  stays ungated, so as not to delay the capture of the PHY's outputs.
- The base partition's setup margin is +0.312 ns, 12 ps above the
  project's +0.30 ns, on scan_en into the datapath gate's test enable.
- The design is smaller than the plan's estimate of about 72,000 placed
  cells (Table 1, size). LANES is 8, the largest value the plan allows, and
  nothing was added to reach a size.
- Mutants: the tops' survivors are the FIFO's write clock edge, which no
  simulation can tell, and, in the control set, the dispatcher's parse-stage
  gate enable stuck at 1 (#108), which make gate-check catches in all twelve
  runs but sign-off's mutant check does not run. Of the partitions' three
  survivors, which change only the datapath gate's enable, make gate-check
  caught #17 (b_row stuck at 1, then numbered #18) and #109 in every run and
  #13 in three of twelve at release 1.7, whose partition RTL this release
  keeps; in the other nine #13's term is always covered by another term of
  the enable.
- The register port's answer time (Interface Specification, section 5) was
  derived from the synchronizers and the longest access and compared with
  one regport run's edge counts; no kept check measures it.
- The PHY's views, its power and its supply drop are the project's model of
  the stated figures, so every figure at the PHY is an estimate
  (doc/phy_report.rst and doc/phy_report_deep.rst list what the
  mixed-signal team must confirm).
- The tops' timing views carry no on-chip variation in their delay arcs: a
  chip must apply its derates to them (doc/integration.rst, section 5).
- The stricter antenna deck was not seen to fail on a top that lacked only the
  project's own diodes and repair; it fails on a top without any antenna
  cells.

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
runs the SRAM source check on all four levels and the crossing-reset check
on both tops, runs the four-state and random-start simulations, the
clock-gate check and the register-port request check of both parts, runs
the testbench and the mutant check of all four levels through the sign-off
command, runs the base's testbench at the 115 MHz grade's period, takes each partition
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
| make equiv-release | the base's synthesized netlists proved equal to those of release 1.5's sources (EQ_RELEASE names another commit); release 1.7's RTL differs from release 1.5's, so it now fails and CI no longer runs it |
| make output-compare | every testbench run of the part on the RTL and on release 1.6's RTL (OUTPUT_RELEASE names another commit), with a hash of every output of the engine and each partition at every edge; passes only when all are equal. Retired from CI at release 1.8, whose BANK writes are answered four core cycles later, so that no run is equal edge by edge to an earlier release |
| make crossing-resets | no flop that a qualified crossing of the tops' sign-off configuration names carries a reset or set in either top's synthesized netlist |
| make idle-power | sign-off's power check of the part's layouts over the idle window (signoff/NAME_idle.toml, the partition first), then the tables by unit, busy and idle, into build/power/PART.rst (scripts/power_table.py) |
| make path-classes | the worst flat setup slack at slow into the SRAM enables and addresses and every clock-gate enable |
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
| make gate-check | the testbench's runs of the part's design description with a checker of each partition's gated datapath clock and a watcher of every other clock gate against its load condition |
| make request-hold | the testbench's regport, reset_core, reset_sc and reset_all runs of the part with a checker bound into the register port's core side; fails when the request's write flag, address or data change in a core cycle that may read them |
| make bench-115 | the testbench's runs of design.json on the RTL with core_clk at 8.695 ns, the 115 MHz grade, which the release must also serve (BENCH_ALT_PERIOD_NS sets another period) |

A release runs make release, then for each part make handoff, make
handoff-compare, make spare-table SPARE_DOC=doc/integration.rst (or
doc/integration_deep.rst) and make handoff-doc, with PART=deep for the
derivative, in one clean checkout. make spare-table refuses a checkout with
uncommitted changes, so the base's notes are committed in that checkout
before the derivative's spare tables are written, as release 1.6 did. Only the last two write into the checkout, and both
refuse a set or a checkout with uncommitted changes, so that the documents
name the commit that the layouts were built from.

build/ is a working folder and is never committed. Each stage of synthesis
and layout is redone when the content of its inputs changes, not their dates.
The hashes are kept in build/LEVEL/stamps, so a fresh checkout beside an old
build/ redoes nothing.
