==================================================
Kernel-Density Likelihood Engine Integration Notes
==================================================

The engine is delivered as one hardened block, a strip of 4,529.76 by
899.64 um that lies between the chip's event builder to the north and its
slow-control block to the south, with the receive PHY at the west end near the
pads. It contains the PHY, three SRAM macros at the top level and four copies
of the partition kde_partition. These notes give what the chip needs to place,
connect, constrain and test it, and name the files of the hand-off set. The
Specification gives the block's function and the Interface Specification its
ports and registers.

Tables that come from the layout are written by ``make handoff-doc`` from the
hand-off set and from sign-off's run on its layouts, and name the commit and
the layout they were read from. They must be written again whenever the
layout is rebuilt.

1 Outline and Placement
-----------------------

The outline is 4,529.76 by 899.64 um (4.08 mm², 5.04:1). It is placed unrotated (R0),
with its north edge toward the event builder and its west end, which holds
the PHY, toward the pads. The abstract declares no symmetry, so no other
orientation is allowed, and the pins would otherwise face the wrong
neighbours. Table 1 lists the hard macros inside it and their orientations.
No macro of the top level is turned by 90 degrees.

.. table:: Table 1. Hard macros of the top level

   ============================  ===============================  ===============  ===========  ==============================================
   Instance                      Macro                            Size (um)        Orientation  Pins
   ============================  ===============================  ===============  ===========  ==============================================
   u_rx_phy                      rx_phy (black box)               450 x 320        R0           serial and supply west, parallel east
   u_hit_fifo                    RM_IHPSG13_2P_256x32_c2_bm_bist  702.83 x 136.97  R0           facing south, toward the pixel map
   u_pixel_map_0, u_pixel_map_1  RM_IHPSG13_1P_512x32_c2_bm_bist  416.64 x 191.34  MX           facing north, toward the FIFO
   u_electron to u_proton        kde_partition                    750.24 x 756.00  R0           ``bc_`` south and ``out_`` north, between banks
   ============================  ===============================  ===============  ===========  ==============================================

Inside each partition the four banks (RM_IHPSG13_1P_512x32_c2_bm_bist) sit
one along each edge, going round the core, with every pin edge facing the
middle: R0 along the north edge, R270 up the east edge, MX along the south
edge and R90 up the west edge. The partitions stand 20 um apart in a row, with
a north channel of 79.38 um for the result buses and a south channel of
56.70 um for the broadcast bus, the scan chains and the clock trunk, both
with the buses' repeaters. The channels between the partitions hold no
cells. The
partition's abstract blocks Metal1 to Metal5 and its TopMetal1 supply stripes,
so the top level's buses keep to the channels.

2 Pins
------

The result link leaves on the north edge above the ranker. The register
port's pins, sc_clk and sc_rst_n enter on the south edge under the gap
between the two pixel maps, and scan_clk, the other resets and the test ports
on the west part of the south edge. core_clk enters at mid-strip on the south
edge, and the serial lanes and the PHY supply on the west edge.

.. generated pins, table 2

Table 2 lists the signal pins by edge, from the abstract of the hand-off set
of commit 433c3d5 (top layout 9e4916d0). Positions are pin centres in um from
the south-west corner of the outline, a bus range runs over all its bits, and
sizes are x by y.

.. table:: Table 2. Signal pins by edge

   =====  ==============  ==============  ==========  ====================
   Edge   Ports           Layers          Size (um)   Position (um)
   =====  ==============  ==============  ==========  ====================
   north  res_data (64)   Metal2, Metal4  0.2 x 0.72  x 1238.40 to 1446.24
   north  res_valid       Metal4          0.2 x 0.72  x 1240.32
   north  res_ready       Metal2          0.2 x 0.72  x 1240.80
   south  scan_in (24)    Metal2, Metal4  0.2 x 0.72  x 530.40 to 1445.76
   south  phy_rst_n       Metal4          0.2 x 0.72  x 612.00
   south  scan_en         Metal2          0.2 x 0.72  x 612.00
   south  scan_clk        Metal2          0.2 x 0.72  x 725.28
   south  scan_mode       Metal2          0.2 x 0.72  x 857.76
   south  core_rst_n      Metal2          0.2 x 0.72  x 897.12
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
   south  core_clk        Metal2          0.2 x 0.72  x 2260.32
   west   lane_p (2)      Metal3          1 x 0.2     y 521.64 to 535.08
   west   lane_n (2)      Metal3          1 x 0.2     y 525.00 to 538.44
   =====  ==============  ==============  ==========  ====================

.. end generated pins

The abstract blocks every layer over the whole outline, so each pin is reached
from outside the outline on its own layer. In sign-off every digital input is
driven by sg13g2_buf_4 and every output is loaded with 20 fF, as by an on-chip
neighbour. The chip's drivers and loads at these pins must be no weaker and no
heavier. The serial lanes are analog and carry no timing. Inside the block
each lane runs straight to its PHY pin along a Metal3 track left open across
the PHY's keep-out ring.

2.1 Antennas
~~~~~~~~~~~~

