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

The picture shows the routed top level (5.12 x 0.81 mm): the PHY with its
40 um keep-out ring at the west end, the hit FIFO and the two pixel-map SRAMs
beside the dispatcher, and the four partitions in a row. It is rendered from
the top's final DEF by `make doc/layout.png`.

## Targets and results

`make signoff` on a clean checkout of commit 399fb59 rebuilt both levels to
GDS and gave SIGNOFF PASS for kde_partition and then for kde_engine, with
the record check against runs/signoff.csv, and the project's own checks
passed on that layout (27 minutes on 8 cores). The design is signed off at
that commit. Table 1 gives the targets of the statement of work against the
measured results of that run. The records are in runs/. Figures marked as
estimates rest on the PHY's own views, which the team wrote from its stated
figures.

| target | specification | measured | source |
|---|---|---|---|
| core clock, slow corner, 0.3 ns uncertainty, 5% OCV | 115 MHz (8.695 ns) | setup slack +0.282 ns (partition), +1.561 ns (top), +0.839 ns flat | sign-off; make flat-timing |
| hold, fast corner, 50 ps uncertainty | no negative slack | +0.070 ns (partition), +0.062 ns (top and flat) | sign-off; make flat-timing |
| scan shift, PHY clock replaced by the scan clock | 25 MHz | shift setup +9.76 / +13.78 ns, hold +0.070 / +0.062 ns; all 24 chains shift | sign-off; make scan-shift |
| PHY pins (outputs 3.4 / 0.6 ns, inputs 1.5 / 0.3 ns) | no negative slack | worst +0.140 ns (rx_enable hold, fast), estimate | make phy-report (doc/phy_report.rst) |
| result link, north edge | 3.5 ns out, 3.9 ns on res_ready | met with the budgets as SDC port delays | sign-off (sdc, slack) |
| register port and clock entry, south edge | 22 ns in and out | met | sign-off (sdc, slack) |
| partition starting utilization | 52% | 51.51% (rounded to whole rows); 898.08 x 635.04 um | floorplan run |
| channels between partitions | at most 30 um | 20 um | make check |
| routing layers | partition to Metal5 (supply Metal5, TopMetal1); top to TopMetal1 (supply TopMetal2) | held | sign-off (routing) |
| static IR drop | 2% in all, 1.0% per level | 0.06% partition, 0.47% top; VDDA and VSSA 0.14% at 25 mA (estimate) | sign-off (ir); make phy-report |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | closest 8.0 um | make tm2-spacing |
| core clock spread across both levels | 0.25 ns (the project's limit) | 0.135 ns slow, 0.075 ns fast | make clock-spread |
| lane efficiency (locked goal) | at least 95% | 97.3% (7,784 evaluations per 1,000 cycles at 8 lanes) | bench run +test=workload |
| dispatch latency | data registered within 6 cycles of the final read | assertion E3 - E0 <= 4 holds in every bench run | bench |
| DRC, LVS, antennas, router | clean, no waiver | 0 at both levels | sign-off |
| coverage | 90% of lines and branches | 100% / 100% (partition), 99.6% / 99.2% (top) | sign-off |
| mutants | 85% of 30, 70% of 20 in control | 90% / 95% at each level | sign-off |
| size | about 72,000 placed cells (15,000 a partition, 12,000 top) | 51,935 placed: 4 x 10,943 and 8,163 | sign-off (placement) |

The design is smaller than the plan's estimate. LANES is 8, the largest value
the plan allows, and nothing was added to reach a size (runs/ record of the
first synthesis). The strip is therefore 5.12 x 0.81 mm (6.4:1) instead of
about 5.2 x 1.06 mm. The phy_clk tree reaches its capture flops 0.75 to
0.83 ns after word_clk at the slow corner, above the plan's 0.4 ns guide;
hold at the PHY pins is met with delay cells, at +0.211 ns slow and +0.405 ns
fast on rx_data.

No SDC limits the slew on clock paths (set_max_transition -clock_path), so the
project measures no clock-path slew of its own; sign-off's clock check holds
the clock-pin slew at the typical corner (71 ps at the top, 50 ps in the
partition, against 150 ps).

The RTL proposed for freeze is commit a242d55 (the last change under rtl/).
At that RTL the partition's outline is 898.08 x 635.04 um at 51.51% starting
utilization, and the top's is 5,121.12 x 805.14 um.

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
simulations, runs the testbench and the mutant check of both levels through
the sign-off command, takes the partition through global placement with its
placement gate, floorplan check and equivalence proof, and runs the early
sign-off of both levels. Other targets:

| target | result |
|---|---|
| make model | regenerates tests/cases from model/gen_cases.py and checks the model |
| make synth | synthesized netlists of both levels |
| make place | both levels through placement |
| make kde_partition-final kde_partition-abstract kde_engine-final | both levels to GDS, and the partition's abstract and timing views |
| make signoff | every level rebuilt to GDS, then the whole sign-off of the partition and of the top |

build/ is a working folder and is never committed. Each stage of synthesis
and layout is redone when the content of its inputs changes, not their dates.
The hashes are kept in build/LEVEL/stamps, so a fresh checkout beside an old
build/ redoes nothing.
