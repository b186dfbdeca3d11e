==================================================
First Synthesis: Cell Counts and the Lane Count
==================================================

The partition was synthesized at LANES = 4, 6 and 8 with the project's
synthesis script (tools/), the slow corner library and an 8.695 ns clock, to
set LANES nearest the estimates of 15,000 cells for a partition and 12,000
for the top. Only the package value changed between the three runs. The RTL
is that of commit 05fcd94, rebuilt in scratch copies with ``make -f
tools/tools.mk build/kde_partition/synth/synth.v``.

Table 1 gives the counts. Cells include the four bank macros.

.. table:: Table 1. Synthesized partition

   =======  =======  =========  ================  ==================
   LANES    Cells    Registers  Area (um2)        Worst slack (ns)
   =======  =======  =========  ================  ==================
   4        5,400    726        398,036           -0.546
   6        7,533    837        421,706           -0.206
   8        9,379    947        443,281           +0.264
   =======  =======  =========  ================  ==================

LANES stays at 8, which is nearest the estimate. The partition is still about
5,600 cells under it. The top synthesized to 4,881 cells (1,356 registers)
against its estimate of 12,000, so the whole design comes to about 42,400
synthesized cells against the planned 72,000. Nothing was added or removed to
close that gap. The kernel lanes and the adder tree are smaller than planned
because the lane needs only a 12 by 12 square, a 64-entry table and a 16-bit
shifter.

At LANES = 4 and 6 the slack was negative because synthesis sized the
smaller netlists less aggressively. That does not bear on the choice.