The abstract gives each input's gate area on the layer at which the block's
own wiring reaches the gate, often Metal5. A router that checks antennas
against it therefore does not count the chip's wiring on lower metals against
that gate. The top meets the same limit at the partitions' abstracts. It
places an antenna diode (sg13g2_antennanp) beside each of the 508 partition
inputs before global routing, and repairs antennas once more against a copy of
the partition abstract with the gate counted on every layer. The chip must do
the same at the engine's digital inputs, or check its wires to them with the
gate counted on every layer.

3 Clocks
--------

The engine takes three clocks from the chip, and the PHY makes the fourth
(phy_clk), which does not leave the block. The clocks are asynchronous to one
another, and no phase relation between them is needed. Table 3 gives what
each clock needs from the chip.

.. table:: Table 3. Clocks from the chip

   ========  ======================  ========================  ======================  ============================================
   Clock     Source                  Function mode             Test mode               Registers
   ========  ======================  ========================  ======================  ============================================
   core_clk  chip clock              8.000 ns (125 MHz)        40 ns (25 MHz)          dispatcher, partitions, ranker, registers
   sc_clk    slow-control block      50 ns (20 MHz)            40 ns (25 MHz)          sc side of the register port
   scan_clk  tester                  stopped                   40 ns (25 MHz)          PHY domain in place of the word clock
   ========  ======================  ========================  ======================  ============================================

Every clock was signed off with a 50% duty cycle, 0.3 ns of setup and 0.05 ns
of hold uncertainty, and 5% OCV derates, so the chip's clock jitter must fit
within that uncertainty. Each clock pin is driven in sign-off by sg13g2_buf_4.
core_clk feeds the top's tree from its pin, and a trunk of equal branches
along the south channel to each partition, balanced against the partition's
extracted insertion delay. The engine also serves the 115 MHz grade (8.695 ns)
on the same layout, since a longer period changes no hold check.

The port budgets of section 5 count from the arrival of the clock at the
block's registers, which the timing views give as the late insertion delay of
each clock pin. The chip's registers that talk to the block must therefore be
clocked at the block's pin edge plus this delay.

.. generated insertion, table 4

Table 4 gives the late insertion delay of each clock from its pin to the
block's registers, as the timing views of the hand-off set of commit 433c3d5
(top layout 9e4916d0) state it for a sharp edge at the pin.

.. table:: Table 4. Insertion delay by corner (ns)

   ========  =====  =======  =====
   Clock     Slow   Typical  Fast
   ========  =====  =======  =====
   core_clk  2.023  1.282    0.885
   sc_clk    0.514  0.326    0.228
   ========  =====  =======  =====

.. end generated insertion

On the layout of the hand-off record (Hand-Off Views and Their Read-Back),
sign-off's mean arrival at the top's registers, with each clock pin driven by
sg13g2_buf_4, lay within 0.04 ns of these values at every corner. The early
insertion delay of core_clk in the views comes from the partitions' registers
behind their own clock trees and is not the reference of any budget.

4 Resets and Power-Up
---------------------

Each of the three resets is asynchronous and active low, and each is released
inside the block through a two-stage synchronizer of its own domain, so the
chip needs no reset sequencer. Table 5 gives each reset's domain and minimum
length. The length is set by the slowest clock, because a reset reaches the
other domains only through synchronizers. The clocks must therefore run while
a reset is asserted.

.. table:: Table 5. Resets

   ==========  ===================================================  ==========  ==============================================
   Reset       Domain                                               Minimum     Release
   ==========  ===================================================  ==========  ==============================================
   core_rst_n  core_clk, the partitions, the register port's core   200 ns      two-stage synchronizer on core_clk
               side
   phy_rst_n   phy_clk, the capture registers and the FIFO write    200 ns      two-stage synchronizer on phy_clk, and the
               side                                                             PHY's own rst_n pin directly
   sc_rst_n    sc side of the register port                         200 ns      two-stage synchronizer on sc_clk
   ==========  ===================================================  ==========  ==============================================

At power-up the following sequence applies.

#. Bring up VDD/VSS and VDDA/VSSA with core_rst_n, phy_rst_n and sc_rst_n held
   low, and scan_mode and scan_en at 0.
#. Start core_clk and sc_clk.
#. Hold the three resets low for at least 200 ns while both clocks run.
#. Release the resets, in any order.
#. Load KERNEL, FLOOR, the pixel map and the banks through the register port.
   The engine is idle after reset, because CTRL.run is 0.
#. Set CTRL.rx_enable to start the PHY, then CTRL.run to let the dispatcher
   open tracks.

A reset of one domain alone is defined, and the Specification, section 3.3,
gives what it clears. A core reset alone needs the PHY word clock running. In
test mode the synchronizers are bypassed and each reset acts directly from
its port.

5 Port Budgets
--------------

Each budget is the time that the chip takes outside the block, counted from
the arrival of the clock at the block's registers (Table 4). The minimum of 0
ns means that an input must not change before that arrival, and that the chip
must not capture an output before it. Table 6 gives the budgets and the modes
in which sign-off holds them, at every corner.

