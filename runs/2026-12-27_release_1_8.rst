======================================================================
Release 1.8: Register-Port Acknowledge and Request Fields Under Resets
======================================================================

Release 1.8 repairs two faults of the register port in both parts, each
reached by a reset of one domain alone, which the specification allows at
any time (Specification, section 3.3; Interface Specification, section 7.3).
A BANK write was acknowledged before the bank had been written, so a core
reset could lose an acknowledged write, and sc_rst_n cleared the request
fields while the core could still decode them. The partitions' RTL did not
change, and their layouts rebuild to release 1.7's final DEFs; both tops are
new layouts. This record gives the faults, the repair, the checks that fail
before it and pass after it, the two flow faults that the new top netlists
exposed, and the release run.

1 Faults
--------

1.1 BANK Write Acknowledged Before the Write
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

kde_regport_core raised its acknowledge at the edge k at which it sent a BANK
write to the dispatcher. The word reaches the bank three edges later: the
dispatcher's bus registers at k+1, the partition's input registers at k+2
and the bank's write at k+3. The sc side passes the acknowledge and the
core's in-reset flag through two-stage synchronizers of equal depth, so once
an sc_clk edge has taken the acknowledge into its first stage, the flag
cannot hold it back. A core reset between that sc_clk edge and the bank's
write then cleared the registers that carried the word, cfg_ack rose during
the reset with cfg_err 0, and the word kept its old value. The window exists
only where an sc_clk edge falls between k and k+3: with sc_clk at 50 ns it
needs a core period above 50 / 6 = 8.33 ns (the derivative, and the base's
115 MHz grade), and with the bench's 10.3 ns loading clock it exists at any
core period.

The reset_core run's new BANK-write episodes (section 3.1) on release 1.7's
RTL:

.. table:: Table 1. BANK writes lost on release 1.7's RTL

   ==========================  ==================  ==================  ==============
   Run                         sc_clk 10.3 ns      sc_clk 50 ns        Bench
   ==========================  ==================  ==================  ==============
   base, core 8.000 ns         19 of 80 lost       0 of 16             FAIL, 19 errors
   base, core 8.695 ns         19 of 80 lost       3 of 16             FAIL, 22 errors
   derivative, core 8.695 ns   19 of 80 lost       3 of 16             FAIL, 22 errors
   ==========================  ==================  ==================  ==============

.. code-block:: text

   BENCH FAIL at 1020200.895 ns [reset_core]: BANK write of ac755234 to 47d0 taken 8.42 ns
   before a core_clk edge, core_rst_n 0.3 ns after sc_clk edge 1, cfg_ack rose during the
   reset: the word reads ac485234

Three of the 19 lost at 10.3 ns had cfg_ack rise 0.3 ns before the reset:
the write was answered before it was performed, and the reset then lost it.

1.2 Request Fields Cleared by sc_rst_n
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

request_we_q, request_addr_q and request_wdata_q of kde_regport_sc carried
sc_rst_n. The core reads them without a synchronizer: its decode and
register write act on them at its start edge, and the dispatcher takes the
map and bank fields one edge later, while the core's synchronized request
stays up for two to three core edges after an sc reset. No constraint times
the clear arcs, so the bits could settle on either side of those edges, and
a partly cleared address, flag and data could write a register or a table
row that the master never addressed. Zero-delay simulation clears all bits
together and shows only harmless outcomes. The checker of section 3.2 saw
the fields change under a reading core 14 times in reset_sc and 10 times in
reset_all, in both parts:

.. code-block:: text

   HOLD FAIL at 53331.784 ns [kde_tb.dut.u_regport_core.u_request_hold]: request changed at
   53328.700 ns, in the core cycle from 53323.088 to 53331.783 ns that reads it: we 1 addr 0002
   wdata 00000002 to we 0 addr 0000 wdata 00000000

2 Repair
--------

Commit ba28bd1 changes the RTL of kde_regport_core and kde_regport_sc, and
the clock-gate watchers that follow their load conditions.

