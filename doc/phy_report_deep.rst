.. Written by scripts/phy_report.py in make signoff from the routed layouts (top layout a4432966)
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
   rst_n        7.924        n/a         8.387        n/a
   rx_data[0]   4.673        0.473       4.782        0.486
   rx_data[1]   4.723        0.415       4.804        0.458
   rx_data[2]   4.771        0.384       4.824        0.448
   rx_data[3]   4.642        0.480       4.765        0.491
   rx_data[4]   4.654        0.491       4.774        0.494
   rx_data[5]   4.727        0.410       4.804        0.459
   rx_data[6]   4.639        0.484       4.762        0.495
   rx_data[7]   4.632        0.491       4.759        0.497
   rx_data[8]   4.639        0.483       4.763        0.494
   rx_data[9]   4.723        0.413       4.804        0.458
   rx_data[10]  4.721        0.415       4.804        0.458
   rx_data[11]  4.710        0.424       4.799        0.462
   rx_data[12]  4.705        0.429       4.798        0.463
   rx_data[13]  4.719        0.416       4.803        0.459
   rx_data[14]  4.719        0.416       4.801        0.461
   rx_data[15]  4.713        0.421       4.800        0.461
   rx_data[16]  4.680        0.445       4.784        0.473
   rx_data[17]  4.693        0.436       4.791        0.468
   rx_data[18]  4.681        0.446       4.787        0.471
   rx_data[19]  4.703        0.429       4.796        0.464
   rx_data[20]  4.705        0.424       4.796        0.463
   rx_data[21]  4.701        0.430       4.793        0.467
   rx_data[22]  4.690        0.439       4.789        0.469
   rx_data[23]  4.696        0.435       4.791        0.469
   rx_data[24]  4.684        0.443       4.785        0.473
   rx_data[25]  4.696        0.433       4.793        0.466
   rx_data[26]  4.703        0.428       4.796        0.464
   rx_data[27]  4.701        0.430       4.795        0.464
   rx_data[28]  4.703        0.428       4.795        0.465
   rx_data[29]  4.695        0.436       4.793        0.467
   rx_data[30]  4.728        0.407       4.806        0.456
   rx_data[31]  4.725        0.411       4.803        0.458
   rx_enable    5.285        1.084       6.239        0.233
   rx_error     4.700        0.429       4.792        0.466
   rx_valid     4.708        0.423       4.796        0.463
   ===========  ===========  ==========  ===========  ==========

In the shift mode the PHY does not run, and its pins are only bounded by one 40 ns period.
The smallest shift-mode slack there is 35.715 ns.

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
   slow    0.521 to 0.531   0.577 to 0.588   0.65   0.062
   fast    0.229 to 0.234   0.254 to 0.260   n/a    n/a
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