.. table:: Table 6. Port budgets

   ======================================  ========  ========================  =======================================
   Ports                                   Clock     Budget                    Mode
   ======================================  ========  ========================  =======================================
   res_ready                               core_clk  3.9 ns input, 0 ns min    function and test
   res_data, res_valid                     core_clk  3.5 ns output, 0 ns min   function and test
   cfg_req, cfg_we, cfg_addr, cfg_wdata    sc_clk    22 ns input, 0 ns min     function and test
   cfg_ack, cfg_rdata, cfg_err             sc_clk    22 ns output, 0 ns min    function and test
   scan_en                                 all       16 ns input, 0 ns min     test (8.000 ns bound in function mode)
   scan_in                                 chain's   16 ns input, 0 ns min     test (8.000 ns bound in function mode)
   scan_out                                chain's   16 ns output, 0 ns min    test (8.000 ns bound in function mode)
   core_rst_n, phy_rst_n, sc_rst_n         none      one period of the domain  asynchronous, no hold check
   lane_p, lane_n                          none      analog                    no timing
   ======================================  ========  ========================  =======================================

The SDC of each mode and corner in the hand-off set states these budgets with
the reference register named at each port, so that the chip's timer needs no
helper. The register is the one that sign-off takes at that corner, the one
nearest the corner's mean clock arrival, so it differs between corners and
each corner has its own SDC. Timed with the netlist and SPEF of the set, these
SDCs give sign-off's worst port slacks to 0.1 ps.

The top's timing views carry the block's own on-chip variation (5% early
and late) in their setup and hold arcs only. Their delay arcs, clock to
output among them, carry none: the chip's derates apply to them as to any
cell's delays, and a chip timed without derates reads output paths about 5%
faster than sign-off (218 ps of setup slack on res_valid at the slow corner).

Each clock pin of the views carries the net from the clock port to the
first cell behind it as one capacitance, and the views' arcs start from a
sharp edge at that pin. In sign-off the same net is an RC wire driven from
outside, with no wire delay counted beyond the driver, so the longer that
net, the later the views clock the block's registers against sign-off.
Input setup and output hold then read better in the views than in sign-off,
and input hold and output setup worse. On release 1.1, whose clock ports
reached the tree's first cells over 48.4 fF (core_clk) and 61.1 fF (sc_clk),
the views' slack less that of the set's netlist and SPEF (with the derates
of the set's SDC, the limits' driver on every input, clocks included, and
the limits' load on every output; the netlist and SPEF give sign-off's
slack to 0.1 ps) lay between -13.8 and +6.6 ps at the slow corner, -9.6 and
+5.3 ps at the typical corner and -7.4 and +5.1 ps at the fast corner, over
every budget port in setup and in hold (``make handoff-compare``, record
Hand-Off Views and Their Read-Back). Those figures, rounded out, are the
bounds that ``make handoff-compare`` holds every release to.

Since release 1.4 a buffer stands beside the core_clk and sc_clk pins, so
the views' clock pins carry 17.6 fF and 18.6 fF at the slow corner, mostly
the buffer's input. On release 1.5 the views lie within -11.3 and +2.9 ps
of the netlist at the slow corner, -6.8 and +1.8 ps at the typical corner
and -4.0 and +1.5 ps at the fast corner, over every budget port in setup and
in hold (runs/2026-12-26_release_1_5.rst). A chip timed with the views
should leave 12 ps at the slow corner, 7 ps at the typical corner and 4 ps
at the fast corner of extra setup and hold slack at these ports, or time
them from the netlist and SPEF of the set.

6 Scan
------

The block has 24 scan chains, and scan_in[i] and scan_out[i] belong to chain
i. Each chain stays in one clock domain, no chain ends on the first stage of a
synchronizer, and no top chain is longer than a partition's chain.

.. generated chains, table 7

Table 7 lists the scan chains by port index, with their shift clocks and flop
counts from the scan stitching of the hand-off set of commit 433c3d5 (top
layout 9e4916d0).

.. table:: Table 7. Scan chains

   =================  =========================================  ===========  =====
   scan_in, scan_out  Chain                                      Shift clock  Flops
   =================  =========================================  ===========  =====
   0, 4, 8, 12        partition chain 0, u_electron to u_proton  core_clk     241
   1, 5, 9, 13        partition chain 1, u_electron to u_proton  core_clk     241
   2, 6, 10, 14       partition chain 2, u_electron to u_proton  core_clk     241
   3, 7, 11, 15       partition chain 3, u_electron to u_proton  core_clk     240
   16                 top (phy_clk domain)                       scan_clk     177
   17                 top                                        sc_clk       96
   18 to 19           top                                        core_clk     181
   20 to 23           top                                        core_clk     180
   =================  =========================================  ===========  =====

.. end generated chains

Table 8 gives the settings of the test ports and clocks in each mode.

