====================
Data-Path Slew Bound
====================

Outcome for release 1.2
-----------------------

The bound was not taken into release 1.2. The work below ran on a side
branch: first from commit 373337c (the commits named in the first sections),
then rebased onto the spare-cell work at 1c3b260 (the later sections). Only
the measurement, ``make data-slew`` (commits 0319682, 3d771c7 and 59e5460 on
main), was kept. Taken together onto the release's layout, which by then also
buffered every scan port (c6a311a), the bound, the calibrated wire values and
the kept shift scenes ended the top's global routing with congestion
at 6 threads, and the top's fast-corner hold had
been +0.1 ps on the branch. So the release keeps the kit's 2.5 ns limit, the
item stands in tb/pending, and the specification, section 12.1, states the
bound and why it is not yet in the constraints.

``make data-slew`` on the layouts of the release 1.2 sign-off run (commit
59e5460, the whole run with --record):

.. code-block:: text

   FAIL  kde_partition worst data slew 1.3616 ns on _02306_ (sg13g2_a22oi_1, fanout 6), 41 nets over 0.75 ns
   FAIL  kde_engine    worst data slew 2.1109 ns on _00972_ (sg13g2_a221oi_1, fanout 1), 710 nets over 0.75 ns

The commits of the side branch are not on main; their content is described
here in full so that the next attempt can start from it.

In release 1.1 the top's worst setup path at the slow corner runs through the
register port's read decode, from the sc_clk request address to the core_clk
response register, with +0.866 ns. Four of its nets switch in 1.06 to 1.52 ns,
a sixth of the 8.695 ns period. The flow left them because the only bound was
the kit's 2.5 ns.

.. code-block:: text

   Startpoint u_regport_sc.request_addr_q[10]$_DFFE_PN0P_ (sc_clk)
   Endpoint   u_regport_core.response_rdata_q[10]$_DFFE_PP_ (core_clk)
   Fanout   Cap     Slew    Delay    Time
        2 107.0718  1.4338  1.1391  2.0249 ^ _04062_/Y (sg13g2_nor4_2)
        4  88.3163  1.3091  1.5866  3.6114 v _04188_/Y (sg13g2_nand3_1)
        6 145.2973  1.0565  1.2659  4.8773 ^ _04191_/Y (sg13g2_nor2_2)
        1 100.7975  1.5206  1.2639  7.1748 ^ _04370_/Y (sg13g2_o21ai_1)
                   -0.6274           8.0676   library setup time
                                     0.8664   slack (MET)

Measurement
-----------

``make data-slew`` reads each routed level in OpenSTA at the slow corner, the
top with the partition's slow view, with the parasitics of the level's last
sign-off extraction and its functional SDC. It reports the worst slew of every
net that carries a clock's data, with its driver and fanout, and the ten worst
nets, and fails over DATA_SLEW_LIMIT_NS. Clock nets, nets held at one value by
case analysis, and the scan and reset inputs before their first register are
left out and counted. It was seen to fail on the release layout.

