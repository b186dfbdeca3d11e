========================================================
Kernel-Density Likelihood Engine Interface Specification
========================================================

The engine receives track headers and hits on two serial lanes, is set up
through a four-phase register port on sc_clk, and returns one 64-bit result
per track on a valid/ready link on core_clk. The results are computed as the
Specification, section 5, defines.

The base (kde_engine) and the deep-bank derivative (kde_deep_engine) have the
same ports. Their register maps differ only in the bank region, the
pixel-map entry's start field and one STATUS bit, which section 4 gives for
both. The derivative's map is a superset of the base's, so software written
for the base loads either part.

1 Ports
-------

The ports are grouped by interface. In the constraints each digital port is
driven by sg13g2_buf_4 and loaded with 20 fF, as an on-chip neighbour. The
budgets apply in func mode unless a table says otherwise.

1.1 Result Link
~~~~~~~~~~~~~~~

The result link is on the north edge. Table 1 lists its ports.

.. table:: Table 1. Result link ports

   =========  =====  =====  ========  =====================  =================================================
   Port       Dir    Width  Clock     Budget                 Description
   =========  =====  =====  ========  =====================  =================================================
   res_data   out    64     core_clk  3.5 ns output delay    result word, from flops
   res_valid  out    1      core_clk  3.5 ns output delay    a result is shown, from a flop
   res_ready  in     1      core_clk  3.9 ns input delay     the receiver takes the result, drives the output
                                                             register's load enable and the queue's pop
                                                             directly
   =========  =====  =====  ========  =====================  =================================================

1.2 Register Port
~~~~~~~~~~~~~~~~~

The register port is on the south edge. Table 2 lists its ports.

.. table:: Table 2. Register port ports

   =========  =====  =====  ======  ====================  =================================================
   Port       Dir    Width  Clock   Budget                Description
   =========  =====  =====  ======  ====================  =================================================
   cfg_req    in     1      sc_clk  22 ns input delay     request
   cfg_we     in     1      sc_clk  22 ns input delay     1 for a write, 0 for a read
   cfg_addr   in     16     sc_clk  22 ns input delay     word address
   cfg_wdata  in     32     sc_clk  22 ns input delay     write data
   cfg_ack    out    1      sc_clk  22 ns output delay    acknowledge, from a flop
   cfg_rdata  out    32     sc_clk  22 ns output delay    read data, from flops
   cfg_err    out    1      sc_clk  22 ns output delay    1 when the access was refused or the address is
                                                          unmapped, from a flop
   =========  =====  =====  ======  ====================  =================================================

1.3 Clocks and Resets
~~~~~~~~~~~~~~~~~~~~~

The clocks and resets enter on the south edge, core_clk at mid-strip and the
others in the west part. Table 3 lists them. The resets are asynchronous and
active low, and each must be held for the minimum length that the
Specification, section 3.3, gives.

.. table:: Table 3. Clock and reset ports

   ==========  ===  =====  =====  ============  ============================================================
   Port        Dir  Width  Clock  Budget        Description
   ==========  ===  =====  =====  ============  ============================================================
   core_clk    in   1      none   clock         core clock
   sc_clk      in   1      none   clock         slow-control clock
   scan_clk    in   1      none   clock         test clock, replaces the PHY word clock while scan_mode is 1
   core_rst_n  in   1      none   asynchronous  reset of the core_clk domain and the partitions
   phy_rst_n   in   1      none   asynchronous  reset of the phy_clk domain, also drives the PHY's rst_n pin
                                                directly
   sc_rst_n    in   1      none   asynchronous  reset of the sc_clk side of the register port
   ==========  ===  =====  =====  ============  ============================================================

1.4 Test
~~~~~~~~

The test ports are on the south edge. Table 4 lists them with their budgets
in shift mode, which are 40% of the 40 ns period. In func mode scan_mode is
held at 0, and scan_en and the chain ends are only bounded by the shortest
period, that of core_clk (8.000 ns). The chain numbering is given in the Specification,
section 13.

