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

The picture shows the routed top level (5.12 x 0.80 mm): the PHY with its
40 um keep-out ring at the west end, the hit FIFO and the two pixel-map SRAMs
beside the dispatcher, and the four partitions in a row. It is rendered from
the top's final DEF by `make doc/layout.png`; the committed picture comes from
the release layout (top 6_final.def 750c57cf, built again unchanged by the
release run of commit 95980ae).

## Release 1.0

Release 1.0 is commit 95980ae. `make release` on a clean checkout of that
commit, with build/ empty, rebuilt both levels to GDS, ran the whole sign-off
of the partition and of the top, the project's own checks, and then
`signoff run --release` of each level with every planted fault (56 minutes
on 8 cores, runs/2026-12-25_release.rst). `make handoff`,
`make handoff-compare` and `make handoff-doc` followed in the same checkout.
The results are:

- kde_partition: SIGNOFF PASS in the whole run (31 checks) and in the release
  run, with its four planted faults caught.
- kde_engine: SIGNOFF PASS in the whole run (32 checks) and in the release
  run, with its six planted faults caught. The locked strip_aspect goal reads
  die_width_um / die_height_um and records 6.39 with no bound.
- The project's own checks (floorplan and scan, flat timing, clock spread,
  TopMetal2 spacing, scan shift, PHY report, four-state simulation) passed.
- The hand-off set holds both routed databases, each read back to its
  signed-off DEF. Its netlist and SPEF equal sign-off's; with its SDC of each
  corner the netlist gives sign-off's port slacks to 0.1 ps, and the top's
  views give them within 6.3 ps (runs/2026-12-25_handoff_views.rst).

The routed layouts and every main figure equal those of the earlier release
run of commit 832a9b1, in which the top stayed open on the strip_aspect goal
alone (the lock then named figures that no check measures). The commits
after 95980ae change only documents and run records, and hold the hand-off
comparison's netlist to 0.5 ps (the release set passes it; runs record
Hand-Off Views and Their Read-Back). None changes the design, the layout or
the sign-off configuration.

What is closed: both levels are signed off in the whole and the release run;
the frozen limits hold and `signoff lock` passes; both outline goals are met
(partition 566,922 um² against at most 576,000; top 4,103,861 um² against at
most 4,164,000); the track sums are 21 bits wide as the specification
derives; the PHY's capture registers have a clock branch of their own; every
own check has a planted fault that it catches; stages are rebuilt by the
content of their inputs; and `make handoff` builds the hand-off set with both
routed databases and per-corner constraints that reproduce sign-off.

What stays open:

- The strip's shape. The statement of work asks for about 5:1 (about
  5.2 x 1.06 mm); the strip is 5,121.12 x 801.36 um, 6.39:1 (the locked
  strip_aspect goal records 6.3905 and has no bound). The partition's width
  is set by two banks side by side and its height by 52% starting
  utilization at about 9,300 synthesized cells, far below the estimated
  15,000. A column of four banks would give about 4.8:1 (specification,
  section 9).
- The design is smaller than the plan's estimate: 51,324 placed cells
  (4 x 10,859 and 7,888) against about 72,000. LANES is 8, the largest value
  the plan allows, and nothing was added to reach a size.
- One mutant of the top survives: the FIFO's write clock edge, which no
  simulation can tell, since the write port's inputs hold for the whole
  cycle. The partition's three clock-gate survivors are caught by
  `make gate-check`, which sign-off's mutant check does not run
  (runs/2026-12-25_mutant_tests.rst).
- The PHY's views, its power and its supply drop are the project's model of
  the stated figures, so every figure at the PHY is an estimate
  (doc/phy_report.rst lists what the mixed-signal team must confirm).
- The stricter copy of the kit's antenna deck was run once, on an earlier top
  layout, and reported no marker. It was not run on the release layout, is
  not part of `make signoff` and has no planted fault, so its result is not
  claimed for this release.
- The top's timing views carry no on-chip variation in their delay arcs: a
  chip must apply its derates to them, as the integration notes say
  (doc/integration.rst, section 5). Timed so, they agree with sign-off within
  6.3 ps; the largest difference was traced to the view's table interpolation
  and its lumped clock-pin load.

## Targets and results