The figures before the change come from the release layouts rebuilt from an
export of commit 373337c (final DEFs 060d5896 and d5c8de65, equal to release
1.1's) with the parasitics of release 1.1's whole sign-off run.

.. code-block:: text

   FAIL  kde_partition worst data slew 1.7302 ns on _00196_ (sg13g2_a22oi_1, fanout 4), 61 nets over 0.75 ns
   FAIL  kde_engine    worst data slew 2.1817 ns on _00955_ (sg13g2_a221oi_1, fanout 1), 799 nets over 0.75 ns

Cause
-----

The register port sits in the rows below the pixel maps and the dispatcher in
the band above them. Each slow net of the path crosses the row of maps, and
the router takes it either west through the 60 um gap between the maps or
over u_pixel_map_1 on TopMetal1. The routed lengths are 590 to 955 um, against
about 260 um straight across, and the drivers are gates of drive 1 and 2.
Other nets of the top's logic cross the row in the same way. The worst,
_00955_, is 821 um long for 280 um between its pins. Most of the other slow
nets of the top are the result buses in the north channel, repeated by
inverters of drive 1 about 850 um apart, which gave 1.4 to 1.5 ns. In the
partition the slow nets are 260 to 800 um long and cross the core between the
banks. All of these paths met timing, so no repair touched them.

Fix
---

The Specification, section 12.1, derives a bound of 0.75 ns from what a slow
edge costs the cell it drives and the setup time of a flop. Commit 84cc527
sets it in both functional SDCs on the data paths of every clock
(``set_max_transition -data_path 0.75 [all_clocks]``), and the repair aims 20%
under it (SLEW_MARGIN), because sign-off extracts the slow corner with 1.12
times the nominal capacitance. The shift SDCs are unchanged. A bound on the
whole design was tried first. The repair then left the nets behind scan_mode,
which case analysis holds at one value in each mode and which the router
estimates with no wire at all, and one trial ended with 1.05 ns at
u_kaon/scan_mode in the flow's own extraction.

Synthesis ran again for both levels, since its stamp hashes the SDC, and wrote
byte-identical netlists. The partition and the top were rebuilt in that order
with LAYOUT_THREADS=4, and ``signoff run ... --only timing`` ran on each
(``--out build/signoff/f3_partition`` and ``f3_engine``). The figures after
come from those runs and from ``make data-slew`` on their parasitics. Commit
84cc527 rebuilds to the same final DEFs (df4fa970, d60621bd).

.. table:: Table 1. Slow-corner figures before and after

   ====================================  ==============  ==============  ==============  ==============
   Figure                                partition       partition       top             top
                                         release 1.1     84cc527         release 1.1     84cc527
   ====================================  ==============  ==============  ==============  ==============
   worst data slew (ns)                  1.730           0.542           2.182           0.855
   data nets over 0.75 ns                61              0               799             11
   setup WNS, func slow (ns)             +0.387          +0.235          +0.866          +1.471
   hold WNS, all corners (ns)            +0.065          +0.071          +0.034          +0.052
   sign-off electrical                   pass            pass            pass            FAIL
   cells without fill, tap and diodes    10,850          11,087          7,236           8,407
   ====================================  ==============  ==============  ==============  ==============

The register-port path of the finding now has +3.600 ns (OpenSTA on the same
parasitics), with an arrival of 4.732 ns against 7.201 ns, no slew above
0.443 ns, and a setup time of 0.362 ns against 0.627 ns. The top's worst setup
path is now a pixel-map read, at +1.471 ns. The partition lost 0.15 ns on its
worst path, from scan_en through an OR gate to the clock gate's test enable.
The OR gate now stands farther from the clock gate, behind two inverters, so
the path takes 0.49 ns from the port against 0.34 ns, and the mean clock
arrival that the port budget counts from rose by 0.06 ns.

What failed
-----------

The top fails sign-off's electrical check on 23 pins of 11 nets, all of them
inverter chains in the channels or the map-row crossings, up to 0.855 ns
(load_slew6116/A). The router's estimates after global routing put about half
the extracted capacitance on these wires, which run mostly on Metal5. net4182,
490 um in the north channel, was estimated at 0.05 pF and extracted at
0.119 pF, and three chains of the south channel (434 to 475 um) at 0.06 pF
against 0.106 to 0.111 pF. The kit's RC table for the router gives Metal5
0.086 fF/um, half of Metal2 to Metal4, and names no TopMetal1. A larger repair
margin did not cure this, as Table 2 shows. The flow's own extraction
(6_final.spef, nominal) gives slews 5 to 13% below sign-off's slow corner on
these nets.

.. table:: Table 2. Trials at the top before commit 84cc527

   ========  ==========  ======  ===============================  ======================
   Bound     Form        Margin  Worst data slew at the top (ns)  Source
   ========  ==========  ======  ===============================  ======================
   0.75      design      20%     0.718                            sign-off, pass
   0.75      design      30%     1.053 (constant scan_mode net)   flow's extraction
   0.75      data paths  30%     0.750                            sign-off, pass by 0.4 ps
   0.75      data paths  40%     none                             global routing failed
   0.85      data paths  40%     0.861                            flow's extraction
   0.85      data paths  30%     0.892                            flow's extraction
   0.85      data paths  20%     0.829                            flow's extraction
   0.75      data paths  20%     0.855                            sign-off, FAIL
   ========  ==========  ======  ===============================  ======================

The partition stayed between 0.48 and 0.68 ns in every trial. At 40% the top's
global routing overflowed south of u_electron and u_pion, after the repair
had added 1,604 buffers. When the router was given the kit's extraction rules
in a trial session on the global-routed top, its estimates at five failing
pins rose from 0.36 to 0.55 ns to 0.53 to 0.91 ns, near sign-off's 0.79 to
0.86 ns. That setting belongs in a flow hook before the repairs, which this
change does not touch. Until the estimates follow the extraction, the top's
electrical check passes or fails by the layout's chance.

Sign-off ran only its timing group on these layouts. DRC, LVS, antennas, IR
drop, the flat timing and the other checks of the routed layouts were not run
on them.

Wire Estimates
--------------

The branch was then rebased onto main with the spare cells (84cc527 became
beadc48), and both levels were rebuilt from commit 5d9a4f3 with
LAYOUT_THREADS=4. Sign-off's timing group (``--out build/signoff/f3r_engine``
and ``f3r_partition``) failed the top again, on more pins:

.. code-block:: text

   slew/func/slow_1p08V_125C  fail  29 pins over; worst load_slew5877/A 0.8982 ns (at most 0.75)
   FAIL  kde_engine    worst data slew 0.8982 ns on net4650 (sg13g2_buf_1, fanout 1), 15 nets over 0.75 ns

The ten worst of the 15 nets run 453 to 497 um, 349 to 483 um of it on
Metal5, and their typical extraction gives 0.228 to 0.261 fF/um. net4650, for one, was
estimated after global routing at 0.061 pF with the kit's table and is
extracted at 0.139 pF at the slow corner.

