==================================================
Release 1.6: the Deep-Bank Derivative and the Base
==================================================

Release 1.6 adds the deep-bank derivative, kde_deep_partition and
kde_deep_engine, whose banks are RM_IHPSG13_1P_1024x32_c2_bm_bist, beside the
base, kde_partition and kde_engine, which is released again from the same
sources. The derivative is a 115 MHz part (core 8.695 ns); the base stays the
125 MHz grade of release 1.5. This record gives how the base was held, the
derivative's tests, floorplan, timing and clock, its power beside release
1.4's, and the release run. The floorplan study and the lane trials are in
runs/2026-12-26_deep_partition.rst.

1 The Base Held
---------------

Without KDE_DEEP_BANKS the sources give netlists of both base levels that are
byte-identical to those of release 1.5's build, and ``make equiv-release``
proves them equal to the netlists synthesized from release 1.5's sources
(commit 273a3d9), register by register (kde_partition and kde_engine:
EQUIVALENT, exit 0). The same target against release 1.2's sources ends
NOT-EQUIVALENT (exit 1) at the top, whose RESULTS counter differs. Both base
levels, rebuilt in the working build with the new constraints (the crossings
bounded by an expression that gives the same 8.000 ns), scripts and settings,
gave release 1.5's final DEFs, 12df91c4 and 374f2545.

Sign-off's timing group was also run on release 1.5's release layouts with
the core at 8.695 ns, in a scratch checkout of 273a3d9 whose constraints and
design descriptions set only the core period to 8.695 ns and the core and PHY
crossings to the shorter 8.694 ns. Both levels passed (8 checks each). Table 1
gives the worst slack beside the release run's at 8.000 ns.

.. table:: Table 1. Release 1.5's layouts at 8.000 and 8.695 ns, ns

   ==========  =====  =====================  =====================
   Level       Mode   Setup, slow            Hold, fast
   ==========  =====  =====================  =====================
   partition   func   +0.429 / +0.638        +0.135 / +0.135
   partition   shift  +10.129 / +10.129      +0.135 / +0.135
   top         func   +0.617 / +1.312        +0.134 / +0.134
   top         shift  +14.297 / +14.297      +0.134 / +0.134
   ==========  =====  =====================  =====================

The top gains the whole 0.695 ns, since its worst paths run register to
register. The partition gains 0.209 ns, because its worst path starts at
scan_en, whose 70% input budget grows with the period. The partition's
timing views at the top were those written at 8.000 ns.

2 Cases and Testbench
---------------------

The model, the case generator and the testbench take the depth, and
tests/cases/deep holds a case set for every run of the base's testbench.
Table 2 gives what the derivative's twelve runs add. Each deep case states
1,024 rows, and after reset the testbench reads STATUS bit 3 and stops on a
mismatch. A base case given to the derivative stops with
``BENCH FAIL ... depth mismatch: case tests/cases/basic states 512-row banks,
the design shows 1024-row banks (STATUS 0000000d)``, which is the planted
fault case_depth_mismatch of kde_deep_engine.

.. table:: Table 2. The derivative's runs

   ============================================  ===============  ===========================================================
   Runs                                          Case             Adds
   ============================================  ===============  ===========================================================
   regport                                       deep/basic       every word 2,048 to 4,095 of every hypothesis written and
                                                                  read back through the register port (8,192 of each), the
                                                                  lower half written between; 0x6000 and 0x7FFF mapped;
                                                                  STATUS 0xD; photons from row 511 into row 512
   workload, overflow, reset_core, reset_sc,     deep/workload    the base's traffic on a pool over rows 499 to 524
   reset_all
   random, reset_phy                             deep/random      photons across row 511/512, a 16-point photon wrapping at
                                                                  word 4,095, reserved entry bits set
   backpressure, stall                           deep/short       the base's own table in the base's layout, whose results
                                                                  equal the base's file
   fullmap                                       deep/fullmap     1,024 entries of eight points over all 4,096 words of
                                                                  every hypothesis
   limits                                        deep/limits      the 255-point photon wrapping at 4,095, a 40-point photon
                                                                  crossing row 511/512
   ============================================  ===============  ===========================================================

