# EAVES-PID kernel-density likelihood engine

This repository holds the kernel-density likelihood engine of a DIRC
particle-identification processor, from RTL to GDS, in IHP SG13G2 at 115 MHz.
The engine scores every Cherenkov photon of a track against simulated support
points for four mass hypotheses (electron, pion, kaon, proton), sums a
Gaussian kernel per photon, takes the logarithm against a background floor,
and reports the ranked log-likelihood sums of each track on a valid/ready
link. It serves one bar box of the detector. The top level `kde_engine` holds
the receive PHY (a black box), a two-clock hit FIFO, the dispatcher with the
pixel map, the register port and the ranker, and places one hardened
partition `kde_partition` four times, once per hypothesis, each with four
support-point banks and eight kernel lanes.

![Routed top level](doc/layout.png)

The picture shows the routed top level (4.53 x 0.90 mm): the PHY with its
40 um keep-out ring at the west end, the hit FIFO above the two pixel-map
SRAMs in the top region, and the four partitions in a row between the north
and south channels. It is rendered from the top's final DEF by
`make doc/layout.png`; the committed picture comes from the release 1.2
layout (top 6_final.def 814683ba).

## Release 1.2

Release 1.2 is commit eae6096. It adds spare cells to the base layers of both
levels, so that a late fix of a few gates costs metal masks only, and closes
four of the five findings of the review of release 1.1. The RTL, the
testbench and the locked limits are those of release 1.1. `make release` on a
clean checkout of that commit, with build/ empty, an environment cleared to
PATH, PDK_ROOT and FLOW_HOME and no home folder, rebuilt both levels to GDS,
ran the whole sign-off of the partition and of the top, the project's own
checks, and then `signoff run --release` of each level with every planted
fault (43 minutes on 8 cores, runs/2026-12-25_release_1_2.rst). `make
handoff`, `make handoff-compare` and `make handoff-doc` followed in the same
checkout. The results are:

- kde_partition: SIGNOFF PASS in the whole run and in the release run, with
  its five planted faults caught.
- kde_engine: SIGNOFF PASS in the whole run and in the release run, with its
  seven planted faults caught. The strip is 4,529.76 x 899.64 um
  (strip_aspect 5.0351) and 4,075,153 um², below the top's 4,164,000 um².
- The project's own checks passed: floorplan and scan, flat timing (with the
  broadcast into and the results from every partition, and phy_clk at the
  capture registers), clock spread, TopMetal2 spacing, the ring-route check
  on the routed top, the stricter antenna deck on the top's GDS, the scan
  shift through all 24 chains, the spare-cell check of both routed levels,
  the PHY report and the four-state simulation.
- The hand-off set's netlist and SPEF equal sign-off's, and its views lie
  within their measured bounds at every port and corner.

Spare cells. Each level keeps clusters of spare cells where a late fix is most
likely: in the partition the lanes, adder tree, log unit, accumulators and
row sequencer (222 cells in 11 clusters, 2.0% of its standard cells), and at
the top the FIFO control, dispatcher, register port, ranker and result queue
(168 cells in 21 clusters). Every cluster holds a scan flop with reset for
each of its clock domains, on the domain's clock tree, reset and scan chain,
at least two antenna diodes, and gates tied low with open outputs (inverters,
NAND, NOR, AND-OR-invert, OR-AND-invert, a multiplexer, an exclusive OR and
buffers of two strengths). Every logic cell lies within 200 um of a spare gate
or flop (largest 137.5 um in the partition and 140.8 um at the top, `make
spare-check`). The specification derives them (section 9.4), the integration
notes list every cluster (section 11, generated from the release's routed
databases), and runs/2026-12-25_spare_cells.rst records how the flow came to
make them. Release 1.3 is to connect them by metal only inside one level.

The findings of the review of release 1.1:

- F1, closed. The views' fast-hold misses come from the view writer's model
  of the clock pins (a lumped load and a sharp edge at the pin), not from what
  the project gives it. `make handoff-compare` now compares the views with the
  netlist at every budget port and corner, bounded by the error measured on
  release 1.1 (-14 to +7 ps at slow, -10 to +6 at typ, -8 to +6 at fast),
  which the integration notes give as a margin for the chip
  (runs/2026-12-25_handoff_views.rst). It passes on the release 1.2 layout.
