==================================================================
Kernel-Density Likelihood Engine Integration Notes: Deep-Bank Part
==================================================================

The deep-bank derivative kde_deep_engine is delivered as one hardened block,
a strip of 5,119.20 by 1,043.28 um, with the same ports, pin edges and
neighbours as the base engine kde_engine. It contains the receive PHY, three
SRAM macros at the top level and four copies of the partition
kde_deep_partition, whose banks hold 1,024 rows, so that each hypothesis holds
8,192 support points. It runs the core clock at 115 MHz. These notes give
where the derivative differs from the base and name the files of its
hand-off set. Everything else is as the Kernel-Density Likelihood Engine
Integration Notes give it for the base: antennas (section 2.1), resets and
power-up (section 4), port budgets (section 5), the scan protocol (section 6)
and the routing over the strip (section 8). The Specification, section 15,
gives the derivative's function and the Interface Specification its ports
and registers.

Tables that come from the layout are written by ``make handoff-doc PART=deep``
from the derivative's hand-off set and from sign-off's run on its layouts,
and name the commit and the layout they were read from.

1 Outline and Placement
-----------------------

The outline is 5,119.20 by 1,043.28 um (5.34 mm2, 4.91:1), 589.44 um wider
and 143.64 um taller than the base's, so a chip that holds a slot for either
part must reserve the derivative's outline. It is placed unrotated (R0),
with its north edge toward the event builder and the PHY at the west end.
Table 1 lists the hard macros inside it.

.. table:: Table 1. Hard macros of the derivative's top level

   ============================  ================================  ===============  ===========  ==============================================
   Instance                      Macro                             Size (um)        Orientation  Pins
   ============================  ================================  ===============  ===========  ==============================================
   u_rx_phy                      rx_phy (black box)                450 x 320        R0           serial and supply west, parallel east
   u_hit_fifo                    RM_IHPSG13_2P_256x32_c2_bm_bist   702.83 x 136.97  R0           facing south, toward the pixel map
   u_pixel_map_0, u_pixel_map_1  RM_IHPSG13_1P_512x32_c2_bm_bist   416.64 x 191.34  MX           facing north, toward the FIFO
   u_electron to u_proton        kde_deep_partition                897.60 x 899.64  R0           ``bc_`` south and ``out_`` north, between banks
   ============================  ================================  ===============  ===========  ==============================================

Inside each partition the four banks (RM_IHPSG13_1P_1024x32_c2_bm_bist,
416.64 x 336.46 um) sit one along each edge in the base's pinwheel, every pin
edge facing the middle. The partitions stand 20 um apart in a row, with a
north channel of 79.38 um and a south channel of 56.70 um, as in the base.

2 Pins
------

The pins lie on the same edges and in the same order as the base's. Their
positions along the north and south edges follow the longer strip.

.. generated pins, table 2

Table 2 lists the signal pins by edge, from the abstract of the hand-off set
of commit 433c3d5 (top layout a4432966). Positions are pin centres in um from
the south-west corner of the outline, a bus range runs over all its bits, and
sizes are x by y.