.. table:: Table 4. Test ports

   =========  ===  =====  =============  ==================  ================================
   Port       Dir  Width  Clock          Budget              Description
   =========  ===  =====  =============  ==================  ================================
   scan_en    in   1      all, in shift  16 ns input delay   shift enable
   scan_mode  in   1      none           static              test mode, held at 1 during test
   scan_in    in   24     chain's clock  16 ns input delay   chain inputs
   scan_out   out  24     chain's clock  16 ns output delay  chain outputs
   =========  ===  =====  =============  ==================  ================================

1.5 Serial Lanes and Supplies
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The serial lanes are on the west edge and go straight to the PHY. Table 5
lists them together with the supplies, which are physical only and are not
ports of the RTL.

.. table:: Table 5. Serial lanes and supplies

   ==========  ======  =====  =====  ======  ===============================================================
   Port        Dir     Width  Clock  Budget  Description
   ==========  ======  =====  =====  ======  ===============================================================
   lane_p      in      2      none   analog  serial input, positive
   lane_n      in      2      none   analog  serial input, negative
   VDD, VSS    supply                        digital supply, TopMetal2 strap ends on the west and east edges
   VDDA, VSSA  supply                        PHY supply (1.2 V), TopMetal2 from the west edge
   ==========  ======  =====  =====  ======  ===============================================================

2 Words on the Serial Lanes
---------------------------

The PHY decodes the lanes into 32-bit words and delivers at most one word per
word-clock cycle. The lane coding is the PHY's own and is not specified here.
In simulation the PHY model takes one entry (valid, error, data) from the
queue phy_queue of the package kde_tb_pkg at each word_clk edge at which
rx_enable is 1 or rst_n is low, and discards the entries taken while rst_n is
low. A word taken while a lane pair is not driven differentially, or has not
toggled since the previous edge, goes out with rx_error set, so on static
lanes every word is dropped.

Bits 31 and 30 give the word type, as Table 6 shows.

.. table:: Table 6. Word formats

   =========  ======  ==============================================================================
   [31:30]    Word    Fields
   =========  ======  ==============================================================================
   2'b10      H0      [29:24] 0, [23:16] track number, [15:11] 0, [10:8] angle bin,
                      [7:0] number of hits (0 to 255)
   2'b11      H1      [29:28] 0, [27:14] pion offset, [13:0] electron offset
   2'b11      H2      [29:28] 0, [27:14] proton offset, [13:0] kaon offset
   2'b00      hit     [29:23] 0, [22:16] pixel (0 to 127), [15:0] hit time
   2'b01      loss    [29:0] 0
   =========  ======  ==============================================================================

A track is an H0, an H1 and an H2 followed by as many hits as H0 gives.
Offsets are 14-bit unsigned and hit times 16-bit unsigned. Reserved bits are
ignored on input. Loss markers are written by the FIFO write side when words
are lost, and a word of type 2'b01 from the PHY is treated as a loss marker
too. Track numbers are carried to the result unchanged. The Specification,
sections 4.1 and 4.4, describes how the engine handles a stream that breaks
these rules.

3 Result Word
-------------

Each transfer on the result link carries one 64-bit result word, given in
Table 7. Hypothesis indices are 0 (electron), 1 (pion), 2 (kaon) and 3
(proton).

.. table:: Table 7. Result word

   ========  ========================================================
   Bits      Field
   ========  ========================================================
   [63:56]   track number, from H0
   [55]      lost-words flag
   [54:53]   r0, index of the best hypothesis
   [52:51]   r1
   [50:49]   r2
   [48:47]   r3
   [46:23]   T[r0], track sum of the best hypothesis (bits [46:44] are 0)
   [22:0]    T[r0] - T[r1] (bits [22:21] are 0)
   ========  ========================================================

A track closed with the lost-words flag reports the sums of the photons scored
before it was closed. A track with no hits, or one closed before any photon,
has four sums of 0 and reports r0 to r3 as 0, 1, 2 and 3 with T[r0] and the
margin at 0.

