==============================================
Kernel-Density Likelihood Engine Specification
==============================================

1 Design
--------

The engine identifies the particle behind each track in one bar box of a DIRC
detector. For each Cherenkov photon of a track it compares the hit time of the
photon with simulated support points for four mass hypotheses (electron, pion,
kaon and proton). It sums a Gaussian kernel over those points, takes the
logarithm of the density plus a background floor, and adds it to one
log-likelihood per hypothesis. When the track ends, the four sums are ranked
and one 64-bit result is sent on a valid/ready link.

The engine is built in IHP SG13G2 for 125 MHz at the slow corner (1.08 V, 125
C), and the same layout serves the 115 MHz grade (section 3.1). It holds about
42,000 standard cells, 19 SRAM macros and the receive PHY of the mixed-signal
team, which is a black box. Track headers and hits arrive as 32-bit words on
two 2.3 Gb/s 8b/10b lanes. The PHY decodes them, and a two-clock hit FIFO
brings them into the core clock domain. A dispatcher looks up each hit's pixel
in the pixel map, which returns the support points of the photon as a start
word and a count, and broadcasts one photon descriptor to four identical
partitions, one per hypothesis. Each partition reads its support-point banks
into its kernel lanes and keeps the track's sum. A ranker at the top orders
the four sums and queues the result. A four-phase register port on the
slow-control clock sets the engine up and loads the pixel map and the banks
between runs.

2 Levels and Parameters
-----------------------

The design has two levels, listed in Table 1. The level names are also the
module names and the names of the sign-off configurations. The cell counts are
those of the synthesized netlists and include the macros and, at the top, the
four partition instances.

.. table:: Table 1. Levels

   ===============  ==========================================  ======  =====================================================
   Level            Instances                                   Cells   Macros
   ===============  ==========================================  ======  =====================================================
   kde_engine       1 (top)                                     4,881   u_rx_phy, u_hit_fifo (2P 256x32), u_pixel_map_0 and
                                                                        u_pixel_map_1 (1P 512x32)
   kde_partition    u_electron, u_pion, u_kaon, u_proton        9,379   u_bank_0 to u_bank_3 (1P 512x32), 16 in all
   ===============  ==========================================  ======  =====================================================

The partition is hardened once and placed four times. Each instance gets its
identity from the part_id input, which the top ties to 0 (electron), 1 (pion),
2 (kaon) or 3 (proton). This index h is used for hypotheses throughout.

The size of a partition is set by LANES, the number of kernel lanes, which is
a localparam of the package kde_pkg and is 8. It must be even, because a cycle
reads LANES/2 consecutive words and these always lie in different banks. The
first synthesis gave 9,379 partition cells at LANES = 8, 7,533 at 6 and 5,400
at 4. Eight is the nearest to the estimate of 15,000 cells, and the design is
neither padded nor cut to meet it. The partition and the dispatcher read LANES
from the package, and the top instantiates kde_partition without a parameter
override, so the package is the only place where it is set. The peak
throughput is LANES kernel evaluations per cycle per hypothesis. The package
also holds RESULT_DEPTH (4, the number of results that the result queue
holds), the broadcast operation codes and the word-type codes.

3 Clocks, Modes and Resets
--------------------------

3.1 Clocks
~~~~~~~~~~

The engine has four clocks, given in Table 2. They are asynchronous to one
another. Single bits cross between domains through two-stage synchronizers,
and the Gray-coded pointers of the hit FIFO and the DROPPED count through
three-stage synchronizers.

.. table:: Table 2. Clocks

   =========  ============================================  ====================  ============  =============================================
   Clock      Source                                        func period           shift period  Registers
   =========  ============================================  ====================  ============  =============================================
   core_clk   port, south edge at mid-strip                 8.000 ns (125 MHz)    40 ns         dispatcher, partitions, ranker, registers
   phy_clk    PHY pin u_rx_phy/word_clk, through the scan   8.694 ns (115 MHz     replaced by   PHY capture, FIFO write side
              clock mux                                     plus 100 ppm)         scan_clk
   sc_clk     port, south edge                              50 ns (20 MHz)        40 ns         sc side of the register port
   scan_clk   port, south edge                              stopped               40 ns         PHY domain in shift
   =========  ============================================  ====================  ============  =============================================

The PHY word clock may run at 115 MHz plus or minus 100 ppm. Timing is closed
at the fast end.

The core clock runs at 125 MHz, faster than the PHY's words. With photons of
eight support points or fewer, a hit takes one core cycle and a track header
up to three, so the dispatcher uses 93% of its cycles on tracks of 20 to 60
photons (section 4.4). At a core clock equal to the word clock, 115 MHz, such
a track therefore only just keeps pace with the PHY, and the hit FIFO takes
up the difference over a burst. At 125 MHz it handles 0.93 x 125 / 115 = 1.01
words in each word period, so it keeps pace with some margin. Photons of more
than eight points take two cycles a hit at eight lanes and would need about
230 MHz to keep pace, so they gain throughput but never keep pace. The
workload of the testbench, with its 16-point photons, measures the lane
efficiency and not this margin.

The design is timed at 8.000 ns. A longer period changes no hold check and
leaves more time on every setup path, so the same layout serves the 115 MHz
grade (8.695 ns), and the testbench passes at both periods (``make bench`` at
8.000 ns, ``make bench-115`` at 8.695 ns).

3.2 Modes
~~~~~~~~~

The design is timed in two modes. In func all clocks run free. In shift the
tester drives all clocks at 25 MHz, scan_mode is held at 1 by case analysis
and scan_en is left free, so shift and capture are both timed. The word-clock
arc of the scan clock mux is disabled in shift, so the PHY domain is timed on
scan_clk alone. Setup uncertainty is 0.3 ns and hold uncertainty 0.05 ns in
both modes, at the slow and fast corners, with 5% OCV derates.

3.3 Resets
~~~~~~~~~~

Each clock domain has a separate active-low reset, listed in Table 3. A reset
is asserted asynchronously in its domain and released through a two-stage
synchronizer of that domain (kde_reset_sync). The core and PHY domains show
the other domains that they are in reset through a flag that their own reset
clears and that is set to 1 in the cycle after the release. The flag, not the
reset net, crosses through a two-stage synchronizer of the receiving domain,
which then clears its own flops synchronously and sees the release one cycle
late. The sc domain's reset is seen in the core as the fall of the request. No
flop of one domain is cleared asynchronously by another domain's reset.

.. table:: Table 3. Resets

   ==========  ==============================================  ==================================================  ==========
   Reset       Cleared asynchronously                          Seen by the other domains                           Minimum
   ==========  ==============================================  ==================================================  ==========
   core_rst_n  dispatcher, partitions, ranker, result queue,   FIFO write side drops and counts words, clears      200 ns
               output register, FIFO read side, registers      its pointer and waits for a header. The sc side
               other than DROPPED, core half of the register   holds cfg_ack from rising once the flag has
               port except its response registers              passed its synchronizer.
   phy_rst_n   PHY (from the port), capture registers, FIFO    core side flushes the dispatcher and empties the    200 ns
               write side and its pointer, DROPPED, rx_enable  FIFO (write side in reset), and DROPPED reads 0
               path
   sc_rst_n    sc side of the register port except its         core side sees the request fall                     200 ns
               request fields
   ==========  ==============================================  ==================================================  ==========

A core reset alone discards all tracks and results in the engine, and no
result is sent for them. res_valid is 0 while the reset is asserted. The write
side, once it sees the core's flag, drops and counts the arriving words,
clears its write pointer and goes to its SKIP state without a pending loss
marker. The FIFO is therefore empty after the reset. CTRL, KERNEL and FLOOR
return to their reset values, so the master must set them again, but the pixel
map and the banks keep their contents.

A PHY reset alone resets the PHY through its rst_n pin, which is driven from
the phy_rst_n port and not through the synchronizer, because the PHY makes
word_clk itself. The core side learns of the reset through the write side's
flag. While that shows the write side in reset, the read side clears its copy
of the write pointer and of DROPPED, and the dispatcher clears its pointers,
drops the words it has read and closes an open track with the lost-words flag
(section 4.4). The words that were still in the FIFO are discarded, so tracks
that had not been opened give no result. Tracks already past the dispatcher
are scored normally.

A slow-control reset alone clears the sc side of the register port. The core
side sees the request fall. It drops an acknowledge already given, and it
finishes a map or bank access already started without acknowledging it. The
data flow is not affected. The Interface Specification, section 7.3, gives the
outcome of each reset at each phase of a register-port transfer.

Each reset must be held for at least 200 ns. The length is set by the slowest
clock. The core's flag reaches the sc side only through a two-stage
synchronizer on sc_clk, and 200 ns spans four sc_clk periods. The flag is then
seen at two edges or more whatever its phase. The same length covers more
than twenty core_clk and phy_clk cycles. That is far beyond the three-stage
pointer synchronizers, so they carry the cleared pointers before the flag
that masks them is released.
Because all crossings go through a synchronizer, the clocks of the other
domains must run while a reset is asserted. In particular a core reset alone
reaches the write side only while the PHY word clock runs.

In scan_mode each reset synchronizer is bypassed and the reset comes straight
from its port. At power-up all three resets are asserted together.

No port accepts a transfer while the logic behind it is in reset. PHY words
are dropped and counted while the core side is in reset, res_valid is 0 while
core_rst_n is asserted, and cfg_ack does not rise while the sc side is in
reset or the core's flag shows the core in reset.

4 Data Flow and Pipeline
------------------------

4.1 Write Side
~~~~~~~~~~~~~~

The PHY delivers at most one word per phy_clk cycle. The capture registers,
placed just east of the keep-out ring, register rx_data, rx_valid and rx_error
on phy_clk. The write side then stores words into the hit FIFO.

The write side has two states. In NORMAL it stores all words. In SKIP it
discards words until an H0 arrives, which it stores before it returns to
NORMAL. SKIP is entered after any reset and after any loss. A word with
rx_error set is not stored. In NORMAL a word that arrives while the FIFO is
full, or with rx_error set, is dropped. A loss marker then becomes pending and
the write side goes to SKIP.

