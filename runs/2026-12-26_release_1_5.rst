=================
Release 1.5 Run
=================

Release 1.5 is the 125 MHz grade of release 1.4's block: the same RTL, bench,
ports and outlines with the core clock at 8.000 ns. ``make release`` was run
on a clean checkout of commit 273a3d9, with build/ empty, an environment
cleared to PATH, PDK_ROOT and FLOW_HOME, and HOME naming a folder that did
not exist. It synthesized both levels, built them to GDS, ran the whole
sign-off of the partition and then of the top, the floorplan checks, the
checks of the routed layouts and the four-state simulation, then ``signoff
run --release`` of each with every planted fault, ``make bench-115`` and the
top's picture. The run took 2,911 s (49 minutes) on 8 cores and ended with exit status 0.
``make handoff``, ``make handoff-compare``, ``make spare-table
SPARE_DOC=doc/integration.rst`` and ``make handoff-doc`` followed in that
order in the same checkout, with nothing set aside: the release now writes
the PHY report and the picture into build/, and ``make handoff-doc`` copies
them into doc/ with the integration notes' tables.

The first release run, on commit 7b31d9b, passed every check of the release
(3,135 s) but ``make handoff-compare`` failed: the read-back timed the top's
views at the limits' core period, 8.695 ns, the longest that the limits
allow, and put every result-link slack 0.695 ns above the netlist's. Commit
273a3d9 times them at the design description's periods; on that run's
checkout the compare then passed. The layouts of the two runs are the same
(final DEFs 12df91c4 and 374f2545).

.. code-block:: text

   SIGNOFF PASS kde_partition: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS kde_engine: 32 passed; not applicable: frozen, rebuilt
   Floorplan check: passed                  (both levels)
   PASS  flat timing func slow / func fast / shift slow / shift fast
   PASS  core_clk spread within 0.20 ns at slow / at fast
   PASS  TM2.bR: no line wider than 5.0 um within 5.0 um of a neighbour over 50.0 um
   PASS  ring routes: 41 wire shapes in the PHY and its 40 um ring below TopMetal2, all of PHY nets, none over the PHY off its pins (160511 signal wire shapes read)
   PASS  stricter antenna deck: 0 markers on kde_engine in 31 rules
   SCAN PASS: 4 chains / SCAN PASS: 24 chains
   PASS  kde_partition: spare cells / PASS  kde_engine: spare cells
   PASS  kde_partition worst data slew 0.4875 ns on _02484_ (sg13g2_o21ai_1, fanout 7), 0 nets over 0.75 ns
   PASS  kde_engine    worst data slew 0.6667 ns on net19004 (sg13g2_buf_2, fanout 1), 0 nets over 0.75 ns
   PASS  farthest gate 94.2 um from the counter, within the reach of 200 um
   PASS  PHY interface within its limits
   BENCH PASS                               (four-state simulation)
   SIGNOFF PASS kde_partition: 31 passed    (release, faults 5 of 5)
   SIGNOFF PASS kde_engine: 32 passed       (release, faults 7 of 7)
   bench-115: 12 of 12 runs pass at 8.695 ns
   PASS  read-back of kde_engine: every port budget met ... views within their bounds at every port and corner

Both levels are signed off at 8.000 ns in the whole run and in the release
run, under the locked limits and the locked bench, with the record check
against runs/signoff.csv (written by ``make signoff SIGNOFF_RECORD=--record``
at commit cf3e53f, runs W8 and W9, whose layouts, bench and configurations
are those of the release) passing.

1 Figures
---------

Table 1 gives the main figures of the release run beside release 1.4's at
8.695 ns (runs/2026-12-26_release_1_4.rst).