.. table:: Table 8. Test-mode settings

   ==================  =============================  =================================================
   Signal              Function mode                  Shift and capture
   ==================  =============================  =================================================
   scan_mode           tied to 0                      held at 1
   scan_en             tied to 0                      1 in shift, 0 in capture
   scan_in             any value (may be tied to 0)   chain inputs, 16 ns budget
   scan_out            carry no function data         chain outputs, 16 ns budget
   scan_clk            stopped                        25 MHz, replaces the PHY word clock
   core_clk, sc_clk    125 MHz and 20 MHz             25 MHz, each from its own pin
   resets              through their synchronizers    act directly from their ports
   clock gates         opened by their enables        held open by the test enable
   ==================  =============================  =================================================

7 Supplies
----------

VDD and VSS are fed at both ends of the block's TopMetal2 straps, on its west
and east edges, where the chip grid joins each strap end. The straps are 12 um
wide at a 40 um pitch and are sized for feeding from both ends. No digital
strap crosses the PHY, so the west edge has no VDD or VSS pin level with the
PHY's keep-out. VDDA and VSSA enter on TopMetal2 at the west edge and run
straight east on TopMetal2, 10 um wide, to the PHY's supply pins. They are not
joined to the digital grid, and the chip must route them from its pads to
these pins apart from VDD and VSS.

.. generated supplies, table 9

Table 9 gives the supply connection points, from the abstract of the hand-off
set of commit 433c3d5 (top layout 9e4916d0). Sizes are x by y, and centres are
in um from the south edge.

.. table:: Table 9. Supply connection points

   ====  ====  ====  =========  =========  =============================================
   Net   Edge  Pins  Layer      Size (um)  Centres (um)
   ====  ====  ====  =========  =========  =============================================
   VDD   west  12    TopMetal2  20 x 12    y 33.78 to 313.78, 753.78 to 873.78, every 40
   VDD   east  22    TopMetal2  20 x 12    y 33.78 to 873.78, every 40
   VSS   west  11    TopMetal2  20 x 12    y 13.78 to 293.78, 773.78 to 853.78, every 40
   VSS   east  22    TopMetal2  20 x 12    y 13.78 to 853.78, every 40
   VDDA  west  1     TopMetal2  10 x 10    y 420.44
   VSSA  west  1     TopMetal2  10 x 10    y 640.44
   ====  ====  ====  =========  =========  =============================================

.. end generated supplies

The engine's static IR-drop budget is 2% of the supply, shared evenly between
the partition and the top (1.0% each), because their drops add. Both are
measured with the strap ends of Table 9 as ideal sources, so the drop in the
chip's grid up to the strap ends lies outside the engine's budget and is left
to the chip. VDDA and VSSA have a budget of 1.0% at 25 mA inside the block.

.. generated ir-drop

Sign-off's run on the layouts of the hand-off set of commit 433c3d5 (partition
layout 61c63ff0, top layout 9e4916d0) measured 0.03% in the partition and
0.36% at the top, 0.39 points of the 2%.

.. end generated ir-drop

The kit's TopMetal2 spacing rule TM2.bR (lines wider than 5 um keep 5 um from
a neighbour that runs beside them for over 50 um) also applies where the
chip's TopMetal2 meets the strap ends and the VDDA/VSSA pins.

7.1 Power and Clock Gates
~~~~~~~~~~~~~~~~~~~~~~~~~

Table 9a gives the engine's power at the typical corner from sign-off's runs
on the layouts of release 1.7 (commit 196016e): busy over the testbench's
workload window and idle over its table load, in which every clock runs and
the PHY sends nothing. A top counts each partition with that partition's own
run. The top's figures include the PHY's model, 30.0 mW from VDDA (its 25 mA
at 1.2 V), which is an estimate.

.. table:: Table 9a. Power, typical corner

   ==============  =================  ==============  ===========================
   Level           Busy, 125 MHz      Idle            Idle less the PHY's model
   ==============  =================  ==============  ===========================
   kde_partition   28.395 mW          0.378 mW        0.378 mW
   kde_engine      156.348 mW         36.456 mW       6.363 mW
   ==============  =================  ==============  ===========================

The block has one logic supply, VDD and VSS, beside the PHY's VDDA and VSSA,
and no power switch, isolation or retention. Its clock gates are latch-based
integrated clock gates (sg13g2_slgcp_1) on VDD: sixteen at the top, and in
each partition one for the datapath and one for the bus capture registers
(specification, section 16). They stop clocks only, so a chip's power intent
needs no entry for them. Every gate opens with scan_en or scan_mode, so the
chip's scan and test modes need nothing further, and each gate sits in the
clock tree that the core clock spread of section 3 covers.

8 PHY Keep-Out and Routing over the Strip
-----------------------------------------

The PHY has a keep-out ring of 40 um. It holds no standard cells and no routes
but the PHY's own, and nothing crosses the PHY below TopMetal2. Table 10 gives
the PHY and its keep-out in the outline.

.. generated keep-out, table 10

Table 10 gives the PHY and its keep-out in the outline, from the routed layout
of the hand-off set of commit 433c3d5 (top layout 9e4916d0).

.. table:: Table 10. PHY keep-out

   =====================  ===========  ===============  ================
   Area                   Orientation  x (um)           y (um)
   =====================  ===========  ===============  ================
   PHY (u_rx_phy)         R0           40.00 to 490.00  370.44 to 690.44
   keep-out (40 um ring)               0.00 to 530.00   330.44 to 730.44
   =====================  ===========  ===============  ================