A pending loss marker is written in the next cycle in which the FIFO has a
free entry, before any later word is stored. In the cycle in which the marker
is written, an arriving word is discarded. If that word was an H0, the write
side stays in SKIP, so the marker always comes before the next stored header. Each word that is dropped
or discarded increments the DROPPED counter, which saturates. A word of type
loss marker that comes from the PHY is stored like any other word and acts as
a loss marker in the dispatcher.

The rx_enable bit of CTRL reaches the PHY through a two-stage synchronizer
into phy_clk and a flop.

4.2 Hit FIFO
~~~~~~~~~~~~

The hit FIFO holds 256 words of 32 bits in the 2P macro u_hit_fifo. Port A is
written on phy_clk and port B is read on core_clk. Both pointers are 9 bits
wide (an 8-bit address and a wrap bit). Gray-coded copies cross to the other
side through three-stage synchronizers. The write side compares its pointer
with the committed read pointer of the dispatcher, so a word that the
dispatcher has read ahead but not yet consumed still occupies its entry.

The write side takes the Gray copy of its pointer one cycle after the write,
in step with the macro, so a word is stored before the read side can see it.
The DROPPED count crosses to core_clk as a Gray code in the same way, and it
reads 0 while the write side is in reset.

A pointer or count that one side's asynchronous reset tears can only be
caught in the other side's first synchronizer stage. With three stages it
reaches the reading logic no earlier than the in-reset flag, which crosses in
two stages and masks it.

4.3 Dispatcher
~~~~~~~~~~~~~~

A track is an H0, an H1 and an H2 word followed by as many hit words as H0
gives. The dispatcher parses the words in this order. H0 opens a track only
while CTRL.run is 1 and only with a result credit in hand. Otherwise the H0
waits, and no word behind it is read. The dispatcher holds one credit for each
result that the result queue can still take (4 after reset), and a credit
returns each time the link takes a result. This is needed because the
partitions cannot be stopped, and a track sum in flight must find an entry.

For each hit the dispatcher forms the pixel-map index from the track's angle
bin and the hit's pixel, reads the start word and the count, and broadcasts a
photon descriptor on the ``bc_`` bus to all four partitions at once. The
descriptor carries the hit time, start word, count, the track's four offsets
and the track-end mark, which is set on the last hit by the hit count of H0.
Because the offsets and the end mark travel with each descriptor, a new header
cannot overtake the last photon of the previous track. A header with 0 hits is
closed by an end-only descriptor, which ends the track in the partitions
without adding a photon. A photon whose count is 0 still takes one cycle and
adds L(F) (section 5.3).

A track is closed early, with an end-only descriptor and the lost-words flag,
when a loss marker, an early H0 or a misplaced word arrives, or when the write
side is in reset (section 4.4). A track closed with the flag reports the sums
of the photons scored before the close. For each closed track the dispatcher
pushes the track number and the lost-words flag into the ranker's
track-information queue.

Pixel-map and bank accesses from the register port are made only while the
engine is idle, as STATUS.idle defines it (section 4.4). The dispatcher
performs them as separate operations on the pixel-map macros and on the
``bc_`` bus. A track that is open when run is cleared is finished first, so
the engine becomes idle only after that track's sums have left the partitions.

Table 4 gives the dispatch latency for a hit whose final FIFO read is at edge
E0. A dispatched hit must have its bank data registered at most 6 cycles after
its final FIFO read, which is E3 minus E0 at most 4. An immediate assertion in
the RTL of the dispatcher checks this.

.. table:: Table 4. Dispatch latency

   ======  ===================================================================================
   Edge    Event
   ======  ===================================================================================
   E0      FIFO port B captures the read address of the hit
   E1      the map macro that the track's angle bin selects captures the pixel-map address,
           decoded from the FIFO's read data with no register between, and the FIFO word is
           registered in parallel
   E2      start word and count are registered at the pixel-map pins
   E3      the descriptor is registered at the ``bc_`` inputs of all four partitions (E4 after a
           one-cycle wait)
   E4      the four banks capture their first row addresses
   E5      support-point data are registered at the bank pins (E6 after a wait)
   ======  ===================================================================================

The count of a photon is known two cycles after its read, which is too late to
schedule the next read. The dispatcher therefore reads ahead by one word per
cycle and learns counts and headers early. The committed read pointer, which
the write side sees, advances by one for each word that the parse stage takes.

4.4 Scheduling Rules
~~~~~~~~~~~~~~~~~~~~

The dispatcher is a pipeline of a fetch, a parse and a lookup stage, with a
hold register and the bus registers behind them. In the fetch stage the word
read at E0 is on the FIFO's read data, and the pixel-map address is decoded
from it. The parse stage registers the word at E1 and makes every decision.
The lookup stage registers the map data at the macro pins at E2. A descriptor
that can go out at once is loaded into the bus registers at the same edge and
is registered by the partitions at E3. One that must wait spends a cycle in
the hold register and is registered at E4. The following rules apply.

**Reads.** One word is read per cycle, at the read-ahead pointer, while all of
the following hold:

* The write side is not in reset, and no close for a reset of the write side
  is pending.
* No re-read is pending, or the re-read is due in this cycle.
* A track is open, or run is 1 and a credit is in hand.
* The read-ahead pointer differs from the write pointer.
* The word in the parse stage is not sent back in this cycle.

Between tracks with run at 0 nothing is read, so the pixel map stays free for
the register port.

**Parsing.** The parse stage acts on the type of the word and the state of the
track, as Table 5 gives. H1 and H2 are told apart by position, and the count
starts again at every H0. A word that waits is sent back. It is dropped
together with all younger words, nothing is taken, and the read-ahead pointer
returns to the committed pointer, so that the word is read again.

.. table:: Table 5. Parse decisions

   ==============  ========================  ===============================================================
   Track           Word                      Action
   ==============  ========================  ===============================================================
   none open       H0                        opens a track if run is 1 and a credit is in hand, otherwise
                                             waits
   none open       H1, H2, hit, loss marker  discarded if run is 1 and a credit is in hand, otherwise waits
   open, at H1     H1                        pion and electron offsets stored
   open, at H2     H2                        proton and kaon offsets stored. With 0 hits in H0 an end-only
                                             descriptor closes the track.
   open, at hits   hit                       photon descriptor, with the track end on the last hit by the
                                             count of H0
   open            loss marker, H0, or a     end-only descriptor with the lost-words flag closes the track.
                   word of the wrong type    The word is discarded, except an H0, which opens its own track
                                             in the same cycle if run and a credit allow and otherwise waits.
   ==============  ========================  ===============================================================

**Slots.** A photon occupies R = max(1, ceil(c / LANES)) bus cycles, where c is
its count. An end-only descriptor, a bank operation and a photon of count 0
occupy one. The slot distance d of a descriptor runs from its nominal bus
cycle, the cycle after parse, to the first free bus cycle. It is R of a
descriptor waiting in the lookup stage if there is one, else R - 1 of the
descriptor on the bus, else the number of cycles for which an earlier photon
still occupies the bus, less 1, and never less than 0. Table 6 gives the
outcome.

.. table:: Table 6. Slot distance

   ==========  ==========================================================================  =======
   d           Outcome                                                                     E3 - E0
   ==========  ==========================================================================  =======
   0           broadcast in the next cycle from the lookup registers                       3
   1           one cycle in the hold register                                              4
   2 or more   the word waits and is read again when d is 2 (at once if d is 2 now), so    3
               that it arrives exactly in its slot
   ==========  ==========================================================================  =======

**Write side in reset.** While the write side is in reset the pointers are
cleared to 0 and nothing is read. Words read but not yet parsed are dropped.
Descriptors already scheduled still go out. An open track is closed with the
lost-words flag as soon as the bus has a free slot, which behind a photon of
255 points can take about 32 cycles and can fall after the reset has ended.

**Credits.** There are RESULT_DEPTH = 4 credits. One is taken when an H0 opens
a track and one returns with each result that the link takes. The track
number, the lost-words flag and the pulse that LOST counts are registered from
the parse decision that closes a track, so they appear in the next cycle.

**Idle.** STATUS.idle is 1 when run is 0 and, in the previous cycle, no track
was open, no close was pending, no word was in the fetch or parse stage, no
descriptor was waiting in the lookup stage or on the bus, no photon rows were
left, and the sums of every closed track had left the partitions.

**Bus.** An end-only descriptor and a quiet bus drive bc_addr and bc_count at 0.

With photons of 16 points, or two rows at LANES = 8, a track boundary is not
free. The read port gives one word per cycle, so the first hit of a track is
read at least four cycles after the last hit of the track before it, and the
rules leave the bus idle for one or two cycles at each boundary, 1.5 on
average. The lane efficiency of at least 95% (section 14) therefore holds for
tracks of 20 photons or more. Tracks of 21 photons are the worst case, at
95.5% in a cycle-level model of the rules. The bench run +test=workload
measured 7,781 kernel evaluations per 1,000 cycles at LANES = 8 with the core
at 8.000 ns, which is 97.3% (7,784 at 8.695 ns), and the figures are recorded
in runs/. With photons of 8 points or fewer,
each hit takes one read and one bus cycle, so a header costs up to three
cycles, and the model uses 93% of the bus slots on tracks of 20 to 60 photons.

4.5 Partitions
~~~~~~~~~~~~~~

Each partition input goes straight to a flop, and each output comes straight
from a flop. Table 7 lists the operations on the ``bc_`` bus.

.. table:: Table 7. Broadcast operations

   =====  ==========  ==========================================================  ======
   bc_op  Operation   Fields used                                                 Cycles
   =====  ==========  ==========================================================  ======
   0      photon      bc_time, bc_addr (start word s), bc_count (c), bc_offset     R
                      (offset of hypothesis h in bits 14h+13 to 14h), bc_end
   1      bank write  bc_addr (word index), bc_offset bits 31 to 0 (data),         1
                      bc_part
   2      bank read   bc_addr (word index), bc_part                                1
   3      end only    none, always ends the track                                  1
   =====  ==========  ==========================================================  ======

