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
`make doc/layout.png`; the committed picture comes from the release layout
(top 6_final.def d5c8de65).

## Release 1.1

Release 1.1 is commit e402716. It reshapes the floorplans of both levels so that
the strip is 5.04:1, within the locked bounds of 4.5 to 5.5, with the RTL and
the testbench of release 1.0 unchanged. `make release` on a clean checkout of
that commit, with build/ empty, rebuilt both levels to GDS, ran the whole
sign-off of the partition and of the top, the project's own checks, and then
`signoff run --release` of each level with every planted fault (41
minutes on 8 cores, runs/2026-12-25_release_1_1.rst). `make handoff`,
`make handoff-compare` and `make handoff-doc` followed in the same checkout.
The results are:

- kde_partition: SIGNOFF PASS in the whole run (31 checks) and in the release
  run, with its four planted faults caught.
- kde_engine: SIGNOFF PASS in the whole run (32 checks) and in the release
  run, with its six planted faults caught. The strip is 4,529.76 x 899.64 um
  (strip_aspect 5.0351) and 4,075,153 um², below the top's 4,164,000 um².
- The project's own checks (floorplan and scan, flat timing, clock spread,
  TopMetal2 spacing, scan shift, PHY report, four-state simulation) passed.
- The hand-off set holds both routed databases, each read back to its
  signed-off DEF, and its netlist and SPEF equal sign-off's. Its netlist gives
  sign-off's port slacks to 0.1 ps. The top's views miss sign-off's fast-corner
  hold slack by more than the comparison allows in three port groups (open
  items below).

The partition now has one bank along each edge, going round a square core
with every pin edge facing the logic (750.24 x 756.00 um), after a column of
banks and a row of turned banks were compared at placement and global route
and failed both the strip's shape and global routing
(runs/2026-12-25_strip_floorplan.rst). The north and south channels of the
top are derived from the buses that they carry (79.38 and 56.70 um).

The commits after e402716 change documents, run records (with the
generated tables of the integration notes from the release checkout's
hand-off set) and tb/pending, which lists the one open item. Commit 69bc595
simplifies two layout scripts, the partition's pin placement
and the top's grid cut-back round the PHY, without changing what they do:
both levels rebuilt with them give the release's final DEFs byte for byte
(partition 060d5896, top d5c8de65), and the floorplan checks pass. None
changes the design or the sign-off configuration.

Release 1.0 (commit 95980ae) is the earlier release. It still builds from its
own commit and was signed off under the limits of its time, when the strip's
shape had no bound (6.39:1, 5,121.12 x 801.36 um).

What is closed: the strip's shape is 5.04:1; both levels are signed off in
the whole and the release run under the locked limits, and `signoff lock`
passes; neither level is larger than its area maximum (partition 567,181 um²
against at most 576,000); every layout fault was aimed again at the new
floorplan and is caught; the clock spread and the floorplan checks run in the
router, and tools/README.rst records why the flat timing and the hand-off
read-back stay in OpenSTA; and the stricter copy of the kit's antenna deck
was run on the release layout of the top (0 markers).

What stays open:

- The top's timing views against sign-off, fast-corner hold (tb/pending).
  With the SDC's derates applied, the views give +0.1450 ns for res_ready in
  (sign-off +0.1483, -3.3 ps against 2.2 ps allowed), +0.1423 ns for cfg_* in
  (+0.1489, -6.6 ps against 1.2 ps) and +0.1686 ns for cfg_* out (+0.1639,
  +4.7 ps against 3.2 ps). The netlist of the set equals sign-off there to
  0.1 ps. The differences come from the view writer's model of the block and
  were not traced on this layout; on release 1.0 the same comparison passed,
  with its largest differences traced to the view's table interpolation and
  its lumped clock-pin load. A view written in OpenROAD instead has no clock
  insertion delay and fails the read-back. A chip should time the engine's
  ports from the netlist and SPEF where a hold margin below 10 ps matters.
- The design is smaller than the plan's estimate: 51,182 placed cells
  (4 x 10,849 and 7,786) against about 72,000. LANES is 8, the largest value
  the plan allows, and nothing was added to reach a size.
- One mutant of the top survives: the FIFO's write clock edge, which no
  simulation can tell, since the write port's inputs hold for the whole
  cycle. The partition's three clock-gate survivors are caught by
  `make gate-check`, which sign-off's mutant check does not run
  (runs/2026-12-25_mutant_tests.rst).