- F2, closed. The floorplan check's two wire rules read nothing. The ring rule
  now runs on the routed top (`make ring-routes`, 149,786 signal wire shapes
  read) and fails on a planted wire through the ring; the top-layer rule was
  dropped, since sign-off's routing check judges it
  (runs/2026-12-25_ring_routes.rst).
- F3, open (tb/pending). `make data-slew` measures the worst data-path slew
  at slow: 1.36 ns in the partition and 2.11 ns at the top (release 1.1: 1.73
  and 2.18 ns). A 0.75 ns bound, derived in the specification (section 12.1),
  was met by the partition, but at the top the router estimates the long
  channel wires at half their extracted capacitance, and the calibrated wire
  values that met it left the top's global routing congested, so the bound is
  not in the constraints (runs/2026-12-25_data_path_slew.rst). The top's
  setup slack is +1.22 ns at slow, against +0.87 ns in release 1.1.
- F4, closed. `make flat-timing` prints the broadcast into and the results
  back from every partition and phy_clk's arrival at each capture register,
  and fails when that arrival passes the specification's 0.65 ns. The capture
  branch's leaves are stronger and the tree's root cell always moves next to
  the clock mux: 0.518 to 0.535 ns at slow, 115 ps inside the budget
  (runs/2026-12-25_flat_capture_clock.rst).
- F5, closed. `make antenna-strict` writes the stricter deck from the kit's
  at each run and judges the top's GDS in `make signoff`: 0 markers on the
  release layout, 1,114 on a top routed without antenna cells
  (runs/2026-12-25_antenna_strict.rst).

A first release run, of commit edcc05a, passed in the same way, but CI on
its successor found the spares' and scan port buffers' supply pins on no net
in the placed layout (the placement gate), which later stages had connected.
Commit eae6096 connects them at once; both levels rebuilt with it give the
same final DEFs (partition 1bf8dfb4, top 814683ba), and the release run was
made again on it. The commits after eae6096 change documents, run records
and the generated tables of the integration notes, taken from the release
checkout. None changes the design, the checks or the sign-off configuration.

Earlier releases: release 1.1 (commit e402716), which first met the strip's
shape of 4.5 to 5.5, and release 1.0 (commit 95980ae), signed off before the
strip's shape had a bound. Each still builds from its own commit.

What stays open:

- The data-path slew bound (F3 above, tb/pending).
- The design is smaller than the plan's estimate: 52,388 placed cells
  (4 x 11,119 and 7,912), of which 1,056 are spares (4 x 222 and 168), against
  about 72,000. LANES is 8, the largest value the plan allows, and nothing
  was added to reach a size.