A bank operation acts only in the partition whose part_id equals bc_part. The
kernel shift and the floor reach the partitions on bc_shift and bc_floor,
driven from the KERNEL and FLOOR registers, and must be static while photons
are in flight.

A photon descriptor registered at the ``bc_`` inputs at edge E3 has its first
row address captured by the banks at E3+1 and its first row of data registered
at the bank pins at E3+2. Row j (0 to R-1) reads the LANES/2 words that start
at s' = (s + j * LANES/2) mod 2048. Bank b reads row (s' div 4) + 1, modulo
512, if b is less than s' mod 4, and row s' div 4 otherwise, so the four banks
return four consecutive words in each cycle. At LANES = 8, lanes 2b and 2b+1
take the two points of bank b's word. Each lane forms the kernel of one point
(section 5.2), and points at index c or higher within the photon are masked to
a kernel value of 0. The sum does not depend on the order of the points, so no
rotator is needed.

The adder tree sums the lanes, the photon accumulator sums the rows of a
photon, the floor is added and the log table converts the sum, and the track
accumulator adds the logs. The partition raises out_valid for one cycle, with
the track sum on out_sum, a fixed number of cycles after the descriptor that
carries the track end. A bank read returns its data on out_rdata with a
one-cycle out_rvalid pulse, also at a fixed latency, and only in the addressed
partition. The other partitions hold out_rdata at 0. The four partitions
receive identical descriptors and stay in lockstep, so their out_valid pulses
rise in the same cycle.

The datapath behind the input registers runs on a gated clock, which is
enabled while any operation is in flight.

Two immediate assertions check the partition in simulation. The row
sequencer's assertion fails if an operation is registered while rows of the
photon before it are still to be read, and it is off during reset. Each lane
asserts that bit 1 of its square is 0, because the square is stored without
that bit.

4.6 Ranker and Result Queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ranker takes the four track sums when out_valid rises, orders them
(section 5.4), pops the track-information entry and pushes the result word
into the result queue. The queue holds four results, three entries behind the
output register, which matches the four credits. res_data and res_valid come
from the output register. res_ready drives the output register's load enable
and the queue's pop directly, without a register, so a result is shown until
the cycle in which it is taken and is not shown again.

4.7 Register Port
~~~~~~~~~~~~~~~~~

The register port is a four-phase request and acknowledge on sc_clk. The
request crosses into core_clk through a two-stage synchronizer, the core
performs the access, and the acknowledge returns through a two-stage
synchronizer. A refused access completes its handshake with cfg_err set, so
the master never waits for an answer that does not come. The handshake is
specified in the Interface Specification, section 5.

The sc side registers cfg_we, cfg_addr and cfg_wdata when it accepts a
request, and it withdraws the request to the core as soon as the acknowledge
returns. It accepts the next request only after it has seen the core's
acknowledge fall, and never while sc_rst_n is asserted. These request fields
have no reset, because the core can still decode a request for a few
core_clk cycles after an sc reset. The core acknowledges an access only while
the request is still present, so an access whose request was withdrawn by an
sc reset is not acknowledged. The core's response registers have no reset,
so a core reset just after the acknowledge cannot change the data that the
sc side samples.

The core acknowledges a register access at the edge at which it performs it,
a map access after the map's done flag and a bank read when the read data
returns. A bank write is acknowledged one core_clk cycle after the bank's
write, four cycles after the core started it, so a core reset that cuts the
write also withholds the acknowledge, and the held request is performed
again after the reset.
The sc side loads cfg_rdata and cfg_err at the edge at which cfg_ack rises and
holds them until the next transfer completes, and sc_rst_n clears them to 0.

5 Arithmetic
------------

5.1 Fixed-Point Formats
~~~~~~~~~~~~~~~~~~~~~~~

All quantities are unsigned integers unless marked signed. Times are in the
units of the detector's time digitizer. Table 8 gives the formats.

.. table:: Table 8. Fixed-point formats

   ====================  ======  =====  ================================================
   Quantity              Symbol  Bits   Format
   ====================  ======  =====  ================================================
   hit time              t_h     16     time units
   offset                o       14     time units, one per hypothesis and track
   support point         t_p     16     time units
   kernel shift          k_s     4      sets the kernel width (section 5.2)
   floor                 F       16     kernel units, 65,535 is a kernel value of 1
   time difference       d       18     signed, -81,918 to 65,535
   clamped distance      s       12     0 to 4,095
   square                q       24
   scaled square         u       16     u/64 is the exponent of 2^(-u/64)
   kernel value          kv      16     65,535 is 1
   photon sum            S, P    24     kernel units
   photon log            L       13     5 integer and 8 fraction bits of log2(P)
   track sum             T       21     13 integer and 8 fraction bits of log2
   ====================  ======  =====  ================================================

5.2 Kernel
~~~~~~~~~~

For a photon with hit time t_h, the offset o of the partition, the kernel
shift k_s, and each support point t_p of the photon, a lane computes the
following. The definition is bit-exact, and the reference model and the RTL
implement it as written.

::

   d  = t_h - o - t_p
   s  = min(|d|, 4095)
   q  = s * s
   u  = min(q >> k_s, 65535)
   e  = u >> 6                     (0 to 1023)
   f  = u & 63
   kv = 0                          if e >= 16
   kv = EXP[f] >> e                otherwise

   EXP[f] = min(65535, round(65536 * 2^(-f/64)))       f = 0 to 63

round() is round-half-up of the exact real value, floor(x + 0.5). EXP[0] is
65,535.

The lane evaluates 2^(-q / (64 * 2^k_s)) by table and shift. This is a
Gaussian exp(-d^2 / (2 sigma^2)) with ln 2 / (64 * 2^k_s) = 1 / (2 sigma^2),
which gives sigma^2 = 32 * 2^k_s / ln 2. The reset value k_s = 8 gives sigma =
108.7 time units. The kernel reaches 0 at u = 1,024, that is at a distance of
32 * 2^(k_s/2), or 512 time units for k_s = 8. For k_s of 14 and 15 the clamp
of the distance at 4,095 comes first, and a distant point still adds a kernel
value of 1 (EXP[63] shifted right by 15) or 258 (shifted by 7). KERNEL should
therefore be 13 or less where distant points must not count.

5.3 Photon and Track Sums
~~~~~~~~~~~~~~~~~~~~~~~~~

The photon sum S is the sum of kv over the c points of the photon, and S is 0
when c is 0. The floor is added, P = S + F, and P cannot overflow 24 bits,
because 255 times 65,535 plus 65,535 is less than 2^24. The log is taken as
follows.

::

   L  = 0                                            if P == 0
   ex = floor(log2 P)                                (0 to 23)
   m  = (P >> (ex - 6)) & 63                         if ex >= 6
   m  = (P << (6 - ex)) & 63                         if ex < 6
   L  = ex * 256 + LOG[m]

   LOG[m] = round(256 * log2(1 + m/64))              m = 0 to 63

L is at most 6,141. The track sum T_h of hypothesis h is the sum of L over the
photons of the track. With at most 255 photons a track, T_h is at most
255 x 6,141 = 1,565,955, which is below 2^21, so the track sums are 21 bits
wide. A photon
with a count of 0 adds L(F), and an end-only descriptor adds nothing. With the
reset floor F = 1, L(F) is 0.

5.4 Ranking
~~~~~~~~~~~

The hypotheses are sorted by T in descending order, and equal sums keep the
lower index first. The result names them r0 (best) to r3 and carries T[r0] and
the margin T[r0] - T[r1], which is 21 bits wide like the sums.

6 Word Formats
--------------

Each word from the PHY carries its type in bits 31 and 30. H0 has a separate
type code, so that the write side and the dispatcher can find the start of a
track after a loss. H1 and H2 share a second code and are told apart by their
position after H0. Hits and loss markers have one code each. H0 carries the
track number, the angle bin and the number of hits (0 to 255). H1 carries the
electron and pion offsets and H2 the kaon and proton offsets. A hit carries
the pixel (0 to 127) and the hit time. Reserved bits are ignored on input. The
bit positions are given in the Interface Specification, section 2.

The result word carries the track number, the lost-words flag, the four
hypothesis indices in rank order, T[r0] and the margin T[r0] - T[r1]. Its bit
positions are given in the Interface Specification, section 3.

7 Address Map
-------------

The register port addresses 16-bit words. Table 9 summarizes the map, and the
Interface Specification, section 4, gives the fields.

.. table:: Table 9. Address map summary

   ==================  ========  ===================================================
   Address             Name      Contents
   ==================  ========  ===================================================
   0x0000              CTRL      run and rx_enable
   0x0001              STATUS    idle, track open, FIFO empty
   0x0002              KERNEL    kernel shift k_s
   0x0003              FLOOR     floor F
   0x0004              DROPPED   words dropped at the FIFO write side
   0x0005              LOST      tracks closed with the lost-words flag
   0x0006              RESULTS   results taken by the link, saturating at 0xFFFF
   0x1000 to 0x13FF    MAP       1,024 pixel-map entries
   0x4000 to 0x5FFF    BANK      2,048 bank words for each of the four hypotheses
   ==================  ========  ===================================================

MAP and BANK accesses are made only while the engine is idle and are refused
otherwise, as is an address outside the map. A refusal is signalled on
cfg_err, which is a separate port because map and bank words use all 32 bits
of cfg_rdata.

8 Memories
----------

The engine uses the 19 SRAM macros of Table 10. Each sits behind a wrapper that
ties the BIST pins inactive, A_DLY and B_DLY to 1 and the bit mask to all
ones.

