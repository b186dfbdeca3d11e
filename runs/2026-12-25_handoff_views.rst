===================================
Hand-Off Views and Their Read-Back
===================================

.. note::

   The commits named in this record were made on a side branch from 373337c and taken into main with the same content as: 29cfe88 as f3b0757. The figures come from the side branch's commits.

``make handoff`` used to copy the flow's own files, with one nominal SPEF a
level, no views of the top, and the constraints as written, which need
sign-off's helper to place the port budgets and so cannot be read by the
chip's tools. It now writes the
top's abstract and its three timing views, takes sign-off's per-corner
extraction and routed netlist of each level, writes each mode's constraints
with the reference registers named, and ends with a read-back check.

The set was built with ``make handoff-set`` at commit 7571bf2 from the
layouts already in this branch's build folder, which were not rebuilt. The
top's layout (6_final.def 6ffdc7be) was routed with the antenna and
shift-hold repair of commit a9c8196, and the partition's (6_final.def
9a38a568, GDS bf947061) is the one the top was built with. The checkout is
newer than that build, so the partition's views were declared old with
``make -o`` to keep make from writing them again. Sign-off's parasitics-only
runs took 16 s (partition) and 22 s (top), the three view sessions of the top
4 s, and the read-back 5 s. Besides the PHY view's known warning on word_clk,
each view session warned that the view writer leaves out exceptions given
with -through or -to, so that the view may be too tight. Of those in the
views SDC, only the bounds on the scan outputs reach a port, so the views time
scan_out more tightly than the block's constraints do.

The read-back passed. The views give core_clk a late insertion delay of
2.845 ns at the slow and 1.160 ns at the fast corner, against sign-off's mean
register arrival of 2.852 and 1.127 ns on the same layout, so the fast view
carries its own clock-to-output and not the slow one.

.. code-block:: text

   res_ready in       1  setup  slow       3.900    1.8424  res_ready -> u_block/res_ready
   cfg_* in          50  hold   fast       0.000    0.1237  cfg_wdata[12] -> u_block/cfg_wdata[12]
   outline       5121.12 x 805.14 um, as the layout's die
   supplies      VDD 30, VDDA 1, VSS 30, VSSA 1 on TopMetal2; VSSA 84.40 um from VDD at the closest
   keep-out      u_rx_phy with its 40 um ring, x 0.00 to 530.00, y 228.38 to 628.38 um, blocked on Metal1 to TopMetal2
   PASS  read-back of kde_engine: every port budget met at slow (setup) and fast (hold) by the views and the netlist, abstract as laid out

Table 1 compares the worst slack of each port group. The sign-off figures
come from the endpoint tables of two runs. One is ``signoff run
signoff/kde_engine.toml --only slack,clocks`` on the hand-off layout, which
gave the same worst setup (+1.5613 ns) and hold (+0.0620 ns) as the whole
sign-off of commit 399fb59. The other is the last whole sign-off in this
build folder, the failing first run of the top (commit e781e54), whose layout
was rerouted after it. Its report gives the same per-check figures where a
check's worst path is a budget port, such as output hold at the fast corner
(+0.178 ns on res_data[8]).

.. table:: Table 1. Worst slack by port group (ns)

   ===============  =====  ======  =======  =============  ==================  ==================
   Group            Check  Corner  Views    Netlist, set   Sign-off, this      Sign-off, e781e54
                                            SDC            layout
   ===============  =====  ======  =======  =============  ==================  ==================
   res_ready in     setup  slow    +1.842   +1.699         +1.690              +1.693
   cfg_* in         setup  slow    +23.845  +23.777        +23.777             +23.429
   res_* out        setup  slow    +3.904   +3.857         +3.866              +3.809
   cfg_* out        setup  slow    +26.337  +26.312        +26.312             +26.311
   res_ready in     hold   fast    +0.206   +0.114         +0.116              +0.116
   cfg_* in         hold   fast    +0.124   +0.131         +0.129              +0.129
   res_* out        hold   fast    +0.161   +0.182         +0.180              +0.178
   cfg_* out        hold   fast    +0.283   +0.248         +0.250              +0.252
   ===============  =====  ======  =======  =============  ==================  ==================

