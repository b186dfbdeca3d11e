======================================
Planted Faults in the Project's Checks
======================================

Each of the project's own checks beyond sign-off was given a fault that it
exists to catch, as a ``[[fault]]`` entry at the end of the level's sign-off
configuration. RTL faults are patches in tests/faults/. Layout faults damage
a copy of the built layout with tests/faults/plant.py and run only with
``--release``.

The faults were tried on the build held in the working tree: the partition
layout written at 03:40 (final DEF sha256 9a38a5680fd3...), whose whole
sign-off passed, and the top layout written at 04:54 (final DEF sha256
6ffdc7bea076...). Both predate the RTL of commit 1f86f53. The top's sign-off
folder held an older run, whose parasitics predate the top's netlist, so the
flat timing refused them. The top's whole sign-off was therefore run again on
this layout (22 minutes, three jobs). It ended SIGNOFF FAIL on rtl, macros
and levels, because the RTL is newer than the layout, on goals (no width_um
figure for strip_aspect) and on record (power 77.7 mW against 158.7 mW),
with slack as recorded (+1.561 ns setup, +0.062 ns hold). On this build
every own check passed, with the figures of the record of the whole sign-off
(flat setup +0.839 ns, core_clk spread 0.135 ns slow, VDDA drop 1.631 mV).

Each fault was planted in a scratch copy of the tree and its build, and its
command was run in that copy and in a clean one. Every command exited 0 on
the clean copy and failed on the faulted copy with the message of Table 1.
The SRAM source check runs after make has synthesized the patched RTL again,
and the spread of 0.381 ns under the clock fault is that of all core_clk
flops at the slow corner. No check missed its fault, so no check script was changed.

.. table:: Table 1. Planted faults and the checks that catch them

   ========================  ======================================  ==========================================  ======  ==================================================
   Check                     Fault                                   How planted                                 Caught  Message
   ========================  ======================================  ==========================================  ======  ==================================================
   make sram-sources         bank address register reset (addr_q)    patch bank_address_reset                    yes     write pins reach addr_q[0]$_DFF_PN0_, whose reset
                                                                                                                         is rst_n
   make sram-sources         hit FIFO write address reset            patch fifo_address_reset                    yes     write pins reach u_hit_fifo.wr_addr_q[0]$_DFF_PN0_
   make xcheck               result queue count without reset        patch queue_count_reset                     yes     BENCH FAIL at 227.070 ns: res_valid is x
   make flat-timing          partition out_valid net R and C x80     spef-net on the partition's parasitics      yes     FAIL  flat timing func slow: 2 negative or missing
                                                                                                                         slacks
   make clock-spread         top leaf clknet_leaf_9_core_clk         spef-net on the top's parasitics            yes     FAIL  core_clk spread over 0.25 ns at slow
                             R and C x20
   make tm2-spacing          60 um VDD strap piece 5 um off track,   def-stripe in the top's final DEF           yes     FAIL  TM2.bR: 1 pairs under 5.0 um
                             3 um from VSS
   make phy-report           VDDA feed drawn 1 um wide, not 10 um    def-width in the top's final DEF            yes     FAIL  PHY interface: VDDA drop 16.31 mV
   make scan-shift           SCD of sum_q[9] left open (net1438)     verilog-open in the partition's netlist     yes     SCAN chain 2 length 237 checked 270 mismatches 270
   make kde_partition-check  out_valid pin on the south edge         def-pin in the partition's placed DEF       yes     out_valid on south at 463.2 on Metal2
   make kde_engine-check     rebuffer1577 inside the PHY's ring      def-component in the top's placed DEF       yes     FAIL  no cell in the PHY and its 40 um ring (1 found)
   ========================  ======================================  ==========================================  ======  ==================================================

Some further faults were planted by hand and caught, and were not kept as
entries: two new vertical TopMetal2 straps 3 um apart over 100 um, the FIFO
address reset to ones instead of zeros, a cell inside a bank's 5 um halo, and
a loaded net on the PHY's rx_enable input (negative setup at the pin in the
PHY report). A swap of two flops within a chain was not planted. It keeps the
chain's length and its path, so a shift cannot show it, and no file of the
project records the order.

Sign-off ran the entries with ``--only faults``. The partition took 7 s and
passed its one RTL fault, and the top took 6 s and passed its two. Sign-off
refuses ``--only`` with ``--release`` ("a release runs every check: drop
--only"), so the layout faults were run through a copy of each configuration
without the release flags, kept outside the tree. That took 12 s for the
partition and 21 s for the top. Seven of ten passed. The faults on the flat
timing, the clock spread and the PHY report failed as shown below, because
sign-off's copy of build/signoff/ holds only the report of each run folder,
even for files listed under needs.

.. code-block:: text

   error output_detour: the command fails without the fault
   FAIL  cannot read build/signoff/kde_engine/parasitics/slow_1p08V_125C.spef

These three entries will therefore fail at a release until the extracted
corners are read from a folder outside sign-off's own. The faults name nets,
cells and pin positions of this layout (net1438, rebuffer1577,
clknet_leaf_9_core_clk), and plant.py stops on a name that no longer matches
exactly once, so each layout fault must be aimed again after a new layout.
The stricter antenna deck run on the top's GDS has no planted fault, so its
clean result still rests on a deck not seen to fail.

Faults in the release runs
--------------------------

After the layout was rebuilt with the narrowed sums and the capture branch,
the faults were changed so that they run inside sign-off and survive a new
layout.

- ``make signoff`` keeps a copy of each level's extracted corners in
  build/parasitics, and the layout checks read them there. The flat-timing,
  clock-spread and PHY-report faults name these SPEF files under needs.
- The layout faults name cells by their RTL names (the capture register
  u_capture.word_valid_q in the PHY's ring, the SCD pin of
  u_track_accumulator.sum_q[9]), not names that the repair gives.
- On the new layout the out_valid detour at 80 times its R and C left flat
  timing passing (the same WNS of +0.733 ns), so it is planted at 400 times,
  which fails func slow, func fast and shift slow.
- The scan check now prints the simulator's failure line, and the scan
  fault expects "SCAN FAIL".

Each changed fault was first run by hand on the layout of the working tree.
In ``make release`` on a clean checkout of commit 6c68c67 (61 minutes in
all), sign-off caught every fault.

.. code-block:: text

   release_kde_partition  PASS  faults  4 of 4 items passed, 68 s
   release_kde_engine     PASS  faults  6 of 6 items passed, 106 s