.. table:: Table 1. Main figures of the release run

   ====================================  ===============  ===============  ===============
   Figure                                kde_partition    kde_engine       release 1.4
   ====================================  ===============  ===============  ===============
   core period                           8.000 ns         8.000 ns         8.695 ns
   setup slack, slow                     +0.429 ns        +0.617 ns        +0.363 / +1.034
   flat setup slack, slow                                 +0.617 ns        +1.074
   hold slack, fast (func and shift)     +0.135 ns        +0.134 ns        +0.079 / +0.137
   flat hold slack, fast, both modes                      +0.134 ns        +0.079
   clock spread, slow / fast                              0.101 / 0.064    0.170 / 0.080
   data-path slew, slow                  0.488 ns         0.667 ns         0.532 / 0.675
   placed cells                          11,528           9,826            11,636 / 9,673
   die                                   750.24 x 756.00  4,529.76 x       same
                                                          899.64 um
   IR drop                               0.03%            0.40%            0.03% / 0.40%
   lane efficiency                                        97.3%            97.3%
   ====================================  ===============  ===============  ===============

2 Crossings (review T1)
-----------------------

Sign-off's constraint check reads the functional SDC's crossing bounds as
follows (build/signoff/kde_engine/timing/func/slow_1p08V_125C/sta.tsv); the
commit pointer of the hit FIFO is the second, bounded by the core period:

.. code-block:: text

   set_max_delay -ignore_clock_latency -from clocks:core_clk -to clocks:sc_clk   50.000000
   set_max_delay -ignore_clock_latency -from clocks:core_clk -to clocks:phy_clk   8.000000
   set_max_delay -ignore_clock_latency -from clocks:sc_clk   -to clocks:core_clk  8.000000
   set_max_delay -ignore_clock_latency -from clocks:phy_clk  -to clocks:core_clk  8.000000
   set_max_delay -ignore_clock_latency -from ports:phy_rst_n                      8.694000

The commit pointer's worst path, u_hit_fifo.commit_gray_q[2] into
u_hit_fifo.g_commit_sync[2].u_sync.stage_q[0], has +7.283 ns of slack
against the 8.000 ns bound at slow (run Q7, the release's layout).

3 Bank Read (review T2)
-----------------------

At slow on the partition (run Q7, the release's layout): the read from the
bank outputs into bank_data_q has +0.969 ns of setup slack, the bank address
+2.428 ns and the bank enables +2.366 ns (A_MEN) and +2.685 ns (A_REN). The
banks' clock pins arrive 0.598 ns after the partition's clk pin and the 128
capture registers 1.030 to 1.061 ns after it, a lead of 0.448 ns at slow;
at fast the lead is 0.200 ns (0.259 against 0.453 to 0.469 ns).

4 Power
-------

Sign-off's power check (typical corner, workload window, the PHY by its
Liberty view) gives Table 2, at 125 MHz from this release's whole run (W8,
W9) and at 115 MHz from release 1.4's release run (R20, R21).

.. table:: Table 2. Power by group, mW

   ==============  ==========  ==========  ==========  ==========
   Group           partition   partition   top         top
                   115 MHz     125 MHz     115 MHz     125 MHz
   ==============  ==========  ==========  ==========  ==========
   clock           1.882       1.713       3.625       2.687
   sequential      6.528       7.108       6.200       6.618
   combinational   4.182       4.580       1.654       1.761
   macro           14.187      15.306      148.674     157.437
   leakage         0.003       0.003       30.003      30.003
   total           26.779      28.706      160.153     168.503
   ==============  ==========  ==========  ==========  ==========

The total rose by 7% at the partition and 5% at the top. The clock group
fell at both levels with the new clock structure; its parts were not broken
down further.

5 Hand-Off
----------

In the release checkout: ``make handoff`` passed its read-back; ``make
handoff-compare`` passed, with the set's netlist and SPEF equal to sign-off's
files and the views within -11.3 to +2.9 ps of the netlist at slow, -6.8 to
+1.8 ps at typical and -4.0 to +1.5 ps at fast over every budget port;
``make spare-table`` and ``make handoff-doc`` wrote the integration notes'
tables, Table 12 and the IR-drop paragraph, and copied the PHY report (worst
PHY pin +0.234 ns, rx_enable hold at fast) and the picture into doc/.

6 Not Run or Open
-----------------

* The 115 MHz grade is served by argument (a longer period changes no hold
  check) and by ``make bench-115``; no sign-off was run at 8.695 ns on this
  layout.
* The open items of the README stand: the bank lead of 0.45 ns against the
  plan's 0.7 ns, the trunk balanced at slow only, and the rest as before.