- One mutant of the top survives: the FIFO's write clock edge, which no
  simulation can tell, since the write port's inputs hold for the whole
  cycle. The partition's clock-gate survivors are caught by `make
  gate-check`, which sign-off's mutant check does not run
  (runs/2026-12-25_mutant_tests.rst).
- The PHY's views, its power and its supply drop are the project's model of
  the stated figures, so every figure at the PHY is an estimate
  (doc/phy_report.rst lists what the mixed-signal team must confirm).
- The top's timing views carry no on-chip variation in their delay arcs: a
  chip must apply its derates to them, as the integration notes say
  (doc/integration.rst, section 5).
- The stricter antenna deck was not seen to fail on a top that lacked only the
  project's own diodes and repair, since the router's own repair cleared it
  there; it fails on a top without any antenna cells.

## Targets and results

Table 1 gives the targets of the statement of work against the measured
results of the release run of commit eae6096. Figures marked as estimates rest on
the PHY's own views.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner, 0.3 ns uncertainty, 5% OCV | 115 MHz (8.695 ns) | setup slack +0.413 ns (partition), +1.218 ns (top), +0.632 ns flat | sign-off; make flat-timing |
| hold, fast corner, 50 ps uncertainty | no negative slack | +0.073 ns (partition), +0.068 ns (top and flat) | sign-off; make flat-timing |
| scan shift, PHY clock replaced by the scan clock | 25 MHz | shift setup +15.15 ns flat, hold +0.068 ns; all 24 chains shift, spare flops included | make flat-timing; make scan-shift |
| PHY pins (outputs 3.4 / 0.6 ns, inputs 1.5 / 0.3 ns) | no negative slack | worst +0.221 ns (rx_enable hold, fast), estimate | make phy-report (doc/phy_report.rst) |
| phy_clk at the capture registers | about 0.4 ns (plan's guide; 0.65 ns with the scan flop's hold time) | late arrival 0.518 to 0.535 ns slow (bound 0.65 ns), 0.225 to 0.237 ns fast | make flat-timing |
| hit broadcast and dispatch latency of 6 cycles | met at the strip's distances | bc_ into u_proton, the farthest partition, +1.88 ns setup at slow, results back from it +2.44 ns (flat); the bench's latency assertion holds | make flat-timing; sign-off (bench) |
| result link, north edge | 3.5 ns out, 3.9 ns on res_ready | met with the budgets as SDC port delays | sign-off (sdc, slack) |
| register port and clock entry, south edge | 22 ns in and out | met | sign-off (sdc, slack) |
| strip shape (locked goal) | about 5:1, 4.5 to 5.5 | 5.04:1 (5.0351), 4,529.76 x 899.64 um | sign-off (goals: strip_aspect) |
| area (locked goals) | partition at most 576,000 um², top at most 4,164,000 um² | 567,181 um² (750.24 x 756.00 um), 4,075,153 um² | sign-off (goals) |
| partition starting utilization | 52% | 51.41% (rounded to whole sites and rows) | floorplan run; make check |
| channels between partitions | at most 30 um | 20 um | make check |
| routing layers | partition to Metal5 (supply Metal5, TopMetal1); top to TopMetal1 (supply TopMetal2) | held | sign-off (routing) |
| static IR drop | 2% in all, 1.0% per level | 0.03% partition, 0.35% top; VDDA and VSSA 0.14% at 25 mA (estimate) | sign-off (ir); make phy-report |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | closest 8.0 um | make tm2-spacing |
| core clock spread across both levels | 0.25 ns (the project's limit) | 0.235 ns slow, 0.117 ns fast | make clock-spread |
| lane efficiency (locked goal) | at least 95% | 97.3% (7,784 evaluations per 1,000 cycles at 8 lanes) | bench run +test=workload |
| DRC, LVS, antennas, router | clean, no waiver | 0 at both levels; stricter antenna deck 0 markers on the top | sign-off; make antenna-strict |
| coverage | 90% of lines and branches | 100% / 100% (partition), 99.6% / 99.2% (top) | sign-off |
| mutants | 85% of 30, 70% of 20 in control | 93.3% / 95% (partition), 96.7% / 100% (top) | sign-off |
| planted faults | each own check fails on its fault | 5 of 5 (partition) and 7 of 7 (top) caught in the release runs | signoff run --release |
| spare cells (base layers) | about 2% of each level's cells, every logic cell within 200 um | 222 a partition (2.00%), 168 at the top (2.30%); farthest logic cell 137.5 um and 140.8 um | make spare-check |
| PHY keep-out ring | no signal route but the PHY's own, nothing over the macro below TopMetal2 | held: 41 wire shapes in the ring, all of PHY nets | make ring-routes |
| data-path slew (project's bound, open) | 0.75 ns at slow (specification, section 12.1) | not met: 1.36 ns (partition), 2.11 ns (top) | make data-slew; tb/pending |
| size | about 72,000 placed cells (15,000 a partition, 12,000 top) | 52,388 placed: 4 x 11,119 and 7,912, of which spares 4 x 222 and 168; without spares 51,332 | sign-off (placement); make spare-check |

No SDC limits the slew on clock paths (set_max_transition -clock_path), so the
project measures no clock-path slew of its own; sign-off's clock check holds
the clock-pin slew at the typical corner (release run: 51 ps at the top, 51 ps
in the partition, against 150 ps).

## Hand-off

`make handoff` builds the views that chip integration and the mixed-signal
team receive into build/handoff/: for kde_engine and kde_partition the GDS,
the routed database (6_final.odb, read back to its signed-off DEF), the LEF
abstract, Liberty at the slow, typical and fast corners (each written in a
session of its own), the routed netlist, the SPEF of each extraction corner
and the SDC of each mode at each corner with its budgets' reference
registers named, and for rx_phy the project's own views, marked as such.
MANIFEST.txt names the commit, the layouts, the databases' schema revision
and a hash of every file. The set's read-back times the top's Liberty and
netlist against the port budgets; after a whole sign-off in the same build,
`make handoff-compare` also checks the netlist and SPEF against sign-off's
files, the port slacks of the netlist and the views against sign-off's
tables, and the views against the netlist at every budget port and corner.
The routed databases in the set are the start of a metal-only change.
doc/integration.rst names every file of the set and gives the outline, pins,
clocks, resets, budgets, scan, supplies, routing rules and the spare cells.

## Documents

| document | contents |
|---|---|
| doc/specification.rst | design, data flow and pipeline, fixed-point formats, resets, floorplan, clocking, power, budgets, test |
| doc/interface.rst | ports, registers, word formats, handshakes, and the outcome where requests meet |
| doc/integration.rst | notes for chip integration |
| doc/design_review.rst | findings on the plan, their fixes and the tests that cover them |
| runs/ | the table of runs and a record of each run that decided something |
| tools/README.rst | the team's tools, their versions and the step each one runs |

## Tools

The project needs the synthesis tool, the router, the simulator and the
equivalence checker named in tools/README.rst, which also holds every command
line that names them. The open tools on the machine do the rest: OpenROAD and
its flow scripts, Yosys, Verilator, KLayout and Magic. The `signoff` command
is the project's sign-off, configured in signoff/ for each level, and
`signoff lock` holds the limits in signoff/*.limits.toml to the
specification's.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It checks the reference model, runs the four-state and random-start
simulations and the gated-clock check, runs the testbench and the mutant check
of both levels through the sign-off command, takes the partition through
global placement with its placement gate, floorplan check and equivalence
proof, and runs the early sign-off of both levels. Other targets:

| target | result |
|---|---|
| make model | regenerates tests/cases from model/gen_cases.py and checks the model |
| make synth | synthesized netlists of both levels |
| make place | both levels through placement |
| make kde_partition-final kde_partition-abstract kde_engine-final | both levels to GDS, and the partition's abstract and timing views |
| make kde_partition-grt, make kde_engine-grt | a level through global routing, to judge a floorplan before detailed routing |
| make signoff | every level rebuilt to GDS, the whole sign-off of the partition and of the top, the floorplan checks, make final-checks (writing doc/phy_report.rst) and the four-state simulation; with SIGNOFF_RECORD=--record both runs write their figures to runs/signoff.csv |
| make release | make signoff, then `signoff run --release` of both levels with every planted fault |
| make handoff | the hand-off set in build/handoff, its read-back check and the read-back of both routed databases |
| make handoff-compare | after make signoff and make handoff: the set's netlist, SPEF and port slacks (netlist and views) against the top's sign-off run |
| make handoff-doc | the generated tables of doc/integration.rst, from the hand-off set |
| make gate-check | the testbench's runs of design.json with a checker of each partition's gated datapath clock |
| make final-checks | the checks of the routed layouts that make signoff runs after sign-off: flat timing (with the partition boundaries and phy_clk at the capture registers), clock spread, TopMetal2 spacing, the ring routes, the stricter antenna deck, the scan shift, the spare cells, and the PHY report |
| make spare-check | the spare cells of each routed level against its spare settings: counts, ties, open outputs, each spare flop's clock, reset and chain, the reach, and no spare in a blockage |
| make spare-table SPARE_DOC=doc/integration.rst | the tables of spare clusters, from the routed databases, into the integration notes |
| make ring-routes | every signal wire shape of the routed top, against the PHY's keep-out ring |
| make antenna-strict | the stricter copy of the kit's antenna deck, written at run time, on the top's GDS |
| make data-slew | the worst data-path slew of each routed level at slow, against 0.75 ns (fails today; see the open items) |

build/ is a working folder and is never committed. Each stage of synthesis
and layout is redone when the content of its inputs changes, not their dates.
The hashes are kept in build/LEVEL/stamps, so a fresh checkout beside an old
build/ redoes nothing.
