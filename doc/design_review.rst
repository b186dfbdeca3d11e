================================================
Kernel-Density Likelihood Engine Design Review
================================================

The plan of the engine was checked before design work by working concrete
cases through it and by recomputing its budgets. Each fault that could be
shown with a failing case was fixed in the plan, and the revised plan was
checked in the same way. The signed-off layout was then checked against the
specification's derivations. Table 1 lists the findings, R1 to R9 on the plan,
S1 to S6 on its revision and L1 and L2 on the signed-off design, with the test
or run that covers each. Table 2 lists the findings on the plan's spare cells
and metal-only changes (Implementation Plan, section 13), numbered S1 to S5
within that table, with the test or run that covers each on the release 1.2
layout. Table 3 lists the findings on the release 1.3 layout that only new
base layers could take, G1 and G2, which release 1.4 closes. Table 4 lists
the findings on the power-recovery plan of release 1.7 (Implementation Plan,
section 17), V1 to V5.

.. list-table:: Table 1. Findings
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Photons of 16 points back to back at LANES = 8. Photon A is read at t
       and its count is known at t+3, so photon B must be read at t+2 before
       A's count is known. Read at t+1, B's data are registered 7 cycles
       after its read. Read after A's count, the lanes idle half the time.
     - high
     - The FIFO's read data drive the pixel-map address through the hit
       decode with no register, for a 5-cycle chain. The dispatcher reads
       ahead one word per cycle, holds a descriptor one cycle at most, reads
       a hit again when its slot moved by two or more, and commits the read
       pointer only when a word is consumed.
     - RTL latency assertion in the dispatcher, active in all bench runs.
       Bench runs +test=random +seed=1 and +test=workload.
   * - R2
     - res_ready high at edges t and t+1 with result R1 shown. With a
       registered ready, R1 is taken at t and shown and taken again at t+1,
       and at the end of a burst the queue pops a result that was not
       taken.
     - high
     - res_ready drives the output register's load enable and the queue's
       pop directly, which leaves about 4.3 ns after its 3.9 ns input delay.
       res_data and res_valid still come from flops.
     - Bench run +test=backpressure.
   * - R3
     - res_ready held low under one-hit or header-only tracks. When the
       queue reports full, two to four track ends are already past the
       dispatcher, and the partitions cannot stop, so those sums find no
       entry.
     - high
     - The dispatcher holds one credit per free queue entry and opens a
       track only with a credit. The credit returns when the link takes the
       result.
     - Bench run +test=stall.
   * - R4
     - core_rst_n released while hit 12 of a track arrives, a full FIFO
       dropping a header word, or phy_rst_n alone after two header words
       were read. Hits are parsed as a header or a header word as a hit, and
       wrong results are sent as valid.
     - high
     - Each word carries a type code. After a drop or a reset the write
       side discards words up to the next H0, a loss marker records a drop,
       and the dispatcher closes the open track with the lost-words flag. The
       hit count of H0 marks the last hit.
     - Bench runs +test=reset_core, +test=reset_phy and +test=overflow.
   * - R5
     - FIFO empty with both pointers at 33. phy_rst_n clears the write
       pointer, whose Gray code changes three bits at once. If the read side
       sees the torn pointer before the reset, it reads entry 33, a word
       written 256 writes earlier.
     - high
     - The read side learns of the PHY reset through the write side's
       in-reset flag and a two-stage synchronizer, and empties the FIFO
       synchronously. The pointer synchronizers have three stages, so a
       torn pointer arrives no earlier than the flag that masks it (S2).
     - Bench runs +test=reset_phy, at each phase of phy_clk against
       core_clk, and +test=reset_core.
   * - R6
     - The core raises its acknowledge and core_rst_n falls 40 ns later,
       and the sc side shows cfg_ack during the core reset. A refused bank
       write while running leaves a four-phase master waiting. Pixel-map
       writes could meet the dispatcher's reads.
     - medium
     - The core reset reaches the sc side through a synchronizer, and once
       it has passed, cfg_ack does not rise until the core leaves reset. A
       request still held then is performed and acknowledged. Every access
       is acknowledged only after it has been performed, a bank write one
       core_clk cycle after the bank's write, and the request fields have no
       reset, so an sc reset cannot change them while the core decodes them.
       A refused access completes with cfg_err (S5). Map and bank accesses
       are made only while STATUS.idle is 1.
     - Bench runs +test=reset_core (bank writes cut after each sc_clk edge),
       +test=reset_sc, +test=reset_all and +test=regport; make request-hold
       and make crossing-resets.
   * - R7
     - With 8-point photons the FIFO's single read port is busy with one hit
       per cycle, so a three-word header idles the lanes three cycles per
       track (87% for 20-photon tracks). An offset register in the partition
       would be loaded by the next header before the last photon of the
       track is scored.
     - medium
     - Offsets and the track-end mark travel with each descriptor. The
       read-ahead parses the next header while the last photons of a track
       are scored, so a boundary costs one or two cycles at 16 points. The
       three-cycle cost for photons of 8 points is stated, and the
       efficiency is measured on tracks of 20 to 60 photons of 16 points.
     - Bench runs +test=workload and +test=random +seed=1.
   * - R8
     - 1,024 map entries of 4 points fill the 4,096 points of a partition,
       but with starts on 8-point rows only 512 of them can be placed.
     - medium
     - The start is an 11-bit word index. Bank b reads row (s div 4) + 1 if
       b < s mod 4, else row s div 4, and the lanes mask the points outside
       the photon.
     - Bench run +test=fullmap.
   * - R9
     - 530 um of PHY and ring, a 950 um top region and 3,720 um of
       partitions make 5.2 mm, not 4.7 mm. A 950 um top region that includes
       the PHY column leaves no room for the 703 um FIFO, which may not be
       rotated.
     - medium
     - The outline is derived from the synthesized netlists. The strip is
       4,529.76 by 899.64 um (5.04:1), with a 918.72 um top region east of
       the ring that holds the FIFO above the two pixel maps, and four
       partitions of 750.24 by 756.00 um, each with one bank along each
       edge. The FIFO is not rotated. The strip is shorter and lower than
       5.2 by 1.06 mm because the partition has about 9,300 synthesized
       cells, not the estimated 15,000.
     - runs/ floorplan check.
   * - S1
     - With one type code for all three header words, an H1 or H2 that
       follows a loss looks like the start of a track. The write side resumes
       there, and the dispatcher takes offsets as the track number and hit
       count.
     - high
     - H0 has a separate type code, and H1 and H2 share another. The write
       side and the dispatcher resume only at an H0.
     - Bench runs +test=overflow and +test=reset_phy.
   * - S2
     - Each side's reset was asserted asynchronously on flops of the other
       side (FIFO pointers, the sc side's acknowledge synchronizer). Its
       release then falls at any phase of that side's clock and can leave a
       pointer torn or cfg_ack metastable.
     - high
     - A domain's in-reset flag, cleared by its own reset and set after the
       release, reaches another domain only through a two-stage
       synchronizer of that domain and clears its flops synchronously
       there. The Gray pointer synchronizers have three stages, so a
       pointer torn by the other side's reset is masked.
     - Bench runs +test=reset_phy and +test=reset_all.
   * - S3
     - The FIFO is full with a loss pending, and an entry frees in the cycle
       in which the next H0 arrives. Stored first, the H0 would be followed
       by the marker, which would close its complete track as lost. With
       idle meaning only run at 0 and an empty pipeline, a map write could
       also land between two photons of an open track.
     - high
     - The marker goes into the first free entry before any later word. An
       H0 that arrives in that cycle is discarded and the write side stays in
       SKIP. STATUS.idle also requires that no track is open.
     - Bench runs +test=overflow and +test=regport.
   * - S4
     - A header with 0 hits sends no descriptor, so no partition sees a track
       end. No result comes, the credit does not return, and the next sums are
       paired with the wrong track number. A photon with a count of 0 would
       take no cycle and lose its end mark.
     - high
     - A zero-hit track is closed by an end-only descriptor. Each photon
       occupies at least one cycle, and a zero-count photon adds L(F).
     - Bench runs +test=random +seed=1 and +test=stall.
   * - S5
     - A refusal flagged by a bit of cfg_rdata cannot be told from a map
       entry or bank word that has the same bit set, since these use all 32
       bits.
     - medium
     - cfg_err is a separate output, valid with cfg_ack, and a refused
       access returns cfg_rdata at 0.
     - Bench run +test=regport.
   * - S6
     - core_rst_n falls in the cycle in which a map or bank word is written.
       The reset clears the address flops at slightly different times while
       the write enable is still high, and another row is written.
     - medium
     - The flops that drive a macro's address, data and mask pins have no
       reset, and only the enable flops are reset.
     - make sram-sources (scripts/check_sram_sources.py), which traces
       every SRAM write address and data pin of the synthesized netlists to
       its flops and fails on one with a live reset. Bench run
       +test=reset_all covers the function. Zero-delay simulation cannot
       show the skew itself.
   * - L1
     - The specification derives L at most 6,141 and at most 255 photons a
       track, so T is at most 1,565,955, below 2^21. The track accumulators,
       the ranker and the result queue carried 24-bit sums and a 23-bit
       margin, and bits 21 to 23 could never be set.
     - low
     - The sums and the margin are 21 bits wide. The result word keeps its
       format, with T[r0] and the margin zero-extended at the port.
     - make check-model (largest track sum against the range), bench runs
       against the model, and the mutant check.
   * - L2
     - The tree builder balanced the PHY's capture registers with the whole
       phy_clk domain, 0.87 to 1.03 ns after word_clk at the slow corner, so
       hold at the PHY pins rested on delay cells and on the PHY view's
       0.6 ns output hold.
     - medium
     - The clock mux moves to the word_clk pin after the tree is built and
       drives a branch of its own to the 34 capture registers (0.6 ns slow,
       0.26 ns fast).
     - make phy-report (doc/phy_report.rst), from the sign-off parasitics.

.. list-table:: Table 2. Findings on the spare-cell plan
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - A spare scan flop with its clock pin tied is an unclocked register,
       so sign-off's constraint check fails at both levels, and a spare put
       to use must join a clock leaf already at its fanout limit of 8.
     - high
     - Spare flops take their domain's clock and reset nets before the
       clock tree is built, so each is a sink of the tree, and only D is
       tied. They are not dont_touch, since the tree builder stops on a
       dont_touch sink.
     - Sign-off's constrained and clocks checks on the release 1.2 layout;
       make spare-check lists each spare flop's clock net and domain.
   * - S2
     - A spare flop on no chain fails "every scan flop is on exactly one
       chain"; relaxing that rule would leave a used spare off every chain.
     - high
     - Spares are created after the global placement and before the chains
       are stitched, and are stitched into their domain's chains, counted in
       the chain lengths.
     - make check (every scan flop on one chain, chain lengths) and make
       scan-shift (shift simulation through all 24 chains) on the release
       1.2 layout.
   * - S3
     - A reach taken from a buf_2's load limit (about 2 mm of wire) lets one
       cluster serve a whole partition, and a fix through it adds about
       1.5 ns to a path with 0.39 ns of slack.
     - medium
     - The reach comes from a share of the slack: a slow buf_2 drives about
       0.08 pF, some 400 um of wire, in 0.34 ns, so every logic cell lies
       within 200 um of a spare (specification, section 9.4).
     - make spare-check measures the largest distance from a logic cell to a
       spare on the routed layout of each level. The reach holds for a fix
       of a few gates only: the change of release 1.3 needed sixteen gates,
       and the top's clusters held three each, so it drew on eleven clusters
       up to 717 um from the counter. Release 1.4 sizes the clusters for such
       a change (G1 in Table 3).
   * - S4
     - The metal-only change reroutes nets, antenna repair adds diode cells,
       and a new cell breaks the kept base layers.
     - medium
     - Every cluster holds at least two unconnected antenna diodes; the
       change connects them or changes layer, and adds no cell.
     - make spare-check counts the diodes of each cluster on the release 1.2
       layout. In release 1.3 the router mended the rerouted nets' antenna
       faults with jumpers, so no diode was needed, and sign-off's antenna
       and frozen checks pass on the changed top with no cell added.
   * - S5
     - A new signal from the dispatcher to a partition runs about 4 mm, past
       a spare buffer's load limit, and the partition has no spare port.
     - medium
     - The metal-only change of release 1.3 stays inside one level; a change
       across the levels is a base change.
     - The change of release 1.3 (RESULTS saturating) lies inside the top,
       and sign-off's frozen check on the changed top passes with the
       partition unchanged.

.. list-table:: Table 3. Findings on the release 1.3 layout
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - G1
     - Release 1.3's change needed sixteen two-input gates and a mux at the
       RESULTS counter. Each top cluster held three logic gates, so the
       change drew on eleven clusters up to 717 um away, and its first choice
       of single-strength gates on 1 mm nets missed setup by 4.87 ns.
     - medium
     - Every cluster holds release 1.3's decode with margin: sixteen free
       two-input NAND and NOR gates, seven of them of drive 2, and a mux,
       besides one of each other spare form (specification, section 9.4).
     - make spare-check fails a logic cell with fewer than sixteen free
       spare gates of that mix within 200 um, and failed on the release 1.2
       layouts. make eco-spare-choice places release 1.3's decode tree on the
       routed top and fails beyond 200 um (runs/2026-12-26_spare_reach.rst).
   * - G2
     - The core clock spread across both levels rose from 0.170 ns in release
       1.1 to 0.232 ns in release 1.3, against the project's 0.25 ns, after
       the spare flops had turned the top's tree to one family of buffers.
     - medium
     - The top's tree is built from buffers and inverters of drive 4 and up,
       is priced by the routed clock nets' own wire values, and keeps out of
       the channels between partitions; the partition's views carry
       sign-off's corner scaling (specification, section 10).
     - make clock-spread, now held to 0.20 ns
       (runs/2026-12-26_clock_spread.rst).

.. list-table:: Table 4. Findings on the power-recovery plan
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - V1
     - Reading each FIFO word once breaks either the six-cycle dispatch
       latency (a 16-point photon's word held two cycles for its slot has
       its bank data seven cycles after its only read) or the lane
       efficiency (waiting for the count passes a 2-row photon every three
       cycles).
     - high
     - The second read of a word whose slot is two or more cycles away
       stays. The lookup enables one macro, and none for a fetch that the
       parse stage drops.
     - The testbench's latency assertion and workload (97.3% and 97.5%);
       FIFO reads 2.04 a hit before and after, map reads 4.08 to 1.56 a hit
       (runs/2026-12-26_release_1_7.rst, Table 2).
   * - V2
     - The lookup change alone gives about 4.8 of the 5.1 mW needed at the
       base top (4.4 of 5.4 in the derivative), and a partition allowed 1%
       more would take 1.2 mW of it.
     - medium
     - The partitions are held to a rebuilt layout's 0.5%, and the rest
       comes from the top's clock gates, measured by gate.
     - Sign-off's power goals at all four levels; the record's tables by
       unit and by gate.
   * - V3
     - An idle window at the top still counts each partition at its busy
       run, so the top's idle power cannot halve or show the partitions'
       gating.
     - medium
     - Idle configurations at each level; the top's take the partitions'
       idle runs.
     - make idle-power; idle power of all four levels for releases 1.6 and
       1.7 in the record.
   * - V4
     - Taking the word's type from the FIFO's read data onto the map
       enable leaves 0.2 to 0.7 ns at slow for the decode and 300 um of
       wire, for about 0.27 mW.
     - medium
     - The macro is chosen from the registered angle bit and the fetch's
       registered state only.
     - Sign-off's setup at slow; make path-classes gives the map enable
       +2.046 ns and the address +1.651 ns (base).
   * - V5
     - The track-offset register also carries the bank write data; gated by
       the header condition alone, every bank word would be written with
       the last track's offsets. A synchronizer behind a gate that its own
       output opens never sees its input.
     - medium
     - Every function of a gated register is in its enable (bank writes open
       the offset gate); synchronizers and enable registers stay on the free
       clock.
     - The register-port and reset runs of both parts; make gate-check on
       every gate.

