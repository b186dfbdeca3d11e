=====================================
Strip Floorplan at About 5:1
=====================================

Release 1.0 is a strip of 5,121.12 by 801.36 um (6.39:1), against the strip
of about 5:1 that the statement of work asks for. Its partition is 898.08 by
631.26 um, because two banks side by side set the width and 52% starting
utilization the height. The locked limits now bound the strip's shape
(strip_aspect, die_width_um / die_height_um) to 4.5 to 5.5, with the area
maxima unchanged (576,000 um² for the partition, 4,164,000 um² for the top).

A strip of about 5:1 at the same area needs a partition of about 750 um on
each side. Two banks side by side (833.28 um) or four stacked (765.36 um) do
not fit in that, so some banks must be turned or the partition must grow in
one direction. Three arrangements were derived and compared.

1 Arrangements
--------------

All three were built from commit 6a759f9, whose partition scripts take the
arrangement from BANK_ARRANGEMENT, with
``make BUILD=<folder> BANK_ARRANGEMENT=<name> LAYOUT_THREADS=4 kde_partition-grt``
in a build folder of their own, from the same synthesized netlist (122,896.6
um² of standard cells). The strip figures apply the top's derivation
(specification, section 9) to each partition outline. Release 1.0's
arrangement is given for reference, from its own build.

.. table:: Table 1. Partition arrangements at placement and global route

   ==============  ================  ====================  ===========  ==========================  ===========  ===================
   Arrangement     Partition (um)    Strip (um)            Strip shape  Global-route overflow       Setup at     Setup at global
                                                                                                    placement    route (slow)
   ==============  ================  ====================  ===========  ==========================  ===========  ===================
   corners (1.0)   898.08 x 631.26   5,121.12 x 774.90     6.61:1       223 tracks, 0 edges short   +0.777 ns    +0.202 ns
   column          661.92 x 854.28   4,176.48 x 997.92     4.19:1       4,055 tracks, 1,000 short   +0.758 ns    stopped
   turned row      850.56 x 665.28   4,931.04 x 808.92     6.10:1       15,244 tracks, 6,986 short  +0.619 ns    stopped
   pinwheel        750.24 x 756.00   4,529.76 x 899.64     5.04:1       149 tracks, 0 edges short   +0.870 ns    +0.424 ns
   ==============  ================  ====================  ===========  ==========================  ===========  ===================

The strip figures use the new channel heights (section 2), so the reference
row reads 6.61:1 rather than release 1.0's 6.39:1. A strip of the column
arrangement would cover 4.168 mm², above the top's maximum.

Column. The four banks stand in one column at the west edge, in facing pairs
(R0 over MX) across two 40 um channels, with the logic in a band 240 um wide
beside them. The channels add 80 um to the height, so the strip is too tall
(4.19:1) and too large. Global routing overflowed at the mouths of the
channels, where each pair's wiring turns east into the band (tightest at
(0, 245) um, 203% of what detailed routing can fill), and the flow stopped.

.. image:: partition_column.png
   :width: 240

Turned row. The four banks, turned by 90 degrees, stand in one row along the
north edge, in facing pairs (R90 beside R270) across two vertical 40 um
channels, with the logic in a band below. Every bank's wiring leaves through
the bottom of a channel, so Metal2 asked for 106% of its tracks there (up to
403% of what detailed routing can fill near (504, 245) um), and the flow
stopped. The row is also too wide for the strip (6.10:1).

.. image:: partition_row.png
   :width: 240

Pinwheel. One bank lies along each edge, going round the core, and every pin
edge faces the logic in the middle: bank 0 along the north edge (R0), bank 1
up the east edge (R270), bank 2 along the south edge (MX) and bank 3 up the
west edge (R90). The core is square. The ``bc_`` pins take the open part of
the south edge between banks 3 and 2, and the ``out_`` pins that of the north
edge between banks 0 and 1. Global routing ended with 149 tracks of overflow
on 111 gcell edges and none short, less than release 1.0's 223, and setup at
global route was 0.22 ns better than release 1.0's.

