=====================================
Release 1.0 Run
=====================================

``make release`` was run on a clean checkout of commit 832a9b1, with build/
empty. It synthesized both levels, built them to GDS, ran the whole sign-off
of the partition and then of the top, the floorplan checks, the checks of the
routed layouts and the four-state simulation, and then ``signoff run
--release`` of each level, which plants every fault of its configuration.
``make handoff`` and ``make handoff-doc`` followed in the same checkout. The
run took 3,802 s (63 minutes) on 8 cores, and the
hand-off 93 s.

.. code-block:: text

   SIGNOFF PASS kde_partition: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF OPEN kde_engine (not signed off): 31 passed; open: goals; not applicable: frozen, rebuilt
   Floorplan check: passed                  (both levels)
   PASS  flat timing func slow / func fast / shift slow / shift fast
   PASS  core_clk spread within 0.25 ns at slow / at fast
   PASS  TM2.bR: no line wider than 5.0 um within 5.0 um of a neighbour over 50.0 um
   SCAN PASS: 4 chains / SCAN PASS: 24 chains
   PASS  PHY interface within its limits
   BENCH PASS                               (four-state simulation)
   SIGNOFF PASS kde_partition: 31 passed    (release, faults 4 of 4)
   SIGNOFF FAIL kde_engine (not signed off): 31 passed; failed: goals   (release, faults 6 of 6)

The top is OPEN in the whole run and fails the release on one item. The
locked goal strip_aspect is the formula width_um / height_um, and no check of
the sign-off command measures these figures (it gives die_width_um and
die_height_um), so the goal cannot be evaluated and stands in
signoff/pending. The project's goals width_um and height_um record the
outline, 5,121.12 by 801.36 um, or 6.39:1, against the stated shape of about
5:1. A release allows nothing open, so the top is not signed off, while all
its other checks pass, its planted faults among them.

Table 1 gives the main figures of the run.

.. table:: Table 1. Release run of commit 832a9b1

   ===========================  ===================  ===================
   Figure                       kde_partition        kde_engine
   ===========================  ===================  ===================
   setup slack, slow (ns)       +0.159               +1.417
   hold slack, fast (ns)        +0.079               +0.061
   flat setup / hold (ns)       +0.733 / +0.061 (both levels together)
   static IR drop               0.05%                0.46%
   power (mW)                   26.5                 157.6
   placed cells                 10,859               7,888
   die area (um²)               566,922              4,103,861
   coverage, lines / branches   100% / 100%          99.6% / 99.2%
   mutants, all / control       93.3% / 95%          96.7% / 100%
   PHY pins, worst slack (ns)   +0.162 (estimate)
   core_clk spread (ns)         0.209 slow, 0.087 fast
   ===========================  ===================  ===================

The layout and every figure equal those of the earlier clean run of commit
6c68c67, whose release run also caught every planted fault, and
doc/phy_report.rst as written by the run equals the committed one. The
stricter antenna deck was not run.
