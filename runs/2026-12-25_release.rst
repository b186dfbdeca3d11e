=====================================
Release 1.0 Run
=====================================

``make release`` was run on a clean checkout of commit 95980ae, with build/
empty, an environment cleared to PATH, PDK_ROOT and FLOW_HOME, and HOME
naming a folder that did not exist. It synthesized both levels, built them to
GDS, ran the whole sign-off of the partition and then of the top, the
floorplan checks, the checks of the routed layouts and the four-state
simulation, and then ``signoff run --release`` of each level, which plants
every fault of its configuration. The run took 3,356 s (56 minutes) on 8
cores and ended with exit status 0. ``make handoff`` (106 s),
``make handoff-compare`` (5 s) and ``make handoff-doc`` followed in the same
checkout.

.. code-block:: text

   SIGNOFF PASS kde_partition: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS kde_engine: 32 passed; not applicable: frozen, rebuilt
   Floorplan check: passed                  (both levels)
   PASS  flat timing func slow / func fast / shift slow / shift fast
   PASS  core_clk spread within 0.25 ns at slow / at fast
   PASS  TM2.bR: no line wider than 5.0 um within 5.0 um of a neighbour over 50.0 um
   SCAN PASS: 4 chains / SCAN PASS: 24 chains
   PASS  PHY interface within its limits
   BENCH PASS                               (four-state simulation)
   SIGNOFF PASS kde_partition: 31 passed    (release, faults 4 of 4)
   SIGNOFF PASS kde_engine: 32 passed       (release, faults 6 of 6)

Both levels are signed off in the whole run and in the release run. The
locked strip_aspect goal reads die_width_um / die_height_um and has no bound;
the run measured 6.3905, which runs/signoff.csv holds since a whole
sign-off with --record at commit dd9a8ea (both levels SIGNOFF PASS, figures
committed in 0a88f3b), and the record check passed at both levels.

Table 1 gives the main figures of the run.

.. table:: Table 1. Release run of commit 95980ae

   ===========================  ===================  ===================
   Figure                       kde_partition        kde_engine
   ===========================  ===================  ===================
   setup slack, slow (ns)       +0.159               +1.417
   hold slack, fast (ns)        +0.079               +0.061
   flat setup / hold (ns)       +0.733 / +0.061 (both levels together)
   flat shift setup (ns)        +13.58
   static IR drop               0.05%                0.46%
   power (mW)                   26.5                 157.6
   placed cells                 10,859               7,888
   die area (um²)               566,922              4,103,861
   strip shape                                       6.39:1
   coverage, lines / branches   100% / 100%          99.6% / 99.2%
   mutants, all / control       93.3% / 95%          96.7% / 100%
   PHY pins, worst slack (ns)   +0.162 (rx_data[23] hold, slow; estimate)
   core_clk spread (ns)         0.209 slow, 0.087 fast
   phy_clk at capture (ns)      late 0.590-0.606 slow, 0.255-0.263 fast
   clock-pin slew, typ (ps)     56                   54
   ===========================  ===================  ===================

The phy_clk arrival at the 34 PHY capture registers was read from the
run's own files after it ended: OpenSTA with sign-off's exported netlist,
its extraction and its effective constraints of each corner (the function
mode), report_arrival at each register's clock pin. The late arrival spans
0.590 to 0.606 ns at the slow corner and 0.255 to 0.263 ns at the fast
corner, against the 0.65 ns that the specification allows with the scan
flop's hold time.

Every figure equals that of the earlier release run of commit 832a9b1 and of
the recorded sign-off at commit dd9a8ea, and the routed layouts are the same
files (top 6_final.def 750c57cf, partition b08d3b57). No main figure moved,
so nothing was looked into. doc/phy_report.rst as written by the run equals
the committed one.

The planted faults and the line with which each check caught its fault:

.. code-block:: text

   kde_partition  scan_net_open         'SCAN FAIL'
   kde_partition  bank_address_reset    'write pins reach addr_q['
   kde_partition  output_pin_south      'out_valid on south at 463.2'
   kde_partition  output_detour         'FAIL  flat timing func slow'
   kde_engine     queue_count_reset     'res_valid is x'
   kde_engine     fifo_address_reset    'write pins reach u_hit_fifo.wr_addr_q['
   kde_engine     strap_off_track       'TM2.bR: 1 pairs under 5.0 um'
   kde_engine     buffer_in_ring        'no cell in the PHY and its 40 um ring (1 found)'
   kde_engine     analog_feed_narrow    'PHY interface: VDDA drop'
   kde_engine     clock_leaf_detour     'FAIL  core_clk spread over 0.25 ns at slow'

The hand-off set of the same checkout holds both routed databases (schema
0.139), each read back to the signed-off DEF, and its comparison with the
top's sign-off passed (record Hand-Off Views and Their Read-Back). The
stricter antenna deck was not run.

Earlier run of commit 832a9b1
-----------------------------

The first release run, on a clean checkout of commit 832a9b1 (3,802 s),
built the same layouts and gave the same figures. The top ended SIGNOFF
OPEN in the whole run and SIGNOFF FAIL in the release run, on the goals
alone: the locked strip_aspect goal then read width_um / height_um, figures
that no check measures, and stood in signoff/pending. Its six planted faults
were caught as above, and the partition passed both runs.
