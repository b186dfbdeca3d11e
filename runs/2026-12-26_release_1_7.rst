================================================
Release 1.7: Power Recovery in Both Parts
================================================

Release 1.7 lowers the power of the base (kde_partition, kde_engine, 125 MHz)
and of the deep-bank derivative (kde_deep_partition, kde_deep_engine,
115 MHz) with the function, ports, register map, outlines, clocks and
dispatch latency of release 1.6. The pixel maps are read only where a lookup
can be used, and clock gates stop the register groups that hold in most
cycles (specification, section 16). The RTL changed, so all four levels are
new layouts. This record gives release 1.6's power by unit, busy and idle,
the changes chosen from it and the saving of each, the checks, and the
release run.

Figures marked W come from the working build's runs on commits whose RTL,
flow and constraints equal the release's; the release run's figures are in
section 5, and its final DEFs equal the working build's.

1 Power of Release 1.6
----------------------

Busy power is sign-off's power check of release 1.6's release run
(commit 5c3f107), whose folders give power/instances.tsv.
``scripts/power_table.py`` groups the instances by unit and checks that the
units add up to sign-off's figure. Idle power was measured on the same
layouts with this release's idle configurations (signoff/NAME_idle.toml),
run in a checkout of 5c3f107 to which only those files were added: each
partition with ``--only power,lvs``, each top with ``--only power`` and the
partition's idle report (a top takes a partition's power only from a report
that read its GDS). The idle window is the table load of the workload run,
from 20 us to the workload's start, in which the PHY sends nothing and one
register write reaches the core in about 50 cycles, since the testbench has
no run that only idles. runs/2026-12-26_power_release_1_6.rst holds the full
tables. Table 1 gives the units that the changes aim at.

.. table:: Table 1. Release 1.6 power by unit, mW (typical corner)

   =============================  =============  =========  =============  =========
   Unit                           base busy      base idle  deep busy      deep idle
   =============================  =============  =========  =============  =========
   partition: banks               15.306         0.000      19.105         0.000
   partition: bus capture         0.636          0.603      0.609          0.561
   partition: clock tree          1.713          0.271      1.612          0.266
   partition total                28.706         1.004      31.760         0.961
   top: pixel maps 0 and 1        4.136 + 4.136  0          3.828 + 3.827  0
   top: hit FIFO SRAM             4.236          0          3.830          0
   top: dispatcher logic          2.027          1.741      1.889          1.603
   top: result queue              1.204          1.305      1.106          1.200
   top: ranker                    1.049          1.268      0.966          1.166
   top: register port, core side  0.683          0.685      0.628          0.630
   top: clock tree                3.102          3.101      2.866          2.866
   top total                      168.503        44.156     179.492        43.317
   top less the PHY's model       138.40         14.059     149.38         13.212
   =============================  =============  =========  =============  =========

Both pixel maps were enabled in 96% of the workload's cycles and read 3,272
times each (base) against 1,604 hits, because every fetched word was looked
up in both maps. The FIFO took 1,730 writes for the case's 1,730 words
(1,792 in the derivative). Each bank was read 3,208 times (3,332 in the
derivative), which is the workload's 25,664 evaluations (26,656) over the
eight points of a row: one read for each row that the function uses, as in
release 1.7. Almost all of the logic units' power is in their
flip-flops' clock pins, and at idle the partition is mostly its bus capture
registers and the clock tree to them.

2 Changes and Their Savings
---------------------------

2.1 Pixel-Map Lookup
~~~~~~~~~~~~~~~~~~~~

A lookup now enables only the macro that the angle bin's top bit selects,
and only for a fetched word that the parse stage takes (design review, V1
and V4). The bit is held in a register with a reset (angle_macro_q), loaded
from H0. The second read of a word whose slot is two or more cycles away
stays, so the FIFO reads are unchanged. Table 2 gives the reads per hit from
the SRAM access counts of the workload window (power_table.py ``--sram``,
from the activity that sign-off used).

