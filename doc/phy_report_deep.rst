.. Written by scripts/phy_report.py in make signoff from the routed layouts (top layout 3ee5ebbc)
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
   rst_n        7.794        n/a         8.337        n/a
   rx_data[0]   4.664        0.459       4.769        0.488
   rx_data[1]   4.664        0.459       4.769        0.488
   rx_data[2]   4.665        0.458       4.769        0.488
   rx_data[3]   4.660        0.463       4.767        0.490
   rx_data[4]   4.662        0.462       4.768        0.489
   rx_data[5]   4.654        0.468       4.768        0.489
   rx_data[6]   4.653        0.468       4.767        0.489
   rx_data[7]   4.650        0.470       4.767        0.489
   rx_data[8]   4.651        0.469       4.768        0.488
   rx_data[9]   4.646        0.473       4.766        0.490
   rx_data[10]  4.635        0.482       4.761        0.494
   rx_data[11]  4.731        0.402       4.807        0.455
   rx_data[12]  4.727        0.405       4.805        0.456
   rx_data[13]  4.640        0.478       4.761        0.495
   rx_data[14]  4.636        0.481       4.760        0.495
   rx_data[15]  4.720        0.410       4.801        0.459
   rx_data[16]  4.703        0.424       4.796        0.464
   rx_data[17]  4.633        0.483       4.760        0.495
   rx_data[18]  4.717        0.414       4.801        0.459
   rx_data[19]  4.714        0.416       4.799        0.461
   rx_data[20]  4.642        0.476       4.763        0.492
   rx_data[21]  4.631        0.484       4.759        0.495
   rx_data[22]  4.712        0.418       4.799        0.462
   rx_data[23]  4.717        0.413       4.800        0.460
   rx_data[24]  4.722        0.407       4.803        0.457
   rx_data[25]  4.709        0.417       4.798        0.461
   rx_data[26]  4.711        0.418       4.800        0.460
   rx_data[27]  4.712        0.418       4.800        0.460
   rx_data[28]  4.713        0.416       4.800        0.460
   rx_data[29]  4.710        0.419       4.799        0.461
   rx_data[30]  4.679        0.465       4.782        0.486
   rx_data[31]  4.677        0.467       4.781        0.487
   rx_enable    5.360        1.016       6.261        0.213
   rx_error     4.714        0.414       4.795        0.465
   rx_valid     4.715        0.413       4.795        0.464
   ===========  ===========  ==========  ===========  ==========

In the shift mode the PHY does not run, and its pins are only bounded by one 40 ns period.
The smallest shift-mode slack there is 35.697 ns.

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
   slow    0.533 to 0.542   0.590 to 0.600   0.65   0.050
   fast    0.233 to 0.236   0.258 to 0.262   n/a    n/a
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
