=================
Release 1.2 Run
=================

``make release`` was run on a clean checkout of commit eae6096, with build/
empty, an environment cleared to PATH, PDK_ROOT and FLOW_HOME, and HOME
naming a folder that did not exist. It synthesized both levels, built them to
GDS with their spare cells, ran the whole sign-off of the partition and then
of the top, the floorplan checks, the checks of the routed layouts and the
four-state simulation, and then ``signoff run --release`` of each level, which
plants every fault of its configuration. The run took 2,608 s (43 minutes) on
8 cores and ended with exit status 0. ``make handoff``, ``make
handoff-compare``, ``make handoff-doc`` and ``make spare-table
SPARE_DOC=doc/integration.rst`` followed in the same checkout.

A first run of the same kind, of commit edcc05a, had passed with the same
lines and figures below (2,578 s). CI (.ci/run on a clean clone of its
successor, with no usable HOME) then failed in the placement gate of the
partition: the spares and the new scan port buffers had their 460 supply
pins on no net in the placed layout, since the grid's connection rules ran
before these cells existed and only later stages connected them. Commit
eae6096 applies the rules at the end of the hook that makes them. Both levels
rebuilt with it gave the same final DEFs, the gate passed, CI on a clean clone
of eae6096 passed in 276 s, and the release run above was made on eae6096.

.. code-block:: text

   SIGNOFF PASS kde_partition: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS kde_engine: 32 passed; not applicable: frozen, rebuilt
   Floorplan check: passed                  (both levels)
   PASS  flat timing func slow / func fast / shift slow / shift fast
   PASS  core_clk spread within 0.25 ns at slow / at fast
   PASS  TM2.bR: no line wider than 5.0 um within 5.0 um of a neighbour over 50.0 um
   PASS  ring routes: 41 wire shapes in the PHY and its 40 um ring below TopMetal2, all of PHY nets, none over the PHY off its pins (149786 signal wire shapes read)
   PASS  stricter antenna deck: 0 markers on kde_engine in 31 rules
   SCAN PASS: 4 chains / SCAN PASS: 24 chains
   PASS  kde_partition: spare cells / PASS  kde_engine: spare cells
   PASS  PHY interface within its limits
   BENCH PASS                               (four-state simulation)
   SIGNOFF PASS kde_partition: 31 passed    (release, faults 5 of 5)
   SIGNOFF PASS kde_engine: 32 passed       (release, faults 7 of 7)

Both levels are signed off in the whole run and in the release run, under
the locked limits, with the record check against runs/signoff.csv (written
by the whole run with --record at commit 59e5460, whose final DEFs are
the same) passing. The final DEFs are
those of that run: partition 1bf8dfb4, top 814683ba (sha256, first eight
digits).

.. table:: Table 1. Main figures of the release run

   ==============================  ===============  ===============
   Figure                          kde_partition    kde_engine
   ==============================  ===============  ===============
   setup slack, slow (ns)          +0.413           +1.218
   hold slack, fast (ns)           +0.073           +0.068
   placed cells (spares)           11,119 (222)     7,912 (168)
   die area (um²)                  567,181          4,075,153
   static IR drop                  0.03%            0.35%
   clock-pin slew, typical (ps)    51               51
   ==============================  ===============  ===============

The project's checks of the routed layouts gave: flat setup +0.632 ns and
hold +0.068 ns (shift, fast); the broadcast into u_proton +1.88 ns and the
results back from it +2.44 ns at slow; phy_clk at the 34 capture registers
0.518 to 0.535 ns late at slow against 0.65 ns, 0.225 to 0.237 ns at fast;
core clock spread 0.235 ns at slow and 0.117 ns at fast; the worst PHY pin
+0.221 ns (rx_enable hold, fast); the spares within 137.5 um (partition) and
140.8 um (top) of every logic cell.

Hand-off
--------

``make handoff`` (96 s) built the set and read both routed databases back to
their signed-off DEFs. ``make handoff-compare`` passed: the set's netlist and
SPEF equal sign-off's, the netlist gives sign-off's port slacks, and the views
less the netlist lie within their bounds at every budget port and corner
(Table 2). ``make handoff-doc`` and ``make spare-table`` wrote the generated
tables of the integration notes (pins, insertion delays, chains, supplies,
keep-out and the spare clusters, Tables 14 and 15), taken into the notes as
written.

.. code-block:: text

   equal     kde_engine.v and sign-off's build/signoff/kde_engine/layout/final.v (sha256 e1a335b6b494266e, whole file)
   PASS  read-back of kde_engine: every port budget met at slow (setup) and fast (hold) by the views and the netlist, abstract as laid out, views and netlist as sign-off times them, views within their bounds at every port and corner

.. table:: Table 2. Views less netlist over every budget port (ps)

   ======  =============  =============  ==============
   Corner  Setup          Hold           Bound
   ======  =============  =============  ==============
   slow    -8.7 to +4.7   -12.7 to +6.7  -14.0 to +7.0
   typ     -7.0 to +4.1   -6.1 to +5.2   -10.0 to +6.0
   fast    -5.2 to +3.6   -5.9 to +3.8   -8.0 to +6.0
   ======  =============  =============  ==============

Not in the release
------------------

The data-path slew bound of the specification, section 12.1, is not in the
constraints; ``make data-slew`` reads 1.36 ns in the partition and 2.11 ns at
the top (tb/pending, runs/2026-12-25_data_path_slew.rst).
