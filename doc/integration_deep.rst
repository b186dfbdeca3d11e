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
base's layout (words below 2,048, bit 19 of every entry clear) gives the
base's results on the derivative.

5 Scan
------

The derivative has the base's 24 scan ports and chain numbering.

.. generated chains, table 6
.. end generated chains

6 Supplies and Power
--------------------

VDD and VSS are fed at both ends of the block's TopMetal2 straps, and VDDA
and VSSA enter on TopMetal2 at the west edge, as in the base. The static
IR-drop budget is the base's: 1.0% in the partition and 1.0% at the top, and
1.0% on VDDA and VSSA at 25 mA.

.. generated supplies, table 7
.. end generated supplies

.. generated ir-drop
.. end generated ir-drop

7 PHY Keep-Out
--------------

The PHY and its 40 um keep-out ring stand at the west end, as in the base,
centred on the taller strip.

.. generated keep-out, table 8
.. end generated keep-out

8 PHY Figures and Estimates
---------------------------

The PHY's views are the project's model of the figures of the base's
Integration Notes, Table 11, so every figure of Table 9 is an estimate until
the mixed-signal team's views replace them.

.. generated phy-figures, table 9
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
.. end generated spare cells