- A BANK access always waits in BANK_WAIT. A write flag (bank_write_q) and a
  two-bit edge count are loaded when the access starts, and a write is
  acknowledged at the fourth edge after its start, one edge after the bank's
  write. A core reset up to and including the write's edge leaves the
  request unanswered, and the core performs it again once it has left reset.
  The flag is a register, not the request field, so nothing in the wait
  depends on the fields.
- The request fields are loaded only when a request is taken, and never
  while the sc side is in reset, and have no reset. They hold from one taken
  request to the next, and the sc side takes the next no earlier than three
  sc_clk edges after the release of sc_rst_n, which must be held for 200 ns,
  so the core has long seen the request fall and ended its access.
- The read-data gate opens for bank reads only, as before, now that writes
  pass through BANK_WAIT too; the response gate's load condition moves the
  write's response to the end of the wait. make gate-check's watchers follow
  both.

The constraints of both tops and sign-off's qualified crossing of the request
fields now give the reason that holds under an sc reset: the fields have no
reset and are held until the next request is taken (commit ff282dd).

Each access is now acknowledged only after it has been performed: a
register access at the edge at which it is performed, a map access two
edges after the macro's write, a bank read when its data returns, seven
edges after the start, and a bank write four edges after the start. The
longest answer therefore follows from the synchronizers and the bank read
(Interface Specification, section 5): 5 sc_clk edges after cfg_req rises,
6 after the release of core_rst_n and 7 after the release of sc_rst_n, with
sc_clk at 50 ns and core_clk at 8.695 ns or faster. A checker bound into the
sc side for one regport run (not kept in the project) counted the edges from
the one that took the request to the one at which cfg_ack rose: at most 4
for registers and unmapped addresses and 5 for the map and the banks, at
both core periods.

3 Checks
--------

3.1 BANK Writes Cut by a Core Reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reset_core run writes a bank word that the case loads, asserts
core_rst_n 0.3 ns after a chosen sc_clk edge of the transfer, and reads the
word back once the transfer has completed, which it must in every case. At
the bench's 10.3 ns sc_clk the reset follows each edge of the transfer, at
eight phases of the request edge against core_clk (80 episodes). At 50 ns
one low phase of sc_clk is stretched, so that the edge that takes the
request falls at sixteen chosen phases, and the reset follows the next edge
(16 episodes). The episodes add about 105 us of simulated time to the run.
All pass on the repaired RTL in both parts, at 8.000 and 8.695 ns (section 5).

The bench's register-port monitor allowed cfg_ack to rise up to three
sc_clk periods into a core reset; it now allows the first two edges, as
Table 19 of the interface specification gives (commit a74c360). It passes
reset_core, reset_all and regport of both parts, and fails reset_core 12
times on a copy of the sc side whose acknowledge and in-reset synchronizers
have three stages, which the old bound let through.

3.2 Request Held While the Core Reads It
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

make request-hold binds tb/kde_request_hold.sv into the register port's core
side for the regport, reset_core, reset_sc and reset_all runs of the part.
It fails when the request's write flag, address or data change in a core
cycle that may read them: one that starts with the synchronized request up,
an access under way, or a map or bank request out. A run passes only with
the bench's pass line and exactly one HOLD PASS line. It failed reset_sc and
reset_all of release 1.7's RTL in both parts, and fails the regport run of a
copy of the sc side that clears the fields at each completion (569 changes
while read), which the bench's own checks pass. On the repaired RTL:

.. code-block:: text

   request-hold +test=reset_sc: pass, 14465 edges, 6377 reading, 539 request changes, none while read
   request-hold +test=reset_all: pass, 40917 edges, 10761 reading, 745 request changes, none while read

