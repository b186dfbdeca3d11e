===========================================
Top: Antennas and Shift-Mode Hold
===========================================

The first whole sign-off of the top failed on four checks. DRC, LVS,
routing, crossings, clocks, levels and the lane-efficiency goal passed.

.. code-block:: text

   FAIL  antenna  6 nets break an antenna rule: net2191 on Metal3 at
         u_kaon/bc_offset[30] (ratio 253.68, at most 200.00) ...
   FAIL  slack    hold/shift/slow_1p08V_125C: -0.19714 ns, scan_en to
         u_hit_fifo.g_commit_sync[3].u_sync.stage_q[1]/SCE; 10 of 4616 endpoints
   FAIL  power    the workload test=workload runs sc_clk at 10.3 ns, and
         the mode func signs it off at 50 ns
   ERROR ir       the workload's power is not known

The partition's abstract places each input's gate on Metal5, where the
partition's own wiring reaches it. The router's antenna check therefore
judged the broadcast bus only from Metal5 up, where the driver has already
joined, while sign-off counts the gate on every layer of the top's wiring.
A diode now stands beside each of the 508 partition inputs before global
routing, and after the stock repair a round of repair runs against a copy of
the abstract in sign-off's terms, then once more against the abstract.

The func constraints cut hold from scan_en and hold scan_mode at 0, so the
flow never timed scan_en against scan_clk. The scan clock reaches the PHY
domain's flops through the port buffer, the clock mux and the tree, 0.4 ns
after scan_en. A hold pass against both modes after the clock tree added 8
buffers.

The workload run loaded its tables with sc_clk at 10.3 ns. It now moves
sc_clk to 50 ns before traffic and prints the window, which both levels'
power settings take.

.. table:: Table 1. Top sign-off slack before and after (ns)

   ==============  =================  =================
   Mode, corner    Setup              Hold
   ==============  =================  =================
   func slow       1.392 to 1.561     0.206 to 0.209
   func fast       3.378 to 3.378     0.063 to 0.062
   shift slow      13.429 to 13.777   -0.197 to 0.209
   shift fast      16.159 to 16.280   -0.051 to 0.062
   ==============  =================  =================

Antenna violations fell from 6 nets to 0, and the router found 0 violations
before and after. These figures come from ``signoff run --only
slack,antenna,routing,electrical`` on the rebuilt layout (commit a9c8196).
DRC and LVS of the new layout wait for the next whole run.

Because sign-off reads only what a block's LEF states about its pins, the
top's GDS of commit 399fb59 was also run through a stricter copy of the
kit's antenna deck, in which a diode no longer excuses a gate whose driver
only a higher metal joins (klayout, 4 minutes). It reported no marker. That
copy of the deck was not seen to fail on a bad layout, so the result rests
on the deck as modified.