.. end generated keep-out

The chip routes nothing over the strip. The abstract blocks Metal1 to
TopMetal2 over the whole outline, which keeps the PHY's keep-out at the chip
level too, and the block's TopMetal2 straps leave no room for a chip wire
beside them under TM2.bR. The chip's routes to the lanes and to VDDA/VSSA reach
the PHY from the west edge.

9 PHY Figures and Estimates
---------------------------

The PHY is the mixed-signal team's two-lane 2.3 Gb/s 8b/10b receiver. Its
views in this block were written by the project from the figures of Table 11,
not by the vendor.

.. table:: Table 11. PHY figures as modelled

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

The figures of Table 12 rest on these views and are estimates until the
mixed-signal team's own views replace them. The port budgets of section 5 do
not pass through the PHY.

.. generated phy-figures, table 12

Table 12 gives them for the layout of the hand-off set of commit 433c3d5 (top
layout 9e4916d0), from sign-off's run on that layout and the PHY report
written from it.

.. table:: Table 12. Figures that rest on the PHY's views

   ============================  ============================================  =========================================
   Figure                        Value                                         Source
   ============================  ============================================  =========================================
   slack at the PHY pins         +0.176 ns at the worst (rx_enable hold, fast  Receive PHY Interface: Timing and Supply,
                                 corner)                                       Table 1
   static drop on VDDA and VSSA  1.631 mV each (0.136%) at 25 mA along the     Receive PHY Interface: Timing and Supply,
                                 feed; sign-off's grid model 1.46 mV each      Table 3, and sign-off's IR check
                                 (0.12%)
   power of the top              156.139 mW, typical corner, workload window,  sign-off's power check
                                 the PHY by its Liberty view
   ============================  ============================================  =========================================

.. end generated phy-figures

10 Hand-Off Set
---------------

``make handoff`` builds both levels to GDS and then the set of Table 13 in
build/handoff/. The per-corner parasitics are sign-off's own extraction of the
routed layout. make runs it with ``signoff run ... --only parasitics`` in a
folder of its own (build/signoff/handoff_kde_engine and handoff_kde_partition)
once the layout is built, and takes the routed netlist from the same run, so
that the SPEF names its nets. A whole sign-off extracts in the same way. The
top's timing views are written one corner to a session, because a session
that holds several corners gives the fast view the slow clock-to-output, and
from constraints without driving cells, which the view writer would count
into every arc. The set ends with the read-back check, which times the views
and the netlist against the port budgets at the slow (setup) and fast (hold)
corners and compares the abstract with the routed layout, and with the
read-back of each routed database (below), and then with MANIFEST.txt, which
holds the source commit, the layouts' DEF hashes, the databases' schema
revisions and a SHA-256 of every file. After a whole sign-off in the same
build, ``make handoff-compare`` repeats the read-back and compares the set
with sign-off's run of the top: the netlist and each corner's SPEF must equal
sign-off's files, and the worst slack of each port group must equal
sign-off's endpoint tables, from the netlist within 0.5 ps and from the views
within the ranges of section 5, which the comparison also holds at every
budget port and corner.

The routed databases are those of the signed-off layouts, with the port
budgets of each level in its SDC of each mode and corner. They are OpenROAD
databases of schema revision 0.139, written and read by the place-and-route
tool at the version that tools/README.rst lists (0.25.0). A reader of an older
schema refuses them: the OpenROAD release 26Q2 on the build machine reads
schema revisions up to 0.129 and stops on them. Each
database keeps the routing obstructions over the PHY and its keep-out ring,
which the DEF leaves out. The read-back opens each database of the set with
the place-and-route tool, writes its DEF and compares it, without comment
lines, with the signed-off layout's DEF, whose hash the manifest holds. The
GDS, netlists, SPEF and SDC carry the same layout in forms that do not depend
on that tool.

Corners are slow (1.08 V, 125 C, maximum RC), typical (1.20 V, 25 C, nominal
RC) and fast (1.32 V, -40 C, minimum RC). The SRAMs' fast views are
characterized at -55 C. The kit's extraction rules are nominal only, so
sign-off takes the maximum and minimum RC as 1.12 and 0.88 times the nominal
capacitance.