.. table:: Table 2. Signal pins by edge

   =====  ==============  ==============  ==========  ====================
   Edge   Ports           Layers          Size (um)   Position (um)
   =====  ==============  ==============  ==========  ====================
   north  res_data (64)   Metal2, Metal4  0.2 x 0.72  x 1238.40 to 1446.24
   north  res_ready       Metal4          0.2 x 0.72  x 1245.12
   north  res_valid       Metal2          0.2 x 0.72  x 1245.12
   south  scan_in (24)    Metal2, Metal4  0.2 x 0.72  x 530.40 to 1445.76
   south  phy_rst_n       Metal4          0.2 x 0.72  x 612.00
   south  scan_en         Metal2          0.2 x 0.72  x 612.00
   south  scan_clk        Metal2          0.2 x 0.72  x 723.36
   south  core_rst_n      Metal2          0.2 x 0.72  x 845.28
   south  scan_mode       Metal2          0.2 x 0.72  x 857.76
   south  sc_clk          Metal4          0.2 x 0.72  x 991.20
   south  sc_rst_n        Metal2          0.2 x 0.72  x 991.20
   south  cfg_wdata (32)  Metal2, Metal4  0.2 x 0.72  x 991.68 to 999.36
   south  cfg_we          Metal2          0.2 x 0.72  x 991.68
   south  cfg_req         Metal4          0.2 x 0.72  x 999.36
   south  cfg_rdata (32)  Metal2, Metal4  0.2 x 0.72  x 999.84 to 1007.04
   south  cfg_addr (16)   Metal2, Metal4  0.2 x 0.72  x 1007.52 to 1011.36
   south  cfg_err         Metal2          0.2 x 0.72  x 1007.52
   south  cfg_ack         Metal4          0.2 x 0.72  x 1011.36
   south  scan_out (24)   Metal2, Metal4  0.2 x 0.72  x 1436.64 to 1441.92
   south  core_clk        Metal2          0.2 x 0.72  x 2555.04
   west   lane_p (2)      Metal3          1 x 0.2     y 665.28 to 678.72
   west   lane_n (2)      Metal3          1 x 0.2     y 668.64 to 682.08
   =====  ==============  ==============  ==========  ====================

.. end generated pins

3 Clocks
--------

The derivative is a 115 MHz part. Table 3 gives what each clock needs from
the chip. The uncertainty, duty cycle and derates are the base's.

.. table:: Table 3. Clocks from the chip

   ========  ======================  ========================  ======================  ============================================
   Clock     Source                  Function mode             Test mode               Registers
   ========  ======================  ========================  ======================  ============================================
   core_clk  chip clock              8.695 ns (115 MHz)        40 ns (25 MHz)          dispatcher, partitions, ranker, registers
   sc_clk    slow-control block      50 ns (20 MHz)            40 ns (25 MHz)          sc side of the register port
   scan_clk  tester                  stopped                   40 ns (25 MHz)          PHY domain in place of the word clock
   ========  ======================  ========================  ======================  ============================================

The derivative is not a 125 MHz part. Its banks give their read data 7.25 ns
after the clock at slow, and the read keeps its margin at 8.695 ns only with
the banks clocked ahead of their capture registers.

.. generated insertion, table 4

Table 4 gives the late insertion delay of each clock from its pin to the
block's registers, as the timing views of the hand-off set of commit 433c3d5
(top layout a4432966) state it for a sharp edge at the pin.

.. table:: Table 4. Insertion delay by corner (ns)

   ========  =====  =======  =====
   Clock     Slow   Typical  Fast
   ========  =====  =======  =====
   core_clk  2.137  1.325    0.896
   sc_clk    0.512  0.335    0.240
   ========  =====  =======  =====

.. end generated insertion

4 Register Map
--------------

The derivative's register map is a superset of the base's, so that
slow-control software written for the base loads it correctly. Table 5 gives
what differs; the Interface Specification, section 4, gives the fields.

.. table:: Table 5. Register map of the derivative against the base

   ===================  ===============================================  ===============================================
   Item                 Base (kde_engine)                                Derivative (kde_deep_engine)
   ===================  ===============================================  ===============================================
   BANK region          0x4000 to 0x5FFF, 2,048 words a hypothesis       0x4000 to 0x7FFF, 4,096 words a hypothesis
   bank word index      address bits [10:0]                              address bit 13, then bits [10:0]
   0x6000 to 0x7FFF     refused with cfg_err                             bank words 2,048 to 4,095
   map entry start      bits [10:0]                                      bit 19, then bits [10:0]
   STATUS bit 3         0                                                1
   ===================  ===============================================  ===============================================

Software can read STATUS bit 3 to tell the parts apart. A table loaded in the
base's layout (words below 2,048, bit 19 of every entry clear and no photon
whose words run past word 2,047) gives the base's results on the derivative.

5 Scan
------

The derivative has the base's 24 scan ports and chain numbering.

.. generated chains, table 6

