=========================================
Closure Under the Frozen Limits
=========================================

The frozen limits add the outline of each level as a goal on die_area_um2,
cell ceilings from the synthesized counts, the 0.3 ns and 0.05 ns
uncertainty on every clock in the functional mode, and the strip's aspect as
a recorded figure. Two design changes came with them, and both levels were
rebuilt to GDS and signed off again.

The track sums were narrowed from 24 to 21 bits, the range that the
specification derives (section 5.3). The partition lost 6 registers and the
top 42, 25 of them in the result queue and its output register, where the
zero bits of the result word were stored.

.. table:: Table 1. Synthesis before and after the narrowed sums

   ==============  ===============  ===============  ============
   Level           Cells            Registers        Area (um²)
   ==============  ===============  ===============  ============
   kde_partition   9,379 / 9,237    947 / 941        443,281 / 441,720
   kde_engine      4,878 / 4,717    1,356 / 1,314    498,473 / 495,212
   ==============  ===============  ===============  ============

With fewer cells the partition's outline came out one row lower, at
898.08 by 631.26 um against 898.08 by 635.04 um at RTL freeze, and the strip
at 5,121.12 by 801.36 um. Both are inside the 1% of the die_area_um2 goals
(566,922 against at most 576,000 um², and 4,103,861 against at most
4,164,000 um²).

The PHY's capture registers were given a clock branch of their own (review
finding L2). In the balanced tree they sat 0.85 ns (layout of 399fb59) to 1.03 ns (first
layout with the narrowed sums) after word_clk at the slow corner, with the
FIFO's write side, and rx_data carried delay cells.
The clock mux now moves to the word_clk pin after the tree is built and
drives a buffer and five leaf buffers to the 34 capture registers.

.. code-block:: text

   before  slow  phy_clk latency 0.85 ns (u_capture sync stage)   rx_data hold +0.211 ns with delay cells
   after   slow  capture insertion 0.598 to 0.611 ns             rx_data[5] hold +0.17 ns, no delay cell
   after   fast  capture insertion 0.259 to 0.266 ns             worst PHY pin hold +0.36 ns

The hold repair's 0.1 ns margin still puts a small buffer (sg13g2_buf_1) on
19 of the rx_data lines, where the slack at the slow corner is under 0.1 ns
without it.

The figures after the change were read with the flow's own extraction of
the routed top, and the PHY report of the release run gives sign-off's.

The first whole sign-off after the changes found four faults, which were
fixed in turn.

- The capture branch's nets had the names of its buffers. A netlist cannot
  give a net and a cell one name, so sign-off's netlist reader stopped
  (rtl, structure, crossings, equiv, gatesim, power and ir) and its
  extraction left the six nets without parasitics. The nets were renamed.
- Five result-word bits are now constant outputs (structure). They are
  listed with their reason under [[allow]].
- The locked strip_aspect goal reads the figures width_um and height_um,
  which no check measures, so it cannot be evaluated. It stands in
  signoff/pending, and the project's own goals record width_um and
  height_um from the outline (6.39:1).
- The top's record check failed on the moved figures (cell area 139,948
  against 145,610 um², wire length, endpoints, synthesized cells). They were
  recorded again with ``signoff run signoff/kde_engine.toml --record``.

The project's own checks failed twice on the new layout. A via without a
ROWCOL statement (one cut) stopped the TopMetal2 check and the PHY report,
and the reader now takes it as a single cut. The scan shift failed when run
before the floorplan checks, which write the chain lists, as ``make
signoff`` already orders them.

.. table:: Table 2. Sign-off figures before and after

   ==================================  ==================  ==================
   Figure                              399fb59             6c68c67
   ==================================  ==================  ==================
   partition setup / hold (ns)         +0.282 / +0.070     +0.159 / +0.079
   top setup / hold (ns)               +1.561 / +0.062     +1.417 / +0.061
   flat func setup, slow (ns)          +0.839              +0.733
   core_clk spread, slow / fast (ns)   0.135 / 0.075       0.209 / 0.087
   PHY pins, worst slack (ns)          +0.140              +0.162
   placed cells, partition / top       10,943 / 8,163      10,859 / 7,888
   IR drop, partition / top            0.06% / 0.47%       0.05% / 0.46%
   power, partition / top (mW)         26.7 / 158.7        26.5 / 157.6
   ==================================  ==================  ==================

The figures of the 6c68c67 column come from the sign-off runs of the layout
built in the working tree at that content (partition: ``make signoff``;
top: the ``--record`` run). The whole run from a clean checkout is recorded
in the release record.