The netlist with the set's SDC agrees with sign-off within 0.01 ns. Its
reference registers are chosen over all three corners at once, where sign-off
chooses one for each corner. The views read 0.15 ns more setup and 0.09 ns
more hold at res_ready than sign-off. They count each budget from the late
insertion delay, while the block's constraints also derate the reference
register's clock path by 5%, late for setup and early for hold. In the slow
path from res_ready that reference arrives at 2.99 ns, against a mean of
2.85 ns. A chip timed on the views should keep that much margin at
res_ready.

The check was shown to fail three times. A first version stopped on a Tcl
error in its timing run, and every section was reported missing. With a copy
of the limits in which res_ready's budget was raised from 3.9 to 5.9 ns, it
ended with exit status 1.

.. code-block:: text

   FAIL  res_ready in setup slow: slack -0.1576 ns against a budget of 5.9 ns
   FAIL  res_ready in: the set's SDC gives max delays ["(3.9, 'core_clk')"], the limits 5.9 ns on core_clk
   FAIL  read-back of kde_engine: 2 faults

With the fast view taken out of a copy of the set, it failed on the missing
view and did not start the netlist run. The layout tables of the integration
notes were then written from this set by ``make handoff-doc``, after the
floorplan checks (``make kde_engine-check``) had confirmed the scan chain
lengths against the current placement.

``make handoff`` was not run from a clean checkout, because it rebuilds both
layouts. No whole sign-off, DRC or LVS was run on this layout in this build
folder. The typical views and the partition's constraints were written but
not timed, and the abstract was not tried in a chip floorplan.

Release layout
--------------

``make handoff`` was run again after ``make release`` on the clean checkout
of commit 832a9b1 (93 s), on the layout of the release run (top
6_final.def 750c57cf, outline 5,121.12 by 801.36 um). The read-back passed.
Table 3 gives its worst slack by port group, for the views and for the
routed netlist with the hand-off SDC, which on the earlier layout matched
sign-off within 0.01 ns. That set's SDC placed the budgets of all corners
at one register; the comparison with sign-off's own endpoint tables on this
layout is the next section.

.. table:: Table 3. Worst slack by port group on the release layout (ns)

   ===============  =====  ======  =======  =============
   Group            Check  Corner  Views    Netlist, set
                                            SDC
   ===============  =====  ======  =======  =============
   res_ready in     setup  slow    +1.865   +1.735
   cfg_* in         setup  slow    +23.630  +23.580
   res_* out        setup  slow    +3.896   +3.804
   cfg_* out        setup  slow    +26.280  +26.233
   res_ready in     hold   fast    +0.239   +0.132
   cfg_* in         hold   fast    +0.135   +0.134
   res_* out        hold   fast    +0.136   +0.163
   cfg_* out        hold   fast    +0.288   +0.260
   ===============  =====  ======  =======  =============

Release layout compared with sign-off
-------------------------------------

The comparison was run on the release layout (top 6_final.def 750c57cf),
first in the working build while the scripts were written, which gave the
failures below, and then by ``make handoff-compare`` after ``make release``
and ``make handoff`` in the clean checkout of commit 95980ae, which gave the
figures below. It compares the hand-off set with the whole sign-off of the
top in the same build folder.

The routed netlist of the set equals sign-off's export (whole file), and the
slow and fast SPEF equal sign-off's extraction once the *DATE line, which
names the time of each run, is left out. The first comparison failed on that
line alone.

The set's SDC used to place the budgets of all three corners at one
register, picked in one session with all corners, and the netlist's hold
slack then differed from sign-off's by up to 12.7 ps (Table 3: res_ready hold
+0.132 against +0.1447 ns). Sign-off times one corner a session, and its
register nearest the mean arrival differs from corner to corner (res_ready at
the slow corner: u_dispatch.map_data_q[0][19], at the fast corner a
synchronizer stage of the hit FIFO, at the typical corner
u_dispatch.map_wdata_q[7]). The set now has one SDC for each mode and
corner. Written one corner a session in OpenSTA from the netlist, the slow
SDC named u_result_queue.res_data_q[32] and the netlist's res_ready setup
slack was +1.7419 against sign-off's +1.7352 ns (6.7 ps). Written by the
router from the layout's LEF and DEF, it named u_dispatch.map_data_q[0][14];
the router and OpenROAD take different paths through sign-off's helper
(tools/README.rst, section 6). Written in OpenROAD from the layout's LEF and
DEF, as sign-off reads the layout, every corner's SDC names sign-off's
register, and the netlist gives sign-off's worst slack in every port group
to 0.1 ps.

