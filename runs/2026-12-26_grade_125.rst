===================================
The 125 MHz Grade: Timing and Clock
===================================

Release 1.5 runs the core clock at 8.000 ns (125 MHz) on release 1.4's
outlines, RTL and bench. This record gives the worst paths of release 1.4's
design at the new period, the causes fixed in the flow, and the clock spread
on the new layouts. Every run below rebuilt the named level with
LAYOUT_THREADS=8 (4 for Q1 and Q8), and its slacks come from ``signoff run
... --only timing`` at the slow corner with sign-off's extraction. The
spread, capture branch and flat slacks come from ``make clock-spread`` and
``make flat-timing`` on those extractions. Table 3 lists the runs.

1 Release 1.4 at 8.000 ns
-------------------------

Run Q1 built both levels from release 1.4's RTL and flow with the
constraints of commit 78c7364 (the core period given once, at 8.000 ns) and
the spare fix of 28663a3. The first global placement of the top had left a
logic cell over a hard channel between two partitions, and the spare step
had drawn a cluster to it that found no free site (FLW-955). Spares now
leave out every cell over a blockage. Table 1 gives the worst setup slack of
each class of path.

.. table:: Table 1. Worst setup slack at slow by class, ns

   ====================================================  =======  ========
   Class                                                 Q1       Q7
   ====================================================  =======  ========
   partition: bank read into bank_data_q                 +0.711   +0.969
   partition: bank address / enable (A_MEN)              +2.723   +2.428
                                                         / +2.136 / +2.366
   partition: lanes                                      +1.135   +1.236
   partition: adder tree                                 +1.407   +1.273
   partition: log table                                  +2.383   +2.392
   partition: photon and track accumulators              +1.477   +1.636
   partition: row sequencer                              +1.929   +1.777
   partition: out\_ ports (30% budget)                   +1.209   +1.183
   partition: scan_en into the clock gate (30% budget)   +0.233   +0.429
   partition: rst_n recovery (30% budget)                +0.201   +0.570
   top: pixel-map read into map_data_q                   +0.566   +0.617
   top: broadcast into u_proton, the farthest partition  +2.493   +3.456
   top: ranker                                           +1.469   +1.649
   top: res_ready into the result queue                  +0.923   +1.025
   top: result link out                                  +3.069   +3.158
   top: commit pointer, core_clk into phy_clk            +7.279   +7.283
   top: reset and scan_en into u_proton                  +2.639   +2.421
                                                         / +2.679 / +3.946
   ====================================================  =======  ========

The partition's worst paths at 8.000 ns were its port paths, not the bank
read: the reset's recovery checks and scan_en into the clock gate's test
enable, whose 30% budget (2.40 ns) fell by 0.21 ns. The bank read kept
+0.711 ns, because the tree builder had already clocked the banks about
0.38 ns ahead of their capture registers; a capture register 45 fF away
behind a drive-1 repeater took 0.30 ns of wire and 0.40 ns of setup. At the
top, the tree builder had copied the PHY's clock mux four times and put two
inverters ahead of it, so the capture branch reached 0.807 ns against its
0.65 ns bound (flat timing failed). The clock spread was 0.152 ns at slow
and 0.088 ns at fast.

2 Fixes
-------

* Bank read (commit 88048f5). Each capture register stands in the mouth in
  front of its bank output, placed after global placement, and the buffers
  that timing-driven placement had put on those nets go (34). The banks'
  clock pins leave the tree builder's net and are driven after the tree by
  one sg13g2_buf_16 tapped from the gated tree. Tapped at the gate's own
  output (Q2) the lead was 0.604 ns, but the buffer's load there made every
  gated register 0.12 ns later and the partition's own spread rose from
  0.070 to 0.180 ns. The tap is now the net that gives the stated lead of
  0.45 ns among those that leave the gated registers within 0.02 ns (Q3,
  0.473 ns slow and 0.216 ns fast). In Q7 the lead is 0.448 ns at slow and
  0.200 ns at fast, the banks' clock pins 0.598 ns and their registers 1.030
  to 1.061 ns behind the partition's clk pin at slow.
* Clock gate (88048f5). The gate and its test-enable OR stand beside the clk
  and scan_en pins; the tree builder moved the gate to the middle of its
  registers unless it was held (FIRM) through the tree.
* res_ready (93857e4). Its port buffer and
  the gates behind it up to four levels, short of nets of more than eight
  loads, stand beside its pin. With every gate of the cone moved, the 64
  per-bit multiplexer gates followed the pin and the path fell to +0.409 ns;
  with the fanout limit it rose from +0.709 to +0.926 ns.
* PHY clock mux (5eddb15). Held through the tree, so it is not copied; the
  capture branch is back at 0.575 to 0.585 ns.
* Repair margins (c531f67). After the wire values were refitted (Q5) the
  partition's reset recovery read +0.285 ns and the top's drive-1 slew
  buffers came within 3 ps of the 0.75 ns data-path bound. The partition's
  setup repair after the tree now keeps 0.40 ns, and the top's slew repairs
  aim 25% under the bound.
