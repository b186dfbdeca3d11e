.. Written by scripts/phy_report.py in make signoff from the routed layouts (top layout 51c98b48)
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
   rst_n        8.199        n/a         8.502        n/a
   rx_data[0]   4.871        0.293       4.867        0.409
   rx_data[1]   4.865        0.299       4.865        0.411
   rx_data[2]   4.779        0.377       4.828        0.444
   rx_data[3]   4.876        0.289       4.868        0.408
   rx_data[4]   4.861        0.305       4.860        0.417
   rx_data[5]   4.862        0.304       4.860        0.416
   rx_data[6]   4.860        0.306       4.860        0.416
   rx_data[7]   4.786        0.370       4.829        0.443
   rx_data[8]   4.857        0.309       4.857        0.419
   rx_data[9]   4.858        0.308       4.859        0.417
   rx_data[10]  4.777        0.379       4.825        0.446
   rx_data[11]  4.867        0.298       4.865        0.411
   rx_data[12]  4.770        0.385       4.823        0.448
   rx_data[13]  4.861        0.303       4.862        0.413
   rx_data[14]  4.863        0.301       4.860        0.416
   rx_data[15]  4.853        0.312       4.857        0.419
   rx_data[16]  4.838        0.325       4.853        0.421
   rx_data[17]  4.853        0.311       4.858        0.417
   rx_data[18]  4.860        0.304       4.861        0.414
   rx_data[19]  4.847        0.316       4.855        0.420
   rx_data[20]  4.861        0.302       4.861        0.414
   rx_data[21]  4.845        0.319       4.856        0.419
   rx_data[22]  4.858        0.306       4.861        0.414
   rx_data[23]  4.855        0.308       4.858        0.417
   rx_data[24]  4.852        0.311       4.858        0.417
   rx_data[25]  4.853        0.310       4.859        0.416
   rx_data[26]  4.855        0.309       4.859        0.416
   rx_data[27]  4.860        0.303       4.860        0.415
   rx_data[28]  4.845        0.319       4.856        0.419
   rx_data[29]  4.855        0.308       4.860        0.415
   rx_data[30]  4.845        0.319       4.856        0.419
   rx_data[31]  4.851        0.313       4.859        0.416
   rx_enable    5.386        0.997       6.264        0.211
   rx_error     4.838        0.325       4.853        0.422
   rx_valid     4.841        0.322       4.854        0.420
   ===========  ===========  ==========  ===========  ==========

In the shift mode the PHY does not run, and its pins are only bounded by one 40 ns period.
The smallest shift-mode slack there is 35.849 ns.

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
   slow    0.514 to 0.530   0.569 to 0.587   0.65   0.063
   fast    0.224 to 0.234   0.249 to 0.260   n/a    n/a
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