The views were first timed under sign-off's driver and load and at sign-off's
reference arrivals, but without on-chip variation. Inputs agreed within
3.8 ps; outputs did not: res_* setup +217.7 ps, res_* hold +79.8 ps and
cfg_* hold +28.8 ps. The view writer puts the block's 5% derates into the
setup and hold arcs only. The clock-to-output arcs are the underated delay
(res_valid: 4.4548 ns from the clock pin, against 4.6696 ns with the 1.05
late derate in the netlist, and 4.6696 / 1.05 = 4.447 ns). With the set's
derates applied to cell and net delays in the views' session, as a chip
applies its own to any cell, every group agrees within 6.3 ps (Table 4).
The integration notes, section 5, state this.

.. table:: Table 4. Worst slack by port group, views and netlist against sign-off (ns)

   ============  =====  ======  ========  ========  ========  =========  ======  =======
   Group         Check  Corner  Sign-off  Netlist   Views     Reference  Delay   Allowed
   ============  =====  ======  ========  ========  ========  =========  ======  =======
   res_ready in  setup  slow    +1.7352   +1.7352   +1.7364   3.6069     2.1204  0.0212
   cfg_* in      setup  slow    +23.5797  +23.5797  +23.5794  0.5611     3.7247  0.0372
   res_* out     setup  slow    +3.8042   +3.8042   +3.7979   3.6069     4.6976  0.0470
   cfg_* out     setup  slow    +26.2333  +26.2333  +26.2324  0.5611     2.0277  0.0203
   res_ready in  hold   fast    +0.1447   +0.1447   +0.1435   1.2738     0.2144  0.0021
   cfg_* in      hold   fast    +0.1322   +0.1322   +0.1314   0.2290     0.1085  0.0011
   res_* out     hold   fast    +0.1503   +0.1503   +0.1524   1.2738     1.4741  0.0147
   cfg_* out     hold   fast    +0.2619   +0.2619   +0.2622   0.2290     0.5409  0.0054
   ============  =====  ======  ========  ========  ========  =========  ======  =======

Reference is the arrival of sign-off's reference register (late for setup,
early for hold), at which the views' budgets were placed. Delay is the
block's delay on the worst path in the netlist (port to register for an
input, clock edge to port for an output), and Allowed is 0.5 ps or 1% of it.
The largest differences were traced:

- res_* out hold, +2.1 ps (1.4% of the slack, 0.14% of the 1.474 ns path):
  the view's fall arc at res_data[42] is interpolated between table points
  at 0 and 0.0966 ns of input slew and at 0.9 and 23.4 fF of load, and gives
  1.4673 ns at the 0.0226 ns slew and 20.9 fF of the run, 3.6 ps more than the
  netlist's 1.4638 ns from the pin; the clock's driver loads the view's pin
  as one capacitance of 17.4 fF where sign-off drives the extracted RC net,
  which gives the driver 1.5 ps less delay in the views.
- res_* out setup, -6.3 ps (0.13% of the 4.698 ns path): the same two
  approximations on the res_valid arc at the slow corner; not decomposed
  further.

The comparison was also run on a copy of the release set in which the
typical corner's SDC and Liberty stood in for the slow ones. The views then
missed sign-off by -353 to +1,817 ps at the slow corner and failed. The
netlist, with the typical corner's reference registers, missed by 5.6 to
12.3 ps; the first version of the check allowed the netlist the views' 1% of
the path's delay and let that pass. The netlist, which is timed from
sign-off's own netlist and extraction, is now held to 0.5 ps, and the same
copy fails on all four setup groups of the netlist as well. With that
change (after commit 7a5d231), ``make handoff-compare`` was run again on
the release checkout's set and passed with the figures of Table 4.

The comparison ends with the read-back's own line:

.. code-block:: text

   PASS  read-back of kde_engine: every port budget met at slow (setup) and fast (hold) by the views and the netlist, abstract as laid out, views and netlist as sign-off times them

The views' own read-back, with each budget placed at the views' late
insertion delay and a sharp clock edge at the pins (the first section of
this record), gave the views' column of Table 3 again on this layout. It reads
res_ready 0.13 ns better at setup than sign-off, because the views' late
insertion delay (3.481 ns at the slow corner) lies below sign-off's
reference arrival (3.607 ns).

Release 1.1 layout compared with sign-off
-----------------------------------------

