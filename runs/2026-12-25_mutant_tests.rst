==============================
Tests for the Mutant Survivors
==============================

``make mutants`` at commit 1f86f53 passed at both levels with seven
survivors, four at the top and three in the partition. Each was given a
test, and ``make bench`` and ``make mutants`` were run again at commit
5a4cda4. The draw did not change, so the same mutants were judged.

.. code-block:: text

   survivor 15 (all): rtl/top/kde_engine.sv:85: lane_p[1] stuck at 0 at pin lane_p of u_rx_phy
   survivor 18 (all): rtl/common/kde_sram_2p256x32.sv:16: ... clk inverted at pin A_CLK of u_hit_fifo.u_ram.u_macro
   survivor 19 (all): rtl/common/kde_reset_sync.sv:23: u_phy_reset_sync.rst_in_n stuck at 1 at pin A1
   survivor 96 (control): rtl/top/kde_dispatcher.sv:357: ... stuck at 0 in 'end else if (wr_side_reset) begin',
                          in the logic of u_dispatch.retry_pending_q
   survivor 13 (all): rtl/partition/kde_log_unit.sv:152: valid_1_q stuck at 0 in 'valid_1_q | end_1_q'
   survivor 18 (all): rtl/partition/kde_partition.sv:187: b_row stuck at 1
   survivor 109 (control): rtl/partition/kde_log_unit.sv:152: 'valid_1_q | end_1_q' stuck at 1

1 Top Survivors
---------------

The bench held lane_p at 01 and lane_n at 10, and the PHY model did not read
its lane pins, so a lane pin stuck at the value driven changed nothing. The
benches now toggle each pair every 4 ns, and the model sends a word with
rx_error set when a lane pin has not changed since the last word or a pair is
not complementary. The bench fails with the count of such words. In a run by
hand with that pin tied to 0, the workload run ended at its watchdog after 224
such words.

The PHY's scan-mode bypass was never used with phy_rst_n. The reset_phy run
now has four episodes in which phy_clk is stopped after a word of a track by
switching to the idle scan clock, phy_rst_n is asserted and released through
the bypass, and STATUS and DROPPED are read before the clock runs again. The
core must have closed the open track and emptied the FIFO, DROPPED must read
0, and after the restart the next tracks must be exact and DROPPED must count
the words skipped up to their header. With the bypass input stuck at 1 the
write side is never reset, and every episode fails on STATUS (0x6 or 0x2) and
DROPPED.

Mutant 96 makes wr_side_reset read as 1 for retry_pending_q alone, so the
re-read flag is never set and the dispatcher keeps reading behind a hit that
waits for its slot. The waiting hit is then taken one cycle early through the
hold register, and when it is the last hit of a track the next track's headers
pass one cycle earlier. Complete tracks keep their values, and only the
results come earlier. The new limits run has two track ends whose last hit
waits behind a photon of 40 or 255 points, each followed by a track of one hit
of 8 points. By the read rules no word behind a re-read hit is read before it,
so the two results leave a free link exactly four cycles apart. The mutant
gives three.

Mutant 18 inverts the write clock of the hit FIFO's macro, so the macro writes
at the falling edge of phy_clk. It is kept as a survivor. The write port's
enable, address and data are flops on the rising edge and hold for the whole
cycle, so the falling edge stores the same word in the same entry half a cycle
early, and the read side learns of it only through the Gray copy of the
pointer, which is taken one cycle after the write. A PHY reset between the
falling and the rising edge leaves one extra word in an entry that is written
again before it can be read. A zero-delay simulation cannot tell the two edges
apart, and only timing analysis of the write port against A_CLK would see the
change.

The PHY model already drives rx_data, rx_valid and rx_error as x from 0.6 to
3.4 ns after word_clk rises and valid otherwise, the clock-to-output range of
all three corners of its timing view, which has no load dependence. The
capture registers take the outputs at the rising edge, where they are valid.
In the simulator the window reads as x. Verilator, which runs the bench for
sign-off, has no x and puts in each window one value drawn once for the run
from its seed, the same in every window, so a capture inside the window takes
a wrong word or loses one. The falling edge lies 4.35 ns after the rising one,
outside the window. Neither kind of capture reaches the survivor, which sits
behind the capture and write registers. All twelve runs pass in both
simulators.