Table 1 gives the targets of the statement of work against the measured
results of the release run of commit 95980ae. Figures marked as estimates
rest on the PHY's own views.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner, 0.3 ns uncertainty, 5% OCV | 115 MHz (8.695 ns) | setup slack +0.159 ns (partition), +1.417 ns (top), +0.733 ns flat | sign-off; make flat-timing |
| hold, fast corner, 50 ps uncertainty | no negative slack | +0.079 ns (partition), +0.061 ns (top and flat) | sign-off; make flat-timing |
| scan shift, PHY clock replaced by the scan clock | 25 MHz | shift setup +13.58 ns flat, hold +0.061 ns; all 24 chains shift | make flat-timing; make scan-shift |
| PHY pins (outputs 3.4 / 0.6 ns, inputs 1.5 / 0.3 ns) | no negative slack | worst +0.162 ns (rx_data hold, slow), estimate | make phy-report (doc/phy_report.rst) |
| phy_clk at the capture registers | about 0.4 ns (plan's guide; 0.65 ns with the scan flop's hold time) | late arrival 0.590 to 0.606 ns slow, 0.255 to 0.263 ns fast | release run's netlist, extraction and constraints, timed in OpenSTA (runs/2026-12-25_release.rst) |
| result link, north edge | 3.5 ns out, 3.9 ns on res_ready | met with the budgets as SDC port delays | sign-off (sdc, slack) |
| register port and clock entry, south edge | 22 ns in and out | met | sign-off (sdc, slack) |
| outline (locked goals) | partition 898.08 x 635.04 um, top 5,121.12 x 805.14 um, within 1% | 898.08 x 631.26 um (-0.6%), 5,121.12 x 801.36 um (-0.5%) | sign-off (goals) |
| strip shape | about 5:1 | 6.39:1 (6.3905), not met | sign-off (goals: strip_aspect) |
| partition starting utilization | 52% | 51.58% (rounded to whole rows) | floorplan run; make check |
| channels between partitions | at most 30 um | 20 um | make check |
| routing layers | partition to Metal5 (supply Metal5, TopMetal1); top to TopMetal1 (supply TopMetal2) | held | sign-off (routing) |
| static IR drop | 2% in all, 1.0% per level | 0.05% partition, 0.46% top; VDDA and VSSA 0.14% at 25 mA (estimate) | sign-off (ir); make phy-report |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | closest 8.0 um | make tm2-spacing |
| core clock spread across both levels | 0.25 ns (the project's limit) | 0.209 ns slow, 0.087 ns fast | make clock-spread |
| lane efficiency (locked goal) | at least 95% | 97.3% (7,784 evaluations per 1,000 cycles at 8 lanes) | bench run +test=workload |
| DRC, LVS, antennas, router | clean, no waiver | 0 at both levels | sign-off |
| coverage | 90% of lines and branches | 100% / 100% (partition), 99.6% / 99.2% (top) | sign-off |
| mutants | 85% of 30, 70% of 20 in control | 93.3% / 95% (partition), 96.7% / 100% (top) | sign-off |
| planted faults | each own check fails on its fault | 4 of 4 (partition) and 6 of 6 (top) caught in the release runs | signoff run --release |
| size | about 72,000 placed cells (15,000 a partition, 12,000 top) | 51,324 placed: 4 x 10,859 and 7,888 | sign-off (placement) |

No SDC limits the slew on clock paths (set_max_transition -clock_path), so the
project measures no clock-path slew of its own; sign-off's clock check holds
the clock-pin slew at the typical corner (release run: 54 ps at the top, 56 ps in the
partition, against 150 ps).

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
files and the port slacks of the netlist and the views against sign-off's
tables. doc/integration.rst names every file of the set and gives the
outline, pins, clocks, resets, budgets, scan, supplies and routing rules.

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
| make signoff | every level rebuilt to GDS, the whole sign-off of the partition and of the top, the floorplan checks, the checks of the routed layouts (writing doc/phy_report.rst) and the four-state simulation; with SIGNOFF_RECORD=--record both runs write their figures to runs/signoff.csv |
| make release | make signoff, then `signoff run --release` of both levels with every planted fault |
| make handoff | the hand-off set in build/handoff, its read-back check and the read-back of both routed databases |
| make handoff-compare | after make signoff and make handoff: the set's netlist, SPEF and port slacks (netlist and views) against the top's sign-off run |
| make handoff-doc | the generated tables of doc/integration.rst, from the hand-off set |
| make gate-check | the testbench's runs of design.json with a checker of each partition's gated datapath clock |

build/ is a working folder and is never committed. Each stage of synthesis
and layout is redone when the content of its inputs changes, not their dates.
The hashes are kept in build/LEVEL/stamps, so a fresh checkout beside an old
build/ redoes nothing.
