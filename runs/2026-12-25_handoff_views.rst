===================================
Hand-Off Views and Their Read-Back
===================================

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
sign-off within 0.01 ns. This comparison with sign-off's own endpoint
tables was not repeated on the release layout.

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
