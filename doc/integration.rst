==================================================
Kernel-Density Likelihood Engine Integration Notes
==================================================

The engine is delivered as one hardened block, a strip of 5,121.12 by
805.14 um that lies between the chip's event builder to the north and its
slow-control block to the south, with the receive PHY at the west end near the
pads. It contains the PHY, three SRAM macros at the top level and four copies
of the partition kde_partition. The Specification gives its function,
floorplan and timing, and the Interface Specification its ports and registers.

1 Hard Macros
-------------

Table 1 lists the hard macros of the top level and their orientations. No
macro is rotated by 90 degrees, because the SRAMs have their signal pins on
Metal2 and their supply straps on Metal4, both vertical.

.. table:: Table 1. Hard macros of the top level

   ============================  ===============================  ===============  ===========  ==============================================
   Instance                      Macro                            Size (um)        Orientation  Pins
   ============================  ===============================  ===============  ===========  ==============================================
   u_rx_phy                      rx_phy (black box)               450 x 320        R0           serial and supply west, parallel east
   u_hit_fifo                    RM_IHPSG13_2P_256x32_c2_bm_bist  702.83 x 136.97  R0           facing south, toward the pixel map
   u_pixel_map_0, u_pixel_map_1  RM_IHPSG13_1P_512x32_c2_bm_bist  416.64 x 191.34  MX           facing north, toward the FIFO
   u_electron to u_proton        kde_partition                    898.08 x 635.04  R0           ``bc_`` south and ``out_`` north, in the spine
   ============================  ===============================  ===============  ===========  ==============================================

Inside each partition the four banks (RM_IHPSG13_1P_512x32_c2_bm_bist) sit in
the corners. The north pair is in R0 with pins facing south, and the south
pair in MX with pins facing north.

The PHY has a keep-out ring of 40 um. It holds no standard cells and no routes
but the PHY's own, and nothing crosses the PHY below TopMetal2. The chip's
routes to the lanes and to VDDA/VSSA reach the PHY from the west edge.

2 Views
-------

The block is handed over with the views of Table 2, built from the repository
by make.

.. table:: Table 2. Hand-off views of kde_engine

   ==========  ==========================================================================
   View        Contents
   ==========  ==========================================================================
   GDS         the full layout, the partitions and the SRAMs merged in
   LEF         abstract with pins on their edges, routing blocked up to TopMetal1 and
               the supply on TopMetal2
   Liberty     timing at the slow (1.08 V, 125 C) and fast corners
   netlist     the routed Verilog netlist, the partitions as instances of kde_partition
   SPEF        parasitics of the top and of the partition
   SDC         the constraints by mode, with the port budgets of the Interface
               Specification, section 1
   ==========  ==========================================================================

The partition kde_partition has separate views, which the top uses. Its LEF
abstract has the ``bc_`` pins on the south edge and the ``out_`` pins on the
north edge of its spine, on Metal2 and Metal4, its clk pin in the spine and
its supply pins on TopMetal1, and it blocks Metal1 to Metal5. Its Liberty
views, one for each of the slow, typical and fast corners in func mode, give
the timing at its boundary flops and the insertion delay of its clock tree.
The top is timed against them, and the flat timing run reads the netlists and
parasitics of both levels together with the PHY's views.

The abstract gives each input's gate area on Metal5 alone, where the
partition's own wiring reaches it, so a router checking antennas against it
does not see the top's lower-metal wiring to the pin. The top therefore
places an antenna diode (sg13g2_antennanp) beside each of the 508 partition
inputs before global routing, and repairs antennas once more against a copy
of the abstract with the gate counted on every layer.

The PHY's LEF and Liberty views are written by the team from the figures in
section 8. In the RTL a stub module rx_phy with ports only stands for the PHY
in synthesis, and a simulation model of the same name replaces it in the
testbench.

3 Pin Edges
-----------

The ports are placed on the edges given in Table 3. The result link faces the
event builder to the north, and the register port faces the slow-control block
to the south.

.. list-table:: Table 3. Pin edges
   :header-rows: 1
   :widths: 65 35

   * - Ports
     - Edge
   * - res_data, res_valid, res_ready
     - north, above the ranker
   * - cfg_req, cfg_we, cfg_addr, cfg_wdata, cfg_ack, cfg_rdata, cfg_err, sc_clk
     - south, west part
   * - core_rst_n, phy_rst_n, sc_rst_n
     - south, west part
   * - scan_clk, scan_en, scan_mode, scan_in, scan_out
     - south, west part
   * - core_clk
     - south, mid-strip
   * - lane_p, lane_n, VDDA, VSSA
     - west
   * - VDD, VSS
     - west and east, at the TopMetal2 strap ends

