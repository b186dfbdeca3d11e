=================
Spare Cells Check
=================

.. note::

   The commits named in this record were made on a side branch from 10aacdf and taken into main with the same content as: 183e540 as 15d2cba. The figures come from the side branch's commits.

Commit 10aacdf adds spare-cell clusters to both levels after the first
global placement. ``make spare-check`` reads each level's routed database
(6_final.odb) in the router and holds the spares to the level's spare
settings in its config.mk: the count of each cluster and of the level, ties
and open outputs, each spare flop's clock, reset, scan enable and chain, the
reach from the logic, and no spare in a blockage. It was run at commit
183e540 on the build of commit 10aacdf, with both levels routed with spares
(final DEF sha256 4c5cd3d44b77 for the partition and e01f3f322817 for the
top). No layout was run for this record, and no sign-off parasitics were
read.

1 Results
---------

The partition passes and the top fails on three items, as Table 1 shows.
The share of each level must lie within 25% of SPARE_SHARE (2%), so between
1.50% and 2.50%.
Reach is the distance from a logic cell's centre to the centre of the nearest
spare gate or flop, as the flow measures it. Logic leaves out ties, spares,
clock-tree cells and the repeaters inserted by repair, and at the top the 31
cells in the channels, whose farthest lies 1,533 um from a spare.

.. table:: Table 1. make spare-check at commit 183e540

   ===========================  =================================  ==============================================
   Item                         kde_partition                      kde_engine
   ===========================  =================================  ==============================================
   spares (clusters)            209 (11)                           148 (15)
   share of standard cells      1.88% of 11,126                    2.02% of 7,317
   smallest cluster             18 cells (log_unit_0)              9 cells (fifo_control_2, register_port_0),
                                                                   FAIL against 10
   inputs tied by spare ties    293, at most 8 a tie               173, at most 8 a tie
   gate outputs open            124                                67
   diodes unconnected           22                                 30
   spare flops                  20, core_clk                       24: 17 core_clk, 5 phy_clk, 2 sc_clk
   farthest logic cell          145.9 um (_13614_), of 8,842       219.0 um (u_dispatch.map_data_q[0][14]),
                                                                   4 cells over 200 um, of 4,340, FAIL
   spares in blockages          0 (4 partial, 4 soft)              0 (1 hard, 15 soft)
   verdict                      PASS                               FAIL, 3 items
   ===========================  =================================  ==============================================

Every spare flop is on its cluster's domain, and its reset, scan enable and
chain are as the check asks. At the top the phy_clk spares reach
u_rx_phy/word_clk through the clock mux, which also takes scan_clk. Each
domain's reset is the driver that most of its flops with a live reset reach:

.. code-block:: text

   core_clk   961 flops, clock from clk, reset from rst_n (110 of them, 831 with RESET_B tied)
   core_clk  1070 flops, clock from core_clk, reset from u_core_reset_sync.u_cell/X (484 of them, 567 with RESET_B tied)
   phy_clk    176 flops, clock from scan_clk and u_rx_phy/word_clk, reset from u_phy_reset_sync.u_cell/X (97 of them, 72 with RESET_B tied)
   sc_clk      92 flops, clock from sc_clk, reset from u_sc_reset_sync.u_cell/X (88 of them, 0 with RESET_B tied)

2 Failures at the Top
---------------------

Two clusters hold 9 cells, one fewer than SPARE_MIN:

.. code-block:: text

   FAIL  fifo_control_2       9 cells: flops 3, diodes 2, ties 1, gates 3, fewer than 10 cells
   FAIL  register_port_0      9 cells: flops 3, diodes 2, ties 1, gates 3, fewer than 10 cells

Each is budgeted 10 cells, since 2% of the top's 5,913 cells at placement
over 15 clusters is fewer. In both, three flop D pins and three gates fill
the cluster's one tie with eight inputs after nine cells. The next gate would
need a tie of its own, two cells for the one left in the budget, so the
flow's spare script stops there.

Four flops that capture the pixel map 0's read data lie beyond the reach:

.. code-block:: text

   FAIL  4340 logic cells, 4 farther than 200 um from a spare gate or flop: farthest u_dispatch.map_data_q\[0\]\[14\]$_DFF_P_, 219.0 um from spare_fifo_control_1_8 (309.6 um along x and y)
         also u_dispatch.map_data_q\[0\]\[13\]$_DFF_P_, 214.5 um from spare_fifo_control_1_8
         also u_dispatch.map_data_q\[0\]\[12\]$_DFF_P_, 213.9 um from spare_fifo_control_1_8
         also u_dispatch.map_data_q\[0\]\[15\]$_DFF_P_, 208.8 um from spare_dispatcher_3_5

The spares are placed at the first global placement, which runs before the
pins are placed. There u_dispatch.map_data_q[0][14] stood at x 1,024.6,
y 394.9 um. The full global placement moved it 320 um west, to x 704.1, above
the map's output pins, and the final layout has it at x 701.8, y 393.1 um.
The 50 um that SPARE_SLACK leaves for later placement does not cover that.
Two clusters also stand about 75 um from the centres that the spare script
chose, because those centres lie in soft blockages round the macros
(dispatcher_0, chosen at y 312.8 and placed at y 387.4, and result_queue_0,
chosen at y 745.6 and placed at y 670.2). The script measures its reach from
the centres.

Both causes lie in the flow's spare script, which this change does not
touch. The partition's farthest cell lies 54.1 um inside the reach, and
184.1 um from its spare along x and y, as a wire runs.

3 Planted Fault and Tables
--------------------------

The partition's sign-off configuration gains a release fault,
spare_input_untied. ``plant.py odb-open-pin`` opens input A of
spare_lanes_0_4 (a nand2_1, on spare_lanes_0_tie_2) in the partition's
routed database, through the router. Run by hand on the build's database,
``make spare-check SPARE_LEVELS=kde_partition`` failed with the following
lines. With the database restored (its sha256 checked), the same command
passed.

.. code-block:: text

   FAIL  292 spare gate inputs and flop D pins tied by spare ties, 1 not: spare_lanes_0_4/A untied
   FAIL  kde_partition: spare cells, 1 failed

The check also stopped with a FAIL on a missing database, on a truncated one
(ORD-0054) and on the floorplan's database, which holds no spares. The fault
was not run through sign-off's own fault run.

``make spare-table`` wrote build/checks/spares/spare_cells.rst from the same
run, one table for each level. The integration notes hold a placeholder
for these tables, which ``make spare-table SPARE_DOC=doc/integration.rst``
refuses to fill while the top's check fails.
