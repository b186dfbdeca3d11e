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
`make doc/layout.png`; the committed picture comes from the release 1.3
layout (top 6_final.def 93ee2b62), whose change of metal is too small to
see at this scale.

## Release 1.3

Release 1.3 is commit ba7b0bf. RESULTS (0x0006) now stops at 0xFFFF, as
DROPPED and LOST do, so a count read after a long run is never smaller than
the true one (Interface Specification, section 4.7). The change was made on
release 1.2's routed top by its metal layers only: every cell of the top
stays as placed in release 1.2, spares and fill included, and the partition
does not change. The RTL in rtl/ and the bench in tb/ stay those of release
1.2, so that make rebuilds the layout that the change starts from; the
changes of the RTL and of the bench are patches in eco/, which make applies
to a copy of the sources (specification, section 9.5).

`make release` on a clean checkout of that commit, with build/ empty, an
environment cleared to PATH, PDK_ROOT and FLOW_HOME and no home folder,
rebuilt both levels of release 1.2 to GDS, made the change, ran the whole
sign-off of the partition and of the changed top, the project's own checks,
and then `signoff run --release` of each with every planted fault
(runs/2026-12-25_release_1_3.rst). `make handoff`, `make handoff-compare`
and `make handoff-doc` followed in the same checkout. The results are:

- kde_partition: SIGNOFF PASS in the whole run and in the release run, with
  its five planted faults caught. Its final DEF is release 1.2's (1bf8dfb4).
- kde_engine_eco, the changed top: SIGNOFF PASS in the whole run and in the
  release run, with its eight planted faults caught, among them a cell moved
  in the changed layout, which the frozen check fails. The frozen check
  holds the changed top to release 1.2's routed top: base layers, placement,
  ports, pins and their order, outline, clock tree, and TopMetal2 and
  TopVia2 unchanged, and cells added, removed, moved and resized 0.
  Sign-off counts 47 nets whose wiring changed. The changed top's final DEF
  is 93ee2b62.
- The project's own checks passed on the changed top: flat timing, clock
  spread, TopMetal2 spacing, the ring routes, the stricter antenna deck (0
  markers), the scan shift through all 24 chains, the spare check with the
  used spares counted as used, the PHY report and the four-state simulation,
  which now runs on the patched sources.
- The hand-off set holds the changed top, and its netlist, SPEF and views
  agree with the changed top's sign-off within their bounds.

A first release run, of commit 97b71f7, passed in the same way but for the
new planted fault, whose planting script moves only placed cells and refused
the fixed spare that it named. Commit ba7b0bf plants it on a placed logic
cell, and the release run was made again on it. The commits after ba7b0bf
change documents and records, and three tidy the change script, its make
rules and the spare check without changing what they produce: rerun on the
release 1.2 top, the stage gave the same report and the same changed top
(93ee2b62), and the spare check the same logs for both levels. They were not
taken through another release run.

The change. `make kde_engine-eco` runs only on a top whose final DEF is
release 1.2's (sha256 814683ba). It finds the result counter, its
incrementer and the enable by query. The incrementer folds the enable into
every carry, so its carry into the top bit cannot serve: the full count is
decoded from the sixteen count bits by fifteen spare gates and ORed into
the incrementer's enable by a spare multiplexer. The sixteen spares were
chosen by the wire they need (runs/2026-12-25_results_saturate_eco.rst):

- Spares used: 16 gates of 11 clusters, the farthest 717 um from the
  counter. The register-port clusters gave two (a nor2 and an a21oi of
  register_port_2); the others stand at the south edge, and the rest came
  from the dispatcher, ranker, FIFO-control and result-queue clusters. 50 of
  the top's 66 spare gates stay free, with every spare flop and diode
  (integration notes, section 11.1).
- Nets rerouted: 45 by the stage (the count bits, the enable, eleven ties and
  sixteen new nets); their wire grew from 1,435 um to 10,432 um. The router
  mended two antenna faults with jumpers, so no diode and no cell was added.
- Slack of the changed paths, the flow's extraction: setup into the counter
  +1.834 ns before and +1.131 ns after at slow, hold +0.132 and +0.296 ns at
  fast (+0.244 through the enable, which also feeds the dispatcher's credit
  count); through the new decoder +1.340 ns setup and +0.783 ns hold. At
  sign-off the top's setup slack is +1.050 ns at slow (release 1.2: +1.218)
  and its hold slack +0.068 ns at fast (unchanged).

