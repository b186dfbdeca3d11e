=====================================
Clock-Pin Buffers and the Timing Views
=====================================

``make handoff-compare`` on release 1.4's top (commit c74fc2f, layout
f07b1268) found the result link's outputs just over the +7 ps bound of the
views against the netlist, in hold at the slow corner (+7.1 ps at
res_data[14], 8 ports). Every output of the link read +4.1 ps or more in
that column, and -9.2 to -8.1 ps in setup at slow, so the error is common to
the link and not its ports' wires: a side branch that put a second buffer
beside each far pin left it at +7.3 ps (runs/2026-12-26_shift_hold.rst).

Cause
-----

The integration notes (section 5, Port Budgets) give the view writer's model
of a clock pin: the net from the clock port to the first cell of the tree is
one capacitance, and the views' arcs start from a sharp edge at the pin. In
sign-off the same net is an RC wire driven from the limits' driver. On
release 1.4 the core_clk pin stands at x = 2,260 um on the south edge and the
tree's root buffer 280 um west of it, so the views' core_clk pin carried
55.8 fF at slow (sc_clk 32.0 fF). All the result link's registers are on
core_clk, so their clock-to-output in the views starts a few ps late, which
reads as better hold and worse setup at every output.

Fix
---

Commit 029b805 (flow/kde_engine/clock_pin_buffers.tcl, sourced by the top's
hook after the tree) puts an sg13g2_buf_16 beside the core_clk and sc_clk
pins, set dont_touch, whose output net keeps the tree's non-default rule.
The net from each port is then a few um long, and the views' clock pins carry
17.6 fF (core_clk) and 18.6 fF (sc_clk) at slow, mostly the buffer's input.
Every register of a clock gets the same added delay, so the tree's balance
is kept. The partition is unchanged.

Figures on the new top, from ``signoff run signoff/kde_engine.toml --only
timing``, ``make handoff-compare`` and the project's checks on its
parasitics, first on a side branch from 1231113 (runs.csv X2) and then in the
whole sign-off with --record at 029b805, the same change on main (runs.csv
W7), which gave the same figures and the same final DEF (51c98b48); the left
column is the whole sign-off at 75ab95e (runs.csv W5) and the release run of
c74fc2f:

.. code-block:: text

   figure                                     f07b1268 (c74fc2f)   with clock-pin buffers
   top setup, slow (ns)                       +1.033               +1.034
   top hold, fast (ns)                        +0.129               +0.137
   flat setup, slow / hold, fast (ns)         +1.072 / +0.079      +1.074 / +0.079
   core clock spread, slow / fast (ns)        0.165 / 0.068        0.170 / 0.080
   worst data-path slew, top (ns)             0.685                0.675
   views less netlist, res_* out, slow:
     setup (ps)                               -9.2 to -8.1         -3.8 to -2.3
     hold (ps)                                +4.1 to +7.1         -0.6 to +2.4
   make handoff-compare                       FAIL (8 ports)       PASS

The spread grew by 5 ps at slow and 12 ps at fast, which the two buffers'
own delays do not explain, since every register shares them; the tree's
routing changed with the new nets, and the figures stay under the 0.20 ns
limit. The whole sign-off with --record and the release run on main follow
in runs/2026-12-26_release_1_4.rst.
