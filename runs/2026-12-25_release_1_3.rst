=================
Release 1.3 Run
=================

``make release`` was run on a clean checkout of commit ba7b0bf, with build/
empty, an environment cleared to PATH, PDK_ROOT and FLOW_HOME, and HOME
naming a folder that did not exist. It synthesized both levels of release
1.2 and built them to GDS, checked that the top's final DEF is release
1.2's (sha256 814683ba), made the metal-only change of the top, applied the
patches of eco/ to a copy of the sources and synthesized it, ran the whole
sign-off of the partition and then of the changed top, the floorplan checks,
the checks of the routed layouts and the four-state simulation on the
patched sources, and then ``signoff run --release`` of each with every
planted fault. The run took 2,812 s (47 minutes) on 8 cores and ended with exit status 0.
``make handoff``, ``make handoff-compare``, ``make handoff-doc`` and ``make
spare-table SPARE_DOC=doc/integration.rst`` followed in the same checkout.

A first run of the same kind, of commit 97b71f7, passed in the same way but
for the changed top's new planted fault: its build moved spare_ranker_1_7,
which the planting script refused, since it moves only placed cells and the
spares are fixed (``error base_cell_moved: the fault's build failed, which is
no catch``). Commit ba7b0bf plants the fault on the counter's top-bit XOR
(_04498_, one site east), and on a copy of that run's changed top the frozen
check failed on base_layers and placement with the fault and passed on the
restored DEF. The release run above was made again on ba7b0bf.

.. code-block:: text

   eco: start is release 1.2's routed top (sha256 814683bab470f60c6a293b3c2f354c055f128ab86228f9a290ef5be445078e4b)
   SIGNOFF PASS kde_partition: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS kde_engine_eco: 33 passed; not applicable: rebuilt
   Floorplan check: passed                  (both levels)
   PASS  flat timing func slow / func fast / shift slow / shift fast
   PASS  core_clk spread within 0.25 ns at slow / at fast
   PASS  TM2.bR: no line wider than 5.0 um within 5.0 um of a neighbour over 50.0 um
   PASS  ring routes: 41 wire shapes in the PHY and its 40 um ring below TopMetal2, all of PHY nets, none over the PHY off its pins (150298 signal wire shapes read)
   PASS  stricter antenna deck: 0 markers on kde_engine in 31 rules
   SCAN PASS: 4 chains / SCAN PASS: 24 chains
   PASS  kde_partition: spare cells / PASS  kde_engine: spare cells (16 used, 50 of 66 gates free)
   PASS  PHY interface within its limits
   BENCH PASS                               (four-state simulation)
   SIGNOFF PASS kde_partition: 31 passed    (release, faults 5 of 5)
   SIGNOFF PASS kde_engine_eco: 33 passed   (release, faults 8 of 8)

Both levels are signed off in the whole run and in the release run, under
the locked limits, with the record check against runs/signoff.csv (written
by a whole ``make signoff SIGNOFF_RECORD=--record`` started at commit
5a66069, whose layouts, bench and configurations are those of the release)
passing. The final DEFs are the partition's 1bf8dfb4, as in release 1.2, and
the changed top's 93ee2b62 (sha256, first eight digits); the top that the
change started from is 814683ba.

.. table:: Table 1. Main figures of the release run

   ==============================  ===============  ===============
   Figure                          kde_partition    kde_engine_eco
   ==============================  ===============  ===============
   setup slack, slow (ns)          +0.413           +1.050
   hold slack, fast (ns)           +0.073           +0.068
   placed cells (spares)           11,119 (222)     7,912 (168)
   spares used                     0                16
   die area (um²)                  567,181          4,075,153
   static IR drop                  0.03%            0.35%
   cells added, removed, moved     n/a              0, 0, 0
   nets rewired (frozen)           n/a              47
   ==============================  ===============  ===============

The project's checks of the routed layouts gave: flat setup +0.632 ns and
hold +0.068 ns (shift, fast); phy_clk at the 34 capture registers 0.518 to
0.539 ns late at slow against 0.65 ns, 0.225 to 0.238 ns at fast; core clock
spread 0.232 ns at slow and 0.116 ns at fast; the worst PHY pin +0.221 ns
(rx_enable hold, fast); every logic cell within 140.8 um of a spare at the
top and within 143.3 um of a free one.

Hand-off
--------

``make handoff`` (101 s) built the set, with the changed top's GDS, routed
database, netlist, SPEF and views, and read both routed databases back to
their signed-off DEFs (MANIFEST.txt: kde_engine 6_final.def 93ee2b62).
``make handoff-compare`` passed: the set's netlist and SPEF equal the changed
top's sign-off, the netlist gives sign-off's port slacks, and the views less
the netlist lie within their bounds at every budget port and corner (Table
2). ``make handoff-doc`` and ``make spare-table`` wrote the generated tables
of the integration notes; the spare table of the top now marks the sixteen
gates in use.

.. code-block:: text

   equal     kde_engine.v and sign-off's build/signoff/kde_engine_eco/layout/final.v (sha256 e47b112da2cd938f, whole file)
   equal     kde_engine_slow.spef and sign-off's build/signoff/kde_engine_eco/parasitics/slow_1p08V_125C.spef (sha256 8486eea9a8e2b746, without *DATE)
   PASS  read-back of kde_engine: every port budget met at slow (setup) and fast (hold) by the views and the netlist, abstract as laid out, views and netlist as sign-off times them, views within their bounds at every port and corner

.. table:: Table 2. Views less netlist over every budget port (ps)

   ======  =============  =============  ==============
   Corner  Setup          Hold           Bound
   ======  =============  =============  ==============
   slow    -8.6 to +4.7   -12.7 to +6.7  -14.0 to +7.0
   typ     -7.0 to +4.1   -6.1 to +5.2   -10.0 to +6.0
   fast    -5.2 to +3.6   -5.9 to +3.8   -8.0 to +6.0
   ======  =============  =============  ==============

Not in the release
------------------

The data-path slew bound of the specification, section 12.1, is not in the
constraints; ``make data-slew`` reads 1.36 ns in the partition and 2.11 ns at
the top (tb/pending, runs/2026-12-25_data_path_slew.rst). The whole flow of
the changed RTL (``make kde_engine-next``) is not part of the release run.