The test. The bench's limits run takes RESULTS past 0xFFFF by 65,832 real
results of empty tracks (5.25 core cycles a result), reads it at 0xFFFE,
after four results taken back to back from 0xFFFE and after 300 more, and
fails on release 1.2's RTL, where the count wraps. All twelve runs took
2.8 s of simulation in the release run, against the bench's 40 s. Coverage stays at 99.6% of lines and 99.2%
of branches, with both arms of the new condition taken, and the mutants at
96.7% and 100% in control. Five mutants of the new condition made by hand
(a stop at 0xFFFE or 0x7FFF, an inverted or ORed condition, a stop one cycle
late) each failed the limits run when tried once; sign-off's own mutants drew
none on it.

What changed beyond the design: the changed top has its own sign-off
configuration, signoff/kde_engine_eco.toml, with the same locked limits,
a [frozen] table and its own goals; signoff/kde_engine.toml stays the
release 1.2 top's. The shared settings of both are in
signoff/kde_engine.common.toml. The whole flow of the changed RTL runs as
`make kde_engine-next`, the start of the next base change; it reached GDS
once and was not judged by sign-off.

Earlier releases:

- Release 1.2 (commit eae6096) added the spare cells to both levels' base
  layers (specification, section 9.4) and closed four findings of the review
  of release 1.1: the hand-off views' error is bounded by `make
  handoff-compare` (F1), the ring-route check reads the routed top (F2),
  flat timing bounds phy_clk at the capture registers (F4), and the stricter
  antenna deck judges the top's GDS (F5) (runs/2026-12-25_release_1_2.rst).
- Release 1.1 (commit e402716) first met the strip's shape of 4.5 to 5.5.
- Release 1.0 (commit 95980ae) was signed off before the strip's shape had a
  bound.

Each still builds from its own commit.

What stays open:

- F3, the data-path slew bound (tb/pending): `make data-slew` measures 1.36
  ns in the partition and 2.11 ns at the top at slow against the 0.75 ns
  derived in the specification (section 12.1). The router estimates the
  top's long channel wires at half their extracted capacitance, and the
  calibrated wire values that met the bound left global routing congested
  (runs/2026-12-25_data_path_slew.rst). It changes the base layers, so it
  waits for the next base change.
- The top's spare clusters hold three logic gates each, so a change that
  needs more than a few gates reaches far past the 200 um reach; release
  1.3's drew on eleven clusters. The next base change is to size them from
  this (design review, S3).
- The core clock spread across both levels is 0.232 ns at slow against the
  project's 0.25 ns (release 1.1: 0.170 ns), since the spares of release 1.2
  went into the base. It too waits for a base change.
- The design is smaller than the plan's estimate: 52,388 placed cells
  (4 x 11,119 and 7,912), of which 1,056 are spares, against about 72,000.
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
  chip must apply its derates to them, as the integration notes say
  (doc/integration.rst, section 5).
- The stricter antenna deck was not seen to fail on a top that lacked only the
  project's own diodes and repair, since the router's own repair cleared it
  there; it fails on a top without any antenna cells.

## Targets and results

Table 1 gives the targets of the statement of work against the measured
results of the release run of commit ba7b0bf, where the top is the changed
top of release 1.3. Figures marked as estimates rest on the PHY's own views.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner, 0.3 ns uncertainty, 5% OCV | 115 MHz (8.695 ns) | setup slack +0.413 ns (partition), +1.050 ns (top), +0.632 ns flat | sign-off; make flat-timing |
| hold, fast corner, 50 ps uncertainty | no negative slack | +0.073 ns (partition), +0.068 ns (top and flat) | sign-off; make flat-timing |
| scan shift, PHY clock replaced by the scan clock | 25 MHz | shift setup +15.15 ns flat, hold +0.068 ns; all 24 chains shift, spare flops included | make flat-timing; make scan-shift |
| PHY pins (outputs 3.4 / 0.6 ns, inputs 1.5 / 0.3 ns) | no negative slack | worst +0.221 ns (rx_enable hold, fast), estimate | make phy-report (doc/phy_report.rst) |
| phy_clk at the capture registers | about 0.4 ns (plan's guide; 0.65 ns with the scan flop's hold time) | late arrival 0.518 to 0.539 ns slow (bound 0.65 ns), 0.225 to 0.238 ns fast | make flat-timing |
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
| core clock spread across both levels | 0.25 ns (the project's limit) | 0.232 ns slow, 0.116 ns fast | make clock-spread |
| lane efficiency (locked goal) | at least 95% | 97.3% (7,784 evaluations per 1,000 cycles at 8 lanes) | bench run +test=workload |
| DRC, LVS, antennas, router | clean, no waiver | 0 at both levels; stricter antenna deck 0 markers on the top | sign-off; make antenna-strict |
| coverage | 90% of lines and branches | 100% / 100% (partition), 99.6% / 99.2% (top) | sign-off |
| mutants | 85% of 30, 70% of 20 in control | 93.3% / 95% (partition), 96.7% / 100% (top) | sign-off |
| planted faults | each own check fails on its fault | 5 of 5 (partition) and 8 of 8 (changed top, a moved cell among them) caught in the release runs | signoff run --release |
| spare cells (base layers) | about 2% of each level's cells, every logic cell within 200 um | 222 a partition (2.00%), 168 at the top (2.30%); farthest logic cell 137.5 um and 140.8 um; 16 of the top's 66 spare gates used by release 1.3, the free ones within 143.3 um of every logic cell | make spare-check |
| metal-only change (release 1.3) | base layers of release 1.2 kept, no cell added | cells added, removed, moved and resized 0; base layers, placement, clock tree, TopMetal2 and TopVia2 unchanged; 47 nets rewired | sign-off (frozen, goals) |
| PHY keep-out ring | no signal route but the PHY's own, nothing over the macro below TopMetal2 | held: 41 wire shapes in the ring, all of PHY nets | make ring-routes |
| data-path slew (project's bound, open) | 0.75 ns at slow (specification, section 12.1) | not met: 1.36 ns (partition), 2.11 ns (top) | make data-slew; tb/pending |
| size | about 72,000 placed cells (15,000 a partition, 12,000 top) | 52,388 placed: 4 x 11,119 and 7,912, of which spares 4 x 222 and 168; without spares 51,332 | sign-off (placement); make spare-check |

No SDC limits the slew on clock paths (set_max_transition -clock_path), so the
project measures no clock-path slew of its own; sign-off's clock check holds
the clock-pin slew at the typical corner (release run: 51 ps at the top, 51 ps
in the partition, against 150 ps).

## Hand-off

`make handoff` builds the views that chip integration and the mixed-signal
team receive into build/handoff/: for kde_engine (the changed top of release
1.3) and kde_partition the GDS,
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
The routed databases in the set are the start of a further metal-only
change; release 1.3's started from release 1.2's.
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
simulations and the gated-clock check on the patched sources of release 1.3,
runs the testbench and the mutant check of the partition and of the changed
top through the sign-off command, takes the partition through global
placement with its placement gate, floorplan check and equivalence proof,
and runs the early sign-off of both levels and of the changed RTL's
synthesis. Other targets:

| target | result |
|---|---|
| make model | regenerates tests/cases from model/gen_cases.py and checks the model |
| make synth | synthesized netlists of both levels |
| make place | both levels through placement |
| make kde_partition-final kde_partition-abstract kde_engine-final | both levels to GDS, and the partition's abstract and timing views |
| make kde_partition-grt, make kde_engine-grt | a level through global routing, to judge a floorplan before detailed routing |
| make eco-source, make eco-synth | the copy of rtl/ and tb/ with the patches of eco/ applied, and its synthesis |
| make kde_engine-eco | the metal-only change of release 1.3 on release 1.2's routed top (checked by its DEF's hash), to GDS, with the slack of the changed paths before and after |
| make kde_engine-next | the changed RTL through the whole flow, as the start of the next base change (not signed off) |
| make signoff | every level rebuilt to GDS and the top changed, the whole sign-off of the partition and of the changed top, the floorplan checks, make final-checks (writing doc/phy_report.rst) and the four-state simulation; with SIGNOFF_RECORD=--record both runs write their figures to runs/signoff.csv |
| make release | make signoff, then `signoff run --release` of the partition and of the changed top with every planted fault |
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