.. table:: Table 10. Memories

   ===============================  ================================  =====================  ======================
   Instance                         Macro                             Clock                  Wrapper
   ===============================  ================================  =====================  ======================
   u_hit_fifo                       RM_IHPSG13_2P_256x32_c2_bm_bist   A phy_clk, B core_clk  kde_sram_2p256x32
   u_pixel_map_0, u_pixel_map_1     RM_IHPSG13_1P_512x32_c2_bm_bist   core_clk               kde_sram_1p512x32
   u_bank_0 to u_bank_3 (x4)        RM_IHPSG13_1P_512x32_c2_bm_bist   core_clk               kde_sram_1p512x32
   ===============================  ================================  =====================  ======================

Read data appear after the clock edge that captured the address and are
registered at the next edge with no logic between, because the slow-corner
clock-to-output leaves little of the period (section 12). The one exception is
the path from the FIFO's read data through the hit decode to the pixel-map
address.

The flops that drive the address and write-data pins of a macro's write port
have no reset. Only the enable flops are reset asynchronously. An asynchronous
reset that cleared the address bits at slightly different times while a write
enable was still high could write a wrong row. Unreset address and data flops
stay consistent through the whole cycle in which the enables fall, so a reset
during a table load cannot write another row. The pixel-map address is decoded
from the FIFO's read data and unreset select flops. The FIFO's read port never
writes, and its address comes from the dispatcher's read pointers, which are
reset. No reset clears the contents of a macro, and the register port must
load each word before photons read it.

The pixel map holds 1,024 entries. Entry m = {angle bin, pixel} (10 bits) lies
in macro u_pixel_map_0 or u_pixel_map_1 as m[9] is 0 or 1, at row m[8:0]. An
entry holds the start word s (11 bits) and the support-point count c (0 to
255) of one pixel at one angle.

Each partition stores 4,096 support points as 2,048 words in its four banks.
Word w lies in bank w mod 4 at row w div 4, and holds points 2w and 2w+1 as
two 16-bit times. A photon with start word s and count c uses points 2s to
2s+c-1, that is words s to s+ceil(c/2)-1, and word indices wrap modulo 2,048.

9 Floorplan
-----------

The engine is a strip of 4,529.76 by 899.64 um (5.04:1, 4.08 mm²) that runs
between the chip's event builder to the north and its slow-control block to
the south. From west to east it holds the PHY in its keep-out ring, the top
region and the four partitions in a row.

::

                     north edge, res_* above the ranker
    +------+----------------------------------------------------------+
    |      | ranker  | north channel, 79.38 um, out_ buses west         |
    | PHY  | FIFO    +-----------+--+-----------+--+-----------+--+----+
    | and  | dispatch| u_electron|20| u_pion    |20| u_kaon    |20| u_p|
    | ring | maps    | 750 x 756 |um|           |um|           |um|    |
    |      | regport +-----------+--+-----------+--+-----------+--+----+
    |      |         | south channel, 56.70 um, bc_ bus east, trunk     |
    +------+----------------------------------------------------------+
       south edge, cfg_*, sc_clk, scan and resets (west part), core_clk at mid-strip

9.1 Partition
~~~~~~~~~~~~~

The partition's outline follows from its four banks and its standard-cell
area at 52% starting utilization, where utilization is the standard-cell area
of the synthesized netlist over the core area less the macro area. The
synthesized partition has 122,896.6 um² of standard cells (9,233 cells as the
floorplan counts them) and its four banks take 318,879.6 um², so the core
needs 555,219 um².

Each bank is 416.64 by 191.34 um and has its 188 signal pins on Metal2 along
one long edge, with Metal1 to Metal4 blocked. Bank b feeds lanes 2b and 2b+1,
``bc_`` comes in from the dispatcher in the south channel and ``out_`` leaves
for the ranker in the north channel. Two banks side by side take 833.28 um of
width, and four banks stacked take 765.36 um of height, so a partition of
about 750 um on each side, which a strip of about 5:1 needs, holds no two
banks side by side and no four in a stack. Three arrangements were derived
and compared at placement and global route (runs/2026-12-25_strip_floorplan.rst):

* Four banks in one column, pin edges in facing pairs across two 40 um
  channels, with the logic beside the column: 661.92 by 854.28 um. The strip
  would be 4,176.48 by 997.92 um (4.19:1) and larger than its area limit,
  and the bank wiring overflowed global routing at the channel mouths.
* Four banks turned by 90 degrees in one row, pin edges in facing pairs
  across two vertical 40 um channels, with the logic below: 850.56 by
  665.28 um. The strip would be 6.10:1, and global routing overflowed on
  Metal2 where the two channels feed the logic.
* One bank along each edge, going round the core (a pinwheel), with every pin
  edge facing the logic in the middle: a square core. The strip is 5.04:1,
  global routing ends without a short edge, and the slow-corner setup slack at
  global route was 0.42 ns.

The pinwheel is used. Going round from the north-west corner, bank 0 lies
along the north edge in R0 with its pins facing south, bank 1 stands along
the east edge in R270 with its pins facing west, bank 2 lies along the south
edge in MX with its pins facing north, and bank 3 stands along the west edge
in R90 with its pins facing east. Each bank is flush with its corner of the
core. The logic fills the square in the middle and the four arms between the
banks, and lanes 2b and 2b+1 sit in front of bank b. A partial blockage of 15
um at 50% density keeps room for the bank wiring in front of each pin edge.
The south edge is open between banks 3 and 2, where the ``bc_`` pins, clk,
rst_n, part_id and the scan ports lie, and the north edge between banks 0 and
1, where the ``out_`` pins lie, all on Metal2 and Metal4.

Banks 1 and 3 are turned, so their Metal2 signal pins and their Metal4 supply
pins run east to west. The signal pins are reached on Metal3, which runs the
same way. The supply pins are crossed by the partition's TopMetal1 stripes
and joined to them by via stacks, in place of the Metal5 straps that serve
the flat banks. VDD! covers only the 38.8 um of a bank next to its pin edge,
so the stripes of one net stand 30.24 um apart and one always lies wholly
over it.

Table 11 derives the main sizes from the macros and the synthesized netlists.
The 2P 256x32 macro is 702.83 by 136.97 um and the PHY 450 by 320 um. Sizes are
rounded up to whole sites (0.48 um) and rows (3.78 um), and each level has a
core margin of 2 um, rounded in the same way.

.. table:: Table 11. Main sizes

   ========================  =========================================================  ==================
   Item                      Derivation                                                 Size
   ========================  =========================================================  ==================
   partition core            square root of 122,896.6 / 0.52 + 318,879.6 um²            745.44 x 748.44 um
                             (745.13 um), in sites and 198 rows
   starting utilization      cell area over the core less the banks                     51.41%
   partition outline         core and margins                                           750.24 x 756.00 um
   north channel             4 x 55 ``out_`` wires x 0.42 um over 2 layers at 60%       79.38 um
   south channel             153 wires (117 ``bc_``, 32 scan, 4 others) likewise        56.70 um
   PHY column                40 + 450 + 40 um ring                                      530 um
   top region                5 um halo, two pixel maps (2 x 416.64 um) 60 um apart      918.72 um
                             and a 20 um channel, with the 702.83 um FIFO above them
   partition row             4 x 750.24 + 3 x 20 um                                     3,060.96 um
   strip length              530 + 918.72 + 3,060.96 + 20 um east margin                4,529.76 um
   strip height              56.70 + 756.00 + 79.38 um (236 rows) and margins           899.64 um
   spare cells               41 to 43 cells in each of 11 and 15 clusters, added        451 and 625 cells
                             after the outline, so not in its utilization (9.4)         (5,349 and 11,193 um²)
   ========================  =========================================================  ==================

9.2 Channels
~~~~~~~~~~~~

The north and south channels carry their buses along the strip on Metal3 and
Metal5, whose tracks lie 0.42 um apart. At the west end of the partition row
the north channel holds all four ``out_`` buses (4 x 55 wires) and the south
channel the shared ``bc_`` bus (117 wires), the partitions' 16 scan inputs
and 16 scan outputs, scan_en, scan_mode, the core reset and the clock trunk.
Each channel is sized so that its wires fill 60% of the tracks of both
layers, which leaves tracks for the repeaters' pins and for the jogs to the
partition pins. The channels between partitions carry only power, are 20 um
wide (30 um at most) and hold no cells.

The buses are repeated by a script after the global placement, so that every
segment switches within the data-path bound of section 12.1. A bus driven by
a partition gets its first repeater in the channel beside the pin; a bus
driven from the top region gets one beside its driver, for the way past the
pixel maps, and the next at the channels' west end. The chain then runs one
pitch at a time toward the farthest load, and each load hangs on the last
repeater that the chain has passed. Soft blockages keep other logic out of
both channels. The repeater and its pitch follow from the slow Liberty and
the wire values fitted to sign-off's extraction (0.25 fF/um and 0.44 ohm/um
on Metal5 at slow):

* sg13g2_buf_4 at 1,000 um was reckoned at 0.51 ns, driver table and wire
  together, and measured at sign-off 0.66 to 0.83 ns on the broadcast
  segments, which carry four or five partition pins beside the next
  repeater.
* sg13g2_buf_8 halves the driver's share. At 1,000 um it measured 0.66 to
  0.77 ns on the same segments, so the pitch is 850 um, which keeps them
  under the bound less the repairs' 15% aim (0.64 ns) by the square of the
  length.

In release 1.4 the top carries 784 repeaters on 233 bus nets, and the worst
repeated segment switches in 0.498 ns at slow with sign-off's extraction.

9.3 Top Region and PHY
~~~~~~~~~~~~~~~~~~~~~~

The PHY sits at the west end with its serial and supply pins facing west and
its parallel pins east, placed so that the parallel pins lie level with the
dispatcher band. Its 40 um ring holds no standard cells and no routes but the
PHY's own, and nothing crosses the macro below TopMetal2. The capture
registers and the FIFO write side sit just east of the ring.

