===============================================
Flat Figures and the Capture Arrival as Targets
===============================================

.. note::

   The commits named in this record were made on a side branch from 373337c and taken into main with the same content as: d217848 as 0025ec1, 7320b97 as d066088, 8eba4b6 as bebbc8e. The figures come from the side branch's commits.

Three figures of release 1.1 were read by hand in OpenSTA after the release
run: the broadcast into the farthest partition (``bc_*`` of u_proton), the
outputs back from it, and phy_clk's late arrival at the 34 PHY capture
registers. Commit 8eba4b6 moves them into ``make flat-timing``. In the
function mode each session now records the worst setup and hold slack
through the ``bc_*`` and ``out_*`` pins of every partition, and the late and
early arrival of phy_clk at the clock pin of every capture register. The
capture registers are found as the ends of the PHY outputs' paths. The slow
session fails when the latest arrival exceeds ``CAPTURE_LIMIT_NS`` (0.65 ns,
the capture branch's budget in the specification, section 12). The
specification states no bound at the fast corner, where the arrivals are
only recorded. ``make phy-report`` writes the arrivals as Table 2 of the PHY
report and fails on the same bound.

1 Runs
------

The before run is commit 8eba4b6 on the release layout (top 6_final.def
d5c8de65, partition 060d5896). The after run is commit d217848, with the top
rebuilt from the clock tree on (top 6_final.def b6c322b1, partition
unchanged). Commit 7320b97 gave the same top DEF and netlist byte for byte.
The partition's extraction served both runs. The commands were:

.. code-block:: text

   signoff run signoff/kde_partition.toml --only parasitics --out build/signoff/f4_partition
   signoff run signoff/kde_engine.toml --only timing --out build/signoff/f4_engine_before
   make flat-timing phy-report FLAT_TOP_SPEFS=... FLAT_PARTITION_SPEFS=...
   make kde_engine-final LAYOUT_THREADS=4
   signoff run signoff/kde_engine.toml --only timing --out build/signoff/f4_engine
   make final-checks                     (both runs' extractions copied to build/parasitics)

Sign-off's timing group passed in both runs (8 checks). ``make final-checks``
passed at commit d217848: flat timing, core_clk spread, TopMetal2 spacing,
scan shift (4 and 24 chains) and the PHY report, which is committed as it
wrote it.

2 Cause and Fix
---------------

The capture branch is the clock mux at the word_clk pin, a root buffer
(sg13g2_buf_16) and five leaf buffers of up to seven registers each. At the
slow corner the mux took 0.247 ns, the root 0.177 ns and each sg13g2_buf_4
leaf 0.18 to 0.21 ns into about 60 fF, so the latest register
(u_capture.word_valid_q) saw phy_clk at 0.646 ns, 4 ps inside the budget.

.. code-block:: text

   0.2474 ^ u_phy_clock_mux.u_cell/X (sg13g2_mux2_2)
   0.4272 ^ capture_clkbuf_root/X (sg13g2_buf_16)
   0.6383 ^ capture_clkbuf_leaf_0/X (sg13g2_buf_4)     7 loads, 0.0600 pF
   0.6464 ^ u_capture.word_valid_q$_DFF_PN0_/CLK

Commit 7320b97 makes the leaves sg13g2_buf_8 (flow/kde_engine/capture_clock.tcl).
In OpenSTA on the release layout, sg13g2_buf_8 leaves gave 0.563 to 0.593 ns,
sg13g2_buf_16 leaves 0.575 to 0.600 ns, and a smaller root did not help. The
rebuilt layout gives 0.566 to 0.595 ns. The clock-pin slew at the capture
registers, the top's largest, fell with it.

3 Results
---------

Table 1 gives the figures of both runs at the slow corner unless stated.

.. table:: Table 1. Before and after the change of the capture leaves

   ===================================  ===========================  ===========================
   Figure                               Before (8eba4b6)             After (d217848)
   ===================================  ===========================  ===========================
   phy_clk late at capture, slow (ns)   0.596 to 0.646               0.566 to 0.595
   phy_clk early at capture, slow (ns)  0.535 to 0.581               0.508 to 0.535
   margin under 0.65 ns                 4 ps                         55 ps
   phy_clk late at capture, fast (ns)   0.256 to 0.277               0.245 to 0.260
   phy_clk early at capture, fast (ns)  0.229 to 0.248               0.219 to 0.232
   PHY pin hold, slow (ns)              +0.153 (rx_data[21])         +0.181 (rx_data[15])
   PHY pin hold, fast (ns)              +0.204 (rx_enable)           +0.201 (rx_enable)
   PHY output hold, fast (ns)           +0.355 (rx_data[21])         +0.365 (rx_data[15])
   u_proton ``bc_*`` setup (ns)         +1.510                       +1.221
   u_proton ``out_*`` setup (ns)        +1.887                       +1.913
   flat setup / hold, func (ns)         +0.866 / +0.034              +0.139 / +0.039
   sign-off top setup / hold (ns)       +0.866 / +0.034              +1.241 / +0.039
   clock-pin slew, typ (ps)             74 (u_capture.word_valid_q)  52 (u_dispatch.map_row_q[0])
   scan_clk port skew, slow (ns)        0.301                        0.309
   core_clk spread, slow / fast (ns)    0.170 / 0.098 (release run)  0.173 / 0.107
   ===================================  ===========================  ===========================

The before figures equal those that the release record gives for the same
layout. The flat timing log of the after run reads:

.. code-block:: text

   func   slow  u_proton/bc_*          setup    1.2214   hold    2.9388
   func   slow  u_proton/out_*         setup    1.9128   hold    1.9608
   func   slow  phy_clk at 34 capture registers: late 0.5661 to 0.5951, early 0.5083 to 0.5346 ns, bound 0.65
   PASS  flat timing func slow
   func   fast  phy_clk at 34 capture registers: late 0.2450 to 0.2595, early 0.2191 to 0.2323 ns, bound none
   PASS  flat timing func fast

4 Failing Inputs
----------------

The new check was run on two bad inputs of each layout and failed on each.
A smaller bound on the command line (``make flat-timing CAPTURE_LIMIT_NS=0.60``
before, ``0.59`` after) failed the slow session. A detour planted in a copy
of the top's parasitics on the latest leaf
(``tests/faults/plant.py spef-net COPY capture_clknet_leaf_0 FACTOR``, factor
2 before and 3 after) failed the slow session and the PHY report, while
every slack of the four sessions stayed positive:

.. code-block:: text

   FAIL  phy_clk reaches u_capture.word_valid_q$_DFF_PN0_/CLK at 0.6611 ns, later than 0.65 ns
   FAIL  flat timing func slow: 1 negative or missing slacks or margins
   FAIL  PHY interface: phy_clk at the capture registers slow 0.6611 over 0.65

5 Open Points
-------------

The flat setup slack fell from +0.866 to +0.139 ns. The worst path now runs
from scan_en under its functional bound (set_max_delay 8.694 ns) to
u_proton/g_lane[5].u_lane.kernel_q[14] SCE. The hold repair after the clock
tree, which started from -1.04 ns in the shift mode at the FIFO write side's
SCE pins (u_hit_fifo.wr_gray_q[4]), placed three delay cells (hold4143 to
hold4145, 1.9 ns at slow) on scan_en's trunk next to its input buffer. On the
release layout the path to those registers ran through a longer buffer chain
of the setup repair, with no delay cell on the trunk, and the path to
u_proton had +1.877 ns. The top times the partitions by their views, which
do not show this path's cost (sign-off's top setup slack is +1.24 ns), so
only the flat timing sees it. The path still meets its bound and was not
changed here.

The whole sign-off and the planted faults were not run on the rebuilt top.
The README's targets table still gives the release's figures.