Table 6 lists the scan chains by port index, with their shift clocks and flop
counts from the scan stitching of the hand-off set of commit 433c3d5 (top
layout a4432966).

.. table:: Table 6. Scan chains

   =================  =========================================  ===========  =====
   scan_in, scan_out  Chain                                      Shift clock  Flops
   =================  =========================================  ===========  =====
   0, 4, 8, 12        partition chain 0, u_electron to u_proton  core_clk     242
   1, 5, 9, 13        partition chain 1, u_electron to u_proton  core_clk     241
   2, 6, 10, 14       partition chain 2, u_electron to u_proton  core_clk     241
   3, 7, 11, 15       partition chain 3, u_electron to u_proton  core_clk     241
   16                 top (phy_clk domain)                       scan_clk     177
   17                 top                                        sc_clk       96
   18 to 20           top                                        core_clk     181
   21 to 23           top                                        core_clk     180
   =================  =========================================  ===========  =====

.. end generated chains

6 Supplies and Power
--------------------

VDD and VSS are fed at both ends of the block's TopMetal2 straps, and VDDA
and VSSA enter on TopMetal2 at the west edge, as in the base. The static
IR-drop budget is the base's: 1.0% in the partition and 1.0% at the top, and
1.0% on VDDA and VSSA at 25 mA.

.. generated supplies, table 7

Table 7 gives the supply connection points, from the abstract of the hand-off
set of commit 433c3d5 (top layout a4432966). Sizes are x by y, and centres are
in um from the south edge.

.. table:: Table 7. Supply connection points

   ====  ====  ====  =========  =========  ==============================================
   Net   Edge  Pins  Layer      Size (um)  Centres (um)
   ====  ====  ====  =========  =========  ==============================================
   VDD   west  15    TopMetal2  20 x 12    y 33.78 to 433.78, 913.78 to 1033.78, every 40
   VDD   east  26    TopMetal2  20 x 12    y 33.78 to 1033.78, every 40
   VSS   west  16    TopMetal2  20 x 12    y 13.78 to 453.78, 893.78 to 1013.78, every 40
   VSS   east  26    TopMetal2  20 x 12    y 13.78 to 1013.78, every 40
   VDDA  west  1     TopMetal2  10 x 10    y 564.08
   VSSA  west  1     TopMetal2  10 x 10    y 784.08
   ====  ====  ====  =========  =========  ==============================================

.. end generated supplies

.. generated ir-drop

Sign-off's run on the layouts of the hand-off set of commit 433c3d5 (partition
layout fd95e295, top layout a4432966) measured 0.03% in the partition and
0.34% at the top, 0.37 points of the 2%.

.. end generated ir-drop

6.1 Power and Clock Gates
~~~~~~~~~~~~~~~~~~~~~~~~~

Table 7a gives the derivative's power at the typical corner from sign-off's
runs on the layouts of release 1.7 (commit 196016e): busy over the
testbench's workload window and idle over its table load, in which every
clock runs and the PHY sends nothing. A top counts each partition with that
partition's own run. The top's figures include the PHY's model, 30.0 mW
from VDDA, which is an estimate.

.. table:: Table 7a. Power, typical corner

   ==================  =================  ==============  ===========================
   Level               Busy, 115 MHz      Idle            Idle less the PHY's model
   ==================  =================  ==============  ===========================
   kde_deep_partition  31.404 mW          0.374 mW        0.374 mW
   kde_deep_engine     167.831 mW         36.126 mW       6.035 mW
   ==================  =================  ==============  ===========================

The clock gates are the base's: sixteen at the top, and in each partition
one for the datapath and one for the bus capture registers, all
sg13g2_slgcp_1 on VDD, opened by scan_en or scan_mode. They stop clocks
only, so a chip's power intent needs no entry for them.

7 PHY Keep-Out
--------------

The PHY and its 40 um keep-out ring stand at the west end, as in the base,
centred on the taller strip.

.. generated keep-out, table 8

Table 8 gives the PHY and its keep-out in the outline, from the routed layout
of the hand-off set of commit 433c3d5 (top layout a4432966).