.. table:: Table 2. SRAM reads in the workload window

   ==========  =====  ==========  =============  =============  ==================
   Part        Hits   FIFO reads  Map reads 1.6  Map reads 1.7  Maps 1.6 / 1.7, mW
   ==========  =====  ==========  =============  =============  ==================
   base        1,604  3,272       6,544 (4.08)   2,501 (1.56)   8.272 / 1.267
   derivative  1,666  3,392       6,784 (4.07)   2,592 (1.56)   7.655 / 1.157
   ==========  =====  ==========  =============  =============  ==================

FIFO reads are 2.04 per hit in both releases. The maps give 7.0 mW (base,
125 MHz) and 6.5 mW (derivative) of the saving, more than the review's
estimate of 4.8 and 4.4 from the read energy alone. The enable and address
paths keep their margin (Table 3, ``make path-classes``, flat at slow in func
mode on the working build's layouts).

.. table:: Table 3. Worst flat setup slack at slow by class, ns (W)

   =================================  ======  ==========
   Class                              base    derivative
   =================================  ======  ==========
   pixel-map enable (A_MEN, A_REN)    +2.046  +2.744
   pixel-map address (from the FIFO)  +1.651  +2.372
   hit FIFO read port                 +1.919  +2.743
   res_ready into the output gate     +1.136  +1.710
   partition sums into the sum gate   +2.774  +3.890
   partition capture gate (bc_valid)  +5.256  +6.213
   partition datapath gate            +3.694  +4.719
   partition test enables (scan_en)   +5.257  +6.639
   =================================  ======  ==========

res_ready is budgeted at 3.9 ns, and its path ends at the gate's latch,
whose clock is earlier than the output register's, with 1.136 ns to spare.

2.2 Clock Gates
~~~~~~~~~~~~~~~

Sixteen gates at the top and one more in each partition (specification,
Table 20) stop the groups that the tables show holding. Each register keeps
its own load condition, so that a gate opened by scan_mode changes nothing.
The first layout had the conditions inside the enables only: the core-reset
run of the testbench, whose frozen episodes hold scan_mode high with the
core clock running, then counted LOST on every edge, and the conditions went
back into the registers. A gate in front of registers with a reset also
opens during the reset, because sign-off's two-state runs start with the
reset low and see no falling edge, and the KERNEL register otherwise read 0
in the register-port run. Table 4 gives the power of the registers behind
each gate (scripts/gate_savings.py, release 1.6's release run against the
working build's runs).

.. table:: Table 4. Register power behind each gate, busy, mW (W)

   ======================================  ==============  ==============
   Gate                                    base 1.6 / 1.7  deep 1.6 / 1.7
   ======================================  ==============  ==============
   u_dispatch.u_map_data_gate_0 and _1     0.362 / 0.138   0.350 / 0.136
   u_dispatch.u_map_access_gate            0.223 / 0.001   0.206 / 0.001
   u_dispatch.u_parse_stage_gate           0.642 / 0.633   0.590 / 0.599
   u_dispatch.u_offset_gate                0.240 / 0.014   0.220 / 0.009
   u_ranker.u_sum_gate                     0.360 / 0.009   0.332 / 0.008
   u_ranker.u_rank_gate                    0.480 / 0.018   0.441 / 0.016
   u_ranker.u_info_gate                    0.172 / 0.002   0.159 / 0.002
   u_result_queue.g_entry[k].u_entry_gate  0.900 / 0.006   0.827 / 0.006
   u_result_queue.u_output_gate            0.265 / 0.006   0.243 / 0.005
   u_regport_core.u_control_gate           0.118 / 0.002   0.110 / 0.001
   u_regport_core.u_lost_gate              0.086 / 0.000   0.079 / 0.001
   u_regport_core.u_read_data_gate         0.173 / 0.001   0.158 / 0.002
   u_regport_core.u_response_gate          0.178 / 0.003   0.165 / 0.003
   top gates                               4.199 / 0.833   3.880 / 0.789
   partition u_capture_gate                0.490 / 0.265   0.480 / 0.263
   partition u_clock_gate (release 1.6's)  6.267 / 6.278   5.778 / 5.815
   ======================================  ==============  ==============

The parse-stage gate saves nothing busy, since a word is fetched in most
cycles, and is there for idle. The partition's capture gate saves 0.23 mW
busy; the kernel shift and floor stay on the free clock. The top's clock
tree fell from 3.10 to 2.53 mW (base) and from 2.87 to 2.29 mW (deep), and
its leaf buffers behind the gates stop with them.

2.3 Busy and Idle
~~~~~~~~~~~~~~~~~

Table 5 gives the totals. At the tops the busy saving is 12.16 mW (base)
and 11.66 mW (derivative), of which the maps give 7.0 and 6.5, the top's
gated registers 3.4 and 3.1, the clock tree 0.6 and 0.6 and the partitions
1.2 and 1.4.

.. table:: Table 5. Power, typical corner, mW

   ==================  ========  ==========  =====  =============  ===============
   Level               Busy 1.6  Busy 1.7 W  Goal   Idle 1.6 dig.  Idle 1.7 dig. W
   ==================  ========  ==========  =====  =============  ===============
   kde_partition       28.706    28.395      28.85  1.004          0.378 (38%)
   kde_engine          168.503   156.348     163.4  14.059         6.363 (45%)
   kde_deep_partition  31.760    31.404      31.92  0.961          0.374 (39%)
   kde_deep_engine     179.492   167.831     174.1  13.212         6.035 (46%)
   ==================  ========  ==========  =====  =============  ===============

The idle aim of half of release 1.6's digital power is met at every level.
The top's idle power is now mostly its clock tree (2.24 mW), the hit FIFO's
write side on phy_clk (1.08 mW), which was left ungated because a gate in
the PHY domain would add insertion delay to the capture of the PHY's
outputs, and the four partitions (1.51 mW).

2.4 In the Same Base
~~~~~~~~~~~~~~~~~~~~

- The spare cells' nearest free site keeps the nearest row: a site found in
  a later row is taken only when it is nearer (flow/common/spares.tcl).
- Both tops place the core reset synchronizer beside core_rst_n.
- The derivative's router and clock wire values are fitted to release 1.6's
  derivative layouts and sign-off's typical extraction of them
  (flow/kde_deep_partition/layer_rc.tcl, clock_rc.tcl and
  flow/kde_deep_engine/layer_rc.tcl, clock_rc.tcl, written by
  scripts/layer_rc_fit.py). The partition's signal capacitance rose 2.9%
  against the base's values and the top's fell 2.2%.

3 Checks
--------

Function. ``make output-compare`` runs every testbench run of a part on the
RTL and on release 1.6's RTL (git archive 5c3f107) with the current bench
and cases, and hashes every output of the engine (per clock domain) and of
each partition at every edge. All twelve runs of both parts give equal edge
counts and hashes for all six instances, so no output moved in time. A copy
whose partition drives out_rdata inverted while out_rvalid is low fails all
twelve runs with the first differing edge. CI runs it for both parts in
place of the base's equivalence with release 1.5, which the new RTL no
longer has.

Gates. ``make gate-check`` binds a watcher to each of the sixteen top gates
and the capture gate beside the existing datapath check (24 passes a run).
A watcher fails when its gate opens with no load condition, stays closed
with one, or sees the condition unknown out of reset. The conditions are
written from the ports and pins where they can be: the pixel-map data gates
from the macro's enable pin in the cycle before, the capture gate from
bc_valid. All twelve runs of both parts pass. The planted fault
gate_enable_widened (the ranker's information gate also opened by
sum_valid_q) fails every run with ``[kde_tb.dut.u_ranker.u_info_watch]:
info_clk ran at edge 5924, closed expected`` while the bench passes, and is
a planted fault of both tops. The first watcher run found the macro select
unknown for the first track's header lookups (the angle bin had no reset);
angle_macro_q now has one.

Release 1.6's three surviving partition mutants were run through the gate
check on the base (all twelve runs each). #18 (b_row stuck at 1) and #109
(the log unit's ``valid_1_q | end_1_q`` stuck at 1) keep the datapath gate
open: caught in all twelve runs (``gated clock ran at edge 1 with no
operation in flight``). #13 (valid_1_q stuck at 0 in the log unit's active
term) is caught in three runs (regport, reset_core, reset_sc: ``gated clock
stopped at edge 27461 with an operation in flight``); in the other nine the
term is always covered by another term of the enable and the gate's edge
counts equal the unmutated design's.

Four-state. ``make xcheck`` now also binds a check that no clock-gate enable
or test enable and no SRAM enable or write enable is unknown after the
power-up reset. Both parts pass; a copy without the angle bin's reset fails
with ``u_pixel_map_0.u_xcheck_sram: enable is x0 after reset``.

SRAM sources. ``make sram-sources`` failed on the first layout, where the
whole angle bin had a reset and so reached the pixel-map address pins; only
the select bit is reset now. The planted fault bank_address_reset was
rewritten for the partition's new capture registers.

Spare-choice dry run. ``make eco-spare-choice`` failed on both new tops
with ``bit 0's D pin is not driven by an XOR or XNOR gate``: synthesis now
builds the RESULTS counter's bit 0 from an a21oi and a nor3, and the change
library found the counter's enable only at an XOR. It now takes, where
there is no XOR, the one net that enters the incrementer from outside it
and is not a count bit (here the NAND of res_valid and res_ready), and
fails when there is not exactly one. The base's choice then uses one
cluster, farthest gate 54.9 um from the counter, and the derivative's two,
132.8 um, within the 200 um reach. The new branch was not seen to fail on a
bad input. The first release run, on 5f49fd0, was stopped after 609 s,
before its final checks, since they would have failed on this.

Equivalence. Sign-off's equiv and rtl checks prove each level's netlists
equal to its RTL. Against release 1.6 the modules kde_dispatcher,
kde_ranker, kde_result_queue, kde_regport_core, kde_engine (the test enable)
and kde_partition (the capture gate) changed; the lanes, adder tree,
accumulators, log unit, row sequencer, hit FIFO, capture, the sc side of the
register port and every wrapper did not. Sign-off's rtl check first failed
at the top because arrays written from several gated clocks were read as a
memory; each result-queue entry and each map's read data is now a register
of its own.

4 Targets
---------

Table 6 gives the targets of section 4 of the release's scope for both
parts from the working build (W) and the release run (section 5).

.. table:: Table 6. Targets, working build (W)

   ==================================  ======================  ======================
   Target                              base                    derivative
   ==================================  ======================  ======================
   dispatch latency                    six cycles (bench)      six cycles (bench)
   lane efficiency, at least 95%       97.3% (7,781)           97.5% (7,803)
   setup at least +0.30 ns, partition  +0.312                  +0.604
   setup, top                          +0.594                  +1.259
   setup, flat func / shift            +0.605 / +14.571        +0.766 / +13.899
   hold at least +0.050 ns, partition  +0.131                  +0.118
   hold, top                           +0.135                  +0.117
   hold, flat func / shift             +0.131 / +0.131         +0.118 / +0.114
   core clock spread at most 0.20 ns   0.149 slow, 0.052 fast  0.163 slow, 0.071 fast
   ==================================  ======================  ======================

The base's layouts also serve 115 MHz. Sign-off's timing group on the
working build's base layouts with the core period alone set to 8.695 ns (in
a scratch copy of commit cdde5da whose constraints and design descriptions
differ only there) passed at both levels, 8 checks each: setup +0.520 ns
(partition) and +1.289 ns (top), hold +0.131 and +0.135 ns as at 8.000 ns.

The base partition's setup fell from +0.429 to +0.312 ns. Its worst path is
scan_en into the datapath gate's test enable in func mode, whose 70% input
budget is measured from the mean arrival of the clock at the registers, and
that mean rose from 1.04 to 1.28 ns with the capture gate's tree. It meets
the margin by 12 ps.

5 Release Run
-------------

Release 1.7 was made three times. The run on 5f49fd0 was stopped after
609 s (section 3). The run on 923a031 signed off all four levels whole and
kde_partition's release run, and then failed kde_engine's release run on one
planted fault: clock_leaf_detour, which multiplies the R and C of
clknet_leaf_9_core_clk by 20, no longer moved any flop, because on the new
layout that net is a 0.5 fF stub, and make clock-spread passed. Commit
196016e plants the detour on the heaviest leaf net of each top instead
(clknet_leaf_44_core_clk, 53.9 fF, and clknet_leaf_53_core_clk of the
derivative, 63.9 fF), with which the check fails by 2.095 ns and 2.246 ns
at slow. Nothing else changed, and the layouts are the same.

``make release`` then ran on a clean clone of 196016e with build/ empty and
the environment cleared to PATH, PDK_ROOT and FLOW_HOME (HOME pointing at
no folder): 8,093 s, exit status 0. The whole runs signed off all four
levels: SIGNOFF PASS at kde_partition (31 checks), kde_engine (32), kde_deep_partition (31)
and kde_deep_engine (32), each comparing its figures with runs/signoff.csv.
The release runs (``signoff run --release``) passed at the same four
levels with every planted fault caught: 5 of 5 at each partition, 8 of 8 at
the base top and 9 of 9 at the derivative's top (the depth check's and the
gate check's faults included), and the base's testbench passed all twelve
runs at 8.695 ns (make bench-115). Every project check of both parts
passed after the whole runs (floorplan, flat timing in four sessions, clock spread, TopMetal2 spacing,
ring routes, the stricter antenna deck, scan shift, spare cells, data-path
slew, the spare-choice dry run, the PHY report and the four-state run). The
final DEFs are 61c63ff0 and f99fb128 (base partition and top) and fd95e295
and 3ee5ebbc (derivative), equal to the working build's, so the figures
marked W above are the release's. The idle runs were repeated with make
idle-power's commands in the checkout of 923a031, whose layouts equal
196016e's, and gave the working build's figures;
runs/2026-12-26_power_release_1_7.rst holds the tables of that checkout's
busy and idle runs.

In the same checkout, with nothing changed in it, make handoff and make
handoff-compare passed for both parts (hand-off sets from source 196016e):
the views of the base top lie within -10.1 to +2.7 ps of the netlist at
slow, -6.1 to +1.7 typical and -3.1 to +1.3 fast, and the derivative's
within -10.2 to +3.2, -6.4 to +2.6 and -3.7 to +1.8 ps; both netlists and
SPEFs equal sign-off's. make spare-table and make handoff-doc then wrote
the integration notes of each part, committed in the release checkout
between the two parts because make spare-table refuses a changed checkout.

The last lines of the release log:

.. code-block:: text

   SIGNOFF PASS kde_partition: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS kde_engine: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS kde_deep_partition: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS kde_deep_engine: 32 passed; not applicable: frozen, rebuilt

6 Not Done or Left Open
-----------------------

- The hit FIFO's write side on phy_clk and the capture registers stay
  ungated (1.6 mW of the top's idle).
- The idle window is the table load, not an idle run: the locked testbench
  has none, and one register write reaches the core in about 50 cycles.
- Mutant #13 is caught in three of twelve runs only.
- The derivative's wire values were fitted to release 1.6's layouts; the
  new layouts' extraction was not fitted again.