4 Register Map
--------------

The register port addresses 16-bit words. Bits that a table does not list read
0, and writes to them are ignored. CTRL, KERNEL, FLOOR, LOST and RESULTS take
their reset values at core_rst_n, and DROPPED at phy_rst_n. The pixel map and
the banks are not reset.

4.1 CTRL (0x0000)
~~~~~~~~~~~~~~~~~

CTRL starts and stops the engine, as Table 8 shows.

.. table:: Table 8. CTRL

   ======  ==========  ======  =====  ============================================================
   Bits    Field       Access  Reset  Description
   ======  ==========  ======  =====  ============================================================
   [0]     run         R/W     0      1 lets the dispatcher open tracks
   [1]     rx_enable   R/W     0      enable to the PHY, through a synchronizer into phy_clk
   ======  ==========  ======  =====  ============================================================

4.2 STATUS (0x0001)
~~~~~~~~~~~~~~~~~~~

STATUS shows the state of the data flow, as Table 9 shows. It has no reset
value. After power-up, before any word is stored, it reads 0x00000005 in the
base and 0x0000000D in the derivative.

.. table:: Table 9. STATUS

   ======  ===========  ======  ===================================================================
   Bits    Field        Access  Description
   ======  ===========  ======  ===================================================================
   [0]     idle         R       1 when run is 0 and the dispatcher and the partitions hold no word,
                                descriptor or track sum (Specification, section 4.4)
   [1]     track_open   R       1 while a track is open or a close is pending, and until the last
                                descriptor of the track has left the dispatcher's bus registers
   [2]     fifo_empty   R       1 when the committed read pointer equals the write pointer, so a
                                word read ahead but not consumed still counts as present
   [3]     deep_banks   R       0 in the base, 1 in the derivative, whose banks hold 1,024 rows
   ======  ===========  ======  ===================================================================

4.3 KERNEL (0x0002)
~~~~~~~~~~~~~~~~~~~

KERNEL sets the kernel width, as Table 10 shows.

.. table:: Table 10. KERNEL

   ======  ==========  ======  =====  ============================================================
   Bits    Field       Access  Reset  Description
   ======  ==========  ======  =====  ============================================================
   [3:0]   shift       R/W     8      kernel shift k_s (Specification, section 5.2)
   ======  ==========  ======  =====  ============================================================

4.4 FLOOR (0x0003)
~~~~~~~~~~~~~~~~~~

FLOOR sets the background floor, as Table 11 shows.

.. table:: Table 11. FLOOR

   ======  ==========  ======  =====  ============================================================
   Bits    Field       Access  Reset  Description
   ======  ==========  ======  =====  ============================================================
   [15:0]  floor       R/W     1      floor F added to each photon sum (Specification, section 5.3)
   ======  ==========  ======  =====  ============================================================

4.5 DROPPED (0x0004)
~~~~~~~~~~~~~~~~~~~~

DROPPED counts the words that the FIFO write side dropped or discarded, as
Table 12 shows. The counter runs on phy_clk and crosses to core_clk as a Gray
code through three-stage synchronizers, so a read returns a value that the
counter held a few cycles before. DROPPED reads 0 while the write side is in
reset.

.. table:: Table 12. DROPPED

   ======  ==========  ======  =====  ============================================================
   Bits    Field       Access  Reset  Description
   ======  ==========  ======  =====  ============================================================
   [15:0]  count       R       0      words dropped or discarded, saturating at 0xFFFF
   ======  ==========  ======  =====  ============================================================

4.6 LOST (0x0005)
~~~~~~~~~~~~~~~~~

LOST counts the tracks that were closed with the lost-words flag, as Table 13
shows.

.. table:: Table 13. LOST

   ======  ==========  ======  =====  ============================================================
   Bits    Field       Access  Reset  Description
   ======  ==========  ======  =====  ============================================================
   [15:0]  count       R       0      tracks closed with the lost-words flag, saturating at 0xFFFF
   ======  ==========  ======  =====  ============================================================