.. table:: Table 8. PHY keep-out

   =====================  ===========  ===============  ================
   Area                   Orientation  x (um)           y (um)
   =====================  ===========  ===============  ================
   PHY (u_rx_phy)         R0           40.00 to 490.00  514.08 to 834.08
   keep-out (40 um ring)               0.00 to 530.00   474.08 to 874.08
   =====================  ===========  ===============  ================

.. end generated keep-out

8 PHY Figures and Estimates
---------------------------

The PHY's views are the project's model of the figures of the base's
Integration Notes, Table 11, so every figure of Table 9 is an estimate until
the mixed-signal team's views replace them.

.. generated phy-figures, table 9

Table 9 gives them for the layout of the hand-off set of commit 433c3d5 (top
layout a4432966), from sign-off's run on that layout and the PHY report
written from it.

.. table:: Table 9. Figures that rest on the PHY's views

   ============================  ============================================  =========================================
   Figure                        Value                                         Source
   ============================  ============================================  =========================================
   slack at the PHY pins         +0.233 ns at the worst (rx_enable hold, fast  Receive PHY Interface: Timing and Supply,
                                 corner)                                       Table 1
   static drop on VDDA and VSSA  1.631 mV each (0.136%) at 25 mA along the     Receive PHY Interface: Timing and Supply,
                                 feed; sign-off's grid model 1.46 mV each      Table 3, and sign-off's IR check
                                 (0.12%)
   power of the top              167.712 mW, typical corner, workload window,  sign-off's power check
                                 the PHY by its Liberty view
   ============================  ============================================  =========================================

.. end generated phy-figures

9 Hand-Off Set
--------------

``make handoff PART=deep`` builds both derivative levels to GDS and then the
set in build/handoff_deep/, in the same way as the base's set: sign-off's
own extraction and routed netlist of each level, the top's timing views
written one corner to a session, the read-back of the views, the netlist and
each routed database, and MANIFEST.txt. ``make handoff-compare PART=deep``
compares the set with sign-off's run of the derivative's top. Table 10 lists
the files.

.. table:: Table 10. Files of the derivative's hand-off set

   ======================================================  ==========================================================
   File                                                    Contents
   ======================================================  ==========================================================
   MANIFEST.txt                                            source commit, layout DEF hashes, database schema
                                                           revisions, SHA-256 of every file
   kde_deep_engine/kde_deep_engine.gds                     the full layout, with the partitions and SRAMs merged in
                                                           and the PHY cell empty
   kde_deep_engine/kde_deep_engine.odb                     the routed database, as signed off
   kde_deep_engine/kde_deep_engine.lef                     abstract of sections 2, 6 and 7
   kde_deep_engine/kde_deep_engine_slow.lib, _typ, _fast   timing views in the function mode
   kde_deep_engine/kde_deep_engine.v, .pg.v                routed netlist, with the partitions as instances of
                                                           kde_deep_partition, without and with supply pins
   kde_deep_engine/kde_deep_engine_slow.spef, _typ, _fast  parasitics of each corner
   kde_deep_engine/kde_deep_engine.MODE.CORNER.sdc         constraints of each mode at each corner
   kde_deep_partition/kde_deep_partition.gds, .odb         the partition's layout and routed database
   kde_deep_partition/kde_deep_partition.lef, _slow.lib,   the partition's abstract and timing views, as the top
   _typ.lib, _fast.lib                                     was built and signed off with them
   kde_deep_partition/kde_deep_partition.v, .pg.v, SPEF,   the partition's routed netlist, parasitics and
   SDC                                                     constraints
   rx_phy/                                                 the PHY's views and model, as in the base's set
   ======================================================  ==========================================================

The names kde_deep_engine and kde_deep_partition differ from the base's, so
a chip may hold both parts without two cells of one name.

10 Spare Cells
--------------

Both derivative levels hold the base's spare clusters and rules
(Integration Notes, section 11).

.. generated spare cells, tables 11 and 12

