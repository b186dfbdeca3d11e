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
   rst_n        8.228        n/a         8.506        n/a
   rx_data[0]   4.944        0.215       4.885        0.389
   rx_data[1]   4.813        0.344       4.842        0.428
   rx_data[2]   4.895        0.267       4.869        0.407
   rx_data[3]   4.888        0.273       4.866        0.409
   rx_data[4]   4.954        0.205       4.888        0.385
   rx_data[5]   4.884        0.277       4.864        0.411
   rx_data[6]   4.952        0.207       4.888        0.385
   rx_data[7]   4.883        0.278       4.865        0.410
   rx_data[8]   4.957        0.203       4.889        0.384
   rx_data[9]   4.953        0.207       4.888        0.386
   rx_data[10]  4.855        0.305       4.857        0.417
   rx_data[11]  4.899        0.261       4.872        0.402
   rx_data[12]  4.890        0.272       4.867        0.408
   rx_data[13]  4.939        0.221       4.884        0.390
   rx_data[14]  4.931        0.228       4.881        0.393
   rx_data[15]  4.937        0.223       4.884        0.390
   rx_data[16]  4.759        0.384       4.830        0.437
   rx_data[17]  4.913        0.245       4.873        0.399
   rx_data[18]  4.882        0.276       4.864        0.409
   rx_data[19]  4.930        0.230       4.881        0.393
   rx_data[20]  4.931        0.229       4.881        0.393
   rx_data[21]  5.021        0.153       4.924        0.355
   rx_data[22]  4.885        0.274       4.865        0.407
   rx_data[23]  4.887        0.272       4.867        0.406
   rx_data[24]  4.933        0.227       4.882        0.392
   rx_data[25]  4.894        0.265       4.870        0.404
   rx_data[26]  4.995        0.179       4.915        0.365
   rx_data[27]  4.897        0.262       4.871        0.403
   rx_data[28]  4.885        0.275       4.866        0.407
   rx_data[29]  5.007        0.167       4.919        0.361
   rx_data[30]  4.995        0.179       4.914        0.365
   rx_data[31]  4.888        0.273       4.867        0.406
   rx_enable    5.356        1.023       6.274        0.204
   rx_error     4.934        0.224       4.880        0.392
   rx_valid     4.915        0.241       4.872        0.399
   ===========  ===========  ==========  ===========  ==========

In the shift mode the PHY does not run, and its pins are only bounded by one 40 ns period.
The smallest shift-mode slack there is 35.822 ns.

3 Supply
--------

Table 2 gives the static drop on each PHY supply at 25 mA. Each feed is one
straight TopMetal2 line from the west edge into the PHY's pin, with no via on the way. Its
resistance is the kit's sheet resistance (0.0145 ohm per square) times the squares from
the edge to the middle of the pin. The limit is 1.0% of 1.20 V on each net.

.. table:: Table 2. Static drop on the PHY supplies

   =====  ========  =========  =======  ========  =========  ======
   Net    Width um  Length um  Squares  Ohm       Drop mV    Drop %
   =====  ========  =========  =======  ========  =========  ======
   VDDA   10.00     45.00      4.50     0.0653    1.631      0.136
   VSSA   10.00     45.00      4.50     0.0653    1.631      0.136
   =====  ========  =========  =======  ========  =========  ======

4 Figures to Confirm
--------------------

The figures above rest on the following values of the project's PHY views, which the
mixed-signal team must confirm or replace with its own views:

* rx_data, rx_valid and rx_error valid at most 3.4 ns and held at least 0.6 ns after
  word_clk rises at the pin, at every corner
* rx_enable setup of 1.5 ns and hold of 0.3 ns to word_clk at the pin
* rst_n asynchronous to word_clk, with no timing arc in the view
* 25 mA drawn from VDDA, returned on VSSA

The capture registers are clocked from a branch of their own behind the clock mux at the
word_clk pin, and their clock arrives early enough to meet the 0.6 ns output hold without
delay cells. The hold repair's 0.1 ns margin still places a small buffer on some rx_data
lines.

5 Result
--------

Every PHY pin has positive setup and hold slack at both corners, and each supply drop is
below 1.0%.
