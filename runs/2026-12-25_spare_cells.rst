===========
Spare Cells
===========

Release 1.2 adds spare cells to the base layers of both levels, so that a
late fix of a few gates costs metal masks only. The specification, section
9.4, derives the reach, the clusters and the mix; this record gives the runs
that shaped the flow's spare script (flow/common/spares.tcl) and what was
checked on the layout of the release.

Derivation in short
-------------------

* Reach: a slow-corner sg13g2_buf_2 drives 0.078 pF in 0.34 ns, about 400 um
  of routed wire, so every logic cell lies within 200 um of a spare gate or
  flop. The flow aims at 150 um at global placement and leaves 50 um for
  detailed placement and repair.
* Mix: the netlists' most used gates (a22oi 1,497 in the partition and 881 at
  the top, o21ai 1,189 and 159, nand2 1,115 and 320, inv 1,005 and 737, a21oi,
  nor2, xor and xnor) and what a metal-only change needs (an inverter, an
  enable, a select, a compare, a stronger driver, a state bit, an antenna
  diode).
* Budget: 2% of the level's standard cells at global placement, spread evenly
  over the clusters with at least 8 cells in each.

Runs that shaped the script
---------------------------

The first version (commit 10aacdf) made the spares in the hook after the
placement without pins and before the chains were stitched. The spare check,
written afterwards from the specification (runs/2026-12-25_spare_cells_check.rst),
passed the partition and failed the top:

.. code-block:: text

   FAIL  fifo_control_2       9 cells ... fewer than 10 cells
   FAIL  kde_engine: 4 logic cells farther than 200 um from a spare gate or flop
         (u_dispatch.map_data_q[0][14], 219.0 um)

The global placement with pins starts again from the centre, so the cells
of the top moved up to 320 um from where the clusters had been placed. The
spares and the stitch moved into the hook after that placement (5b91a90),
cluster centres moved to the nearest free site (two had stood in blockages and
their cells landed 75 um away), and a cluster whose last cells fit no gate
with its tie takes diodes, so none stays below its minimum. The top then
needed 20 clusters, and the minimum went from 10 to 8 cells to keep the top
near 2%.

Four faults followed from the move, each found by a check and mended in the
flow:

* Sign-off's port-buffer rule failed on four scan outputs of the partition
  and seven scan inputs of the top: the ports are buffered before the global
  placement, when the chains did not yet exist. The stitch now hands a scan
  output's buffer the chain's last flop and gives a scan input a buffer of its
  own, kept from timing repair (c6a311a).
* The core clock spread across the levels went to 0.43 ns at slow: the tree
  builder, left to pick its cells, kept the partition's tree to one buffer
  family, 0.4 ns later than before. The partition's flow now lists the kit's
  buffers and inverters for the tree (f6809b4); spread 0.24 ns.
* The capture registers saw phy_clk 0.69 ns late at slow, over the 0.65 ns
  budget, when the tree gave phy_clk a buffer at its root: the capture branch
  script moved only an inverter next to the clock mux. It now moves either
  (93cc236); 0.518 to 0.535 ns.
* CI's placement gate found the supply pins of the spares and of the new scan
  port buffers on no net in the placed layout: the grid's connection rules
  had been applied before these cells existed, and only later stages
  connected them. The hook now applies them again at its end (eae6096); the
  final DEFs are unchanged.

Release layout
--------------

The whole sign-off with --record at commit 59e5460 (the release's layout)
passed at both levels, with every project check, and ``make spare-check``
gave:

.. code-block:: text

   ok    222 spares in 11 clusters, 2.00% of 11096 standard cells (class CORE), within 1.50% to 2.50%
   ok    8850 logic cells, 0 farther than 200 um from a spare gate or flop: farthest _09389_, 137.5 um from spare_row_sequencer_0_19
   PASS  kde_partition: spare cells
   ok    168 spares in 21 clusters, 2.30% of 7310 standard cells (class CORE), within 1.50% to 2.50%
   ok    4356 logic cells, 0 farther than 200 um from a spare gate or flop: farthest u_regport_core.result_count_q[4], 140.8 um from spare_dispatcher_0_7
         34 cells in soft blockages, not judged: farthest _03825_, 1666.4 um from spare_dispatcher_5_5
   PASS  kde_engine: spare cells

.. table:: Table 1. Spares by type in each level (release 1.2 layout)

   ===================  =========  ===
   Cell                 Partition  Top
   ===================  =========  ===
   sg13g2_sdfrbpq_1     22         31
   sg13g2_antennanp     22         46
   sg13g2_tielo         44         25
   inv_1, inv_2         20         13
   nand2_1, nand3_1     20         9
   nor2_1, nor3_1       20         10
   a21oi_1, a22oi_1     22         9
   o21ai_1              11         3
   mux2_1               10         4
   xor2_1               10         7
   buf_2, buf_4         21         11
   total                222        168
   ===================  =========  ===

The spares take 3,186 um² in each partition and 3,050 um² at the top. The
top's clusters are small (8 cells, 21 clusters), because its logic spreads
over the whole top region, and a fifth of their cells are diodes that fill a
cluster's budget where no gate and its tie fit; neighbouring clusters start
the gate order at different places, so each logic cell has several kinds of
gate within its reach. The top's channel cells (the result-bus gates in the
north channel and the partitions' tie cells in the south) are not judged: a
fix there is a base change. The integration notes give the table of clusters
(Tables 14 and 15), generated from the release's routed databases.

What was checked
----------------

* ``make spare-check`` on the routed database of each level: counts by type
  and cluster, every gate input and flop D on a spare tie, no gate output
  connected, diodes open, each spare flop on its domain's clock tree, reset,
  scan enable and a chain, the reach, and no spare in a blockage. It was seen
  to fail on a copy of the partition's database with one spare input left
  open (release fault spare_input_untied) and on the first layouts above.
* Sign-off's constraint, clock-tree, structure, equivalence, LVS, antenna and
  IR checks at both levels, the floorplan and scan checks (``make check``), the
  scan shift through all 24 chains (``make scan-shift``), flat timing and the
  partition's views and abstract in the top's run.
* Not run: the metal-only change itself and sign-off's frozen check, which
  belong to release 1.3.
