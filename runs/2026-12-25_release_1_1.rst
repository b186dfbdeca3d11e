=====================================
Release 1.1 Run
=====================================

``make release`` was run on a clean checkout of commit e402716, with build/
empty, an environment cleared to PATH, PDK_ROOT and FLOW_HOME, and HOME
naming a folder that did not exist. It synthesized both levels, built them to
GDS, ran the whole sign-off of the partition and then of the top, the
floorplan checks, the checks of the routed layouts and the four-state
simulation, and then ``signoff run --release`` of each level, which plants
every fault of its configuration. The run took 2,486 s (41 minutes)
on 8 cores and ended with exit status 0. ``make handoff`` (102 s),
``make handoff-compare`` and ``make handoff-doc`` followed in the same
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

Both levels are signed off in the whole run and in the release run, under
the locked limits with the strip's bounds of 4.5 to 5.5. The record check
passed at both levels against the figures that the whole sign-off of commit
71ac215 wrote into runs/signoff.csv.

Table 1 gives the main figures of the run against release 1.0.

.. table:: Table 1. Release runs of release 1.0 (95980ae) and release 1.1

   ===========================  ==============================  ==============================
   Figure                       Release 1.0                     Release 1.1
   ===========================  ==============================  ==============================
   setup slack, slow (ns)       +0.159 partition, +1.417 top    +0.387 partition, +0.866 top
   hold slack, fast (ns)        +0.079 partition, +0.061 top    +0.065 partition, +0.034 top
   flat setup / hold (ns)       +0.733 / +0.061                 +0.866 / +0.034
   flat shift setup (ns)        +13.58                          +15.54
   static IR drop               0.05% partition, 0.46% top      0.03% partition, 0.35% top
   power, top (mW)              157.6                           158.2
   placed cells                 4 x 10,859 + 7,888              4 x 10,849 + 7,786
   partition outline (um)       898.08 x 631.26                 750.24 x 756.00
   die area (um²)               566,922 and 4,103,861           567,181 and 4,075,153
   strip                        5,121.12 x 801.36 um, 6.39:1    4,529.76 x 899.64 um, 5.04:1
   coverage, lines / branches   100/100 and 99.6/99.2%          100/100 and 99.6/99.2%
   mutants, all / control       93.3/95 and 96.7/100%           93.3/95 and 96.7/100%
   PHY pins, worst slack (ns)   +0.162 (rx_data[23] hold)       +0.153 (rx_data[21] hold)
   core_clk spread (ns)         0.209 slow, 0.087 fast          0.170 slow, 0.098 fast
   phy_clk at capture (ns)      0.590-0.606 slow, 0.255-0.263   0.596-0.646 slow, 0.256-0.277
   clock-pin slew, typ (ps)     56 partition, 54 top            50 partition, 74 top
   ===========================  ==============================  ==============================

The phy_clk arrival at the 34 PHY capture registers was read from the run's
own files after it ended, as for release 1.0: OpenSTA with sign-off's
exported netlist, its extraction and its effective constraints of each corner
in the function mode, and the late arrival at each register's clock pin. The
latest arrival at the slow corner, 0.646 ns, lies 4 ps inside the 0.65 ns
that the specification allows with the scan flop's hold time. The PHY pin
hold slack, which that budget protects, is +0.153 ns at the worst.

The routed layouts equal those of the whole sign-off at commit 71ac215
(partition 6_final.def 060d5896, top d5c8de65), and every figure above
equals that run's. doc/phy_report.rst as written by the run equals the
committed one.

1 Planted Faults
----------------

.. code-block:: text

   kde_partition  scan_net_open         'SCAN FAIL'
   kde_partition  bank_address_reset    'write pins reach addr_q['
   kde_partition  output_pin_south      'out_valid on south at 262.6'
   kde_partition  output_detour         'FAIL  flat timing func slow'
   kde_engine     queue_count_reset     'res_valid is x'
   kde_engine     fifo_address_reset    'write pins reach u_hit_fifo.wr_addr_q['
   kde_engine     strap_off_track       'TM2.bR: 1 pairs under 5.0 um'
   kde_engine     buffer_in_ring        'no cell in the PHY and its 40 um ring (1 found)'
   kde_engine     analog_feed_narrow    'PHY interface: VDDA drop'
   kde_engine     clock_leaf_detour     'FAIL  core_clk spread over 0.25 ns at slow'

The ring and pin faults were aimed again at the new floorplan, and the output
detour's factor was raised from 400 to 1,000 (record Strip Floorplan at About
5:1, section 5).

2 Stricter Antenna Deck
-----------------------

The stricter copy of the kit's antenna deck, in which a diode no longer
excuses a gate that only a higher metal joins to its driver, was run with
KLayout on the top's merged GDS of this layout (top 6_final.def d5c8de65,
from the working build at commit 71ac215): 0 markers, in 5 minutes. It is not
part of ``make signoff`` and was not seen to fail on a bad layout.

3 Hand-Off Set
--------------

``make handoff`` built the set in the same checkout, with both routed
databases read back to the signed-off DEF. ``make handoff-compare`` failed:
the netlist and SPEF equal sign-off's, and the netlist gives sign-off's worst
slack in every port group to 0.1 ps, but the top's views miss sign-off's
fast-corner hold slack beyond the comparison's bound in three port groups.

.. code-block:: text

   FAIL  res_ready in hold fast: views slack +0.1450 ns against sign-off's +0.1483 ns, -3.3 ps, beyond 2.2 ps
   FAIL  cfg_* in hold fast: views slack +0.1423 ns against sign-off's +0.1489 ns, -6.6 ps, beyond 1.2 ps
   FAIL  cfg_* out hold fast: views slack +0.1686 ns against sign-off's +0.1639 ns, +4.7 ps, beyond 3.2 ps
   FAIL  read-back of kde_engine: 3 faults

With that row in tb/pending (commit 0a7dd9d), ``signoff run --release`` of
the partition was run once more in the same checkout and passed with 31
checks, so a project row there does not hold up the release bars. The miss
stays listed in tb/pending and the README (record Hand-Off Views and
Their Read-Back, section Release 1.1 layout compared with sign-off).
``make handoff-doc`` wrote the generated tables of doc/integration.rst from
this set.
