=====================================
Dispatch Latency Assertion Made Live
=====================================

The dispatcher's latency assertion (E3 - E0 at most 4, design review R1)
compared an age that the pipeline fixed by its structure: the parse stage
always received the age 1, so the assertion could not fail. It now stamps
each FIFO read with a free-running edge count and carries the stamp with the
word that the parse stage takes, so a stale word or an extra cycle of waiting
shows as an old stamp when the descriptor reaches the partitions (commit e781e54).

To show that the check is live, the bound was set to 3 in a scratch copy.
Photons that wait one cycle in the hold register then fail it.

.. table:: Table 1. Bench with the assertion

   ====================  ==================================================
   Bound                 Bench runs (signoff --only bench, kde_engine)
   ====================  ==================================================
   4 (the requirement)   16 of 16 items pass
   3 (scratch copy)      9 of 11 runs fail at kde_dispatcher.sv:674
   ====================  ==================================================