4.7 RESULTS (0x0006)
~~~~~~~~~~~~~~~~~~~~

RESULTS counts the results that the link has taken, as Table 14 shows. The
count stops at 0xFFFF: a result taken while RESULTS holds 0xFFFF leaves it
there, so a count read after a long run is never smaller than the number of
results taken since the last core reset, and 0xFFFF means that many or more.
The count increments in the core cycle after the one in which res_valid and
res_ready are both 1. The result taken while the count holds 0xFFFE takes it
to 0xFFFF; every result taken while it holds 0xFFFF, the one in the very next
cycle included, leaves it at 0xFFFF. A read in the cycle in which a result is
taken returns the count before that result (section 7.2). Releases up to 1.2
let the count wrap from 0xFFFF to 0.

.. table:: Table 14. RESULTS

   ======  ==========  ======  =====  ============================================================
   Bits    Field       Access  Reset  Description
   ======  ==========  ======  =====  ============================================================
   [15:0]  count       R       0      transfers on the result link, saturating at 0xFFFF
   ======  ==========  ======  =====  ============================================================

4.8 MAP (0x1000 to 0x13FF)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Address bits [9:0] select the pixel-map entry m = {angle bin, pixel}. Table 15
gives an entry for both parts. The derivative's start word has 12 bits, the
twelfth in bit 19, so an entry written with bit 19 clear addresses the same
word in both parts. Entries are read and written only while STATUS.idle is 1.

.. table:: Table 15. Pixel-map entry

   ========  ==========  ======  =====  ========================================  ========================================
   Bits      Field       Access  Reset  Base                                      Derivative
   ========  ==========  ======  =====  ========================================  ========================================
   [10:0]    start       R/W     none   start word s of the photon's points       bits [10:0] of the start word s
   [18:11]   count       R/W     none   support-point count c (0 to 255)          support-point count c (0 to 255)
   [19]      start_11    R/W     none   stored and read back, not used            bit 11 of the start word s
   [31:20]   reserved    R/W     none   stored and read back, not used            stored and read back, not used
   ========  ==========  ======  =====  ========================================  ========================================

4.9 BANK (0x4000 to 0x5FFF, derivative 0x4000 to 0x7FFF)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Address bits [12:11] select the hypothesis h, and with it the partition. The
word index w comes from the address bits of Table 16, which also gives a bank
word. In the base, 0x6000 to 0x7FFF lies outside the map. Words are read and
written only while STATUS.idle is 1.

.. table:: Table 16. Bank address and word

   ==================  ==========  ======  =====  =================================================
   Bits                Field       Access  Reset  Description
   ==================  ==========  ======  =====  =================================================
   address [10:0]      w           none    none   word index bits [10:0], base w = 0 to 2,047
   address [13]        w           none    none   derivative only: word index bit 11, w = 0 to 4,095
   data [15:0]         point 2w    R/W     none   support-point time, 16-bit unsigned
   data [31:16]        point 2w+1  R/W     none   support-point time, 16-bit unsigned
   ==================  ==========  ======  =====  =================================================

4.10 Access Outcomes
~~~~~~~~~~~~~~~~~~~~

Every access completes its handshake. Table 17 gives what it does and what it
returns.

.. table:: Table 17. Access outcomes

   =========================================  =========  =======  ==============  =======
   Access                                     Condition  Effect   cfg_rdata       cfg_err
   =========================================  =========  =======  ==============  =======
   read of a register                         always     none     register value  0
   write of CTRL, KERNEL or FLOOR             always     written  0               0
   write of STATUS, DROPPED, LOST or RESULTS  always     none     0               1
   read of MAP or BANK                        idle       none     entry or word   0
   write of MAP or BANK                       idle       written  0               0
   MAP or BANK access                         not idle   none     0               1
   0x6000 to 0x7FFF in the base               always     none     0               1
   any other address                          always     none     0               1
   =========================================  =========  =======  ==============  =======

