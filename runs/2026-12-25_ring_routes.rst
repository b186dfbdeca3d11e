==================================
Ring Route Check on the Routed Top
==================================

The statement of work allows no signal route in the PHY's keep-out ring but
the PHY's own, and nothing may cross the PHY macro below TopMetal2. The
floorplan check held this rule, together with a rule that no signal wire or
pin lies above the top routing layer. Both rules read each net's wire through
a ``getShapes`` method that neither the router nor OpenROAD provides. They ran
only in ``make kde_engine-check``, which reads the placed layout
(3_place.def). That layout has no wires, so the method was never called and
both rules passed without reading a wire.

Both rules were removed from the floorplan check. The rule on the top layer
was dropped, since sign-off's routing check judges the top routing layer and
the pin rules already hold every port to its layers. The ring rule became
``make ring-routes``, which ``make final-checks``, and with it
``make signoff``, now runs. It reads the top's routed DEF (6_final.def) in the
router, finds the instance of rx_phy and grows its box by PHY_RING from the
top's flow settings (40 um). Every shape of every signal net is read:
segments, vias and patches from each wire's shape iterator, and any special
wiring of a signal net. Supply nets are left out. A shape below TopMetal2 that
overlaps the PHY and its ring fails unless its net is on a PHY pin. A PHY
net's shape over the PHY's own box fails unless it touches that net's pin
shape on the same layer. The check also fails when it reads no shape in the
ring.

On commit 373337c of main, whose top layout equals release 1.1's (final DEF
sha256 d5c8de65...), the check passed:

.. code-block:: text

   PHY u_rx_phy at (40.000 370.440) (490.000 690.440), ring 40 um, 41 signal nets on its pins
   Signal wire shapes: 149824 read (65832 vias), 41 below TopMetal2 in the PHY and its ring, 41 of them on PHY nets
   PASS  ring routes: 41 wire shapes in the PHY and its 40 um ring below TopMetal2, all of PHY nets,
         none over the PHY off its pins (149824 signal wire shapes read)

The 41 shapes are the Metal3 wires from the PHY's 37 east pins and its four
lane pins. Each enters the PHY's box only to reach its pin, by 0.335 um on
the east edge and 0.42 um on the west edge.
Table 1 compares the two rules.

.. table:: Table 1. The ring rule before and after

   ========================  ======================  ===============================  =======
   Rule                      Layout read             Wire shapes read                 Verdict
   ========================  ======================  ===============================  =======
   floorplan check (before)  placed (3_place.def)    0                                passed
   make ring-routes (after)  routed (6_final.def)    149,824, of which 41 in the      PASS
                                                     PHY and its ring
   ========================  ======================  ===============================  =======

The release fault ``wire_through_ring`` adds a 60 um Metal3 segment of
core_rst_n from (500, 700) to (560, 700) um to a copy of the routed top
(``plant.py def-wire``). It crosses the ring's east edge just north of the
PHY. The build's 6_final.def was copied aside, the fault was planted and the
check was run, and then the copy was put back. On the planted DEF the check
failed with the following lines:

.. code-block:: text

   other net in the ring: core_rst_n on Metal3 (499.900 699.900) (560.100 700.100)
   FAIL  wire shapes of other nets in the PHY and its 40 um ring below TopMetal2: 1

After the clean DEF was restored (same sha256), the check passed again with
the figures above. Some further faults were planted by hand and caught, and
were not kept as entries. A Via2 of core_rst_n in the ring was caught as
another net's shape. A Metal3 segment of a PHY output net over the PHY's box
was caught as a shape over the PHY off its pins. The placed DEF, which has no
wires, failed with "no signal wire shape read in the PHY and its 40 um ring".

OpenROAD 26Q2 can't run the check, because its Tcl has no wire shape
iterator. Its path iterator, which both tools have, leaves out the 8,770
patches of this DEF (141,054 shapes in both tools).

The fault was not run through ``signoff run --release``. Its net and
coordinates belong to this layout, so it must be aimed again after a new
layout of the top.
