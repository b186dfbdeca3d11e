================================
Top: First Floorplan to GDS
================================

The first global route of the top, on a scratch netlist with the flow scripts
then in progress, showed 4,532 overflowing gcell edges. Three causes were
found in the congestion map and the layout picture.

* The port buffering had put buffers on lane_p and lane_n, so the analog
  lanes crossed the PHY's 40 um ring twice. The lane nets are now
  dont_touch.
* The south-edge ports under the pixel maps passed through a 20 um gap. The
  gap is now 60 um.
* The partition's global-route adjustments of 0.65 and 0.5 on Metal2 and
  Metal3 starved the top's channels. The top uses 0.3 and 0.2.

Overflow fell to 493 edges. The rest sat in the PHY's Metal3 pin lanes
through the ring and in the south channel where the broadcast bus turns into
u_electron's spine, and detailed routing closed both. The power grid had also
been drawn over the PHY, so a script now cuts the digital grid back from the
PHY and its ring and puts the supply pins at the TopMetal2 strap ends on the
west and east edges.

With the project netlist and constraints (flow scripts of commit 470a51e)
the strip came out at 5,121.12 x 805.14 um (6.4:1). The plan's 5.2 x 1.06 mm
assumed partitions of 15,000 cells, and the synthesized partition is 635 um
tall.

.. table:: Table 1. Top by stage

   =========================  ==========  ==========  ===========  ============
   Stage                      WNS (ns)    Hold (ns)   Overflow     Router DRC
   =========================  ==========  ==========  ===========  ============
   global placement           +1.276      -0.608      877 edges    --
   routed, flow extraction    +1.663      +0.060      --           0
   =========================  ==========  ==========  ===========  ============

The partitions are timed here by their Liberty views alone. The top scan
chains are 171 flops (phy_clk), 90 (sc_clk) and six of 182 or 183 (core_clk),
none longer than a partition chain.

The placed top is shown below, rendered from 3_place.def by
flow/common/picture.tcl at a width of 1,000 pixels.

.. image:: kde_engine_placed.png
