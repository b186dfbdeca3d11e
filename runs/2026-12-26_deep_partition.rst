============================================
The Deep-Bank Partition: Floorplan and Lanes
============================================

The deep-bank partition kde_deep_partition holds four
RM_IHPSG13_1P_1024x32_c2_bm_bist banks (416.64 x 336.46 um, every signal pin
on one long edge, supply pins upright on Metal4) and 9,216 standard cells of
122,804 um2 from synthesis. At 52% starting utilization the core is 892.80 x
892.08 um in 236 rows (52.10%) and the die 897.60 x 899.64 um, 807,517 um2
against the limit of 835,000 um2. The core is square in every arrangement
below, so the top's strip has the same height in each. In every arrangement
the capture registers stand at the banks' DOUT pins, the clock gate beside
clk and scan_en, and the banks are clocked ahead of the registers by the
base's bank clock lead. Every run below used the same netlist (commit
2cf632d), settings and seed, with 4 threads, in a build folder of its own;
its slacks come from the flow's own estimates (placement: the kit's wire
values, ideal clocks; global route: the fitted wire values, propagated
clocks).

1 Arrangements
--------------

Three arrangements were placed and routed globally. Table 1 describes them,
and the pictures show the cells after the repairs at global route.

.. table:: Table 1. Arrangements

   ========  ===============================================  ==============================================
   Name      Banks                                            Logic
   ========  ===============================================  ==============================================
   pinwheel  one along each edge, turned alternately (R0,     a cross of 140 um arms round a 220 um square,
             R270, MX, R90), as in the base                   each arm in front of one bank's pin edge
   columns   flat in the corners, north pair R0, south MX     a 220 um band across the middle and a 59 um
                                                              spine from edge to edge
   spine     upright in the corners, west pair R90, east      a 220 um spine from south to north and a 59 um
             pair R270                                        gap between the banks of each column
   ========  ===============================================  ==============================================

.. image:: deep_partition_pinwheel.png
   :width: 32%
.. image:: deep_partition_columns.png
   :width: 32%
.. image:: deep_partition_spine.png
   :width: 32%

Table 2 compares them. The bank read runs from a bank's clock through A_DOUT
into bank_data_q; address and enable are A_ADDR, A_MEN, A_REN and A_WEN.

.. table:: Table 2. Arrangements at placement and global route

   ==================================================  ================  ================  ================
   Figure                                              pinwheel          columns           spine
   ==================================================  ================  ================  ================
   wire at global placement (HPWL, um)                 390,034           407,566           391,438
   overflow estimated at placement (tracks on edges)   241 on 162        1,065 on 508      682 on 650
   overflow after global route and repair              305 on 193        1,668 on 806      638 on 479
   tightest area at global route                       108%, centre      122%, south       108%, centre
                                                                         port mouth
   wire at global route (um)                           693,661           701,433           698,140
   setup at placement, worst (ns)                      +0.298            +0.104            -0.448
   setup at global route, worst (ns)                   +0.515            +0.431            +0.423
   bank read at global route (ns)                      +0.737            +0.814            +0.864
   bank read less the lead (ns)                        +0.304            +0.341            +0.354
   bank address and enable at global route (ns)        +3.019            +1.567            +1.735
   repair at global route                              378 cells sized,  68 setup          100 setup
                                                       14 slew buffers   buffers           buffers
   ==================================================  ================  ================  ================

The pinwheel was chosen. At global route it has a fifth of the columns'
overflow and half of the spine's, the shortest wire, and the most setup
slack, reached by sizing alone. The bank read is the same in all three
within 50 ps once the lead is taken off, because the capture registers stand
at the pins in each. Its address and enable keep about 3 ns, against 1.6 to
1.7 ns where two banks share one side of the logic. The columns put 132
ports into the 55 um mouth of their spine (122% of capacity there), and
their tree gave the lead only by moving the registers (0.338 ns within the
0.02 ns shift limit). The spine spreads the ports, but its gaps between the
banks pull lanes away from the spine, and its reset reached a spare flop
through nine buffers across the whole spine. The turned banks' supply pins
are reached by the straps in the pinwheel, as sign-off's grid check found
no supply pin cut off.

