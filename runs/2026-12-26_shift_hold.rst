=============================
Shift-Mode Hold at the Top
=============================

Release 1.4's first release run (commit 258bef1) left the flat hold slack in
shift mode at the fast corner at +0.046 ns, 4 ps short of the +0.050 ns that
the project keeps, on the path from scan_in[20] into the FIFO control's
u_hit_fifo.dropped_count_q[5]. Sign-off of the top alone read +0.061 ns on
the same path. The layout flow repairs hold with a margin of 0.2 ns at the
top, so the flow's own estimate of this path had been about 0.14 ns better
than sign-off's. This record finds why and gives the fix.

Cause
-----

Three timings of the same path on release 1.4's top (layout 2140a083), all at
the fast corner in shift mode:

.. code-block:: text

   where                                              reference register arrival   capture arrival   slack
   sign-off's extraction, flat design (OpenSTA)       0.884 (u_kaon/bank_data_q[23])  1.000           +0.046
   sign-off's extraction, top alone (router's timer)  0.904 (u_dispatch.bus_from_map_q[0])  1.000    +0.067 (sign-off: +0.061)
   the flow's own extraction of the routed top        0.892                           0.983           +0.079
   the routed stage's estimate (global routes)        ideal clocks                    ideal           +0.265

The second and third lines come from the router's own timer with the top's
timing views of the partition. The last comes from a session that loaded
release 1.4's global-routing database (5_1_grt.odb), sourced the routed
stage's hook (flow/common/pre_global_route.tcl), routed globally and
estimated the parasitics from the routes, as the stage's repair does. Its report said
"clock network delay (ideal)" on both the launch and the capture side: the
shift mode's clocks were not propagated.

Each stage of the flow is a session of its own. The clock-tree stage sets
the flag that the tree is built before it reads the shift SDC, so there the
SDC's helper propagates the clocks and counts the scan ports' budgets from
the registers' mean arrival. The routed stage read the shift SDC again
(flow/common/pre_global_route.tcl) without that flag. The functional mode
was unaffected, since the stock stage propagates the clocks of the current
mode, which the hook leaves at func. So the routed stage's hold repair
(repair_timing -hold_margin 0.2 over both modes) saw no clock skew in shift
mode at all: the FIFO control's registers, which the top's tree clocks
about 0.12 ns after the registers at the mean, looked 0.2 ns clear.

Fix
---

Commit 75ab95e sets the flag in flow/common/pre_global_route.tcl before the
shift SDC is read. The partition reads no shift SDC, and its final DEF is
unchanged (b23c0b57). At the top, the same session on release 1.4's
global-routing database then reports the path with propagated clocks at
+0.143 ns, and five shift-mode endpoints under the 0.2 ns margin, which is
what the stage's repair now starts from. The repair inserted 55 hold buffers (68
before, when it repaired functional paths only against an unskewed shift
mode). The top's new final DEF is f07b1268.

Timing by ``signoff run signoff/kde_engine.toml --only timing`` on the new
layout at 75ab95e, and the project's flat checks on its parasitics; the
whole sign-off at the same commit (runs.csv W5) gave the same figures:

.. code-block:: text

   figure                                     2140a083 (258bef1)   f07b1268 (75ab95e)
   top setup, slow (ns)                       +1.041               +1.033
   top hold, fast, worst of both modes (ns)   +0.061               +0.129
   top hold, shift, fast (ns)                 +0.061               +0.129
   flat hold, func, fast (ns)                 +0.079               +0.079
   flat hold, shift, fast (ns)                +0.046               +0.079
   flat setup, slow (ns)                      +1.082               +1.072
   core clock spread, slow / fast (ns)        0.164 / 0.068        0.165 / 0.068
   worst data-path slew, top (ns)             0.683                0.685

The flat hold slack in shift mode is now set by the partition's own paths
into its SRAMs' data inputs (+0.079 ns, the same paths that set the
functional figure). Outside the partitions, the worst shift-mode hold
endpoints of the flat design at the fast corner are now scan_in[19]
(+0.114 ns), scan_in[22] (+0.129 ns) and scan_in[17] (+0.160 ns); the two
that had bound the figure read +0.147 ns (scan_in[20]) and +0.166 ns
(scan_in[21]). These are from an OpenSTA session on the flat design as
``make flat-timing`` builds it, listing the worst hold endpoint of each
path group, on layout f07b1268 with the parasitics of the whole sign-off at
75ab95e (runs.csv W4 and W5).

The repair aims at 0.2 ns in the flow's estimate and sign-off reads less
than that on the repaired paths, because the SDC's helper picks a later
reference register in the router's timer (tools/README.rst, section 7); the
margin covers the difference.

The result link's views
-----------------------

``make handoff`` and ``make handoff-compare`` on the new top still find the
result link's outputs just over the +7 ps bound in hold at the slow corner
(+7.1 ps at res_data[14], 8 ports). To test the cause that tb/pending gave
(port buffers far from their pins), a side branch added, after the tree, a
second buffer of the same master beside the pin of each result output whose
buffer stood more than 50 um away (35 of 65 ports), so that the port's net
is a few um long. The top then signed off its timing groups with setup
+1.032 ns and hold +0.130 ns, a core clock spread of 0.163 ns, and the
comparison read +4.1 to +7.3 ps (12 ports outside) in the same column. The
error is common to every output of the result link and does not come from
the port's wire, so the change was not taken, and the tb/pending row now
gives this reason.

The common cause was then found at the clock pins, and buffers beside them
bring the views within bounds (runs/2026-12-26_clock_pin_views.rst).