.. table:: Table 13. Files of the hand-off set

   ==============================================  ==========================================================
   File                                            Contents
   ==============================================  ==========================================================
   MANIFEST.txt                                    source commit, layout DEF hashes, database schema
                                                   revisions, SHA-256 of every file
   kde_engine/kde_engine.gds                       the full layout, with the partitions and SRAMs merged in
                                                   and the PHY cell empty
   kde_engine/kde_engine.odb                       the routed database, as signed off (OpenROAD database,
                                                   schema 0.139)
   kde_engine/kde_engine.lef                       abstract of sections 2, 7 and 8
   kde_engine/kde_engine_slow.lib, _typ, _fast     timing views in the function mode
   kde_engine/kde_engine.v                         routed netlist, with the partitions as instances of
                                                   kde_partition and the PHY as rx_phy
   kde_engine/kde_engine.pg.v                      the same netlist with supply pins
   kde_engine/kde_engine_slow.spef, _typ, _fast    parasitics of each corner
   kde_engine/kde_engine.MODE.CORNER.sdc           constraints of each mode (func, shift) at each corner
                                                   (slow, typ, fast), reference registers named
   kde_partition/kde_partition.gds                 the partition's layout, also merged into the top's
   kde_partition/kde_partition.odb                 the partition's routed database, as the top was built
                                                   with it (OpenROAD database, schema 0.139)
   kde_partition/kde_partition.lef                 the partition's abstract, as the top was built with it
   kde_partition/kde_partition_slow.lib, _typ,     the partition's timing views, as the top was signed off
   _fast                                           with them
   kde_partition/kde_partition.v, .pg.v            the partition's routed netlist, without and with supply
                                                   pins
   kde_partition/kde_partition_slow.spef, _typ,    the partition's parasitics of each corner
   _fast
   kde_partition/kde_partition.MODE.CORNER.sdc     the partition's constraints of each mode at each
                                                   corner, reference registers named
   rx_phy/README.rst                               marks the PHY's views as the project's, not the vendor's
   rx_phy/rx_phy.lef                               the PHY's abstract
   rx_phy/rx_phy_slow.lib, _typ, _fast             the PHY's timing views
   rx_phy/rx_phy_model.sv                          the PHY's behavioural model
   rx_phy/kde_tb_pkg.sv                            the testbench package whose queue feeds the model
   ==============================================  ==========================================================

For a flat timing run, the top's netlist and SPEF are read together with the
partition's, each partition's SPEF under its instance path, and the PHY by its
Liberty view. The chip merges the PHY's layout from the mixed-signal team into
the empty rx_phy cell of the GDS.

11 Spare Cells
--------------

Both levels hold clusters of spare cells for metal-only changes, added after
the global placement and before the scan chains were stitched (specification,
section 9.4). Each cluster holds one scan flop (sg13g2_sdfrbpq_1) for each
clock domain of its unit and one more, on the domain's clock tree, reset and
scan enable and stitched into one of its chains, two antenna diodes, and 29
gates whose outputs are open and whose inputs are tied low through
sg13g2_tielo cells. A fix connects these by metal only and stays inside one
level; a new signal between the top and a partition is a base change. The
gates and ties are dont_touch, and no spare stands in the PHY's keep-out, in
front of a bank's pin edge or in a channel. ``make spare-check`` holds each
level's routed database to these rules, to a reach of 200 um from every
logic cell to a spare gate or flop, and to sixteen free gates of release
1.3's mix within that reach.

.. generated spare cells, tables 14 and 15

Table 14 lists the 451 spare cells of kde_partition in 11 clusters, from the
routed database of commit 433c3d5 (layout 61c63ff0), as make spare-table
writes them (make spare-check: PASS). Positions are the mean of the cluster's
cell centres. Each flop is given with its clock domain and the scan chain of
the level that it lies on. No gate is used. The gates' outputs are open and
their inputs tied low.