.. image:: partition_pinwheel.png
   :width: 240

The pinwheel was the only arrangement that routed globally and the only one
inside 4.5 to 5.5, so it alone was routed. The other two were not routed,
and the arrangement switch was taken out of the scripts after this
comparison (commit 682bf8c).

Two banks of the pinwheel are turned, which the specification had ruled out
because a bank's signal pins (Metal2) and supply pins (Metal4) both run
north to south. Turned, they run east to west. The signal pins are reached on
Metal3, and the router found no violation at them. The supply pins are
crossed by the partition's TopMetal1 stripes and joined by via stacks. A
first grid, in which the turned banks' macro grid had TopMetal1 straps of its
own, left both turned banks cut off (PSM-9098, 0 cells and 2 block pins
each). With the macro grid reduced to a connection from Metal4 to TopMetal1,
and the stripes of one net 30.24 um apart so that one always lies over the
38.8 um that VDD! covers, the grid is whole.

2 Channels of the Top
---------------------

The north and south channels were 80 um each, set by hand. They are now
derived from what they carry (specification, section 9.2): at the west end of
the partition row the north channel holds the four ``out_`` buses (220
wires) and the south channel the ``bc_`` bus, the partitions' scan chains and
scan control, the core reset and the clock trunk (153 wires). On Metal3 and
Metal5, with tracks 0.42 um apart and filled to 60%, this gives 79.38 um
north and 56.70 um south. The routed top was then measured by the wires that
cross the channels just east of the top region:

.. table:: Table 2. Horizontal wires in the channels of the routed top

   =======  =======  ====================  ===================  ====================
   Channel  Height   Nets at x = 1,455 um  Nets at x = 2,970 um  Share of the tracks
                                                                at x = 1,455 um
   =======  =======  ====================  ===================  ====================
   north    79.38    169 (88 M3, 81 M5)    107                  45%
   south    56.70    170 (75 M3, 95 M5)    136                  63%
   =======  =======  ====================  ===================  ====================