2 Partition Survivors
---------------------

The three partition survivors change only when the datapath clock gate opens.
The gated clock reaches no port, and the sign-off bench may not reach inside
the design (its design check counts such places), so these are caught by a
project check beside sign-off. ``make gate-check`` runs the bench's twelve
runs in the simulator with tb/kde_gate_check.sv bound into every partition.
The checker counts the rising edges of the gated clock. An operation
registered at edge k is in flight for edges k+1 to k+L, with L = R + 9 for a
photon of R rows, R + 10 with the track end or for an end-only descriptor, 4
for a bank read in the addressed partition and 1 otherwise. These depths are
confirmed at out_valid and out_rvalid. The gated clock must rise exactly when
an operation is in flight or scan_en or scan_mode is 1, and a fall of rst_n
ends every operation. The gate's own enable is not read.

Each mutant was put in place of its module through ``SIM_ENGINE_RTL``. The
check passes on the design and fails on all three.

.. code-block:: text

   valid_1_q stuck at 0 in active        fails regport and reset_sc (clock stops in flight)
   'valid_1_q | end_1_q' stuck at 1      fails all 12 runs (clock runs with nothing in flight)
   b_row stuck at 1                      fails all 12 runs (clock runs with nothing in flight)

3 Largest Track Sum
-------------------

The limits case, written by model/gen_cases.py, also holds two tracks of 255
photons of 255 points at the full kernel with floor 65535. The first reaches T
= 1,565,955 in all four hypotheses (ranks 0, 1, 2, 3, margin 0). The second
has the proton ahead at 1,565,955 with a margin of 765. The bench checks every
result against the model.

4 Results
---------

Table 1 gives the mutant figures before and after.

.. table:: Table 1. Mutant figures, ``make mutants``

   ===============  ================  ================  ================  ================
   Level            All, 1f86f53      Control, 1f86f53  All, 5a4cda4      Control, 5a4cda4
   ===============  ================  ================  ================  ================
   kde_engine       27 of 30 (90%)    19 of 20 (95%)    29 of 30 (96.7%)  20 of 20 (100%)
   kde_partition    28 of 30 (93.3%)  19 of 20 (95%)    28 of 30 (93.3%)  19 of 20 (95%)
   ===============  ================  ================  ================  ================

Table 2 gives the fate of each survivor.

.. table:: Table 2. Survivors

   ==================================  ===============================  ==============================
   Mutant                              Now                              Test
   ==================================  ===============================  ==============================
   lane_p[1] stuck at 0 (top 15)       caught                           backpressure, the first tried
   FIFO write clock inverted (top 18)  survives                         none; see section 1
   PHY reset bypass input (top 19)     caught                           reset_phy
   re-read flag term (top 96)          caught                           limits
   active valid_1_q term (part. 13)    survives sign-off, caught        gate-check
   active term stuck at 1 (part. 109)  survives sign-off, caught        gate-check
   b_row stuck at 1 (part. 18)         survives sign-off, caught        gate-check
   ==================================  ===============================  ==============================

Table 3 gives the times of the runs.

.. table:: Table 3. Run times

   =====================  ==========  ==========  ===========================================
   Run                    1f86f53     5a4cda4     Note
   =====================  ==========  ==========  ===========================================
   ``make bench``         57 s        65 s        bench check of the top 25 s, then 27 s, with
                                                  1.8 s, then 2.6 s, of simulation
   ``make mutants``       242 s       177 s       top 156 s, then 90 s, partition 85 s, then
                                                  86 s
   ``make gate-check``    not run     4 s         twelve runs
   =====================  ==========  ==========  ===========================================

Coverage is unchanged, 99.6% of lines and 99.2% of branches at the top and
100% in the partition. ``make xcheck`` and ``make random-start`` were run on
the changed PHY model and benches before the commits and passed. Gate-level
simulation, the whole sign-off and the layout were not run, since no RTL
changed.