In the top region the FIFO (R0, pins facing south) sits above the two
pixel-map macros (MX, pins facing north), with the dispatcher in the 300 um
band between them, so that the FIFO's read data reach the maps' address pins
face to face. The FIFO's top lines up with the partition row, and the ranker
and the result queue sit above it, below the ``res_`` pins. The register port
sits in the band with the dispatcher, so that its read decode, which gathers
status from every unit, stays on one side of the maps. In release 1.3 it took
the band below the maps, and its read paths crossed the row of maps on nets
of 590 to 955 um for about 260 um straight. The 127.69 um band below the maps
now holds only the broadcast bus, test and reset wires on their way to the
south channel, and a soft blockage keeps logic out of it.

The result link has its pins on the north edge above the ranker. The register
port's pins, sc_clk and sc_rst_n enter on the south edge under the 60 um gap
between the maps and run straight north through it. Each register-port pin
has its buffer beside it, which drives the way through the gap, so that the
port's own net stays short; the timing views model that net from a sharp
edge as one capacitance, and placed up to 450 um away, the buffers had put
the views' input budgets up to 12 ps from the netlist's. scan_clk, the scan ports
and the other resets are on the west part of the south edge, and core_clk
enters at mid-strip on the south edge. The serial lanes and VDDA/VSSA are on
the west edge.

9.4 Spare Cells
~~~~~~~~~~~~~~~

Both levels keep spare cells in their base layers, so that a late fix of a
few gates costs metal masks only. A fix made this way stays inside one
level: a new signal between the top and a partition needs a new partition
port and repeaters along about 4 mm of channel, which only a base change
gives.

Reach. A spare put to use adds the wire from the logic to it and back. The
trial placement keeps 5% of the period (0.40 ns, section 12) as margin, and
a fix may take most of it. At the slow corner an sg13g2_buf_2 with a 0.17 ns
input slew drives 0.078 pF in 0.34 ns, and at about 0.17 fF a micron of
routed wire, less the pins it drives, that is roughly 400 um of wire. So
every standard cell of the logic lies within 200 um of a spare gate or flop,
measured centre to centre on the routed layout. The flow places the clusters
so that every logic cell lies within 150 um of a cluster at global
placement, which leaves 50 um for detailed placement and repair. The logic is
every standard cell outside the top's channels; the channels' repeaters and
bus gates are left out, since a fix there is a base change anyway.

Where. Clusters start at the centre of the registers of the units where a
late fix is most likely: in a partition the lanes, the adder tree, the log
unit, the accumulators and the row sequencer; in the top the FIFO control,
the dispatcher, the register port, the ranker and the result queue. Further
clusters are added at the logic cell farthest from any cluster, named after
the nearest of those units, until the reach holds. A cluster centre moves to
the nearest free site, and every spare stands on a free site of a row, so
none lies in the PHY ring, in the mouths in front of the banks' pin edges or
in the channels (their blockages), or inside a macro's halo.

What. A cluster holds the gates of a whole metal-only change of the size of
release 1.3's, so that a logic cell finds them in the one cluster nearest
it. That change (section 9.5) used sixteen gates: a decode tree of ten NAND2
(eight, then two) and five NOR2 (four, then one), and a multiplexer as an
OR. With three logic gates in each top cluster it drew on eleven clusters
and reached 717 um from the counter, and a first choice that left nets of
about 1 mm on single-strength gates missed setup by 4.87 ns. So every logic
cell must have at least 16 free spare gates within the reach, and among
them gates that can take the decode's ten NAND2, five NOR2 and one OR, each
gate one of them. A gate is free while its output drives no load, so gates
used by a change do not count.

Two gates within 200 um of one logic cell can lie 400 um apart, about
0.068 pF of wire. At the slow corner a chain of NAND2, NOR2, NAND2 and NOR2,
each driving that load as a lumped capacitance from a 0.17 ns input slew,
takes 4.10 ns with gates of drive 1, 2.83 ns with drive 2 in the last three
stages and 2.46 ns with drive 2 throughout. The single-strength NOR2 is the
slowest stage, with rising slews of 0.94 to 1.03 ns. The tree's first level
takes the count bits, which lie together, and the seven gates above it (four
NOR2, two NAND2 and one NOR2) gather nets from across the reach. Those seven
must be of drive 2 or more, which keeps most of the gain for fewer than half
of the gates.

Table 12 gives the forms that a gate can take with its other inputs left on
their tie, as section 9.5 uses them, what every logic cell must find within
the reach, and what each cluster holds. Each cluster holds the decode's
gates with one or more to spare in every form (sg13g2_nand2_1 seven times,
sg13g2_nand2_2 three, sg13g2_nor2_2 six and sg13g2_mux2_1 twice) and one of
each other gate of the earlier mix: inverters of two strengths, an exclusive
OR, buffers of two strengths (buf_2 and buf_4) and a three-input NAND. These
follow the gates that the netlists use most and the fixes that a metal-only
change makes.

.. table:: Table 12. Spare gates near every logic cell

   =================  ===================================================  ==============  ======================
   Form               Gates that take it                                   Within 200 um   Each cluster
   =================  ===================================================  ==============  ======================
   NAND2              nand2, o21ai with A2 low, a21oi or a22oi with the    10, 2 of drive  11 NAND2-only (3 of
                      OR input low                                         2 or more       drive 2), 2 a21oi or
                                                                                           a22oi
   NOR2               nor2, nor3 with C low, a21oi or a22oi with both      5, all of       8 NOR2-only (6 of
                      AND inputs on one net                                drive 2 or      drive 2)
                                                                           more
   OR                 mux2 with its select also on A1                      1               2
   other              inverters, buffers, xor2, nand3                      none            6
   all free gates                                                          16              29
   =================  ===================================================  ==============  ======================

Every cluster also takes one spare flop (sdfrbpq_1, the design's own flop)
for each of its clock domains and one more, two antenna diodes, so that a
rerouted net can meet the antenna rule without a new cell, and a tie for
every eight inputs. A cluster thus holds 41 cells, or 43 with two domains.
The FIFO-control clusters hold flops of phy_clk and core_clk, and the
register-port clusters flops of sc_clk and core_clk. The order of the other
gates starts five places further on in each cluster, and the cells are
placed outwards from the centre in that order.

Share. The spares follow from the clusters, which the reach sets, and are
not a set share of the level. In release 1.4 the partition has 11 clusters
and 451 spares (4.01% of its 11,239 standard cells at global placement,
5,349 um²), and the top 15 clusters and 625 spares (10.95% of 5,706,
7,648 um²). The top's share is the higher because its logic spreads thinly
over the top region, so it needs 15 clusters for 5,706 standard cells where
the partition needs 11 for 11,239. The top's count of clusters follows its
placement and moves with it. The partition's spares take 2.3% of its core less the banks.

How. The spares are created after the global placement with pins and before
the scan chains are stitched. Gate inputs are tied low through sg13g2_tielo
cells, at most eight inputs to a tie as the kit's fanout limit allows, gate
outputs are open, and gates and ties are dont_touch. A spare flop is an
ordinary member of its domain: its clock pin is on the domain's clock and its
reset pin on the domain's reset before the clock tree is built (the nets that
most of the domain's registers use), so it is a sink of the tree; its scan
enable is on scan_en, it is stitched into a chain of its domain and counted in
the chain's length, and only its D input is tied. Spare flops are not
dont_touch, because the tree builder stops on a dont_touch sink. Every spare
is fixed where it is placed and named spare_<cluster>_<n>, and spares count
apart from the logic in every size figure. The integration notes give the
table of clusters, generated from the routed databases.

Check. make spare-check holds each level's routed database to these rules:
every cluster holds its cells, every logic cell lies within the reach of a
spare gate or flop, and every logic cell finds the free gates of Table 12
within the reach, measured centre to centre as for the reach. It fails if
one logic cell lacks them, and gives the cell with the fewest free gates.

9.5 Metal-Only Changes
~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 made RESULTS stop at 0xFFFF (Interface Specification, section
4.7) by a change of the top's metal layers only. The change was made on
release 1.2's routed top, whose final DEF has the SHA-256 814683ba, and the
partition did not change. The RTL and testbench in rtl/ and tb/ stayed those
of release 1.2, so that make rebuilt the start, and their changes were
patches that make applied to a copy. Commit ba7b0bf rebuilds release 1.3:
release 1.2's layout from the repository's own files, then the change with
make kde_engine-eco. From release 1.4 on, rtl/ and tb/ carry the saturation
and every layer is built from them.

The synthesized incrementer folded the enable into its carry chain (bit 0's
gate was an XNOR of the bit and the active-low enable), so the carry into the
top bit could not serve. The change decoded the full count from the sixteen
count bits alone, in a tree of eight NAND2, four NOR2, two NAND2 and one NOR2
gates, and ORed it into the enable at the incrementer's three enable pins
through a multiplexer whose select was also its A1 input. The sixteen gates
were free spares chosen by the wire they need, from eleven clusters, the
farthest 717 um from the counter. The touched nets were routed again with
antenna faults mended by jumpers, and no cell was added, removed, moved or
resized. Sign-off held the changed top to release 1.2's routed top with its
own configuration.

The stage's generic parts remain for the next metal-only change. eco/eco_lib.tcl
holds the steps that do not depend on the change:

- reading the start database and finding registers, a counter's
  incrementer and enable, and the free spares and their clusters by query,
- choosing spares by the wire they need: the gates are placed one by one
  and then moved or swapped while the sum of the patch's net boxes shrinks,
  and between equal choices the named cluster comes first, then the spare
  nearest the changed logic,
- moving pins onto new nets named eco_*, destroying the wires of every
  touched net, and routing them incrementally and in detail with antenna
  faults mended by jumpers,
- writing the changed layout as the fill stage of the flow's eco variant.

A change is a script of its own that sources the library and names the
gates, their inputs and the pins they take over. make kde_engine-eco
ECO_CHANGE=SCRIPT ECO_START_SHA=HASH runs it in the router only if the
start's final DEF (by default the top's base variant, or ECO_START_DIR) has
that hash, then runs the flow's final report and GDS merge of the eco
variant, and reports the setup slack at slow and the hold slack at fast
before and after, in fresh sessions, of the paths that the script watches
and of those through its eco_* nets. ECO_SETTINGS passes the script's own
variables. Without ECO_CHANGE the stage stops, and no other target runs it
or reads its variant. The changed top is signed off with
signoff/kde_engine_eco.toml, which is used only when a change is made: its
[frozen] table holds the eco variant to the start's DEF (base layers,
placement, ports, pins and their order, outline and clock tree, and the
supply layers TopVia2 and TopMetal2), and its goals hold the cells added,
removed, moved and resized at 0.

