.. Written by scripts/phy_report.py in make signoff from the routed layouts (top layout 9e4916d0)
   and sign-off's extracted corners, and copied here by make handoff-doc. Do not edit.

========================================
Receive PHY Interface: Timing and Supply
========================================

1 Design
--------

The receive PHY (rx_phy, instance u_rx_phy) sits at the west end of the engine strip. Its
received words are captured on phy_clk just east of its keep-out ring, and its supplies
VDDA and VSSA are fed on TopMetal2 from the west edge. The figures below come from the routed
layout of both levels, timed flat with extracted parasitics, 5% OCV derates and the clock
uncertainty of the constraints. They rest on the PHY's abstract and timing views, so they
are estimates until the mixed-signal team's own views replace them.

2 Pin Timing
------------

Table 1 gives the slack in ns at every PHY pin in the functional mode. Outputs are timed
up to their capture registers, inputs at the pin against word_clk. The reset pin is an
asynchronous input bounded by one period and has no hold check (n/a).

.. table:: Table 1. Slack at the PHY pins (ns)

   ===========  ===========  ==========  ===========  ==========
   Pin          Setup, slow  Hold, slow  Setup, fast  Hold, fast
   ===========  ===========  ==========  ===========  ==========
   rst_n        7.894        n/a         8.378        n/a
   rx_data[0]   4.650        0.471       4.767        0.488
   rx_data[1]   4.645        0.474       4.766        0.488
   rx_data[2]   4.631        0.489       4.761        0.494
   rx_data[3]   4.342        0.754       4.640        0.611
   rx_data[4]   4.643        0.480       4.765        0.491
   rx_data[5]   4.656        0.465       4.771        0.484
   rx_data[6]   4.652        0.470       4.768        0.488
   rx_data[7]   4.648        0.472       4.766        0.489
   rx_data[8]   4.630        0.488       4.760        0.495
   rx_data[9]   4.638        0.483       4.763        0.492
   rx_data[10]  4.625        0.493       4.757        0.497
   rx_data[11]  4.642        0.476       4.765        0.489
   rx_data[12]  4.634        0.482       4.761        0.492
   rx_data[13]  4.623        0.491       4.756        0.496
   rx_data[14]  4.632        0.483       4.760        0.493
   rx_data[15]  4.614        0.498       4.751        0.501
   rx_data[16]  4.603        0.505       4.747        0.503
   rx_data[17]  4.610        0.501       4.749        0.502
   rx_data[18]  4.604        0.507       4.747        0.504
   rx_data[19]  4.666        0.453       4.783        0.472
   rx_data[20]  4.614        0.497       4.753        0.498
   rx_data[21]  4.590        0.515       4.743        0.506
   rx_data[22]  4.612        0.498       4.751        0.500
   rx_data[23]  4.690        0.434       4.793        0.464
   rx_data[24]  4.675        0.449       4.786        0.470
   rx_data[25]  4.572        0.529       4.735        0.512
   rx_data[26]  4.571        0.532       4.734        0.515
   rx_data[27]  4.602        0.508       4.747        0.503
   rx_data[28]  4.608        0.503       4.748        0.502
   rx_data[29]  4.617        0.497       4.754        0.497
   rx_data[30]  4.705        0.424       4.798        0.461
   rx_data[31]  4.700        0.428       4.798        0.461
   rx_enable    5.476        0.915       6.303        0.176
   rx_error     4.693        0.433       4.793        0.464
   rx_valid     4.695        0.432       4.795        0.463
   ===========  ===========  ==========  ===========  ==========

In the shift mode the PHY does not run, and its pins are only bounded by one 40 ns period.
The smallest shift-mode slack there is 35.404 ns.

3 Capture Clock
---------------

The 34 capture registers of rx_data, rx_valid and rx_error are clocked from a branch of
their own behind the clock mux at the word_clk pin. The PHY's output hold is checked
against their clock, so its late arrival is bounded by the capture branch's budget of the
specification where one is stated. Table 2 gives the arrival in ns after word_clk at the
PHY pin, with the derates, in the functional mode.

.. table:: Table 2. phy_clk arrival at the capture registers (ns)

   ======  ===============  ===============  =====  ======
   Corner  Early            Late             Bound  Margin
   ======  ===============  ===============  =====  ======
   slow    0.529 to 0.544   0.585 to 0.602   0.65   0.048
   fast    0.232 to 0.240   0.258 to 0.267   n/a    n/a
   ======  ===============  ===============  =====  ======

4 Supply
--------

Table 3 gives the static drop on each PHY supply at 25 mA. Each feed is one
straight TopMetal2 line from the west edge into the PHY's pin, with no via on the way. Its
resistance is the kit's sheet resistance (0.0145 ohm per square) times the squares from
the edge to the middle of the pin. The limit is 1.0% of 1.20 V on each net.

.. table:: Table 3. Static drop on the PHY supplies

   =====  ========  =========  =======  ========  =========  ======
   Net    Width um  Length um  Squares  Ohm       Drop mV    Drop %
   =====  ========  =========  =======  ========  =========  ======
   VDDA   10.00     45.00      4.50     0.0653    1.631      0.136
   VSSA   10.00     45.00      4.50     0.0653    1.631      0.136
   =====  ========  =========  =======  ========  =========  ======

5 Figures to Confirm
--------------------

The figures above rest on the following values of the project's PHY views, which the
mixed-signal team must confirm or replace with its own views:

* rx_data, rx_valid and rx_error valid at most 3.4 ns and held at least 0.6 ns after
  word_clk rises at the pin, at every corner
* rx_enable setup of 1.5 ns and hold of 0.3 ns to word_clk at the pin
* rst_n asynchronous to word_clk, with no timing arc in the view
* 25 mA drawn from VDDA, returned on VSSA

6 Result
--------

Every PHY pin has positive setup and hold slack at both corners, phy_clk reaches the
capture registers within its bound, and each supply drop is below 1.0%.