- The PHY's views, its power and its supply drop are the project's model of
  the stated figures, so every figure at the PHY is an estimate
  (doc/phy_report.rst lists what the mixed-signal team must confirm).
- The stricter antenna deck is not part of `make signoff` and was not seen
  to fail on a bad layout, so its clean result rests on the deck as modified.
- The top's timing views carry no on-chip variation in their delay arcs: a
  chip must apply its derates to them, as the integration notes say
  (doc/integration.rst, section 5).

## Targets and results

Table 1 gives the targets of the statement of work against the measured
results of the release run of commit e402716. Figures marked as estimates rest on
the PHY's own views.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner, 0.3 ns uncertainty, 5% OCV | 115 MHz (8.695 ns) | setup slack +0.387 ns (partition), +0.866 ns (top), +0.866 ns flat | sign-off; make flat-timing |
| hold, fast corner, 50 ps uncertainty | no negative slack | +0.065 ns (partition), +0.034 ns (top and flat) | sign-off; make flat-timing |
| scan shift, PHY clock replaced by the scan clock | 25 MHz | shift setup +15.54 ns flat, hold +0.034 ns; all 24 chains shift | make flat-timing; make scan-shift |
| PHY pins (outputs 3.4 / 0.6 ns, inputs 1.5 / 0.3 ns) | no negative slack | worst +0.153 ns (rx_data[21] hold, slow), estimate | make phy-report (doc/phy_report.rst) |
| phy_clk at the capture registers | about 0.4 ns (plan's guide; 0.65 ns with the scan flop's hold time) | late arrival 0.596 to 0.646 ns slow, 0.256 to 0.277 ns fast | release run's netlist, extraction and constraints, timed in OpenSTA (runs/2026-12-25_release_1_1.rst) |
| hit broadcast and dispatch latency of 6 cycles | met at the strip's distances | bc_ into u_proton, the farthest partition, +1.51 ns at slow (flat); the bench's latency assertion holds | flat timing of the release layout; sign-off (bench) |
| result link, north edge | 3.5 ns out, 3.9 ns on res_ready | met with the budgets as SDC port delays | sign-off (sdc, slack) |
| register port and clock entry, south edge | 22 ns in and out | met | sign-off (sdc, slack) |
| strip shape (locked goal) | about 5:1, 4.5 to 5.5 | 5.04:1 (5.0351), 4,529.76 x 899.64 um | sign-off (goals: strip_aspect) |
| area (locked goals) | partition at most 576,000 um², top at most 4,164,000 um² | 567,181 um² (750.24 x 756.00 um), 4,075,153 um² | sign-off (goals) |
| partition starting utilization | 52% | 51.41% (rounded to whole sites and rows) | floorplan run; make check |
| channels between partitions | at most 30 um | 20 um | make check |
| routing layers | partition to Metal5 (supply Metal5, TopMetal1); top to TopMetal1 (supply TopMetal2) | held | sign-off (routing) |
| static IR drop | 2% in all, 1.0% per level | 0.03% partition, 0.35% top; VDDA and VSSA 0.14% at 25 mA (estimate) | sign-off (ir); make phy-report |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | closest 8.0 um | make tm2-spacing |
| core clock spread across both levels | 0.25 ns (the project's limit) | 0.170 ns slow, 0.098 ns fast | make clock-spread |
| lane efficiency (locked goal) | at least 95% | 97.3% (7,784 evaluations per 1,000 cycles at 8 lanes) | bench run +test=workload |
| DRC, LVS, antennas, router | clean, no waiver | 0 at both levels; stricter antenna deck 0 markers on the top | sign-off; KLayout with the stricter deck |
| coverage | 90% of lines and branches | 100% / 100% (partition), 99.6% / 99.2% (top) | sign-off |
| mutants | 85% of 30, 70% of 20 in control | 93.3% / 95% (partition), 96.7% / 100% (top) | sign-off |
| planted faults | each own check fails on its fault | 4 of 4 (partition) and 6 of 6 (top) caught in the release runs | signoff run --release |
| size | about 72,000 placed cells (15,000 a partition, 12,000 top) | 51,182 placed: 4 x 10,849 and 7,786 | sign-off (placement) |

No SDC limits the slew on clock paths (set_max_transition -clock_path), so the
project measures no clock-path slew of its own; sign-off's clock check holds
the clock-pin slew at the typical corner (release run: 74 ps at the top, 50 ps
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
| make kde_partition-grt, make kde_engine-grt | a level through global routing, to judge a floorplan before detailed routing |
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