On the pinwheel layout of release 1.1 (run in the working build after the
whole sign-off of commit 71ac215, and again in the release checkout), the
netlist and SPEF of the set again equal sign-off's, and the netlist gives
sign-off's worst slack in every port group to 0.1 ps. The views stay inside
the bound at the slow corner but not in fast-corner hold:

.. table:: Table 5. Worst slack by port group on the release 1.1 layout (ns)

   ============  =====  ======  ========  ========  ========  =========  ======  =======
   Group         Check  Corner  Sign-off  Netlist   Views     Reference  Delay   Allowed
   ============  =====  ======  ========  ========  ========  =========  ======  =======
   res_ready in  setup  slow    +1.7733   +1.7733   +1.7765   2.4162     2.1051  0.0211
   cfg_* in      setup  slow    +25.5614  +25.5614  +25.5658  0.2784     1.7717  0.0177
   res_* out     setup  slow    +3.8423   +3.8423   +3.8335   2.4162     3.4688  0.0347
   cfg_* out     setup  slow    +26.9229  +26.9229  +26.9155  0.2784     1.0554  0.0106
   res_ready in  hold   fast    +0.1483   +0.1483   +0.1450   0.8754     0.2234  0.0022
   cfg_* in      hold   fast    +0.1489   +0.1489   +0.1423   0.1056     0.1170  0.0012
   res_* out     hold   fast    +0.1637   +0.1637   +0.1673   0.8754     1.0891  0.0109
   cfg_* out     hold   fast    +0.1639   +0.1639   +0.1686   0.1056     0.3195  0.0032
   ============  =====  ======  ========  ========  ========  =========  ======  =======

.. code-block:: text

   FAIL  res_ready in hold fast: views slack +0.1450 ns against sign-off's +0.1483 ns, -3.3 ps, beyond 2.2 ps
   FAIL  cfg_* in hold fast: views slack +0.1423 ns against sign-off's +0.1489 ns, -6.6 ps, beyond 1.2 ps
   FAIL  cfg_* out hold fast: views slack +0.1686 ns against sign-off's +0.1639 ns, +4.7 ps, beyond 3.2 ps
   FAIL  read-back of kde_engine: 3 faults

The three groups are paths of the top's own logic (register port and result
queue) with 0.12 to 0.32 ns of block delay, so the bound is 1.2 to 3.2 ps.
The cause of the larger differences on this layout was not traced. To see
whether another view writer would do better, the slow and fast views were
written once in OpenROAD from the layout's LEF and DEF with the same SDC and
extraction, and compared in a copy of the set: the read-back then stopped,
because OpenROAD's views give core_clk and sc_clk no late insertion delay
(max_clock_tree_path), which the comparison needs. The router's views stay in
the set, the bound stays as it is, and the miss is listed as open in
tb/pending and the README.

Release 1.1 views port by port
------------------------------

The three fast-corner hold misses of Table 5 were traced on the release 1.1
layout (top 6_final.def d5c8de65, partition 060d5896) in a working build
whose whole sign-off of the top passed on that layout. ``make handoff`` and
``make handoff-compare`` at commit 373337c wrote the views and gave Table 5
again, with the same three failures.

What the view writer is given was checked first. The views SDC carries no
set_driving_cell and no input transition, and 20 fF of load on each output.
Each corner's view is written in a session whose log lists that corner's
Liberty alone. Two trial views, kept out of the set, showed that neither
known trap applies to this writer: a fast view written from the function-mode
SDC, driving cells and all, came out byte for byte equal to the set's, and
one written with the slow corner also loaded differed only in the clock
pins' minimum period (7.099 against 2.881 ns at core_clk), which the
comparison does not read. At the tables' index points the views' arcs equal
the netlist timed in OpenSTA from the same ramp at the pin: the hold arc of
cfg_addr[13] within 0.1 ps and the clock-to-output arc of cfg_rdata[25]
within 0.05 ps, whose load axis counts the pin's own 2.75 fF with the
external load. Interpolation between index points added at most 0.2 ps on
these arcs. Each load was timed in a session of its own, because OpenSTA
kept stale delays when set_load changed within a session.

The worst netlist path of cfg_* in and the same port in the views, at the
fast corner (``report_checks -path_delay min -from [get_ports
{cfg_addr[13]}] -format full_clock_expanded``, ns):