3.3 No Reset on a Qualified Crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Zero-delay simulation cannot show a torn clear, so make crossing-resets
checks the structure: every flop that a qualified crossing of the tops'
sign-off configuration names must have its reset and set pins tied high in
the synthesized netlist of each top. On release 1.7's netlist it fails on all
49 request-field flops (RESET_B on the sc reset); on the repaired netlists
all 5 sources of 82 flops pass in both tops. It also fails on a
configuration that names a register with no flop.

3.4 Other Checks
~~~~~~~~~~~~~~~~

make gate-check passes 24 watchers in all 12 runs of both parts, make xcheck
and make random-start (reset_all and reset_core, three seeds) pass in both
parts. make output-compare no longer holds: a BANK write is answered four
core cycles later, which moves cfg_ack in every run that loads a table and
shifts all later traffic, so no run can equal release 1.6's or 1.7's edge by
edge. It is retired from CI and kept as a target (commit 93cbda6).

4 Flow Faults Exposed by the New Tops
-------------------------------------

Clock tree. The first layout of the base top stopped at the clock step:

.. code-block:: text

   [ERROR FLW-1000] Partition clock pins at 0.814 ns, wanted 0.670 ns within 0.030 ns.

With the new netlist the tree builder made the core clock tree 17 levels
deep with 258 buffers, against 27 levels and 380 buffers on release 1.7's
RTL (run in a scratch checkout of c1e4776), and the top's registers came at
1.46 to 1.56 ns from the port instead of 2.00 to 2.10 ns. The partitions'
registers behind the trunk come at least 0.814 ns (the trunk tapped at the
port) plus 1.252 ns (the partition's insertion) after it, so the top's tree
had to be delayed by 0.55 ns at its root, and four root delay buffers of
about 0.1 ns each were the limit. The limit is now eight (commit 7dae987);
the base top takes six and its partition pins arrive at 0.849 ns against
0.858 ns wanted. The derivative's top needs none.

Scan chains. The first whole sign-off of the new base top failed one check:

.. code-block:: text

   FAIL  crossings    10 of 11 items passed, 37 s
           fail synchroniser/u_hit_fifo.wr_gray_q: u_capture.dropped_gray_q[7] to
           u_hit_fifo.g_dropped_sync[7].u_sync.stage_q[0]: stage 2 of 3
           (u_hit_fifo.g_dropped_sync[7].u_sync.stage_q[1]) must feed one flip-flop of its own
           clock and nothing else, and feeds scan_out[19], u_hit_fifo.g_dropped_sync[7]

The scan stitch kept only first stages off a chain's end, and chain 19 now
ended on the middle stage of a three-stage synchronizer. The stitch now
finds each synchronizer's stages by name and keeps any stage with a later
one off the end (commit bc0647b); chain 19 ends on stage_q[2]. The
partitions, which hold no synchronizer, rebuild to the same final DEFs.

Planted fault. The release fault clock_leaf_detour named one leaf net of
each top's tree, which the new trees renumber. It now scales the heaviest
core_clk leaf that plant.py finds in the SPEF (commit e5007f2).

5 Release Run
-------------

Release 1.8 was made twice. ``make release`` on a clean clone of e5007f2,
with build/ empty and the environment cleared to PATH, PDK_ROOT and
FLOW_HOME (HOME pointing at no folder), stopped after 438 s: kde_partition's
whole run passed every check but the comparison with runs/signoff.csv, whose
workload window was release 1.7's. A BANK write now waits for the bank, so
the table load is longer and the workload runs later:

.. code-block:: text

   FAIL  record       16 of 18 items passed, 0 s
           fail bench_workload_end_ns: 89581, recorded as 76053 (within 1.52e+03)
           fail bench_workload_start_ns: 62258, recorded as 48724 (within 974)

Commit 433c3d5 writes the working runs' figures (runs B6, B7, B9 and B10)
into runs/signoff.csv and changes nothing else. ``make release`` on a clean
clone of 433c3d5, in the same conditions, took 7,266 s and ended with exit
status 0. The whole runs signed off all four levels: SIGNOFF PASS at
kde_partition (31 checks), kde_engine (32), kde_deep_partition (31) and
kde_deep_engine (32), each comparing its figures with runs/signoff.csv. The
release runs passed at the same four levels with every planted fault
caught: 5 of 5 at each partition, 8 of 8 at the base top (clock_leaf_detour
on the heaviest leaf included) and 9 of 9 at the derivative's top, and the
base's testbench passed all twelve runs at 8.695 ns (make bench-115). Every
project check of both parts passed after the whole runs. The final DEFs are
61c63ff0 and 9e4916d0 (base partition and top) and fd95e295 and a4432966
(derivative), equal to the working build's, and the partitions' equal
release 1.7's.

In the same checkout make handoff and make handoff-compare passed for both
parts, on hand-off sets from source 433c3d5: the views of the base top lie
within -10.5 to +3.5 ps of the netlist at slow, -6.3 to +2.9 typical and
-3.8 to +2.4 fast, and the derivative's within -11.4 to +3.4, -6.8 to +3.0
and -3.9 to +2.2 ps; both netlists and SPEFs equal sign-off's. make
spare-table and make handoff-doc then wrote the integration notes of each
part, committed in the release checkout (4dba34f and 69f7bbe). The
derivative's hand-off set was first written on 4dba34f and written again on
433c3d5, so that the notes name the release's commit. The pins res_valid,
res_ready, scan_clk and core_rst_n of both tops lie up to 44.6 um from
release 1.7's places, and the top's core_clk chains 18 and 19 hold 181 flops
(integration notes, Tables 2 and 7).

.. table:: Table 2. Release 1.8 against release 1.7

   =================================  ==================  ==================
   Figure                             base, 1.7 / 1.8     derivative, 1.7 / 1.8
   =================================  ==================  ==================
   setup, partition (ns)              +0.312 / +0.312     +0.604 / +0.604
   setup, top (ns)                    +0.594 / +0.602     +1.259 / +1.248
   hold, top (ns)                     +0.135 / +0.129     +0.117 / +0.126
   core clock spread, slow (ns)       0.149 / 0.107       0.163 / 0.160
   busy power, top (mW)               156.348 / 156.139   167.831 / 167.712
   idle power less the PHY, top (mW)  6.363 / 6.019       6.035 / 5.736
   placed cells, top                  10,154 / 9,859      10,210 / 10,054
   =================================  ==================  ==================

The idle figures of release 1.8 come from make idle-power on the working
build (runs B11 and B12). Its window ends at the workload's start, which the
longer table load moves from 48,724 to 62,258 ns in the base's whole run, so
they are not a like-for-like comparison with release 1.7's.

The last lines of the release log:

.. code-block:: text

   SIGNOFF PASS kde_partition: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS kde_engine: 32 passed; not applicable: frozen, rebuilt
   SIGNOFF PASS kde_deep_partition: 31 passed; not applicable: frozen, rebuilt, levels
   SIGNOFF PASS kde_deep_engine: 32 passed; not applicable: frozen, rebuilt

.ci/run passed on clean clones of e5007f2 (1,237 s) and of ce1aa33, the
commit that adds this record (1,127 s); the commits between change only
runs/signoff.csv and documents.

6 Not Done or Left Open
-----------------------

- The answer-time bound was derived and checked against one regport run's
  edge counts per access class, not by a check kept in the project.
- The same-instant assertion of all three resets excuses no change of the
  request fields in make request-hold; that holds on the repaired RTL, since
  the fields have no reset.
- The derivative's wire values are still those fitted to release 1.6's
  layouts.
- Sign-off's mutant draw left one control survivor at both tops, #108, the
  dispatcher's parse-stage gate enable stuck at 1. make gate-check, which
  sign-off's mutant check does not run, fails it in all twelve runs of the
  base (parse_stage_clk ran at an edge where the watcher expected it closed).
- The pins res_valid, res_ready, scan_clk and core_rst_n moved with the new
  top netlists; a chip that placed release 1.7's abstract must take the new
  one.