5 Register-Port Handshake
-------------------------

A transfer has four phases, given in Table 18. Each signal is sampled on
sc_clk.

.. table:: Table 18. Handshake phases

   =====  =======  =======  ===================================================================
   Phase  cfg_req  cfg_ack  Action
   =====  =======  =======  ===================================================================
   1      1        0        The master has set cfg_we, cfg_addr and cfg_wdata and raised
                            cfg_req. The request is synchronized into core_clk and the core
                            performs the access.
   2      1        1        The acknowledge has returned through a synchronizer. cfg_rdata and
                            cfg_err are valid.
   3      0        1        The master has dropped cfg_req. cfg_ack falls at the next sc_clk
                            edge.
   4      0        0        The block has dropped cfg_ack. The master may start the next transfer.
   =====  =======  =======  ===================================================================

The following rules hold at the port.

* cfg_we, cfg_addr and cfg_wdata must be set no later than the sc_clk edge at
  which cfg_req rises, and must stay stable until cfg_req has fallen.
* cfg_ack rises only after the access has been performed. cfg_rdata and
  cfg_err are loaded at the edge at which cfg_ack rises and hold until the next
  transfer completes. sc_rst_n clears them to 0.
* The master drops cfg_req only after it has seen cfg_ack at 1. cfg_ack falls
  only after cfg_req has fallen. The master raises cfg_req again only after it
  has seen cfg_ack at 0.
* Each request is answered, refused ones included. Outside a core reset,
  cfg_ack rises at most 5 sc_clk edges after cfg_req rises, 6 after the
  release of core_rst_n and 7 after the release of sc_rst_n, whichever is
  latest, where the first edge after the event is the first. The bound holds
  with sc_clk at 50 ns and core_clk at 8.695 ns or faster. It counts three
  core_clk cycles to synchronize and start the request (five after the
  release of core_rst_n), at most seven for the access (a bank read), three
  sc_clk edges for the acknowledge synchronizer and the cfg_ack flop, and two
  edges for the synchronizer of sc_rst_n. While the core is held in reset the
  time to answer grows without bound.
* Only one transfer is outstanding at a time. The effect of a write is in
  place before the next transfer is performed, so a read that follows a write
  to the same address returns the written value.

6 Result Link
-------------

A result is taken at a rising edge of core_clk at which res_valid and
res_ready are both 1. The link follows these rules.

* Once res_valid is 1, it stays 1 and res_data holds its value until the
  result is taken. Only core_rst_n can end a result early.
* res_ready may change in any cycle and does not wait for res_valid. While it
  is held at 1, one result is taken per cycle, and a new result can be shown
  in the cycle after a transfer.
* Every track that the dispatcher opens gives one result, and each result
  appears exactly once. Tracks closed with the lost-words flag and tracks with
  no hits give a result too.
* Results come in the order of the tracks' H0 words on the lanes.
* A track that is not opened gives no result. This is the case for a track
  whose H0 was dropped at the write side, for the tracks still in the FIFO at
  a PHY reset, and for all tracks in the engine at a core reset
  (Specification, section 3.3).
* While core_rst_n is asserted, res_valid is 0, and the results in the output
  register and the queue are discarded.

7 Conflicts and Ordering
------------------------

This section gives the outcome wherever two requests can meet on one address
or resource, or states that the order is free.

7.1 Memory Accesses
~~~~~~~~~~~~~~~~~~~

The pixel map and the banks are read by photons and accessed by the register
port. The register port reaches them only while STATUS.idle is 1, and no
photon is in flight then, so a photon read cannot meet a register access on a
memory or on the ``bc_`` bus. While run is 0 no track can open, so STATUS.idle
stays 1 from the moment it is read until the master sets run again, and a
table load between those two points cannot be refused. Two register accesses
cannot meet, because the handshake allows one transfer at a time.