Table 11 lists the 451 spare cells of kde_deep_partition in 11 clusters, from
the routed database of commit 4dba34f (layout fd95e295), as make spare-table
writes them (make spare-check: PASS). Positions are the mean of the cluster's
cell centres. Each flop is given with its clock domain and the scan chain of
the level that it lies on. No gate is used. The gates' outputs are open and
their inputs tied low.

.. table:: Table 11. Spare cells of kde_deep_partition

   ===============  ============  =====  ===========================================  ================
   Cluster          x, y (um)     Cells  Contents                                     Flops
   ===============  ============  =====  ===========================================  ================
   lanes_0          453.1, 493.0  41     2 diodes, 8 ties, 7 nand2_1, 3 nand2_2, 6    core_clk chain 2
                                         nor2_2, 2 mux2_1, nor2_1, inv_1, a21oi_1,    core_clk chain 2
                                         o21ai_1, xor2_1, buf_2, a22oi_1, nand3_1,
                                         nor3_1, inv_2, buf_4
   lanes_1          41.0, 467.0   41     2 diodes, 8 ties, 7 nand2_1, 3 nand2_2, 6    core_clk chain 2
                                         nor2_2, 2 mux2_1, inv_2, buf_4, nor2_1,      core_clk chain 2
                                         inv_1, a21oi_1, o21ai_1, xor2_1, buf_2,
                                         a22oi_1, nand3_1, nor3_1
   lanes_2          854.3, 409.7  41     2 diodes, 8 ties, 7 nand2_1, 3 nand2_2, 6    core_clk chain 1
                                         nor2_2, 2 mux2_1, inv_1, a21oi_1, o21ai_1,   core_clk chain 1
                                         xor2_1, buf_2, a22oi_1, nand3_1, nor3_1,
                                         inv_2, buf_4, nor2_1
   lanes_3          644.3, 418.4  41     2 diodes, 8 ties, 7 nand2_1, 3 nand2_2, 6    core_clk chain 1
                                         nor2_2, 2 mux2_1, buf_4, nor2_1, inv_1,      core_clk chain 1
                                         a21oi_1, o21ai_1, xor2_1, buf_2, a22oi_1,
                                         nand3_1, nor3_1, inv_2
   lanes_4          251.1, 459.5  41     2 diodes, 8 ties, 7 nand2_1, 3 nand2_2, 6    core_clk chain 2
                                         nor2_2, 2 mux2_1, a22oi_1, nand3_1, nor3_1,  core_clk chain 2
                                         inv_2, buf_4, nor2_1, inv_1, a21oi_1,
                                         o21ai_1, xor2_1, buf_2
   adder_tree_0     440.3, 322.7  41     2 diodes, 8 ties, 7 nand2_1, 3 nand2_2, 6    core_clk chain 1
                                         nor2_2, 2 mux2_1, xor2_1, buf_2, a22oi_1,    core_clk chain 1
                                         nand3_1, nor3_1, inv_2, buf_4, nor2_1,
                                         inv_1, a21oi_1, o21ai_1
   log_unit_0       462.7, 644.8  41     2 diodes, 8 ties, 7 nand2_1, 3 nand2_2, 6    core_clk chain 3
                                         nor2_2, 2 mux2_1, nor3_1, inv_2, buf_4,      core_clk chain 3
                                         nor2_1, inv_1, a21oi_1, o21ai_1, xor2_1,
                                         buf_2, a22oi_1, nand3_1
   accumulators_0   450.2, 522.8  41     2 diodes, 8 ties, 7 nand2_1, 3 nand2_2, 6    core_clk chain 2
                                         nor2_2, 2 mux2_1, nor2_1, inv_1, a21oi_1,    core_clk chain 2
                                         o21ai_1, xor2_1, buf_2, a22oi_1, nand3_1,
                                         nor3_1, inv_2, buf_4
   accumulators_1   459.4, 864.2  41     2 diodes, 8 ties, 7 nand2_1, 3 nand2_2, 6    core_clk chain 3
                                         nor2_2, 2 mux2_1, buf_2, a22oi_1, nand3_1,   core_clk chain 3
                                         nor3_1, inv_2, buf_4, nor2_1, inv_1,
                                         a21oi_1, o21ai_1, xor2_1
   row_sequencer_0  403.7, 206.7  41     2 diodes, 8 ties, 7 nand2_1, 3 nand2_2, 6    core_clk chain 0
                                         nor2_2, 2 mux2_1, xor2_1, buf_2, a22oi_1,    core_clk chain 0
                                         nand3_1, nor3_1, inv_2, buf_4, nor2_1,
                                         inv_1, a21oi_1, o21ai_1
   row_sequencer_1  438.2, 39.3   41     2 diodes, 8 ties, 7 nand2_1, 3 nand2_2, 6    core_clk chain 0
                                         nor2_2, 2 mux2_1, a21oi_1, o21ai_1, xor2_1,  core_clk chain 0
                                         buf_2, a22oi_1, nand3_1, nor3_1, inv_2,
                                         buf_4, nor2_1, inv_1
   ===============  ============  =====  ===========================================  ================

