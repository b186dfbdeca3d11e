.. Written by scripts/phy_report.py in make signoff from the routed layouts and
   sign-off's extracted corners. Do not edit.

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
   rst_n        7.914        n/a         8.380        n/a
   rx_data[0]   4.922        0.257       4.886        0.397
   rx_data[1]   4.917        0.263       4.882        0.401
   rx_data[2]   4.927        0.253       4.887        0.395
   rx_data[3]   4.922        0.258       4.884        0.399
   rx_data[4]   4.920        0.260       4.883        0.400
   rx_data[5]   4.920        0.260       4.883        0.400
   rx_data[6]   4.925        0.255       4.886        0.396
   rx_data[7]   4.924        0.256       4.886        0.396
   rx_data[8]   4.914        0.266       4.881        0.402
   rx_data[9]   4.922        0.257       4.886        0.397
   rx_data[10]  4.938        0.241       4.894        0.388
   rx_data[11]  4.919        0.260       4.884        0.398
   rx_data[12]  4.912        0.267       4.881        0.402
   rx_data[13]  4.918        0.261       4.884        0.399
   rx_data[14]  4.928        0.251       4.891        0.391
   rx_data[15]  4.926        0.253       4.890        0.392
   rx_data[16]  4.894        0.284       4.876        0.406
   rx_data[17]  4.898        0.280       4.879        0.403
   rx_data[18]  4.918        0.261       4.887        0.395
   rx_data[19]  4.910        0.268       4.884        0.398
   rx_data[20]  4.925        0.254       4.889        0.393
   rx_data[21]  4.923        0.255       4.888        0.394
   rx_data[22]  4.919        0.260       4.888        0.394
   rx_data[23]  4.918        0.260       4.887        0.395
   rx_data[24]  4.917        0.261       4.888        0.394
   rx_data[25]  4.923        0.255       4.888        0.393
   rx_data[26]  4.917        0.262       4.886        0.395
   rx_data[27]  4.922        0.256       4.888        0.394
   rx_data[28]  4.921        0.257       4.888        0.394
   rx_data[29]  4.917        0.262       4.888        0.394
   rx_data[30]  4.919        0.260       4.887        0.395
   rx_data[31]  4.919        0.260       4.887        0.395
   rx_enable    5.333        1.040       6.254        0.221
   rx_error     4.907        0.271       4.882        0.399
   rx_valid     4.920        0.259       4.888        0.394
   ===========  ===========  ==========  ===========  ==========

In the shift mode the PHY does not run, and its pins are only bounded by one 40 ns period.
The smallest shift-mode slack there is 36.023 ns.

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
   slow    0.463 to 0.482   0.518 to 0.539   0.65   0.111
   fast    0.201 to 0.212   0.225 to 0.238   n/a    n/a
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
