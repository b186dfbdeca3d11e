=================
Release 1.4 Run
=================

``make release`` was run on a clean checkout of commit a028291, with build/
empty, an environment cleared to PATH, PDK_ROOT and FLOW_HOME, and HOME
naming a folder that did not exist. It synthesized both levels from rtl/,
which carries release 1.3's RESULTS saturation, built them to GDS, ran the
whole sign-off of the partition and then of the top, the floorplan checks,
the checks of the routed layouts and the four-state simulation, and then
``signoff run --release`` of each with every planted fault. The run took
3,137 s (52 minutes) on 8 cores and ended with exit status 0. ``make
doc/layout.png``, ``make handoff``, ``make handoff-compare``, ``make
handoff-doc`` and ``make spare-table SPARE_DOC=doc/integration.rst``
followed in the same checkout, with the PHY report and the picture that the
run had rewritten set aside while the hand-off set was built, so that the
set is marked as built from the commit.

Release 1.4 was made twice before (below). At commit 258bef1 every check
passed but the flat hold slack in shift mode came out at +0.046 ns, 4 ps
short of the +0.050 ns that the project keeps; commit 75ab95e mends the
cause, the routed stage's hold repair timing shift mode with ideal clocks
(runs/2026-12-26_shift_hold.rst). At commit c74fc2f every target was met,
but the hand-off views of the result link lay up to +7.1 ps from the netlist
against a bound of +7 ps; commit 029b805 puts a buffer beside each clock
pin, whose net the views carry as one capacitance
(runs/2026-12-26_clock_pin_views.rst), and a028291 adds its records.

.. code-block:: text

   SIGNOFF PASS kde_partition: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS kde_engine: 32 passed; not applicable: frozen, rebuilt
   Floorplan check: passed                  (both levels)
   PASS  flat timing func slow / func fast / shift slow / shift fast
   PASS  core_clk spread within 0.20 ns at slow / at fast
   PASS  TM2.bR: no line wider than 5.0 um within 5.0 um of a neighbour over 50.0 um
   PASS  ring routes: 41 wire shapes in the PHY and its 40 um ring below TopMetal2, all of PHY nets, none over the PHY off its pins (163980 signal wire shapes read)
   PASS  stricter antenna deck: 0 markers on kde_engine in 31 rules
   SCAN PASS: 4 chains / SCAN PASS: 24 chains
   PASS  kde_partition: spare cells / PASS  kde_engine: spare cells
   PASS  kde_partition worst data slew 0.5322 ns on net2515 (sg13g2_inv_2, fanout 3), 0 nets over 0.75 ns
   PASS  kde_engine    worst data slew 0.6748 ns on net17600 (sg13g2_buf_1, fanout 1), 0 nets over 0.75 ns
   PASS  farthest gate 101.9 um from the counter, within the reach of 200 um
   PASS  PHY interface within its limits
   BENCH PASS                               (four-state simulation)
   SIGNOFF PASS kde_partition: 31 passed    (release, faults 5 of 5)
   SIGNOFF PASS kde_engine: 32 passed       (release, faults 7 of 7)

Both levels are signed off in the whole run and in the release run, under
the locked limits and the locked bench, with the record check against
runs/signoff.csv (written by a whole ``make signoff SIGNOFF_RECORD=--record``
at commit 029b805, whose layouts, bench and configurations are those of the
release) passing. The final DEFs are the partition's b23c0b57 and the top's
51c98b48 (sha256, first eight digits), the same as in that whole run.

.. table:: Table 1. Main figures of the release run

   ==============================  ===============  ===============  ===============
   Figure                          kde_partition    kde_engine       release 1.3
   ==============================  ===============  ===============  ===============
   setup slack, slow (ns)          +0.363           +1.034           +0.413 / +1.050
   hold slack, fast (ns)           +0.079           +0.137           +0.073 / +0.068
   worst data-path slew, slow (ns) 0.532            0.675            1.362 / 2.111
   placed cells                    11,636           9,673            11,119 / 7,912
   spares (clusters)               451 (11)         625 (15)         222 (11) / 168 (21)
   channel repeaters               n/a              784              n/a
   die area (um²)                  567,181          4,075,153        unchanged
   static IR drop                  0.03%            0.40%            0.03% / 0.35%
   ==============================  ===============  ===============  ===============

