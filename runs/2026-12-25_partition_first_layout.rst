=====================================
Partition: First Floorplan to GDS
=====================================

The partition was taken from its synthesized netlist (9,375 standard cells)
through floorplan, scan, placement, clock tree and routing with the flow
scripts of commit 470a51e (``make kde_partition-place kde_partition-check``,
then ``make kde_partition-final kde_partition-abstract``), 8 threads and
OR_SEED 7. Two runs with the same inputs gave the same slack.

The outline follows from 52% starting utilization. The standard cells cover
124,458.8 um2 and the four banks 318,879.6 um2. The core is 893.28 um wide
(two banks and the 60 um spine) by 627.48 um (166 rows), so the start
utilization is 51.51% after rounding to whole rows, and the logic band
between the bank pairs is 244.80 um tall. All 947 flops were swapped to scan
flops and stitched into four chains of 237, 237, 237 and 236.

.. code-block:: text

   setup WNS +0.420 ns (rst_n -> u_track_accumulator.*/RESET_B recovery), TNS 0
   worst core_clk path: bank A_DOUT (6.80 ns) -> bank_data_q[64]/D +0.623 ns
   utilization 60.89 % (10,661 cells, 147,128 um2 over core less macros)
   global route: 171 overflowing gcell edges, tightest area 86 %

Table 1 gives the figures by stage. Placed hold uses ideal clocks and is shown
for reference only.

.. table:: Table 1. Partition by stage

   =========================  ==========  ==========  ===========  ============
   Stage                      WNS (ns)    Hold (ns)   Overflow     Router DRC
   =========================  ==========  ==========  ===========  ============
   global placement           +0.420      -0.512      171 edges    --
   routed, flow extraction    +0.329      +0.072      --           0
   sign-off (slow, fast)      +0.282      +0.070      --           0
   =========================  ==========  ==========  ===========  ============

The whole sign-off of the partition then passed (SIGNOFF PASS, figures in
runs/signoff.csv). The flow's own IR estimate was 5.2 mV (0.43%). The
floorplan check was seen to fail on a DEF with u_bank_0 rotated and on one
with bc_time[0] moved under a bank.

The placed partition is shown below, rendered from 3_place.def by
flow/common/picture.tcl at a width of 1,000 pixels. The banks sit in the
corners with their pins toward the logic band, and the spine between them
carries the bc_ pins south and the out_ pins north.

.. image:: kde_partition_placed.png