7.2 Register Access During a Run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Register accesses are performed at any time. A MAP or BANK access while
STATUS.idle is 0 is refused with cfg_err at 1 and cfg_rdata at 0, and nothing
is written. A write to KERNEL or FLOOR while photons are in flight takes
effect at a point that is not specified against those photons, so the results
of tracks open at that time are not defined. KERNEL and FLOOR must therefore
be changed only while the engine is idle. Setting run lets the next H0 that
the dispatcher reaches open its track. A change of rx_enable reaches the PHY a
few phy_clk cycles later, and its order against words already on the lanes is
free. A read of STATUS, LOST or RESULTS returns the value in the core cycle in
which the access is performed.

7.3 Resets During a Register-Port Transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Table 19 gives the outcome of each reset, asserted alone, in each phase of
Table 18. A register write is idempotent, so an access that is performed again
leaves the same state.

.. list-table:: Table 19. Resets during a transfer
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Reset
     - Phase 1
     - Phase 2
     - Phase 3
     - Phase 4
   * - sc_rst_n
     - cfg_ack stays 0. The access has been performed once or not at all,
       as the request had reached the core or not. A request still held
       after the reset starts a new transfer.
     - cfg_ack falls with the reset. The access has been performed. A
       request still held after the reset starts a new transfer.
     - cfg_ack falls with the reset, and the transfer is complete.
     - No effect.
   * - core_rst_n
     - cfg_ack can still rise at the first two sc_clk edges after the
       assertion, and then only for an access that the core completed
       before the reset. Otherwise cfg_ack
       stays 0 until the core has left reset, and the held request is then
       performed and acknowledged.
     - cfg_ack stays 1 until cfg_req falls, and cfg_rdata and cfg_err
       hold. The access is not repeated.
     - cfg_ack falls as usual, and the access is not repeated.
     - A new request waits, and cfg_ack does not rise until the core has
       left reset. The access is performed then.
   * - phy_rst_n
     - No effect on the transfer.
     - No effect on the transfer.
     - No effect on the transfer.
     - No effect.

A core reset clears CTRL, KERNEL and FLOOR. A write to them that was performed
before the reset holds after it only if it was performed again. A read of
DROPPED that meets the assertion of phy_rst_n returns the count from before
the reset or 0. The reset clears the counter's Gray copy asynchronously, but a
torn value reaches the read side no earlier than the write side's in-reset
flag, which clears the count there.

7.4 Full FIFO and Full Result Queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While res_ready stays low, the result queue fills and the dispatcher runs out
of credits after four tracks. The next H0 then waits, nothing behind it is
read, and the FIFO fills with the arriving words. When the FIFO is full, the
next word is dropped and counted in DROPPED, a loss marker becomes pending and
the write side discards words until the next H0. The marker is written into
the first entry that frees and always comes before the next stored H0. If the
marker and an H0 meet in one cycle, the H0 is discarded and the write side
waits for the following one.

Once the link takes results again, the tracks that were complete in the FIFO
give exact results. The track that was cut by the drop is closed with the
lost-words flag when the dispatcher reaches the marker. The first track whose
H0 is stored after the marker gives an exact result. The open tracks that hold
credits are always finished, so the queue cannot overflow.

7.5 Run Cleared in Mid-Track
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When CTRL.run is cleared while a track is open, the open track is finished and
gives its result as usual. No further H0 is opened. STATUS.idle rises once the
track's sums have left the partitions. If the rest of the track does not
arrive, the engine does not become idle. A PHY reset then closes the track
with the lost-words flag, and a core reset discards it.

7.6 Header Waiting for a Credit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An H0 that finds no credit, or finds run at 0, waits at the head of the
dispatcher, and nothing behind it is read. It opens its track in a later cycle
once both are present. A credit returns at each transfer on the result link.
An H0 that arrives while a track is still open closes that track with the
lost-words flag first, which uses the credit that the track already holds, and
then waits for a new credit.