9.6 Spare-Choice Dry Run
~~~~~~~~~~~~~~~~~~~~~~~~

make eco-spare-choice tells whether a routed top still has the spares for
release 1.3's change. It reads the signed-off top (ECO_SPARE_DB selects
another database) and writes nothing to it. It finds the RESULTS counter by
name (ECO_COUNTER), and its incrementer and enable by query, and places the
decode tree of section 9.5 by the library's spare choice, unchanged, with
the counter's Q pins at its inputs and the incrementer's enable pins at its
output. The report gives each gate's spare, its cluster, its distance from
the centre of the counter's registers and to the farthest pin it wires to,
the clusters used and the farthest gate. The run fails if the counter does
not have sixteen registers, if no free spare serves a gate, or if the
farthest gate lies more than the spare reach of section 9.4 (ECO_REACH,
200 um) from the counter's centre. On release 1.2's routed top it chose the
sixteen spares of release 1.3 and failed at 716.5 um. On release 1.4's, whose
clusters hold the drive-2 NAND2 and NOR2 gates that the library also takes,
it used two clusters, the farthest gate 101.9 um from the counter.

10 Clocking
-----------

core_clk enters at mid-strip on the south edge, where a buffer beside the pin
drives the top's tree. The tree builder builds that tree for the top's
registers and SRAMs only. The clk pins of the four partitions, on their south
edges, hang on a trunk in the south channel that the flow builds after the
tree (flow/kde_engine/partition_clock.tcl): a buffer beside each pin, a
branch buffer midway between the two pins of each pair, a repeater halfway
from each branch buffer to the root, and the root midway between the pairs.
Every way from the root to a pin passes the same cells and the same lengths
of wire, so the four pins arrive together whatever the placement. A tap
buffer feeds the root, beside the clock port or from a net of the top's tree,
and the flow takes the tap, and adds buffers at the root of the top's tree if
even the port is too late, so that the partitions' registers meet the middle
of the top's registers within 0.03 ns by the estimate after the tree. The
partitions' registers are counted at the pins' arrival plus the insertion
delay of the partition's extracted layout, with the same sg13g2_buf_16 at its
clk pin (written by the partition's abstract step). In release 1.4 the tree
builder balanced the pins by its own estimate of the top's wires, and a small
change of placement moved the partitions 0.13 ns apart. ``make clock-spread``
holds the spread of core_clk's late arrivals over every flop of both levels
to 0.20 ns at slow and fast, and lists the earliest and latest flops.

The tree builder prices clock wire by the capacitance that the previous
layouts' routed clock nets show (0.122 fF/um at the top and 0.123 in the
partition, typical), since the tree's wider spacing makes them lighter than
signal nets. The top's tree is built from buffers and inverters of drive 4
and up, and the channels between partitions hold no cells: given every size,
the builder had strung delay chains of drive-1 cells on 150 to 310 um wires up
and down those channels, whose delays came out 0.1 to 0.25 ns from its
reckoning. The PHY's clock mux is held as it stands through the tree, because
the builder otherwise copied it four times across the PHY domain and put two
inverters ahead of it, which made the capture branch 0.16 ns later. Net names
of the trunk never equal a cell's name, since the extraction's name map would
then read the net's nodes as that cell's pins.

In each partition the clock gate stands beside the clk pin and the OR of
scan_en and scan_mode beside the scan_en pin (section 12). The tree builder
builds the partition's tree from the pin and the gate's output, without the
four banks. A flow script then clocks the banks from one sg13g2_buf_16 that it
hangs on the gated tree (flow/kde_partition/bank_clock_lead.tcl), at the
net that gives the stated lead of the banks over their capture registers,
0.45 ns at slow, among the nets that leave the gated registers within 0.02 ns
of where the tree put them. The lead takes time from the address and enable
paths out of the row sequencer into the banks and gives it to the read into
bank_data_q (section 12). It sits on macro clock pins, so it does not enter
the spread. The gate's own output would give about 0.59 ns, but the buffer's
load there made every gated register 0.12 ns later than the free ones, and a
lead of 0.7 ns would need a tap ahead of the gate.

phy_clk leaves the east face of the PHY on word_clk and passes the scan clock
mux (kde_clock_mux), which sits at the word_clk pin just outside the keep-out
ring. From the mux, the 34 capture registers (rx_data, rx_valid and rx_error)
get a short branch of their own, a buffer and five leaf buffers, and the rest
of the domain (the FIFO write side, its synchronizers and counters, 137 flops
and the FIFO's write port) gets a balanced tree. The capture branch is not
balanced with that tree, because the tree spreads over 500 um of the strip and
its insertion delay would eat the PHY's output hold (section 12). Hold on the
paths from the capture registers into the write side is repaired inside the
domain. sc_clk feeds the sc side of the register port only.

Clock gates (kde_clock_gate, an sg13g2_slgcp_1) stop each partition's datapath
while no operation is in flight, its bus capture registers between operations,
and the top's register groups while they hold (section 16). Their test enable
is scan_en or scan_mode.

11 Power
--------

Table 13 gives the grids and the IR-drop budget. The 2% limit on static IR
drop is split evenly between the two levels, because their drops add.

.. table:: Table 13. Power grids

   ==========  =========  =============================================================  ================
   Net         Level      Layers                                                         Static IR drop
   ==========  =========  =============================================================  ================
   VDD, VSS    partition  Metal1 rails, Metal5 straps across the flat banks' Metal4      1.0%
                          supply pins, TopMetal1 stripes 30.24 um apart as the
                          partition's supply pins, joined to the turned banks'
                          Metal4 supply pins
   VDD, VSS    top        Metal1 rails, Metal5 straps over the top's SRAMs, TopMetal1    1.0%
                          stripes, TopMetal2 straps joined to each partition's
                          TopMetal1
   VDDA, VSSA  top        TopMetal2 from the west edge to the PHY's supply pins          1.0% at 25 mA
   ==========  =========  =============================================================  ================

VDD and VSS are fed at the ends of the TopMetal2 straps on the west and east
edges, where the chip grid joins, and the straps are sized for that. No
digital strap crosses the PHY. VDDA and VSSA stay apart from the digital grid
all the way to the PHY.

TopMetal2 lines wider than 5 um keep 5 um from a neighbour that runs beside
them for over 50 um (rule TM2.bR of the kit). This holds in straps and rings
too, and the project's scripts measure it on the layout.

12 Timing Budgets
-----------------

Table 14 gives the budgets that the floorplan must meet at the slow corner
with OCV and uncertainty.

.. list-table:: Table 14. Timing budgets
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Budget
   * - SRAM read data to register
     - 6.4 ns inside the 1P macro, flop at the pin edge, banks clocked 0.45 ns ahead of it
   * - FIFO read data through the hit decode to the pixel-map address
     - 5.3 ns inside the 2P macro, about 2.2 ns left for the decode and the wire
   * - pixel-map register through the bank select to the ``bc_`` pin of u_proton (about 4.0 mm)
     - 70% of the period (5.60 ns) at the top, 30% (2.40 ns) in the partition
   * - ``out_`` pin of u_proton to the ranker's register (about 4.0 mm)
     - 70% of the period at the top, 30% in the partition
   * - PHY data to capture register
     - 3.4 ns inside the macro, hold against 0.6 ns, so the capture branch stays under about 0.65 ns
   * - PHY control inputs
     - launched on phy_clk, 1.5 ns setup and 0.3 ns hold at the pins
   * - res_ready to the output register's load enable and the queue's pop
     - 3.9 ns input delay leaves about 3.6 ns
   * - clock-domain crossings and reset ports
     - the shorter period of the two clocks, or one period of the reset's own domain, without
       clock latency (set_max_delay -ignore_clock_latency), and no hold check; into sc_clk one
       period of sc_clk

The derivations are as follows.

* The slow-corner clock-to-output of the 1P macro is 6.4 ns. With a 5% derate
  and 0.3 ns of uncertainty, 8.000 - 0.3 - 6.72 = 0.98 ns is left, or about
  0.6 ns after the capturing flop's setup. This leaves no room for logic, and
  in release 1.4's layout wire, setup and the gated tree's skew took 1.3 ns
  beyond the macro's arc. So each capture register of bank_data_q stands in
  the mouth in front of its bank output (flow/kde_partition/pin_cells.tcl),
  and the banks are clocked 0.45 ns ahead of it (section 10). The address and
  enable paths into the banks give up that time. The dispatch chain of six
  cycles has no room for a further stage.
* The clock-to-output of the 2P macro is 5.3 ns, which leaves 8.000 - 0.3 -
  5.57 = 2.1 ns after derate and uncertainty. About 0.6 ns of it is kept for
  the clock skew between the FIFO and the pixel-map macros, and about 1.5 ns
  remains for the hit decode and the wire. The two macros therefore face each
  other across the dispatcher.
* A path across the partition boundary is split 70/30. The partition's
  constraints give each ``bc_`` input and ``out_`` output 70% of the period
  (5.60 ns) as external delay, so the partition keeps 2.40 ns, which covers a
  wire to the first flop or from the last. Its reset and scan_en inputs have
  the same budget, which must reach the recovery checks and scan enables of
  every register and the clock gate's test enable. So the gate and the OR
  that drives its test enable stand beside the clk and scan_en pins, and the
  partition's setup repair keeps 0.40 ns in hand. The top owns the 70%, which covers
  the 4.0 mm of repeated wire in the channel. The top is timed against the
  partition's Liberty views, and the flat run times both levels together.
* The PHY's outputs are valid 3.4 ns after word_clk rises at its pin and held
  0.6 ns. The capture registers sit just east of the ring, and the setup side
  has about 4.9 ns for the wire. For hold, the capture clock arrives after the
  mux and the capture branch. The plan's guide of 0.4 ns of insertion delay
  assumed a hold time of about zero. The scan flop (sg13g2_sdfrbpq_1) has a
  hold time of about -0.24 ns at the slow corner, so 0.6 ns less the 0.05 ns
  hold uncertainty and the derate leaves about 0.65 ns of insertion delay at
  the capture registers. The mux, the branch's buffer and a leaf buffer
  (sg13g2_buf_8) reach them in 0.57 to 0.60 ns at the slow corner and about
  0.25 ns at the fast corner, and the hold repair's 0.1 ns margin may add a
  small buffer on an rx_data line. The balanced tree of the whole domain took
  0.87 to 1.03 ns and needed delay cells on rx_data, so the interface's hold
  rested on them and on the PHY view's 0.6 ns. The PHY report gives the
  figures of the signed-off layout.
* The control inputs of the PHY need 1.5 ns setup and 0.3 ns hold to word_clk.
  They are launched from flops on phy_clk near the PHY, whose small insertion
  delay and clock-to-output cover the hold.
* res_ready has a 3.9 ns input delay. 8.000 - 3.9 - 0.3 = 3.8 ns, and about
  3.6 ns is left after setup and derate for the wire from the north edge, the
  load enable of the output register and the pop of the queue. This is why the
  result queue sits at the north edge, and why res_ready's port buffer and the
  gates behind it, up to four levels and short of the nets that fan out to the
  64 registers, stand beside its pin (flow/kde_engine/port_buffers.tcl).
* A Gray-coded pointer steps once in every cycle of its source clock, so a
  crossing between core_clk and phy_clk is bounded by the shorter of the two
  periods, 8.000 ns, in both directions. Bounded by the PHY's 8.694 ns, two
  bits of the hit FIFO's commit pointer (core_clk into phy_clk) could arrive a
  whole step apart and the write side would decode a torn pointer. The
  request and acknowledge into sc_clk hold until they are answered and keep
  the sc_clk period.

The trial placement is accepted when the worst slow-corner setup slack, with
scan flops, clock gates, OCV and uncertainty in, is within 5% of the period
(0.40 ns).

12.1 Data-Path Slew
~~~~~~~~~~~~~~~~~~~

No net that carries a clock's data may switch slower than 0.75 ns at the slow
corner, at either level. Clock nets have limits of their own. Nets that case
analysis holds at one value, and the scan and reset inputs before their first
register, carry no timed edge. Both functional constraints set the bound
(set_max_transition -data_path), so sign-off's electrical check holds it, and
``make data-slew`` measures it on sign-off's extraction. The repairs aim 15%
under it. From global routing on, the router prices wire by values fitted to
sign-off's typical extraction of the previous release (scripts/layer_rc_fit.py:
each layer's resistance, and the upper quartile of its capacitance per um on
long signal nets, scaled 1.12 and 0.88 at slow and fast as sign-off's corners
are), so that its repairs see the wire that sign-off sees. With the kit's
table the router had put the top's long Metal5 channel wires at about half
their extracted capacitance. Placement keeps the kit's values, and the clock
tree is priced by the clock nets' own fitted capacitance (section 10). The
bus repeaters of section 9.2 take the long channel buses.

