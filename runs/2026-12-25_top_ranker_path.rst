=====================================
Top Synthesis: Ranker to Result Queue
=====================================

The first synthesis of the top (RTL as first written, before commit 3fadbc4)
missed the clock by 0.44 ns at the slow corner with ideal clocks. The
worst path ran from the ranker's best-sum register through the 23-bit margin
subtraction and the result queue's entry select into the output register.

.. code-block:: text

   Endpoint u_result_queue.res_data_q[22]$_DFFE_PN0P_/D, slack -0.4385
   Startpoint u_ranker.best_q[0]$_DFFE_PN0P_/CLK, rising edge of core_clk
              8.6012   arrival at u_result_queue.res_data_q[22]
              8.1628   required

The subtraction was given a register stage of its own in the ranker, so the
result word enters the queue from flops. Credits still match the queue,
since the extra stage holds a result that already has its credit.

.. table:: Table 1. Top synthesis before and after

   ================  ==========  ==========  =======
   Run               WNS (ns)    TNS (ns)    Cells
   ================  ==========  ==========  =======
   before            -0.439      -2.612      4,691
   commit 3fadbc4    +0.123      0           4,881
   ================  ==========  ==========  =======

The worst path after the change starts at res_ready, with its 3.9 ns input
delay, and ends at the register port's result counter.
