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

STATUS_TABLE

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

build/ is a working folder and is never committed.