A slow edge costs time in the cell that it drives. Against a sharp edge of
0.1 ns, the kit's slow Liberty gives the following costs.

* An input slew of 0.75 ns adds 0.25 ns to the delay of a NAND2 of drive 1 at
  23.4 fF, and 0.18 ns to the setup time at the D pin of the scan flop
  (sg13g2_sdfrbpq_1, with a clock slew of 0.1 ns).
* At 1.5 ns the same cells lose 0.43 ns and 0.30 ns, and at 2.5 ns they lose
  0.60 ns and 0.41 ns.

The bound keeps the cost of one net below the 0.3 ns setup uncertainty, or
under 3% of the period. The gate that drives a slow edge is slow as well,
because a weak driver on a long wire takes about as long to reach mid-rail as
its edge takes to rise. On the top's worst setup path of release 1.1, the four
gates that drove nets of 1.06 to 1.52 ns took 5.3 ns of the 7.2 ns arrival
with their wires, and the last edge raised the setup time at the capturing
flop to 0.63 ns.

13 Test
-------

Every flop is on a scan chain, and each chain stays in one clock domain. The
layout flow replaces the flops by their scan equivalents after the floorplan
and stitches the chains by placement after the global placement, once the
spare cells are in (section 9.4), so that each spare flop is on a chain of
its domain and counted in its length. Each scan port keeps a buffer at its
pin. No chain ends on the first stage of a synchronizer. Table 15 gives the
numbering of the 24 scan ports and the length of each chain, spare flops
included (22 in each partition, 35 at the top).

.. table:: Table 15. Scan chains

   ==================  ==========================================  ======================================
   scan_in, scan_out   Chain                                       Flops
   ==================  ==========================================  ======================================
   0 to 15             partition p chain c, at index 4p + c        241 for c = 0 to 2, 240 for c = 3
   16                  top, phy_clk domain                         177
   17                  top, sc_clk domain                          94
   18 to 23            top, core_clk domain                        180 for 18 to 21, 179 for 22 and 23
   ==================  ==========================================  ======================================

The partitions are numbered as their part_id (u_electron is 0), and chains 0
to 15 pass through them. No top chain is longer than a partition chain. In the
RTL the partitions' scan outputs and the top's chains 16 to 23 are tied to 0
until scan insertion.

scan_mode is held at 1 during test. It selects scan_clk for the PHY domain
through the scan clock mux, bypasses the reset synchronizers so that each
reset comes from its port, and opens the clock gates through their test
enable. scan_en selects shift.

14 Sign-Off Targets
-------------------

Table 16 lists the targets that sign-off checks at each level. The port
budgets are given in the Interface Specification, section 1.

.. table:: Table 16. Sign-off targets

   =================================  ===============================================================
   Target                             Value
   =================================  ===============================================================
   clock periods                      core_clk 8.000 ns, phy_clk 8.694 ns, sc_clk 50 ns, all clocks
                                      40 ns in shift
   uncertainty                        0.3 ns setup, 0.05 ns hold, slow and fast corners, 5% OCV,
                                      extracted parasitics
   cell ceilings                      30,000 per partition, 24,000 at the top
   starting utilization               52% for the partition
   channels between partitions        30 um at most
   routing layers                     partition to Metal5 with supply on TopMetal1, top to TopMetal1
                                      with supply on TopMetal2
   static IR drop                     1.0% at each level, 1.0% on VDDA/VSSA
   TopMetal2 spacing                  TM2.bR in straps and rings
   DRC and LVS                        clean, no waiver
   lane efficiency                    at least 95% (lane_efficiency_pct)
   busy power (power_mw)              typical corner, workload window: kde_engine 163.4 mW at
                                      125 MHz, kde_deep_engine 174.1 mW at 115 MHz, kde_partition
                                      28.85 mW, kde_deep_partition 31.92 mW
   =================================  ===============================================================

The lane efficiency is measured by the workload run of the testbench, which
prints FIGURE evals_per_kcycle N and FIGURE lanes N. The first is the number
of kernel evaluations per hypothesis per 1,000 core cycles, from the first hit
read to the last result, on tracks of 20 to 60 photons of 16 support points
with the FIFO never empty. lane_efficiency_pct is evals_per_kcycle / lanes /
10.

The project's scripts measure what the sign-off command does not. These are
utilization, channel widths, the keep-out ring, pin sides, macro orientation,
routing layers and scan chains, skew and insertion delay across both levels,
flat timing with both levels' parasitics and the PHY interface, the slack at
each PHY pin, TopMetal2 spacing, clock-path slew where the constraints limit
it, a scan shift simulation through all chains, and a four-state simulation in
which no control output is unknown after reset. Figures that rest on the PHY's
abstract are estimates until the mixed-signal team's views replace it.

15 Deep-Bank Derivative
-----------------------

The deep-bank derivative holds 8,192 support points per hypothesis instead of
4,096. Each partition's four banks are RM_IHPSG13_1P_1024x32_c2_bm_bist, so a
bank row has 10 bits and a start word 12. The pixel map keeps its 1,024
entries on two 512x32 macros, so a pixel and angle bin holds eight points on
average instead of four, for bar boxes whose simulation samples the ring more
finely. A photon of c points still takes ceil(c/8) cycles, and the dispatch
latency stays six cycles. The macro count stays 19. Everything in sections 1
to 14 holds for the derivative except where this section says otherwise.

15.1 Levels and Names
~~~~~~~~~~~~~~~~~~~~~

Table 17 gives the derivative's levels. As in the base, the level, module and
sign-off configuration names are equal, and the instance names, ports and
port prefixes are the base's.

.. table:: Table 17. Levels of the derivative

   ===================  ==========================================  ======  =============================================
   Level                Instances                                   Cells   Macros
   ===================  ==========================================  ======  =============================================
   kde_deep_engine      1 (top)                                     4,718   as kde_engine
   kde_deep_partition   u_electron, u_pion, u_kaon, u_proton        9,220   u_bank_0 to u_bank_3 (1P 1024x32), 16 in all
   ===================  ==========================================  ======  =============================================

The derivative is elaborated from the base's source files with the macro
KDE_DEEP_BANKS defined. The define sets BANK_ROW_WIDTH in kde_pkg to 10, from
which WORD_ADDR_WIDTH and every width that follows the depth are derived, so
the depth is set in one place. The same define gives the two level modules
their names, kde_deep_partition and kde_deep_engine, and selects the bank
wrapper kde_sram_1p1024x32 and the partition module that the top
instantiates. A define was chosen over a parameter because a parameter cannot
rename a module, and over a wrapper level because a wrapper puts every
instance one level down (u_x.u_electron), which would break the layout
scripts, the planted faults and the testbench binds, which name the base's
paths. With the define, each compile holds one part, and the instance paths
below each top are the base's. Synthesis, the equivalence checker, the
testbench and sign-off read the define from each level's design description,
so they all see the same modules. Without the define, both base levels
synthesize to netlists equal to release 1.5's (make equiv-release).

