=======================================
Reset Runs from a Random Start State
=======================================

The bench runs reset_all and reset_core were run in the simulator from random
start states of kde_engine (``make random-start``, seeds 1 to 3). Seeds 1 and
2 passed. Seed 3 failed at the first core_clk edge in both runs.

.. code-block:: text

   rtl/partition/kde_row_sequencer.sv:156: [ProcAssertFail] concurrent
   assertion failed, Time: 5348 (5.348 ns), Scope: kde_tb.dut.u_kaon.u_row_sequencer

The random start had already set the core reset synchronizer's outputs low,
so the assertion of core_rst_n at 0.5 ns caused no edge on the internal reset.
The partition's op_valid_q and busy_q kept their random values until the
first clock edge, where the spacing assertion sampled them. Real flops with
the reset held low are clear at that edge, so the fault was in the check,
which had no exception for reset. The assertion now skips edges during reset
(commit 2ce59c0), and all six runs pass. The design did not change.