scripts/layer_rc_fit.py reads each level's routed DEF and sign-off's typical
SPEF, fits the resistance of each layer and via over all signal nets, and
gives the capacitance per um of signal nets of 100 um or more with 80% of
their length on one layer. On both rebuilt levels of 5d9a4f3 it printed:

.. code-block:: text

   10518 signal nets of 20 um or more
   layer       nets   median      p75      p90   fF/um     ohm/um
   Metal2        20   0.1279   0.1403   0.1470             0.4381
   Metal3       582   0.1596   0.1917   0.2121             0.4408
   Metal4       226   0.1554   0.1843   0.2012             0.4391
   Metal5       566   0.1732   0.2050   0.2330             0.4405
   TopMetal1      7   0.1551   0.1636   0.1650             0.0122
   Via1         40679 vias   20.08 ohm
   Via2         42380 vias   20.09 ohm
   Via3         15249 vias   20.07 ohm
   Via4         10601 vias   20.13 ohm
   TopVia1        394 vias    3.95 ohm
   clock nets 53172 um, 0.1189 fF/um

Commit 9d16c08 gives these values to the router (flow/common/layer_rc.tcl,
the upper quartile for capacitance, scaled 1.12 and 0.88 at the slow and fast
corners) in both levels' settings. The same global routes of net4650 are then
estimated at 0.114 pF. On the final layouts, the estimates after global
routing of the top's 403 nets of 300 um or more on Metal5 lie between 0.94
and 1.69 times their extracted capacitance (10th to 90th percentile, median
1.31), where the kit's table gives 0.53 to 1.20 (median 0.75).

Three trials were needed, each a full rebuild of both levels.

* With the measured values for wires before global routing as well, the
  placement repair of the top changed enough that global routing failed:
  546 nets had to cross the channels beside u_electron on 539 tracks
  (GRT-0116). Placement keeps the kit's values since.
* With the top's shift-mode scenes defined only in the clock tree step, the
  setup repair after global routing took three hold delay cells on scan_en
  (hold6645 to hold6647) to sg13g2_buf_8 and sg13g2_buf_16, and sign-off's
  shift hold fell to -0.422 ns at slow (scan_en to
  spare_fifo_control_1_0/SCE). A scene defined later also takes the first
  scene's wire values, so fast_shift was estimated at the slow corner's. Commit
  a4c60be defines the shift scenes again before global routing, with the
  values of their own corners.
* Sign-off then failed only the port-buffer check, on scan_in[23]. Since the
  chains are stitched after the global placement with pins, the stock port
  buffering runs before they exist, and a top chain port had a buffer only
  where hold repair had put one. On the layout of 5d9a4f3 this held by
  chance. Commit ef903e6 puts a sg13g2_buf_1 on every chain port as the
  chains are stitched.

The layouts of ef903e6 were built twice with the same final DEFs (ff3497ca
and 6fa0367b). Sign-off's timing group passed on both levels (``--out
build/signoff/f3_partition`` and ``f3_engine``), and ``make data-slew`` on
their parasitics passed:

.. code-block:: text

   slew/func/slow_1p08V_125C  pass  0 pins over; worst rebuffer3055/A 0.5345 ns (at most 0.75)
   PASS  kde_partition worst data slew 0.4708 ns on _03967_ (sg13g2_nor2_1, fanout 7), 0 nets over 0.75 ns
   PASS  kde_engine    worst data slew 0.5345 ns on net5872 (sg13g2_buf_2, fanout 1), 0 nets over 0.75 ns

Table 3 compares the rebased layouts before and after.

.. table:: Table 3. Slow-corner figures of the rebased layouts

   ====================================  ==============  ==============  ==============  ==============
   Figure                                partition       partition       top             top
                                         5d9a4f3         ef903e6         5d9a4f3         ef903e6
   ====================================  ==============  ==============  ==============  ==============
   worst data slew (ns)                  0.514           0.471           0.898           0.535
   data nets over 0.75 ns                0               0               15              0
   setup WNS, all modes (ns)             +0.474          +0.406          +1.565          +1.414
   hold WNS, all modes (ns)              +0.031          +0.048          +0.016          +0.0001
   sign-off timing group                 pass            pass            FAIL            pass
   global routing overflow (edges)       26              19              99              95
   cells without fill, tap and diodes    11,214          11,478          8,478           8,851
   ====================================  ==============  ==============  ==============  ==============

The top's hold margin is 0.1 ps at the fast corner, on
u_hit_fifo.wr_data_q[31] to the FIFO's A_DIN[31], which the flow's estimate
put at its 0.1 ns margin. Hold into the SRAMs was the tightest path before as
well (+16 ps on 5d9a4f3), but it now passes by a hair, and the next change
to the top may tip it. The overflowing edges are those the router reports
with free tracks left, and detailed routing ended with no violation on
either level. The top gained 373 cells and the partition 264, of them 16 and
8 port buffers.

Sign-off ran only its timing group. ``make check`` and ``make spare-check``
passed on the new layouts. DRC, LVS, antennas, IR drop, the flat timing, the
hand-off views and the scan shift simulation were not run on them.
