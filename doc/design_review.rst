Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan, and again later from the
plan and the requirements alone. Each row gives the failing case, its severity, the fix that the specification now
carries, and the bench run, model or flow run that covers it. Bench runs are named by their ``+test`` argument.

First review
------------

==== ======================================================================== ======== ====================================================================== ==========================================
#    Failing case                                                             Severity Fix                                                                    Covered by
==== ======================================================================== ======== ====================================================================== ==========================================
R1   Single-port banks need two cycles for a read-modify-write, so six last   high     Reads at stage 7 never wait, writes go into a write buffer per bank     bench ``review`` (one-bank burst with the
     packets to one bank put the sixth record in the FIFO 15 cycles after              (searched and merged by slot, drained in cycles with no read), first   latency assertion), pipeline model,
     its handshake, and a sustained run to one bank goes at half rate.                 and middle packets touch no SRAM, and a message posts once. The stall   ``FIGURE throughput_pct`` of ``workload``
                                                                                       rule counts buffer occupancy plus posts in flight.
R2   Two RDMA READs outstanding on one pair overwrite a single message        high     Read responses follow a list of outstanding reads per pair, apart      bench ``review`` (two reads before any
     state, so the responses go to the second command.                                 from the write-message state.                                          response, mixed read and write),
                                                                                                                                                              protocol model
R3   One expected PSN per pair mixes the host's and the target's request      high     An expected PSN for each direction's request sequence; read responses  bench ``replay`` (random initial PSNs,
     sequences, so a target READ request is taken as a retransmission.                 are checked against the outstanding read's PSN range; the path MTU is  go-back-N), protocol model
                                                                                       configuration.
R4   Context read at stage 3 and written at stage 6 with a one-cycle forward  high     Each context field is read and written in one stage.                   bench ``review`` (two pairs interleaved
     loses bytes when pairs interleave (a.F, b.F, a.M, b.M, a.L, b.L).                                                                                        with gaps of one to three), pipeline model
R5   Interval entries are never freed, and a late write to a retired          high     The slot keeps its set and way, retirement invalidates both, a two-bit bench ``replay`` (5,000 commands, late
     command's key adds bytes to the slot's next command.                              generation makes late posts miss, a full set leaves the command        write after slot reuse, five in one set,
                                                                                       unindexed.                                                             key reuse), protocol model
R6   A core reset cleared the mux's synchronizers and stopped core_clk, so    high     The mux synchronizers take no reset and settle from any state; the     four-state reset run (own script), bench
     the core never saw its reset.                                                     selected clock runs through every core reset.                          ``resets``
R7   Four cells on the core clock path (100 to 180 ps) break the 380 ps       high     Gates take raw pll_a and pll_b, one AO222 forms the root with          STA from each PLL pin to the root after
     insertion limit.                                                                  scan_clk, and the mux flops get scan_clk off the core path.            placement, own skew and insertion script
R8   The kit's technology LEF has no OVERLAP layer, so the hand-off LEF       high     The view is written with a run-time copy of the technology LEF that    integration check on the hand-off LEF
     would be the whole square.                                                        adds OVERLAP, with rectangles covering only the L.                     (not built yet)
R9   With 16 chains each inside one tree, the mux's flops make two short      medium   Chains 0 to 14 on the core tree, balanced within 10%, chain 15 the     chain-count script and scan shift
     chains.                                                                           trace domain, mux flops at the end of a core chain behind a lockup     simulation (not built yet)
                                                                                       latch.
R10  Below 32 pairs the slot {qp, cid[4:0]} reaches only part of the table.   medium   Slot {qp, cid[k-1:0]} with k = 10 - log2(NUM_QP), bank by a hash of    ``NUM_QP`` is 32, so no 16-pair run is
                                                                                       slot bits.                                                             needed; address toggles in ``workload``
R11  A merged SDC that makes pll_a and pll_b exclusive drops the bounds on    medium   Exclusivity on generated clocks at the mux output, created after the   report_checks between the synchronizer
     the mux's synchronizers, and mux distortion shortens the low phase.               tree; the rate-change run measures pulses with and without delays.     pairs, rate-change run (not built yet)
==== ======================================================================== ======== ====================================================================== ==========================================

Second review
-------------

==== ======================================================================== ======== ====================================================================== ==========================================
#    Failing case                                                             Severity Fix                                                                    Covered by
==== ======================================================================== ======== ====================================================================== ==========================================
S1   Keys are unique only per host adapter. Two pairs with the same key and   high     A way hits only if the pair bits of its stored slot equal the          bench ``review`` (equal keys and addresses
     buffer both hit, and one pair's data is credited to the other.                    packet's pair.                                                         on two pairs)
S2   Two command capsules two cycles apart in one empty set both see way 0    high     A capsule's way is reserved from stage 4 until its insertion is        bench ``review``, pipeline model
     free, and the second overwrites the first.                                        queued; capsules in flight exclude reserved ways.
S3   Interval writes have no port cycle when lookups run every cycle, so      high     An 8-entry interval write queue drains in cycles with no interval      bench ``review`` (full-rate lookups with
     invalidations are lost and sets fill with dead ways.                              read; reads see queued writes; the stall rule counts the queue.        writes pending), pipeline model
S4   The four-entry write-buffer stall rule cuts one-cycle posts to 57 to     high     Buffers of 12 entries, sized for every post in stages 1 to 8 plus      bench ``review`` (back-to-back read
     67% of the required rate.                                                         working occupancy; a buffer hit skips the bank read.                   responses over all banks), ``workload``
S5   A record without a partner has no rule to reach the FIFO, and single     medium   Records from consecutive cycles share a beat; a record with no         bench ``review`` (lone record, then idle)
     records per beat would outrun the 800 MHz drain.                                  partner in the next cycle goes with a null record.
S6   A fifth outstanding RDMA READ on a pair is lost or misattributed.        high     A pool of 64 read entries, up to 16 per pair; beyond that the request  bench ``review`` (16 reads, a 17th)
                                                                                       is recorded as read overflow and counted.
==== ======================================================================== ======== ====================================================================== ==========================================