Both parts pass 12 of 12 runs. The derivative's runs take 11.1 s of
simulation together (regport 5.7 s), the base's 5.9 s. Coverage is 99.6% of
lines and 99.2% of branches at the tops and 100% in the partitions. In the
release run the tops' benches catch 29 of 30 mutants and 20 of 20 in
control in both parts (the survivor is the FIFO macro's write clock, as
before), and the partitions' 27 of 30 and 19 of 20 (base) and 26 of 30 and
18 of 20 (derivative). The base's draw moved with the RTL's new text. Commit
aba8be0, after the release run, answers three survivors with better tests
(sum_valid_q and b_end without their resets, lane 2's square_q[0] stuck at
1): both partitions then catch 28 of 30 and 19 of 20. The three left only
change the datapath clock gate's enable where no register that is read
changes; over all twelve runs of both parts, a hash of every partition and
engine output at every edge equals the unmutated design's. The workload gives 7,803 evaluations per 1,000 cycles at 8 lanes
(97.5%) at 8.695 ns. With address bit 13 dropped from the bank word, or row
bit 9 from the 1024x32 wrapper, the register-port run fails at its first
read of word 2,048.

3 Worst Paths by Class
----------------------

Table 3 gives the worst setup slack at slow by class for both derivative
levels at placement (the kit's wire values, ideal clocks) and on the routed
layout with sign-off's extraction at 8.695 ns.

.. table:: Table 3. Worst setup slack at slow by class, ns

   ====================================================  =========  ========
   Class                                                 Placement  Routed
   ====================================================  =========  ========
   partition: bank read into bank_data_q                 +0.414     +0.764
   partition: bank address / enable (A_ADDR / A_MEN)     +4.267     +3.474
                                                         / +3.784   / +3.396
   partition: lanes                                      +0.934     +1.349
   partition: adder tree                                 +1.921     +1.888
   partition: log table                                  +3.571     +3.077
   partition: photon and track accumulators              +2.108     +1.970
   partition: row sequencer                              +2.333     +2.020
   partition: out\_ ports (30% budget)                   +1.602     +1.594
   partition: scan_en into the clock gate                +1.749     +0.633
   partition: rst_n recovery                             +0.572     +0.697
   partition: scan_en into the scan enables              +0.298     +0.820
   top: pixel-map read into map_data_q                   +0.721     +0.883
   top: broadcast into u_proton, the farthest partition  +4.219     +3.667
   top: ranker                                           +1.665     +1.655
   top: res_ready into the result queue                  +0.607     +1.574
   top: res_ready into the RESULTS counter               +0.842     +0.883
   top: result link out                                  +4.051     +3.822
   top: commit pointer, core_clk into phy_clk            +7.893     +7.916
   top: reset / scan_en into u_proton                    +3.675     +2.709
                                                         / +4.988   / +4.283
   ====================================================  =========  ========

The deep bank's read data come 7.706 ns after its clock at slow with the late
derate, 0.87 ns later than the 512x32's, and the read keeps +0.764 ns only
with release 1.5's lead and the capture registers at the pins. The lead
measured 0.466 ns at slow (capture registers 1.127 ns, banks 0.660 ns behind
clk) and 0.206 ns at fast. Routed, the partition is limited by scan_en into
the clock gate, whose input budget counts from the registers' mean clock
arrival while the gate beside clk gets its clock 1.1 ns earlier; the top by
the pixel-map read and res_ready into the RESULTS counter, both +0.883 ns.

4 Clock and Margins
-------------------

The core clock spread over every flop of both derivative levels is 0.154 ns
at slow (top 1.854 to 2.126 ns, partitions 1.784 to 2.025 ns) and 0.066 ns at
fast. The trunk to the partitions is balanced against the deep partition's
extracted insertion, as in the base. Flat timing
gives setup +0.764 ns and hold +0.125 ns in function mode and hold +0.125 ns
in shift mode.

5 Power
-------

Sign-off's power at the typical corner over the workload window is given by
group in Table 4, for the derivative at 115 MHz from its whole run with
--record (commit 99fd1e6) and for release 1.4 at 115 MHz from its release run
(R20, R21).

.. table:: Table 4. Power by group at 115 MHz, mW

   ==============  ===========  ===========  ===========  ===========
   Group           partition    partition    top          top
                   release 1.4  deep         release 1.4  deep
   ==============  ===========  ===========  ===========  ===========
   clock           1.882        1.612        3.625        2.434
   sequential      6.528        6.576        6.200        6.194
   combinational   4.182        4.467        1.654        2.227
   macro           14.187       19.105       148.674      168.638
   leakage         0.003        0.004        30.003       30.003
   total           26.779       31.760       160.153      179.492
   ==============  ===========  ===========  ===========  ===========

The macro group rises with the deeper banks (19.1 against 14.2 mW a
partition), and the top's macro group carries the four partitions' runs. The
clock group is lower than release 1.4's at both levels for the cause found in
release 1.5: sign-off's clock group is the internal power of the clock cells
plus the switching power of the nets they drive, and since release 1.5 the
tree builder has built the balanced trees almost wholly of inverters
(partition 157 inverters and 25 buffers, top 289 and 17, against 14 and 239,
30 and 230 in release 1.4). An inverter costs about 1.4 fJ of internal energy
per drive unit against a buffer's 4.6 fJ, which outweighs its larger input
and, in release 1.5, the 8.7% higher clock rate. At release 1.5's rate, release
1.4's trees would have cost 2.04 mW in the partition and 3.94 mW at the top,
against the 1.713 and 2.687 mW measured; the workload window held the same
6,562 gated-clock transitions in both, so the activity did not change. The
partition's tree also shrank (183 cells against 254), while the top's
partition trunk adds 0.38 mW back.

6 Release Run
-------------

Commit 5c3f107 was cloned into a clean checkout with an empty build folder,
and ``make release`` ran there with the environment cleared to PATH,
PDK_ROOT and FLOW_HOME and HOME pointing nowhere: 7,022 s, exit 0. It built
all four levels from the sources and signed off both parts whole and then
with the release bars. Table 5 gives the verdicts.

.. table:: Table 5. Release run of 5c3f107

   ===================  ===============  ===============  ==============  ====================
   Level                Whole run        Release run      Planted faults  Final DEF
   ===================  ===============  ===============  ==============  ====================
   kde_partition        SIGNOFF PASS 31  SIGNOFF PASS 31  5 of 5          12df91c4 (release
                                                                          1.5's)
   kde_engine           SIGNOFF PASS 32  SIGNOFF PASS 32  7 of 7          374f2545 (release
                                                                          1.5's)
   kde_deep_partition   SIGNOFF PASS 31  SIGNOFF PASS 31  5 of 5          9b5b9f8b
   kde_deep_engine      SIGNOFF PASS 32  SIGNOFF PASS 32  8 of 8          6207a961
   ===================  ===============  ===============  ==============  ====================

The whole runs' record checks compared the figures with runs/signoff.csv,
written by the whole runs with --record at 99fd1e6 (derivative) and 9f28d84
(base) on the same layouts. Every project check passed for both parts after
the whole runs: the floorplan checks, flat timing, clock spread, TopMetal2
spacing, ring routes, the stricter antenna deck, the scan shift of every
chain, the spare cells, the data-path slew, the spare-choice dry run, the
PHY report and the four-state simulation. The base's testbench passed at
8.695 ns (make bench-115, 12 of 12).

In the same checkout, with nothing set aside: ``make handoff`` and ``make
handoff-compare`` of both parts passed (base views within -11.3 to +2.9 ps of
the netlist at slow, -6.8 to +1.8 typical, -4.0 to +1.5 fast; derivative
-10.3 to +2.7, -6.5 to +1.9, -3.9 to +1.8; netlists and SPEF equal to
sign-off's); ``make spare-table`` and ``make handoff-doc`` wrote the base's
notes. The spare-table step refuses a checkout with uncommitted changes, so
the base's notes were committed in the release checkout (45637ba) before the
derivative's spare tables and notes were written (17bde62); the derivative's
spare tables therefore name 45637ba, which differs from 5c3f107 only in
doc/integration.rst. CI (.ci/run on a clean clone of 5c3f107, empty HOME)
passed in 924 s.

7 Open Items
------------

* The lanes of the deep partition are not all beside their banks
  (runs/2026-12-26_deep_partition.rst, section 2, and tb/pending).
* The deep levels' router and clock wire values are the base's, not fitted
  to their own extraction.
* The shared spare script's nearest free site keeps the last row searched;
  the committed layouts do not meet it, and the fix would move the base's
  spares.