.. table:: Table 14. Spare cells of kde_partition

   ===============  ============  =====  ===========================================  ================
   Cluster          x, y (um)     Cells  Contents                                     Flops
   ===============  ============  =====  ===========================================  ================
   lanes_0          386.9, 402.3  41     2 diodes, 8 ties, 7 nand2_1, 3 nand2_2, 6    core_clk chain 2
                                         nor2_2, 2 mux2_1, nor2_1, inv_1, a21oi_1,    core_clk chain 2
                                         o21ai_1, xor2_1, buf_2, a22oi_1, nand3_1,
                                         nor3_1, inv_2, buf_4
   lanes_1          38.6, 490.1   41     2 diodes, 8 ties, 7 nand2_1, 3 nand2_2, 6    core_clk chain 2
                                         nor2_2, 2 mux2_1, inv_2, buf_4, nor2_1,      core_clk chain 2
                                         inv_1, a21oi_1, o21ai_1, xor2_1, buf_2,
                                         a22oi_1, nand3_1, nor3_1
   lanes_2          710.8, 284.9  41     2 diodes, 8 ties, 7 nand2_1, 3 nand2_2, 6    core_clk chain 1
                                         nor2_2, 2 mux2_1, inv_1, a21oi_1, o21ai_1,   core_clk chain 1
                                         xor2_1, buf_2, a22oi_1, nand3_1, nor3_1,
                                         inv_2, buf_4, nor2_1
   lanes_3          249.6, 346.1  41     2 diodes, 8 ties, 7 nand2_1, 3 nand2_2, 6    core_clk chain 2
                                         nor2_2, 2 mux2_1, a22oi_1, nand3_1, nor3_1,  core_clk chain 2
                                         inv_2, buf_4, nor2_1, inv_1, a21oi_1,
                                         o21ai_1, xor2_1, buf_2
   adder_tree_0     521.5, 232.0  41     2 diodes, 8 ties, 7 nand2_1, 3 nand2_2, 6    core_clk chain 1
                                         nor2_2, 2 mux2_1, xor2_1, buf_2, a22oi_1,    core_clk chain 1
                                         nand3_1, nor3_1, inv_2, buf_4, nor2_1,
                                         inv_1, a21oi_1, o21ai_1
   log_unit_0       446.9, 538.9  41     2 diodes, 8 ties, 7 nand2_1, 3 nand2_2, 6    core_clk chain 3
                                         nor2_2, 2 mux2_1, nor3_1, inv_2, buf_4,      core_clk chain 3
                                         nor2_1, inv_1, a21oi_1, o21ai_1, xor2_1,
                                         buf_2, a22oi_1, nand3_1
   accumulators_0   402.2, 458.5  41     2 diodes, 8 ties, 7 nand2_1, 3 nand2_2, 6    core_clk chain 2
                                         nor2_2, 2 mux2_1, nor2_1, inv_1, a21oi_1,    core_clk chain 2
                                         o21ai_1, xor2_1, buf_2, a22oi_1, nand3_1,
                                         nor3_1, inv_2, buf_4
   accumulators_1   477.6, 713.0  41     2 diodes, 8 ties, 7 nand2_1, 3 nand2_2, 6    core_clk chain 3
                                         nor2_2, 2 mux2_1, buf_2, a22oi_1, nand3_1,   core_clk chain 3
                                         nor3_1, inv_2, buf_4, nor2_1, inv_1,
                                         a21oi_1, o21ai_1, xor2_1
   accumulators_2   226.6, 500.5  41     2 diodes, 8 ties, 7 nand2_1, 3 nand2_2, 6    core_clk chain 2
                                         nor2_2, 2 mux2_1, a21oi_1, o21ai_1, xor2_1,  core_clk chain 2
                                         buf_2, a22oi_1, nand3_1, nor3_1, inv_2,
                                         buf_4, nor2_1, inv_1
   row_sequencer_0  260.6, 191.5  41     2 diodes, 8 ties, 7 nand2_1, 3 nand2_2, 6    core_clk chain 0
                                         nor2_2, 2 mux2_1, xor2_1, buf_2, a22oi_1,    core_clk chain 0
                                         nand3_1, nor3_1, inv_2, buf_4, nor2_1,
                                         inv_1, a21oi_1, o21ai_1
   row_sequencer_1  288.1, 36.6   41     2 diodes, 8 ties, 7 nand2_1, 3 nand2_2, 6    core_clk chain 0
                                         nor2_2, 2 mux2_1, buf_4, nor2_1, inv_1,      core_clk chain 0
                                         a21oi_1, o21ai_1, xor2_1, buf_2, a22oi_1,
                                         nand3_1, nor3_1, inv_2
   ===============  ============  =====  ===========================================  ================

Table 15 lists the 627 spare cells of kde_engine in 15 clusters, from the
routed database of commit 433c3d5 (layout 9e4916d0), as make spare-table
writes them (make spare-check: PASS). Positions are the mean of the cluster's
cell centres. Each flop is given with its clock domain and the scan chain of
the level that it lies on. No gate is used. The gates' outputs are open and
their inputs tied low.