15.2 Function
~~~~~~~~~~~~~

Word w lies in bank w mod 4 at row w div 4, rows 0 to 1,023, and word indices
wrap modulo 4,096. The derivative's register map is a superset of the base's,
so that slow-control software written for the base loads a derivative
correctly. Table 18 gives the parts of the map that differ; the Interface
Specification, section 4, gives the fields.

.. table:: Table 18. Address map of both parts

   ===================  ===============================================  ===============================================
   Item                 Base (kde_engine)                                Derivative (kde_deep_engine)
   ===================  ===============================================  ===============================================
   BANK region          0x4000 to 0x5FFF, 2,048 words a hypothesis       0x4000 to 0x7FFF, 4,096 words a hypothesis
   bank word index      address bits [10:0]                              address bit 13, then bits [10:0]
   hypothesis           address bits [12:11]                             address bits [12:11]
   0x6000 to 0x7FFF     outside the map, refused with cfg_err            bank words 2,048 to 4,095
   map entry start      bits [10:0]                                      bit 19, then bits [10:0]
   map entry count      bits [18:11]                                     bits [18:11]
   STATUS bit 3         0                                                1 (1,024-row banks)
   ===================  ===============================================  ===============================================

A table loaded in the base's layout, with words below 2,048, bit 19 of every
entry clear and no photon whose words run past word 2,047, gives the base's
results on the derivative.

15.3 Clocks
~~~~~~~~~~~

The derivative is a 115 MHz part: core_clk 8.695 ns, phy_clk 8.694 ns, sc_clk
50 ns and 40 ns in shift, with the base's uncertainty and OCV. Its functional
and view constraints are the base's with the core period replaced
(scripts/deep_constraints.py, make constraints), so every bound derived from
the core period follows it. The crossings between core_clk and phy_clk and the
scan ports are bounded by the shorter of the two periods, here the PHY's
8.694 ns. The 1024x32 macro gives its read data 7.25 ns after the clock at
slow, 0.87 ns later than the 512x32, so the banks keep release 1.5's clock
lead and the capture registers at their pins (section 10). The 125 MHz grade
is not a target of the derivative, since it would need a lead of about 0.7 ns.

15.4 Test
~~~~~~~~~

The model and the case generator take the depth and write the derivative a
full case set of its own in tests/cases/deep, for every run of the base's
testbench. Each case states its depth, and the testbench reads STATUS bit 3
after reset and stops when the case's depth differs from the design's. A case
that states no depth, as the base's cases, is a 512-row case.

15.5 Floorplan
~~~~~~~~~~~~~~

The partition keeps the base's pinwheel: one 1024x32 bank along each edge,
turned alternately so that every pin edge faces the cross-shaped logic, the
capture registers at the DOUT pins and the clock gate beside clk. At 52%
starting utilization (52.10%) the core is 892.80 x 892.08 um and the die
897.60 x 899.64 um (807,517 um2, within 835,000 um2). Two columns of two and
a central spine were judged against it at global route and overflowed on
four and two and a half times as many edges, with less setup slack. Guides
that held each bank's lanes in front of it made the layout fail its margins,
so the lanes are placed freely (runs/2026-12-26_deep_partition.rst).

The strip is the base's with the taller partitions: the PHY with its ring
(530 um), the top region (918.72 um) and four partitions with three 20 um
channels, 5,119.20 x 1,043.28 um (4.91:1, 5.341 mm2, within 5,510,000 um2).
The broadcast to u_proton runs about 4.6 mm. Its repeaters keep the base's
sg13g2_buf_8 at 850 um, because the pitch follows from the 0.75 ns
data-path slew of one segment, not from the bus's length, so the longer bus
only takes more segments of the same slew. Against the top's 70% budget of
6.09 ns at 8.695 ns, the broadcast into u_proton keeps +3.667 ns at slow on
the routed strip, and the top's worst data-path slew is 0.644 ns. The
dispatch latency stays six cycles.

15.6 Timing and Clock
~~~~~~~~~~~~~~~~~~~~~

The banks are clocked ahead of their capture registers by the base's bank
clock lead (section 10), stated at 0.45 ns. The 1024x32 macro's address and
enable setup equal the 512x32's, and those paths keep about 3 ns at slow, so
the lead costs them nothing that matters. The core reset synchronizer stands
beside core_rst_n by script at both tops, since global placement left it at
the far end of the derivative's longer strip.

16 Power Recovery
-----------------

Release 1.7 lowers the busy and idle power of both parts without changing the
function, the ports, the register map, the outlines, the clocks or the
dispatch latency. The pixel maps are read only where a lookup can be used,
and clock gates stop the register groups that hold in most cycles. Every
register behind a gate keeps its own load condition, so that a gate opened by
its test enable changes nothing. The figures of this section come from the
sign-off runs that the release record names.

16.1 SRAM Enables
~~~~~~~~~~~~~~~~~

Table 19 gives the condition under which each SRAM is enabled. The pixel-map
macro is chosen by the top bit of the track's angle bin, which is held in a
register from the track's H0 word. The enable uses registers only. The word's
type is not decoded on it, because the type comes from the FIFO's read data,
5.57 ns after the clock at the slow corner, while the enable pins need up to
0.97 ns of setup. A word that the parse stage takes gets a lookup even when it
is a header, and the lookup of a word that is read again (section 4.4) is
repeated with it.

.. table:: Table 19. SRAM enables

   ======================  ==========================================================================
   SRAM                    Enabled in a cycle in which
   ======================  ==========================================================================
   hit FIFO, write port    a word from the PHY is written
   hit FIFO, read port     the dispatcher fetches a word (the read-ahead of section 4.4)
   pixel map 0 and 1       a register-port access addresses that macro, or a word fetched in the cycle
                           before is taken by the parse stage (not refused, and the write side not in
                           reset) and the angle bin's top bit selects that macro
   banks                   a row of a photon has points in that bank, or a bank access of the register
                           port addresses it
   ======================  ==========================================================================

16.2 Clock Gates
~~~~~~~~~~~~~~~~

Table 20 gives every clock gate, the registers behind it, its enable and the
busy power that the registers behind it lost in the base at 125 MHz
(release record, register power of release 1.6 less release 1.7's). Each
gate is a kde_clock_gate with the test enable scan_en or scan_mode, and its
enable is sampled before the clock edge that it passes. The enables come from
registers on the free clock, apart from the result queue's output gate, which
takes res_ready as the output register's load did, the ranker's sum gate,
which takes out_valid of the first partition, and the partition's capture
gate, which takes bc_valid. A gate in front of registers with a reset also
opens while the reset is applied. Synchronizers, the registers that decide an
enable, and the partition's kernel shift and floor stay on the free clock, so
that a register write reaches the datapath without waiting for an operation.

.. table:: Table 20. Clock gates

   ========================================  ========================================  ======  ================================================  =============
   Gate                                      Registers                                 Flops   Enable                                            Saving (mW)
   ========================================  ========================================  ======  ================================================  =============
   u_dispatch.u_map_data_gate_0 and _1       read data of pixel map 0 or 1 at its      2 x 32  that macro was enabled in the cycle before        0.224
                                             pins
   u_dispatch.u_map_access_gate              register-port map address and write data  41      a register-port map request                       0.222
   u_dispatch.u_parse_stage_gate             parse data, hit count, track number,      101     a word fetched or at the parse stage, a pending   0.009
                                             angle bin, lookup stage, bus time and             loss, a waiting lookup, a bank request, or reset
                                             hold registers
   u_dispatch.u_offset_gate                  track offsets, which carry bank write     56      a word at the parse stage while H1 or H2 is       0.226
                                             data                                              expected, or a bank write
   u_ranker.u_sum_gate                       partition sums                            84      out_valid of the first partition, or reset        0.351
   u_ranker.u_rank_gate                      order, best and second sums, result word  109     sums or ranking valid, or reset                   0.462
   u_ranker.u_info_gate                      track-information queue                   36      a track-information push                          0.170
   u_result_queue.g_entry[k].u_entry_gate    result-queue entry k (three entries)      3 x 59  a push with the write pointer at k                0.894
   u_result_queue.u_output_gate              link output register                      59      the output register loads (free or taken, and a   0.259
                                                                                               result stored or pushed), or reset
   u_regport_core.u_control_gate             CTRL, KERNEL and FLOOR                    22      a register write starts, or reset                 0.116
   u_regport_core.u_lost_gate                LOST counter                              16      a lost-track pulse, or reset                      0.086
   u_regport_core.u_read_data_gate           merged bank read data                     32      a bank read is outstanding, or reset              0.172
   u_regport_core.u_response_gate            response data and error                   33      the response loads                                0.175
   u_capture_gate (each partition)           operation, end, time, word, count,        96      bc_valid                                          0.225
                                             offsets and hypothesis of the bus
   u_clock_gate (each partition)             the datapath                              820     an operation in flight (section 10)               (release 1.6)
   ========================================  ========================================  ======  ================================================  =============

In the base's busy run at 125 MHz the top's gates take 3.59 mW off the
registers behind them and the one-macro lookup 7.0 mW off the pixel maps,
which the release record gives by gate and by unit. The testbench's gate
check holds every gate to its enable in every run of both parts.

16.3 Idle Power
~~~~~~~~~~~~~~~

The engine is idle when every clock runs and no word comes from the PHY. The
testbench has no run that only idles, so idle power is taken over the table
load of the workload run, from 20 us to the start of the workload, in which
the PHY sends nothing, CTRL.run is 0 and one register write reaches the core
in about 50 cycles. A top counts each partition with that partition's own
idle run (signoff/NAME_idle.toml, make idle-power). The digital power is the
total less the PHY's model, and its aim is half of release 1.6's at each
level.