Table 12 lists the 627 spare cells of kde_deep_engine in 15 clusters, from the
routed database of commit 4dba34f (layout a4432966), as make spare-table
writes them (make spare-check: PASS). Positions are the mean of the cluster's
cell centres. Each flop is given with its clock domain and the scan chain of
the level that it lies on. No gate is used. The gates' outputs are open and
their inputs tied low.

.. table:: Table 12. Spare cells of kde_deep_engine

   ===============  ==============  =====  ===========================================  =================
   Cluster          x, y (um)       Cells  Contents                                     Flops
   ===============  ==============  =====  ===========================================  =================
   fifo_control_0   898.9, 741.9    43     2 diodes, 9 ties, 7 nand2_1, 3 nand2_2, 6    phy_clk chain 16
                                           nor2_2, 2 mux2_1, nor2_1, inv_1, a21oi_1,    core_clk chain 21
                                           o21ai_1, xor2_1, buf_2, a22oi_1, nand3_1,    phy_clk chain 16
                                           nor3_1, inv_2, buf_4
   fifo_control_1   569.4, 775.3    43     2 diodes, 9 ties, 7 nand2_1, 3 nand2_2, 6    phy_clk chain 16
                                           nor2_2, 2 mux2_1, buf_2, a22oi_1, nand3_1,   core_clk chain 21
                                           nor3_1, inv_2, buf_4, nor2_1, inv_1,         phy_clk chain 16
                                           a21oi_1, o21ai_1, xor2_1
   fifo_control_2   742.5, 779.4    43     2 diodes, 9 ties, 7 nand2_1, 3 nand2_2, 6    phy_clk chain 16
                                           nor2_2, 2 mux2_1, nand3_1, nor3_1, inv_2,    core_clk chain 21
                                           buf_4, nor2_1, inv_1, a21oi_1, o21ai_1,      phy_clk chain 16
                                           xor2_1, buf_2, a22oi_1
   dispatcher_0     1114.3, 591.1   41     2 diodes, 8 ties, 7 nand2_1, 3 nand2_2, 6    core_clk chain 19
                                           nor2_2, 2 mux2_1, xor2_1, buf_2, a22oi_1,    core_clk chain 19
                                           nand3_1, nor3_1, inv_2, buf_4, nor2_1,
                                           inv_1, a21oi_1, o21ai_1
   dispatcher_1     598.4, 539.4    41     2 diodes, 8 ties, 7 nand2_1, 3 nand2_2, 6    core_clk chain 18
                                           nor2_2, 2 mux2_1, inv_2, buf_4, nor2_1,      core_clk chain 18
                                           inv_1, a21oi_1, o21ai_1, xor2_1, buf_2,
                                           a22oi_1, nand3_1, nor3_1
   dispatcher_2     1400.0, 572.2   41     2 diodes, 8 ties, 7 nand2_1, 3 nand2_2, 6    core_clk chain 18
                                           nor2_2, 2 mux2_1, inv_1, a21oi_1, o21ai_1,   core_clk chain 19
                                           xor2_1, buf_2, a22oi_1, nand3_1, nor3_1,
                                           inv_2, buf_4, nor2_1
   dispatcher_3     837.4, 539.2    41     2 diodes, 8 ties, 7 nand2_1, 3 nand2_2, 6    core_clk chain 18
                                           nor2_2, 2 mux2_1, nor2_1, inv_1, a21oi_1,    core_clk chain 18
                                           o21ai_1, xor2_1, buf_2, a22oi_1, nand3_1,
                                           nor3_1, inv_2, buf_4
   dispatcher_4     1259.0, 625.3   41     2 diodes, 8 ties, 7 nand2_1, 3 nand2_2, 6    core_clk chain 19
                                           nor2_2, 2 mux2_1, nor2_1, inv_1, a21oi_1,    core_clk chain 19
                                           o21ai_1, xor2_1, buf_2, a22oi_1, nand3_1,
                                           nor3_1, inv_2, buf_4
   register_port_0  1049.4, 599.7   43     2 diodes, 9 ties, 7 nand2_1, 3 nand2_2, 6    sc_clk chain 17
                                           nor2_2, 2 mux2_1, nor3_1, inv_2, buf_4,      core_clk chain 19
                                           nor2_1, inv_1, a21oi_1, o21ai_1, xor2_1,     sc_clk chain 17
                                           buf_2, a22oi_1, nand3_1
   register_port_1  982.6, 376.3    43     2 diodes, 9 ties, 7 nand2_1, 3 nand2_2, 6    sc_clk chain 17
                                           nor2_2, 2 mux2_1, buf_4, nor2_1, inv_1,      core_clk chain 18
                                           a21oi_1, o21ai_1, xor2_1, buf_2, a22oi_1,    sc_clk chain 17
                                           nand3_1, nor3_1, inv_2
   register_port_2  1063.1, 991.4   43     2 diodes, 9 ties, 7 nand2_1, 3 nand2_2, 6    sc_clk chain 17
                                           nor2_2, 2 mux2_1, a21oi_1, o21ai_1, xor2_1,  core_clk chain 23
                                           buf_2, a22oi_1, nand3_1, nor3_1, inv_2,      sc_clk chain 17
                                           buf_4, nor2_1, inv_1
   ranker_0         1304.1, 863.0   41     2 diodes, 8 ties, 7 nand2_1, 3 nand2_2, 6    core_clk chain 22
                                           nor2_2, 2 mux2_1, nor2_1, inv_1, a21oi_1,    core_clk chain 22
                                           o21ai_1, xor2_1, buf_2, a22oi_1, nand3_1,
                                           nor3_1, inv_2, buf_4
   ranker_1         1412.7, 1007.6  41     2 diodes, 8 ties, 7 nand2_1, 3 nand2_2, 6    core_clk chain 23
                                           nor2_2, 2 mux2_1, a22oi_1, nand3_1, nor3_1,  core_clk chain 23
                                           inv_2, buf_4, nor2_1, inv_1, a21oi_1,
                                           o21ai_1, xor2_1, buf_2
   result_queue_0   1253.3, 904.7   41     2 diodes, 8 ties, 7 nand2_1, 3 nand2_2, 6    core_clk chain 22
                                           nor2_2, 2 mux2_1, xor2_1, buf_2, a22oi_1,    core_clk chain 22
                                           nand3_1, nor3_1, inv_2, buf_4, nor2_1,
                                           inv_1, a21oi_1, o21ai_1
   result_queue_1   1156.5, 761.0   41     2 diodes, 8 ties, 7 nand2_1, 3 nand2_2, 6    core_clk chain 21
                                           nor2_2, 2 mux2_1, o21ai_1, xor2_1, buf_2,    core_clk chain 21
                                           a22oi_1, nand3_1, nor3_1, inv_2, buf_4,
                                           nor2_1, inv_1, a21oi_1
   ===============  ==============  =====  ===========================================  =================

.. end generated spare cells