.. table:: Table 15. Spare cells of kde_engine

   ===============  =============  =====  ===========================================  =================
   Cluster          x, y (um)      Cells  Contents                                     Flops
   ===============  =============  =====  ===========================================  =================
   fifo_control_0   898.9, 632.3   43     2 diodes, 9 ties, 7 nand2_1, 3 nand2_2, 6    phy_clk chain 16
                                          nor2_2, 2 mux2_1, nor2_1, inv_1, a21oi_1,    core_clk chain 21
                                          o21ai_1, xor2_1, buf_2, a22oi_1, nand3_1,    phy_clk chain 16
                                          nor3_1, inv_2, buf_4
   fifo_control_1   573.2, 658.1   43     2 diodes, 9 ties, 7 nand2_1, 3 nand2_2, 6    phy_clk chain 16
                                          nor2_2, 2 mux2_1, buf_2, a22oi_1, nand3_1,   core_clk chain 21
                                          nor3_1, inv_2, buf_4, nor2_1, inv_1,         phy_clk chain 16
                                          a21oi_1, o21ai_1, xor2_1
   fifo_control_2   736.2, 658.5   43     2 diodes, 9 ties, 7 nand2_1, 3 nand2_2, 6    phy_clk chain 16
                                          nor2_2, 2 mux2_1, nand3_1, nor3_1, inv_2,    core_clk chain 21
                                          buf_4, nor2_1, inv_1, a21oi_1, o21ai_1,      phy_clk chain 16
                                          xor2_1, buf_2, a22oi_1
   dispatcher_0     1100.8, 439.9  41     2 diodes, 8 ties, 7 nand2_1, 3 nand2_2, 6    core_clk chain 19
                                          nor2_2, 2 mux2_1, xor2_1, buf_2, a22oi_1,    core_clk chain 19
                                          nand3_1, nor3_1, inv_2, buf_4, nor2_1,
                                          inv_1, a21oi_1, o21ai_1
   dispatcher_1     584.1, 393.0   41     2 diodes, 8 ties, 7 nand2_1, 3 nand2_2, 6    core_clk chain 18
                                          nor2_2, 2 mux2_1, inv_2, buf_4, nor2_1,      core_clk chain 18
                                          inv_1, a21oi_1, o21ai_1, xor2_1, buf_2,
                                          a22oi_1, nand3_1, nor3_1
   dispatcher_2     1403.9, 417.2  41     2 diodes, 8 ties, 7 nand2_1, 3 nand2_2, 6    core_clk chain 18
                                          nor2_2, 2 mux2_1, inv_1, a21oi_1, o21ai_1,   core_clk chain 18
                                          xor2_1, buf_2, a22oi_1, nand3_1, nor3_1,
                                          inv_2, buf_4, nor2_1
   dispatcher_3     824.3, 394.2   41     2 diodes, 8 ties, 7 nand2_1, 3 nand2_2, 6    core_clk chain 18
                                          nor2_2, 2 mux2_1, a21oi_1, o21ai_1, xor2_1,  core_clk chain 18
                                          buf_2, a22oi_1, nand3_1, nor3_1, inv_2,
                                          buf_4, nor2_1, inv_1
   dispatcher_4     1212.0, 496.8  41     2 diodes, 8 ties, 7 nand2_1, 3 nand2_2, 6    core_clk chain 19
                                          nor2_2, 2 mux2_1, nor2_1, inv_1, a21oi_1,    core_clk chain 19
                                          o21ai_1, xor2_1, buf_2, a22oi_1, nand3_1,
                                          nor3_1, inv_2, buf_4
   register_port_0  1049.8, 441.0  43     2 diodes, 9 ties, 7 nand2_1, 3 nand2_2, 6    sc_clk chain 17
                                          nor2_2, 2 mux2_1, nor3_1, inv_2, buf_4,      core_clk chain 19
                                          nor2_1, inv_1, a21oi_1, o21ai_1, xor2_1,     sc_clk chain 17
                                          buf_2, a22oi_1, nand3_1
   register_port_1  982.1, 225.1   43     2 diodes, 9 ties, 7 nand2_1, 3 nand2_2, 6    sc_clk chain 17
                                          nor2_2, 2 mux2_1, buf_4, nor2_1, inv_1,      core_clk chain 18
                                          a21oi_1, o21ai_1, xor2_1, buf_2, a22oi_1,    sc_clk chain 17
                                          nand3_1, nor3_1, inv_2
   register_port_2  1116.7, 651.3  43     2 diodes, 9 ties, 7 nand2_1, 3 nand2_2, 6    sc_clk chain 17
                                          nor2_2, 2 mux2_1, o21ai_1, xor2_1, buf_2,    core_clk chain 21
                                          a22oi_1, nand3_1, nor3_1, inv_2, buf_4,      sc_clk chain 17
                                          nor2_1, inv_1, a21oi_1
   ranker_0         1304.6, 689.1  41     2 diodes, 8 ties, 7 nand2_1, 3 nand2_2, 6    core_clk chain 21
                                          nor2_2, 2 mux2_1, nor2_1, inv_1, a21oi_1,    core_clk chain 21
                                          o21ai_1, xor2_1, buf_2, a22oi_1, nand3_1,
                                          nor3_1, inv_2, buf_4
   result_queue_0   1253.3, 810.2  41     2 diodes, 8 ties, 7 nand2_1, 3 nand2_2, 6    core_clk chain 22
                                          nor2_2, 2 mux2_1, xor2_1, buf_2, a22oi_1,    core_clk chain 22
                                          nand3_1, nor3_1, inv_2, buf_4, nor2_1,
                                          inv_1, a21oi_1, o21ai_1
   result_queue_1   1074.3, 864.0  41     2 diodes, 8 ties, 7 nand2_1, 3 nand2_2, 6    core_clk chain 23
                                          nor2_2, 2 mux2_1, a22oi_1, nand3_1, nor3_1,  core_clk chain 23
                                          inv_2, buf_4, nor2_1, inv_1, a21oi_1,
                                          o21ai_1, xor2_1, buf_2
   result_queue_2   1402.9, 867.8  41     2 diodes, 8 ties, 7 nand2_1, 3 nand2_2, 6    core_clk chain 23
                                          nor2_2, 2 mux2_1, nor2_1, inv_1, a21oi_1,    core_clk chain 23
                                          o21ai_1, xor2_1, buf_2, a22oi_1, nand3_1,
                                          nor3_1, inv_2, buf_4
   ===============  =============  =====  ===========================================  =================

.. end generated spare cells

11.1 Spares for a Metal-Only Change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every cluster holds the gates of release 1.3's change with margin: sixteen
two-input NAND and NOR gates, seven of them of drive 2, and two multiplexers,
besides one of each other spare form, so that every logic cell finds at
least sixteen free gates of that mix within 200 um (specification, section
9.4). No spare of release 1.5 is used. Release 1.3 used sixteen gates of
release 1.2's top, which the integration notes of commit ba7b0bf list.
``make eco-spare-choice`` places release 1.3's decode tree on the routed top
by the change library's own choice, without changing it, and reports the
clusters and the farthest gate (runs/2026-12-26_spare_reach.rst).