* Outline (768a3e0). The netlist synthesized for 8.000 ns rounded the
  partition one site narrower (749.76 um) and the top with it; CORE_SIZE
  holds release 1.4's core, and the floorplan stops (FLW-903) if the
  utilization that it gives leaves 51% to 53%. This was seen once on a
  scratch build with the band set to 51% to 51%:

  .. code-block:: text

     [ERROR FLW-0903] The held core gives 51.33% utilization, outside 51% to 51%.

No logic path needed a pipeline stage or retiming, so the RTL is release
1.4's and the dispatch latency stays six cycles.

3 Partition Trunk
-----------------

Finding J2 of the review of release 1.4 was that the top's tree balanced the
partitions by the tree builder's estimate of the top's wires, which moved
the spread by up to 0.1 ns with small placement changes. The partitions'
clock pins now hang on a trunk of equal branches in the south channel
(commit 88048f5, flow/kde_engine/partition_clock.tcl), tapped where their
registers, at the pins' arrival plus the insertion delay of the partition's
extracted layout, meet the middle of the top's registers. The insertion is
taken in the partition's abstract step with the trunk's sg13g2_buf_16 at
the pin; it was 0.997 ns (middle) at slow in Q7, and the flat run put the
partitions' registers 0.946 to 1.011 ns behind their pins in Q4.

Two faults of the first trunks were found in the runs. The trunk's nets had
the names of its cells, so sign-off's extraction map read their nodes as
those cells' pins and left the nets unannotated (1,001 STA-1652 warnings);
the nets now have names of their own. The long wires from the root to the
branches went up and down between tracks round the grid's via stacks on one
side only, and the branches came 0.04 ns apart at slow; a repeater halfway
along each side brought the four pins within 8 ps in the flat run.

.. table:: Table 2. Core clock spread by make clock-spread, ns

   =====  ==========================================================  ======  ======
   Run    Layout                                                      slow    fast
   =====  ==========================================================  ======  ======
   Q1     release 1.4's flow at 8.000 ns                              0.152   0.088
   Q7     the release's flow (top DEF 374f2545)                       0.101   0.064
   Q8     Q7 with the result link's 61 port buffers moved beside      0.122   0.087
          their pins (PIN_BUFFERED_PORTS = cfg_* res_*)
   =====  ==========================================================  ======  ======

Q8 is the placement change that took release 1.4's partitions 0.13 ns apart
(run T17 of runs/2026-12-26_clock_spread.rst). Both stay within 0.20 ns.
The trunk is balanced at slow; at fast the partitions came up to 0.10 ns
early in Q6, inside the bound.

4 Wire Values
-------------

Finding J3: the router's and the tree builder's wire values had been fitted
to release 1.3's layouts. Commit a659ca7 refits both levels with
scripts/layer_rc_fit.py to the partition of Q3 and the top of Q4 and
sign-off's typical extraction of them (each file's header names its inputs
and options). The partition's Metal2 held 4 long nets, so its fit takes 4.
The fit printed for the partition:

.. code-block:: text

   5228 signal nets of 20 um or more
   layer       nets   median      p75      p90   fF/um     ohm/um
   Metal2         4   0.1550   0.1593   0.1605             0.4364
   Metal3        47   0.1577   0.1676   0.1923             0.4424
   Metal4       121   0.1576   0.1821   0.1955             0.4359
   Metal5        57   0.1288   0.1554   0.1776             0.4396
   clock nets 19718 um, 0.1230 fF/um

and for the top: Metal5 p75 0.2132 fF/um over 578 nets, clock nets 38,843 um
at 0.1219 fF/um.

5 Runs
------

.. table:: Table 3. Runs of this record

   =====  ==============  =====================================================  ===========================
   Run    Commit          Change                                                  Folder (build/signoff)
   =====  ==============  =====================================================  ===========================
   Q1     28663a3         release 1.4's flow, constraints at 8.000 ns            base_p, base_e
   Q2     scratch         bank capture beside the pins, lead tapped at the gate   s9_p2
   Q3     88048f5         lead of 0.45 ns from the tap that keeps the registers   s9_p3
   Q4     5eddb15         partition trunk, res_ready's gates, mux held            s9_e9
   Q5     a659ca7         wire values refitted                                    s9_p4, s9_e10
   Q6     c531f67         repair margins                                          s9_p5, s9_e12
   Q7     768a3e0         release 1.4's outline held                             s9_p6, s9_e13
   Q8     cf3e53f         Q7 with the result link's port buffers at their pins   j2_p, j2_e (scratch build)
   =====  ==============  =====================================================  ===========================

6 Open
------

* The trunk is tapped for slow; the fast corner is not balanced by it.
* The bank lead is 0.45 ns, not the plan's 0.7 ns: within the gated branch,
  the tap at the gate's output gives about 0.59 ns but makes every gated
  register 0.12 ns later, and more would need a tap ahead of the gate. The
  read keeps +0.969 ns with it.
* Only the timing group of sign-off was run for Q1 to Q8; the whole and
  release runs of release 1.5 are in runs/2026-12-26_release_1_5.rst.