.. code-block:: text

   netlist  0.0360  ^ sc_clk (in)                     61.1 fF, slew 0.0506
            0.0360  ^ clkbuf_1_1__f_sc_clk/A          wire 0.0000, slew 0.0518
            0.1162  ^ u_regport_sc.request_addr_q[13]$_DFFE_PN0P_/CLK
           -0.0925    library hold time
            0.2226    data arrival (0.1085 at cfg_addr[13])
            0.1489    slack
   views    0.0345  ^ sc_clk (in)                     61.1 fF, slew 0.0496
           -0.1200    library hold time (u_block/sc_clk to cfg_addr[13])
            0.1083    data arrival
            0.1438    slack

Taken from the pin, the netlist's hold arc is -0.1264 ns and the view's is
-0.1200 ns, 6.4 ps more pessimistic. The views' clock edge reaches the pin
1.5 ps earlier, because the driver sees one lumped 61.1 fF there in place of
the RC net. Timed from a 0.0506 ns ramp at sc_clk instead of the driver, the
netlist clocks the register 87.4 ps after the pin instead of 80.2 ps: the
wire to the first inverter takes 4.5 ps instead of none, and that inverter
37.3 ps instead of 35.1 ps from a slew of 0.0592 ns instead of 0.0518 ns.
Its hold arc is then -0.1195 ns, next to the view's -0.1200 ns. With the
data 0.2 ps earlier, the views read 5.1 ps less slack at this port. res_ready
(core_clk, 48.4 fF) differs in the same way: in the views the clock edge
comes 4.1 ps earlier, the data 0.8 ps earlier and the hold arc is 6.6 ps
more pessimistic (-3.3 ps). At cfg_rdata[25] the views' clock-to-output arc
is 6.1 ps longer (0.2930 against 0.2869 ns from the pin) and the clock edge
1.4 ps earlier (+4.7 ps).

The cause lies in the writer's model and not in what it is given. A view
holds each clock port's net as a lumped pin capacitance and starts its arcs
from a sharp edge at the pin, while sign-off drives the RC net from the
limits' driver and counts no delay on that wire. The clock ports' nets of
this layout (61.1 and 48.4 fF, from the ports to the trees' first inverters)
set the size of the error. A clock buffer beside each clock port would
shorten them, but that changes the layout and was not tried.

``make handoff-compare`` now also times each of the 150 budget ports in the
views and in the netlist, in setup and hold at all three corners, under the
conditions of Table 4. Five res_data bits are tied low and have no path in
either, which leaves 145. Sign-off's tables hold one row per register, so the
netlist stands in for sign-off. At each of the 94 output ports, whose rows
the tables do hold, it equals sign-off to 0.002 ps at every corner. Table 6
gives the views' slack minus the netlist's, from the run at commit 29cfe88.

.. table:: Table 6. Views minus netlist at every timed budget port, release 1.1 layout (ps)

   ======  =====  ============  =============  ============  ============
   Corner  Check  res_ready in  cfg_* in       res_* out     cfg_* out
   ======  =====  ============  =============  ============  ============
   slow    setup  +3.3          +3.6 to +5.5   -8.9 to -7.3  -7.4 to -6.5
   slow    hold   -4.6          -13.8 to -5.2  +4.5 to +6.6  +5.2 to +5.8
   typ     setup  +2.9          +4.0 to +5.2   -6.3 to -5.3  -6.4 to -5.7
   typ     hold   -3.5          -9.6 to -4.9   +3.8 to +4.8  +4.4 to +5.3
   fast    setup  +2.7          +4.2 to +4.9   -5.0 to -4.3  -6.0 to -5.4
   fast    hold   -3.3          -7.4 to -5.0   +3.2 to +3.7  +4.6 to +5.1
   ======  =====  ============  =============  ============  ============

To split the clock pins from the rest of the model, the same sessions were
run again from a scratch script, with the limits' driver taken off every
input and each input given the ramp that the views' session had computed at
its pin. The views then agreed with the netlist within -1.9 to +0.2 ps at
the fast corner, -3.2 to +0.9 ps at the typical and -7.6 to +1.3 ps at the
slow corner. Every difference beyond -2 ps is the hold of a register-port
input, whose path passes an a22oi in front of its register. At cfg_addr[3]
the view's hold arc is 8.0 ps more pessimistic than OpenSTA at an index
point, and the router, which writes the views, gives the a22oi a smaller
output slew than OpenSTA does, so the next inverter is 7 ps faster. The
router's own slack on the path gives the view's arc to 0.01 ps (slow corner,
ramps of 0.039 and 0.0186 ns; slew, delay and arrival):

.. code-block:: text

   OpenSTA:  0.09380  0.13787  0.31921 ^ _05274_/Y (sg13g2_a22oi_1)
             0.05001  0.07199  0.39132 v _05275_/Y (sg13g2_inv_1)    slack 0.40354
   router:   0.07568  0.13788  0.31926 ^ _05274_/Y (sg13g2_a22oi_1)
             0.04674  0.06498  0.38435 v _05275_/Y (sg13g2_inv_1)    slack 0.39559

cfg_addr[8], cfg_wdata[0] and cfg_wdata[30] showed the same kind of
difference at their a22oi (0.078 against 0.096 ns of output slew at
cfg_addr[8]), and were not traced further.

With only the clocks given ramps and the data inputs still driven, the
remainder stayed within -7.2 to +2.2 ps, so the clock pins account for up
to 6.8 ps, and the data pins' drivers and the arcs for the rest.

The comparison's bound now follows Table 6. At each corner every port must
lie within the table's range rounded out to the whole picosecond (slow -14
to +7 ps, typical -10 to +6 ps, fast -8 to +6 ps), and each group's worst
slack against sign-off's tables within the same range and 0.5 ps. The bound
no longer scales with the path's delay, so slow-corner setup is held more
tightly than before. The integration notes, section 5, give the optimistic
side as the margin that a chip timed with the views adds.

