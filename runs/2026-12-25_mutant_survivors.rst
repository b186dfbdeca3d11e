==============================
Tests for Surviving Mutants
==============================

After the first full sign-off the partition's mutant check passed with seven
survivors. Three were reset values of pipeline flags (the track accumulator's
sum_valid_q, the log unit's valid_2_q and the row stage's b_end). With the
core clock running, each of them clears itself at the first clock edge inside
the reset, because its input comes from a stage that is reset, so no reset
with a running clock can show them.

The reset_core run now also sweeps a core reset over every cycle from the
last word of a track to its result, first with the clock running and then
with core_clk stopped at the chosen edge, the reset asserted and released
through the scan-mode bypass while the clock stands still, and the clock
restarted. After each reset no result may appear until CTRL is written, the
next two tracks must be exact, and RESULTS and LOST must match the link.

.. table:: Table 1. Partition survivors

   ========================================  ==========  ====================================
   Mutant                                    Now         Reason
   ========================================  ==========  ====================================
   sum_valid_q never reset                   caught      ranker's track-in-flight assertion
   valid_2_q never reset                     caught      stale log added to the next track
   b_end never reset                         caught      spurious track end
   b_row stuck at 1                          survives    keeps the datapath clock on only
   clock-gate enable terms (two)             survive     change only when the clock runs
   track sum bits 21 to 23                   survive     unreachable below 2^21
   ========================================  ==========  ====================================

With the sweep, the mutant check passes at 90% of all drawn and 95% of
control mutants at each level (``make signoff`` at commit 399fb59). The top's survivors are
an analog lane pin, the FIFO's write clock edge (which a zero-delay
simulation cannot tell), the PHY reset's scan bypass input and one term of
the dispatcher's re-read flag. The bench and gate-level simulation pass with
the new sweep.