The top's hold slack is its shift mode's; in function mode it is +0.178 ns.
The project's checks of the routed layouts gave: flat setup +1.074 ns at
slow; flat hold +0.079 ns at fast in both modes (the partition's paths into
its SRAMs' data inputs); the broadcast into u_proton +4.09 ns and the
results back from it +4.50 ns at slow (release 1.3: +1.88 and +2.44 ns);
phy_clk at the 34 capture registers 0.569 to 0.587 ns late at slow against
0.65 ns; core clock spread 0.170 ns at slow and 0.080 ns at fast against
0.20 ns; the worst PHY pin +0.211 ns (rx_enable hold, fast); every logic
cell within 130.1 um (partition) and 126.3 um (top) of a spare, with at
least 29 free gates of release 1.3's mix within 200 um; release 1.3's
decode tree placed by the kept spare choice on two clusters, farthest gate
101.9 um from the counter.

Hand-off
--------

``make handoff`` built the set and read both routed databases back to their
signed-off DEFs. ``make handoff-compare`` passed: the set's netlist and SPEF
equal sign-off's, every group's worst port slack in the netlist and the
views within bounds of sign-off's tables, and every port's views within the
bounds of the netlist at every corner:

.. code-block:: text

   PASS  read-back of kde_engine: every port budget met at slow (setup) and fast (hold) by the views and the netlist, abstract as laid out, views and netlist as sign-off times them, views within their bounds at every port and corner

The views less the netlist lay between -9.8 ps (cfg_addr[12], hold) and
+2.4 ps (res_data[51], hold) at the slow corner, -6.1 and +2.0 ps at the
typical corner and -3.6 and +1.4 ps at the fast corner. ``make handoff-doc``
and ``make spare-table`` then wrote the integration notes' tables from this
set, and the integration notes (section 5) give the new margins.

Earlier Release Runs
--------------------

The release run of commit c74fc2f passed in the same way in 3,048 s: both
levels SIGNOFF PASS in the whole and the release run, faults 5 of 5 and 7 of
7, every project check passing, final DEFs b23c0b57 and f07b1268, top setup
+1.033 ns and hold +0.129 ns, flat hold +0.079 ns in both modes, core clock
spread 0.165 and 0.068 ns. ``make handoff-compare`` failed on eight outputs
of the result link (+7.1 ps at res_data[14], hold, slow, against +7 ps),
which the clock-pin buffers then brought within bounds.

The release run of commit 258bef1 passed in the same way in 3,155 s: both
levels SIGNOFF PASS in the whole and the release run, faults 5 of 5 and 7 of
7, every project check passing, final DEFs b23c0b57 and 2140a083. Its top
had setup +1.041 ns and hold +0.061 ns, and the flat hold in shift mode was
+0.046 ns (scan_in[20] into u_hit_fifo.dropped_count_q[5]), 4 ps short of
the project's +0.050 ns. ``make handoff-compare`` failed there on two outputs
of the result link (+7.0 ps at res_data[51], hold, slow). Commits 4851ddb and
e527451 followed it (the port-buffer hook in one pass; the wire-fit script's
header), with which both levels rebuilt to the same final DEFs.

A release run before that, of commit 0112954, passed in the same way in
3,092 s (final DEFs b23c0b57 and 7d62c268). ``make handoff`` passed, but
``make handoff-compare`` failed on the register port's inputs: the top's
views read up to 11.9 ps from the netlist at cfg_addr[5] (setup, typical;
bound -10 ps) and +7.7 ps (hold, fast; bound +6 ps). The global placement
had put these ports' buffers in the band above the maps, up to 450 um from
their pins. Commit 25b17e6 stands the register port's buffers beside their
pins, after which the register port's ports lie within -7.1 to +2.3 ps.
Moving the result link's buffers the same way took the core clock spread to
0.257 ns, so they stay where they were.

What was not run
----------------

The metal-only change stage itself (``make kde_engine-eco``) and its [frozen]
configuration were not run on release 1.4's top, since release 1.4 makes no
change; only its spare choice was, as a dry run. The wire values of the
router and the clock tree were fitted to release 1.3's layouts and not
fitted again to these.