4 Clocks
--------

The engine takes three clocks from outside, and the PHY makes the fourth.
Table 4 gives their sources, and the Specification, section 3.1, their
periods. They are asynchronous to one another, and no phase relation between
them is needed.

.. table:: Table 4. Clocks

   ========  ============================  ================================
   Clock     Source                        Enters
   ========  ============================  ================================
   core_clk  chip clock                    south edge, mid-strip
   sc_clk    slow-control block            south edge
   scan_clk  tester, stopped outside test  south edge
   phy_clk   PHY word_clk                  inside, from the PHY's east face
   ========  ============================  ================================

core_clk runs from its pin along the south channel as a buffered trunk to the
top region and to each partition. The block's Liberty view gives its insertion
delay for the chip's clock tree. phy_clk does not leave the block.

5 Resets and Power-Up
---------------------

Each of the three resets is asynchronous and active low, and each must be held
for the minimum length of the Specification, section 3.3. The engine releases
each one through a synchronizer, so the chip needs no reset sequencer for it.
At power-up the following sequence applies.

#. Bring up VDD/VSS and VDDA/VSSA with core_rst_n, phy_rst_n and sc_rst_n held
   low, and scan_mode and scan_en at 0.
#. Start core_clk and sc_clk.
#. Hold the three resets low for at least that length while both clocks run.
#. Release the resets, in any order.
#. Load KERNEL, FLOOR, the pixel map and the banks through the register port.
   The engine is idle after reset, because CTRL.run is 0.
#. Set CTRL.rx_enable to start the PHY, then CTRL.run to let the dispatcher
   open tracks.

A reset of one domain alone is defined, and the Specification, section 3.3,
gives what it clears. A reset crosses to the other domains only through
synchronizers, so their clocks must run while it is asserted. A core reset
alone therefore needs the PHY word clock running.

6 Scan
------

The block has 24 scan chains, and scan_in[i] and scan_out[i] belong to chain
i. The Specification, section 13, gives which chain serves which partition or
clock domain. Each chain stays in one clock domain, and no top chain is longer
than a partition's chain.

In test, scan_mode is held at 1 and scan_en selects shift. The tester drives
core_clk, sc_clk and scan_clk at 25 MHz, and scan_clk replaces the PHY word
clock through the scan clock mux. The reset synchronizers are bypassed, so the
three reset ports act directly, and the clock gates are held open. In function
mode scan_mode and scan_en must be tied to 0, and scan_in may be tied to 0.

7 Supplies
----------

VDD and VSS are fed at the ends of the block's TopMetal2 straps on its west
and east edges, where the chip grid joins. The straps are sized for feeding
from both ends, and no digital strap crosses the PHY. The static IR-drop
budget of each level (Specification, section 11) is measured from the strap
ends.

VDDA and VSSA enter on TopMetal2 at the west edge and run to the PHY's supply
pins only. They are not joined to the digital grid.

The kit's TopMetal2 spacing rule TM2.bR (Specification, section 11) also
applies where the chip's TopMetal2 meets the block's straps and the VDDA/VSSA
feed.

8 PHY Figures
-------------

The PHY is the mixed-signal team's two-lane 2.3 Gb/s 8b/10b receiver. Its
views in this block were written from the figures of Table 5.

.. table:: Table 5. PHY figures as modelled

   ===========================  ========================================================================
   Item                         Figure
   ===========================  ========================================================================
   abstract                     450 x 320 um, blocked below TopMetal2
   west pins                    lane_p[1:0] and lane_n[1:0] on Metal3, VDDA and VSSA on TopMetal2
   east pins                    word_clk, rx_data[31:0], rx_valid, rx_error, rst_n, rx_enable, on
                                Metal3 at a 3.36 um pitch
   rx_data, rx_valid, rx_error  valid 3.4 ns after word_clk rises at the pin, held 0.6 ns
   rx_enable                    1.5 ns setup and 0.3 ns hold to word_clk
   rst_n                        asynchronous, driven from the phy_rst_n port without a synchronizer,
                                because the PHY makes word_clk itself
   supply                       25 mA from its own 1.2 V pair, VDDA/VSSA, and no digital supply pins
   ===========================  ========================================================================

rx_valid marks a word in the cycle, and rx_error marks a word with a code or
disparity error. rx_enable comes from CTRL.rx_enable through a two-stage
synchronizer into phy_clk and a flop. Figures that rest on these views, in
particular the slack at the PHY's pins and the IR drop at its supply pins, are
estimates until the mixed-signal team's views replace them. The one-page
report to that team gives both for each layout.
