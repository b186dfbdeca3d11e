=====================================
Whole Sign-Off of Both Levels
=====================================

A clean checkout of commit ddecba5 was built to GDS with ``make signoff``.
The partition's run stopped on the record check alone, because its power had
been recorded over the whole workload run and was now taken over the
workload window with sc_clk at 50 ns (26.7 mW against 6.4 mW). After the
figures were recorded again with ``signoff run ... --record``, both levels
passed.

.. code-block:: text

   SIGNOFF PASS kde_partition: 28 passed; not applicable: frozen, rebuilt,
                levels, goals, faults, record
   SIGNOFF PASS kde_engine: 30 passed; not applicable: frozen, rebuilt,
                faults, record
   PASS  drc    3 of 3 items passed, 1304 s      (top, first whole run)
   PASS  levels 1 of 1 items passed               (top)
   PASS  goals  1 of 1 items passed               (lane_efficiency_pct 97.3)

The project's own checks then failed once, on the scan shift, because the
chain lists are written by the floorplan checks, which ``make signoff`` had
not run. ``make signoff`` now runs them first, and all checks passed.

.. code-block:: text

   func   slow  setup WNS   0.8389 TNS 0   hold WNS 0.2090 TNS 0 ns
   func   fast  setup WNS   3.3427 TNS 0   hold WNS 0.0620 TNS 0 ns
   shift  slow  setup WNS  13.7774 TNS 0   hold WNS 0.2090 TNS 0 ns
   shift  fast  setup WNS  16.2801 TNS 0   hold WNS 0.0620 TNS 0 ns
   slow  all  flops 4883  insertion min 2.639 max 3.052  spread 0.135 ns  ok
   PASS  TM2.bR: no line wider than 5.0 um within 5.0 um of a neighbour
   SCAN PASS: 24 chains
   PHY pins: worst slack 0.140 ns; VDDA 1.631 mV (0.136%), VSSA 1.631 mV

Flat timing differs from the top's own run only in func setup (0.839 ns flat
against 1.561 ns at the slow corner), because the top alone times the
partitions by their Liberty views and so leaves out paths inside them. The
worst flat path is bank read data into a partition's bank_data_q register,
which the partition's own run signs off at +0.282 ns with its port budgets.
All other figures agree to 0.1 ps.

Table 1 gives the main figures.

.. table:: Table 1. Whole sign-off, commit ddecba5

   ==============  ==========  ==========  =========  =========  ==========
   Level           Setup (ns)  Hold (ns)   IR drop    Power      Placed
   ==============  ==========  ==========  =========  =========  ==========
   kde_partition   +0.282      +0.070      0.06%      26.7 mW    10,943
   kde_engine      +1.561      +0.062      0.47%      158.7 mW   8,163
   ==============  ==========  ==========  =========  =========  ==========

The top's power counts each partition with its own run's power. The PHY's
power rests on its modelled view and is an estimate.

``make signoff`` was then run once more, from start to end, on a clean
checkout of commit 399fb59, which adds the reset sweep of the bench and the
floorplan checks ahead of the project's checks. It finished with exit 0 in
27 minutes on 8 cores. Slack, IR drop, power and placed cells are those of
Table 1, since the layout did not change. The record check passed against
runs/signoff.csv, and the mutant check rose to 90% of all drawn and 95% of
control mutants at each level. The four-state check, which ``make signoff``
runs from the next commit on, passed on the same checkout.

.. code-block:: text

   SIGNOFF PASS kde_partition: 29 passed; not applicable: frozen, rebuilt,
                levels, goals, faults
   SIGNOFF PASS kde_engine: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  record 20 of 20 items passed
   SCAN PASS: 24 chains
   PASS  PHY interface within its limits
