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
   rst_n        8.092        n/a         8.453        n/a
   rx_data[0]   4.890        0.273       4.868        0.408
   rx_data[1]   4.892        0.272       4.869        0.407
   rx_data[2]   4.998        0.177       4.914        0.367
   rx_data[3]   4.901        0.260       4.873        0.402
   rx_data[4]   4.865        0.296       4.861        0.414
   rx_data[5]   4.999        0.176       4.914        0.366
   rx_data[6]   5.001        0.175       4.915        0.366
   rx_data[7]   4.845        0.315       4.854        0.419
   rx_data[8]   5.008        0.167       4.917        0.363
   rx_data[9]   4.829        0.330       4.849        0.424
   rx_data[10]  4.893        0.270       4.869        0.407
   rx_data[11]  4.897        0.265       4.871        0.405
   rx_data[12]  4.898        0.265       4.871        0.405
   rx_data[13]  4.905        0.256       4.875        0.401
   rx_data[14]  4.910        0.253       4.876        0.399
   rx_data[15]  4.884        0.276       4.865        0.409
   rx_data[16]  4.897        0.265       4.871        0.405
   rx_data[17]  5.011        0.163       4.920        0.360
   rx_data[18]  4.896        0.265       4.871        0.404
   rx_data[19]  4.993        0.181       4.913        0.366
   rx_data[20]  4.880        0.280       4.864        0.410
   rx_data[21]  4.995        0.181       4.915        0.366
   rx_data[22]  4.889        0.271       4.868        0.406
   rx_data[23]  5.013        0.162       4.921        0.359
   rx_data[24]  4.891        0.269       4.869        0.405
   rx_data[25]  4.983        0.192       4.910        0.370
   rx_data[26]  5.011        0.164       4.920        0.360
   rx_data[27]  4.993        0.182       4.914        0.367
   rx_data[28]  4.904        0.258       4.873        0.402
   rx_data[29]  4.992        0.183       4.914        0.366
   rx_data[30]  4.877        0.284       4.865        0.410
   rx_data[31]  4.982        0.193       4.910        0.370
   rx_enable    5.362        1.019       6.272        0.207
   rx_error     5.004        0.171       4.917        0.363
   rx_valid     5.003        0.172       4.916        0.365
   ===========  ===========  ==========  ===========  ==========

In the shift mode the PHY does not run, and its pins are only bounded by one 40 ns period.
The smallest shift-mode slack there is 35.905 ns.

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