2 Lanes Beside Their Banks
--------------------------

Lanes 2b and 2b+1 read bank b's capture registers directly. On the
unguided pinwheel only lanes 0, 2 and 5 lie mostly in the arm in front of
their own bank (97%, 72% and 91% of their cells); the placer gathers lanes
0, 6 and 7 in the west arm, 1, 3 and 5 in the east arm and 2 and 4 in the
north arm, and leaves the south arm to the ports. Four guides were tried.
A lane's gates were taken as the fan-in of its registers that reaches no
other lane's, about 890 cells (11,000 um2) a lane, 60% of the partition's
cell area. Table 3 gives the results at global route.

.. table:: Table 3. Lane guides

   =================================================  ==================  ===========================================
   Guide                                              HPWL at placement   Result
   =================================================  ==================  ===========================================
   none (pinwheel)                                    390,034 um          overflow 305 on 193 edges, setup +0.510,
                                                                          hold +0.135 ns
   inclusive region of both lanes of a bank, in       476,248 um          every lane in its arm; overflow 2,564 on
   front of its pin edge, 71% fill                                        1,485 edges, setup +0.007, hold +0.012 ns,
                                                                          capture to lanes +0.662 to +0.014 ns
   the same at 78% fill                               467,995 um          overflow 2,286 on 1,569 edges, setup
                                                                          -0.078, hold +0.008 ns
   one region a lane over its own 16 outputs          476,777 um          clock step stopped: bank lead 0.564 ns,
                                                                          outside 0.45 +/- 0.08 ns (FLW-927)
   a region a bank, 110 um deep, at the inner or      546,408 um and      stopped at the spare cells (FLW-954)
   outer end of the edge                              491,303 um
   =================================================  ==================  ===========================================

The placer kept every other cell out of the regions, inclusive as they
were, so at 62% fill the rest of the logic stood at 95% and detailed
placement stopped; 71% is the partition's mean fill. Along the pin edge a
lane's 16 outputs span 170 um, which stretches its subtractor's carry chain,
the bands cover the banks' address and enable pins in the middle of each
edge, and bank 3's band fills the south arm where the ports enter. No guide
came near the targets of +0.30 ns setup and +0.050 ns hold, so the
partition stays unguided and tb/pending lists the lanes beside their banks
as missed. The unguided lanes' paths close with 0.66 ns at global route and
1.35 ns at sign-off.

3 Final Layout
--------------

The pinwheel was routed with no violation (commit e1ec582) and timed by
``signoff run signoff/kde_deep_partition.toml --only timing`` at 8.695 ns.
Table 4 gives the banks' figures, read with sign-off's extraction; the lead
is the mean clock arrival at the 128 capture registers less the mean at the
four banks' clock pins.

.. table:: Table 4. Bank figures of the final layout, ns

   ==============================================  =======================  =======================
   Figure                                          Slow                     Fast
   ==============================================  =======================  =======================
   bank clock lead                                 0.466 (registers 1.127,  0.206 (registers 0.494,
                                                   banks 0.660)             banks 0.288)
   bank read setup, u_bank_0 A_DOUT[22]            +0.764                   +5.604
   bank read hold                                  +6.508                   +2.334
   bank address and enable setup (u_bank_1 A_MEN)  +3.396                   +6.506
   bank address and enable hold (u_bank_3 A_ADDR)  +0.471                   +0.154
   ==============================================  =======================  =======================

The bank's clock to DOUT is 7.706 ns at slow with the late derate, so the
read keeps +0.764 ns only because of the lead and the capture registers at
the pins. Setup is +0.633 ns in func (scan_en to the clock gate) and hold
+0.125 ns at fast; the lanes' distance registers, which synthesis reported
at -0.395 ns with ideal wires, stand at +1.349 ns.

4 Not Checked
-------------

The wire values of the clock tree and the router are the base partition's,
not fitted to this layout's extraction. The spine run needed a corrected
copy of the shared spare script: its nearest free site keeps the last row
searched rather than the nearest, so a cluster for a cell over a bank was
put 200 um away until FLW-954 stopped the run. The committed layouts do not
meet that case, and the script is unchanged, because the fix would move the
base's spares.
