.. Written by scripts/phy_report.py in make signoff from the routed layouts (top layout 6207a961)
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
   rst_n        7.881        n/a         8.375        n/a
   rx_data[0]   4.775        0.381       4.823        0.449
   rx_data[1]   4.632        0.492       4.759        0.497
   rx_data[2]   4.627        0.497       4.758        0.498
   rx_data[3]   4.646        0.479       4.764        0.493
   rx_data[4]   4.624        0.495       4.758        0.496
   rx_data[5]   4.614        0.502       4.754        0.500
   rx_data[6]   4.663        0.482       4.778        0.489
   rx_data[7]   4.763        0.392       4.822        0.450
   rx_data[8]   4.631        0.490       4.761        0.495
   rx_data[9]   4.639        0.483       4.764        0.492
   rx_data[10]  4.636        0.486       4.763        0.493
   rx_data[11]  4.639        0.482       4.764        0.492
   rx_data[12]  4.722        0.414       4.804        0.458
   rx_data[13]  4.635        0.485       4.762        0.493
   rx_data[14]  4.722        0.414       4.803        0.459
   rx_data[15]  4.717        0.418       4.802        0.460
   rx_data[16]  4.703        0.428       4.795        0.465
   rx_data[17]  4.663        0.458       4.777        0.478
   rx_data[18]  4.655        0.464       4.775        0.480
   rx_data[19]  4.685        0.440       4.787        0.470
   rx_data[20]  4.687        0.442       4.790        0.469
   rx_data[21]  4.679        0.445       4.785        0.471
   rx_data[22]  4.683        0.444       4.787        0.471
   rx_data[23]  4.706        0.424       4.797        0.462
   rx_data[24]  4.686        0.441       4.788        0.470
   rx_data[25]  4.704        0.429       4.796        0.464
   rx_data[26]  4.702        0.428       4.796        0.464
   rx_data[27]  4.699        0.432       4.795        0.465
   rx_data[28]  4.678        0.450       4.785        0.473
   rx_data[29]  4.703        0.428       4.796        0.464
   rx_data[30]  4.710        0.423       4.796        0.464
   rx_data[31]  4.702        0.429       4.795        0.465
   rx_enable    5.310        1.059       6.220        0.249
   rx_error     4.686        0.440       4.785        0.473
   rx_valid     4.686        0.441       4.785        0.472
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
   slow    0.520 to 0.527   0.577 to 0.585   0.65   0.065
   fast    0.229 to 0.233   0.255 to 0.259   n/a    n/a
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