.. table:: Table 7. Views minus sign-off by port group, before and after (ps)

   ============  =====  ======  ==========  ============  ===============
   Group         Check  Corner  Difference  Bound before  Bound after
   ============  =====  ======  ==========  ============  ===============
   res_ready in  setup  slow    +3.2        21.1          -14.5 to +7.5
   cfg_* in      setup  slow    +4.4        17.7          -14.5 to +7.5
   res_* out     setup  slow    -8.8        34.7          -14.5 to +7.5
   cfg_* out     setup  slow    -7.4        10.6          -14.5 to +7.5
   res_ready in  hold   fast    -3.3        2.2 (FAIL)    -8.5 to +6.5
   cfg_* in      hold   fast    -6.6        1.2 (FAIL)    -8.5 to +6.5
   res_* out     hold   fast    +3.6        10.9          -8.5 to +6.5
   cfg_* out     hold   fast    +4.7        3.2 (FAIL)    -8.5 to +6.5
   ============  =====  ======  ==========  ============  ===============

The views were not changed. ``make handoff`` at commit 29cfe88 left them as
written at 373337c, and ``make handoff-compare`` then passed:

.. code-block:: text

   res_* out      hold   slow      60       5        +4.5 to +6.6   -14.0 to +7.0  res_data[50]
   cfg_* in       hold   fast      50       0        -7.4 to -5.0    -8.0 to +6.0  cfg_addr[3]
   PASS  read-back of kde_engine: every port budget met at slow (setup) and fast (hold) by the views and the netlist, abstract as laid out, views and netlist as sign-off times them, views within their bounds at every port and corner

The check was seen to fail on a copy of the set whose fast view had been
written from the typical corner's extraction, with ten faults, among them:

.. code-block:: text

   FAIL  res_* out hold fast: views slack +0.2034 ns against sign-off's +0.1637 ns, +39.7 ps, outside -8.5 to +6.5 ps
   FAIL  res_* out hold fast: views against the netlist +51.0 ps at res_data[59], 60 ports outside -8.0 to +6.0 ps
   FAIL  read-back of kde_engine: 10 faults

The margins were measured with the limits' driver and load. A weaker driver
or a longer wire at the chip's clock pins would change the error, and was
not tried. The minimum period of the views, the shift mode and the
partition's views were not compared. The bound holds for this layout. A
rebuilt layout, with the spare cells that are being added, must pass
``make handoff-compare`` again, and its clock ports' nets may move the
figures of Table 6.

Release 1.2 layout
------------------

On the spare-cell layout, after the whole sign-off of commit 59e5460 in the
working build, ``make handoff`` and ``make handoff-compare`` passed with the
bounds of the previous section unchanged: the netlist and SPEF of the set
equal sign-off's, and the views lie within their bounds at every port and
corner. The widest differences, views less netlist, were -12.7 to +6.7 ps at
slow (cfg_wdata[13] hold and res_data[12] hold), -7.0 to +5.2 ps at typ, and
the fast corner's within -8 and +6 ps. The release run's own comparison is in
runs/2026-12-25_release_1_2.rst.
