==================
First Mutant Runs
==================

The sign-off command's mutant check was run on both levels once the bench
passed (``signoff run signoff/LEVEL.toml --only mutants -j 4``). The top
passed at once, with four survivors. The partition, whose mutants are drawn
from its own modules and caught by the top's bench, caught 25 of 30 drawn over
all modules against a bar of 26.

.. code-block:: text

   FAIL  mutants  1 of 2 items passed, 104 s
     fail all: 83.333 % (at least 85), 25 of 30 caught
     survivor 22 (all): kde_lane.sv:52: g_lane[2].u_lane.square_q[0] stuck at 1

Every case ran with a kernel shift of 3 or more, which drops the lowest bit of
the square before the table, so no test could see that bit. The fullmap case
now runs with a shift of 0 (commit b474233), and the partition then caught
the mutant and passed.

.. table:: Table 1. Partition mutants before and after

   ================  ==================  ==================
   Run               All modules         Control logic
   ================  ==================  ==================
   before            25 of 30 (FAIL)     pass
   commit b474233    pass                pass
   ================  ==================  ==================

Survivors that remain are listed for the next round of tests. Bits 21 to 23
of the track sum cannot be reached, because 255 photons of at most 6,141 each
stay below 2^21. The others are reset values of pipeline flags and terms of
the datapath clock-gate enable, which only a reset in the cycle where the
flag is set, or a gated stage that should have run, would show.