The south channel holds 17 nets more than the derivation counts (repeated
nets and the register port's wires near the top region), so its fill is 63%
instead of 60%. The router left no violation in either channel.

3 Top Floorplan
---------------

With the pinwheel partition and the derived channels the strip is 4,529.76 by
899.64 um, 5.04:1 and 4.075 mm². The top region keeps its width (the two
pixel maps side by side, 918.72 um), and the extra height goes below the
maps: the FIFO's top lines up with the partition row, the dispatcher band
between the FIFO and the maps is 300 um, near release 1.0's 302.95 um, and
the register port takes the 127.69 um below the maps. The PHY's parallel pins
stay level with the dispatcher band, so the PHY moved 105.84 um north.

The first top layout stopped in the final report with VDD cut off above the
PHY ring (PSM-0069, 139 cells). With the PHY higher, a TopMetal2 strap now
straddled the ring's north edge. The grid clean-up had cut it back, and had
also removed the via stacks of the standard-cell rail just north of the ring,
whose centres lay inside the strap. The clean-up now removes, outside the
keep-out, only the vias onto the cut layer, and the floorplan check's rule
that no supply shape reaches over 1 um into the ring holds.

.. code-block:: text

   Strip outline
     north channel       4 x 55 result wires x 0.42 um / (2 layers x 0.60) = 79.38 um
     south channel       153 wires x 0.42 um / (2 layers x 0.60) = 56.70 um
     PHY column          40 + 450.00 + 40 ring = 530.00 um
     top region          5 + max(2 x 416.64 + 60, FIFO 702.83) + 20 = 918.72 um
     partition row       4 x 750.24 + 3 x 20 = 3060.96 um
     width               530.00 + 918.72 + 3060.96 + 20 east = 4529.76 um
     core height         56.70 south + 756.00 + 79.38 north = 892.08 um, in 236 rows
     die                 4529.76 x 899.64 um, 5.04 : 1, 4.075 mm2
     register port band  756.00 - 136.97 - 300 - 191.34 = 127.69 um below the maps

4 Result
--------

.. table:: Table 3. Flow figures of the pinwheel layout against release 1.0

   ===========================  ==================  ==================
   Figure                       Release 1.0         Pinwheel
   ===========================  ==================  ==================
   partition outline            898.08 x 631.26 um  750.24 x 756.00 um
   partition area               566,922 um²         567,181 um²
   partition setup, final       +0.227 ns           +0.460 ns
   partition hold, final        +0.065 ns           +0.065 ns
   top outline                  5,121.12 x 801.36   4,529.76 x 899.64
   top area                     4,103,861 um²       4,075,153 um²
   top global-route overflow    104 tracks, 9 short 98 tracks, 0 short
   ===========================  ==================  ==================

The flow's figures are its own estimates; sign-off's follow.

5 Sign-Off and Checks
---------------------

``make signoff SIGNOFF_RECORD=--record`` at commit 71ac215, in the working
build, gave SIGNOFF PASS at both levels and wrote the figures into
runs/signoff.csv. Every project check passed: the floorplan checks of both
levels (now run in the router), flat timing, clock spread, TopMetal2 spacing,
scan shift through all 24 chains, the PHY report and the four-state
simulation.

.. table:: Table 4. Sign-off figures against release 1.0

   =========================  ===================  ===================
   Figure                     Release 1.0          Release 1.1 layout
   =========================  ===================  ===================
   partition setup / hold     +0.159 / +0.079 ns   +0.387 / +0.065 ns
   top setup / hold           +1.417 / +0.061 ns   +0.866 / +0.034 ns
   flat setup / hold          +0.733 / +0.061 ns   +0.866 / +0.034 ns
   strip_aspect               6.3905               5.0351
   top die area               4,103,861 um²        4,075,153 um²
   partition IR drop          0.05%                0.03%
   top IR drop                0.46%                0.35%
   core_clk spread            0.209 / 0.087 ns     0.170 / 0.098 ns
   PHY pins, worst            +0.162 ns            +0.153 ns
   placed cells               4 x 10,859 + 7,888   4 x 10,849 + 7,786
   =========================  ===================  ===================

The top's setup slack fell by 0.55 ns. Its worst path now runs from the
register port's address register (u_regport_sc.request_addr_q[10]) through
the read decode to u_regport_core.response_rdata_q[10] (+0.87 ns at slow),
through three nets with slews of 1.0 to 1.5 ns; it was not looked into
further, since the path meets timing with 10% of the period to spare. The broadcast to the farthest
partition has +1.51 ns (u_proton/addr_q[5]), and the results from it +1.89
ns, in the flat timing at the slow corner. The bench's latency assertion of
six cycles for the dispatch runs on the RTL, which did not change, and
passed in the sign-off bench runs.

Each layout fault was planted again by hand in a copy of this build and run
with its command. Six were caught as configured, with the PHY ring fault
moved to (520.8, 525.42) um inside the ring's new place and the pin fault to
x = 262.56 um, inside the new stretch of the south edge where the ``bc_``
pins lie. The output detour (out_valid's resistance and capacitance times
400) was not caught: on the pinwheel the partition's output buffer sits at
the pin, and the net has 22 ohm and 0.45 fF, so 400 times that still left
5 ns of slack. With a factor of 1,000 the flat timing fails at slow (-4.09
ns), and the fault now uses that factor.

The stricter copy of the kit's antenna deck, as 'signoff help closing'
gives it (a diode no longer excuses a gate that only a higher metal joins
to its driver), was run once with KLayout on the top's GDS of this layout
(the merged GDS holds the partitions): 0 markers in 5 minutes. The deck was
not seen to fail on a bad layout.
