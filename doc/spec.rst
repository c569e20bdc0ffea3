Hoshiarpur-RCA specification
============================

Hoshiarpur-RCA attributes RoCEv2 traffic to NVMe-over-Fabrics commands for a storage network analyzer. It takes parsed
headers and capsules from the packet parser, one 256-bit descriptor a core cycle, finds the command that each packet
belongs to, counts its bytes, retires the command on its response capsule and streams 128-bit records to the trace
writer. The analyzer carries two copies, one for each 800GbE capture port. The block is flat, in ASAP7, with top module
and sign-off level ``rca``, and is closed at 1.171875 GHz in an L-shaped outline.

The ports, formats, outcomes and flow control are in the interface specification (Hoshiarpur-RCA interface). This
document covers the structure, clocking, floorplan and the sizes and margins behind them.

Function
--------

We track ``NUM_QP`` = 16 queue pairs in flops. The statement of work accepts 16 to 32, and 16 comes nearest the
planned 50,000 cells (the first synthesis at 32 pairs had 88,000). A pair holds both endpoint QPNs, an expected PSN for the host's and for the
target's request sequence, the state of the target's current RDMA WRITE message (slot, generation, bytes, retries), its
oldest outstanding RDMA READ, and the head and tail of the list of its later reads in a shared pool.

At most 64 reads are outstanding in all and 16 on one pair, so the 64 belong to at least four pairs and at most 60 of
them wait in the pool. The pool's free entry is chosen a cycle ahead, while an entry freed in that cycle still counts
as taken, so the pool has 61 entries.

Commands live in a 1,024-slot command table of four 256x128 single-port SRAM banks. The slot is ``{pair, cid[5:0]}``
(in general k = 10 - log2(NUM_QP) CID bits), so every slot is used at 16 and at 32 pairs, and one pair can hold 64
commands without an alias. The bank is slot[1:0] ^
slot[k+1:k] and the bank address slot[9:2], so one pair's commands spread over all four banks.

Keyed SGL descriptors live in a 4-way interval table of four 256x128 SRAMs, one way each, 256 sets hashed on the remote
key. A way holds valid, the key tag, the 64-bit address, the 24-bit length, the slot and the slot's generation (125 of 128
bits). The lookup compares the tag, the pair bits of the stored slot and the 64-bit bounds on all four ways straight
after the SRAM read.

Records go into a 64-beat two-clock FIFO of four 64x64 two-clock register files toward the trace writer.

Units
-----

===================== ================================================================================
Unit                  Function
===================== ================================================================================
rca_ingress           input register, class decode, cost and stall rule, configuration writes
rca_qp                QPN match, PSN check, message state, read entries
rca_capsule           command insertion and eviction, way choice and reservation
rca_lookup            interval read, tag, pair and bounds compare, way select
rca_update            seen-bytes read-modify-write, late check, retirement
rca_command_table     four banks, a 12-entry write buffer each, same-slot bypass, sweep after reset
rca_interval_table    four ways, the 8-entry write queue with forwarding
rca_format            record packing, counters, readback, pairing into beats
rca_record_fifo       64-beat two-clock FIFO with Gray pointers
rca_egress            FIFO read and output skid buffer on the trace clock
rca_clock, rca_reset  glitch-free core clock mux, test muxes, reset synchronizers and bridging
===================== ================================================================================

SRAMs, clock gates, clock muxes and synchronizers sit behind the wrappers ``rca_sram_256x128``,
``rca_sram_2clk_64x64``, ``rca_clock_gate``, ``rca_clock_mux`` and ``rca_sync``. Both memories have behavioural models
of our own with the LEF's pins, because the kit's two-clock model has other ports and its single-port model ORs writes
into the array.

Pipeline
--------

=========== =====================================================================================
Stage       Work
=========== =====================================================================================
1           input register and decode
2           QPN compare against every pair, configuration write applied
3           PSN read, check and update, key hash, SRAM addresses
4           interval read of four ways with queue forwarding, tag and pair compare, 64-bit subtract, registered
5           length compare, way select, slot
6           message state and read entry read, accumulate and write, drop decision, post to its bank
7           bank read, skipped when the slot is in the bank's write buffer
8           seen-bytes add with same-slot bypass, write into the write buffer, retirement, interval writes registered
9           record packing, interval writes queued (forwarded to the stage-3 read meanwhile)
10          FIFO write
=========== =====================================================================================

The pipeline never stalls inside, so desc_tready is computed a cycle ahead and the input register needs no skid
buffer behind it. The PSN state of a pair is read and written in stage 3. The message state and the read entries are read in stage 5 and
written once for each descriptor from a register after stage 6, with an exact forward from the descriptor ahead when both
are on one pair, so interleaved pairs stay exact at full rate. A first or middle packet touches no SRAM, and a message posts one update at its
last or only packet. A response capsule reads, retires and invalidates. A command capsule reads the old slot for the alias
check and then writes it.

Latency
~~~~~~~

The capture trigger's holding buffer takes 14 core cycles, so a descriptor must reach the record FIFO within 14 cycles of
its handshake. The ten stages give 10 cycles, and the pairing of records into beats can hold a record one more cycle
while it waits for a partner, so the bound is 11 cycles, 3 under the limit. Reads never wait, so the count is fixed.

The counts are exact. A record that goes into the lower half of its beat is written into the FIFO at the 11th core edge
after its handshake, and a record in the upper half at the 10th, since its descriptor was accepted a cycle later. With
the FIFO and the output register empty, rec_tvalid rises at the 4th rising edge of trc_clk after the write edge. Two
edges carry the write pointer through its synchronizer, one reads the register file and one loads the output register.
A trc_clk edge that falls inside the first synchronizer stage's capture window around the write edge may take the new
pointer or miss it, so there the count is 4 or 5. A record therefore reaches rec_tdata at most 11 core cycles plus 5
trc_clk cycles after its handshake, inside the 14 core plus 6 trc_clk cycles that the interface specification allows.

Bank write buffers and the stall rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A bank does one read or one write a cycle. The read of an update happens at stage 7 without fail, because at most one
descriptor enters a cycle. The write goes into the bank's write buffer, which is searched by slot and merged on a hit, and
drains in cycles with no read. A slot found in the buffer skips the bank read, which leaves that cycle for draining.

The buffer is sized so that full-rate one-cycle posts spread over the banks never stall. Between a descriptor's
acceptance and its buffer write at stage 8 at most eight posting descriptors are ahead of it, all of which can land in one
bank before it drains, so a buffer of 12 entries leaves 3 entries of working occupancy without a stall. The ingress
lowers desc_tready when, for some bank, the occupancy plus the posting descriptors in stages 1 to 8 reaches 11. Posts that
all go to one bank and all read it cannot exceed half rate on a single-port bank, and the rule then stalls.

Interval-table writes (insertions, evictions, retirements) go into an 8-entry queue that drains in cycles with no interval
read at stage 4. A read of a set takes queued writes to that set into account. A command capsule's free way is reserved
from stage 4 until its insertion is queued, so two capsules in flight never take one way. A command capsule and a single
packet RDMA WRITE take two cycles, which leaves a cycle free for the queue and the banks.

Record FIFO and rates
~~~~~~~~~~~~~~~~~~~~~

At most one beat is written every two core cycles, because a beat holds two records from consecutive cycles, or one record
and a null. That is 585.9 million beats a second in FULL and 390.6 million in HALF, against 800 million that trc_clk can
drain, so the FIFO only fills when the trace writer stalls. Its 64 beats hold up to 128 records, and it fills in 128 core
cycles at the worst. The write side counts a beat free once the read pointer has crossed back through two flops of the
core clock, and the ingress stops when the free count less the descriptors in flight falls below 3, so no record is ever
written to a full FIFO.

Clocks and modes
----------------

=========== ============== ================= =========================================
Clock       Period         Setup uncertainty Reaches
=========== ============== ================= =========================================
pll_a       0.853333 ns    25.6 ps           core tree in FULL, its own mux flops
pll_b       1.28 ns        38.4 ps           core tree in HALF, its own mux flops
trc_clk     1.25 ns        37.5 ps           trace tree
scan_clk    10 ns          300 ps            every flop in SHIFT
=========== ============== ================= =========================================

Hold uncertainty is 8 ps for every clock.

The glitch-free mux in ``rca_clock`` sits at the notch's inner corner. It gates the raw pll_a and pll_b with one
integrated clock gate each. Each gate's enable comes from a two-flop synchronizer in its own source's domain,
cross-coupled so that a source is enabled only after the other one's enable has been seen low. One AO222 cell forms the
core root from the two gated clocks (test_mode low) and scan_clk (test_mode high). The core path from a PLL pin to the
root is two cells, budgeted at 100 ps at SS, which leaves 270 ps of the 380 ps insertion limit for the tree. The four
synchronizer flops of the mux are clocked through small test muxes off the core path, so they shift on scan_clk too. They
take no reset. The select forces the deselected side's first stage to zero, so the pair settles from any state within two
cycles of each source, and the selected clock runs through every core reset. trc_clk passes its own test mux near the
south edge.

=========== ======= ============================================================ ===================
Mode        Name    Case analysis                                                Core tree carries
=========== ======= ============================================================ ===================
FULL        full    test_mode = 0, scan_en = 0, pll_b gate enable = 0            pll_a
HALF        half    test_mode = 0, scan_en = 0, pll_a gate enable = 0            pll_b
SHIFT       shift   test_mode = 1, scan_en = 1                                   scan_clk
=========== ======= ============================================================ ===================

The implementation reads one merged SDC so that one placement, tree and route serve every mode. In it the exclusivity of
the two rates sits on generated clocks at the mux output, created once the tree is built, and never on pll_a and pll_b
themselves, because that would drop the bounds on the mux's own synchronizers. Paths between pll_a and pll_b and between
the core and trace domains get ``set_max_delay -ignore_clock_latency`` of at most 0.8 ns with ``set_false_path -hold``.
Before the tree, pll_b stops at the core root and the placement times every core register on pll_a alone. The FULL
period is shorter, and the descriptor budget leaves less time inside the block (469 ps against 704 ps in HALF), which
makes FULL the stricter of the two on every core path. ``make sdc-compare`` holds the merged SDC to each mode's SDC at
every endpoint that the mode times.

Rate changes happen only with the link idle. A switch takes at most three cycles of the old source to close its gate and
three of the new source to open the other (two synchronizer stages and the gate's latch), and no pulse at the core
root may be shorter than half a pll_a period.

The test enable of both source gates is tied to scan_en, as on every clock gate of the block. It acts in no mode. In
FULL and HALF scan_en is low, and with test_mode high (shift, and capture on scan_clk) the AO222 root passes
scan_clk alone, whatever the gated clocks do. It would open a gate only with scan_en high and test_mode low, which no
mode allows, so no test at the ports can see it. The gates need it for no function, because the mux's own synchronizer
flops take scan_clk through their test muxes and not through the gates. Tying it low would change no behaviour in any
mode.

Resets
~~~~~~

All flops but the mux's synchronizers reset synchronously. Each reset port enters each clock domain through its own
two-flop synchronizer. The minimum lengths, the lost records and the state kept are given in the interface specification.
A core reset stops the FIFO's write side and a trace reset its read side. Each reset is carried into the other domain, and
both FIFO pointers stay at zero until both sides have left reset. After a core reset the block writes zero into every
word of the eight table SRAMs (256 cycles, all in parallel) before desc_tready rises.

In the core domain the synchronizer's output clears the desc_tready register, and a register behind it clears the rest
of the core logic one edge later. A descriptor accepted at the last edge with desc_tready high therefore enters an input
register that is not yet in reset, and no handshake completes at an edge at which the logic behind the port is cleared.
The queue-pair registers, the path MTU, the expected PSNs and the counters take the reset from copies of that register
near them, one edge later again, so the core logic is fully cleared at the fifth core edge after core_rst_n falls.
An assertion in the RTL holds that every handshake loads the input register.

RTL freeze
----------

The RTL is frozen at commit 22b0708, the RTL of run ``final-1``. From there on an RTL change needs a reason from a report,
a review or a failing test, named in its commit and in runs/.

The fourth timing round (commits 8454270 to 1b2d923) changed the RTL after the freeze, each change against a placed path
of FULL that runs/place-4.rst names. It added no area that moves the outline (53.8% of the L placed, the same as at
freeze). Runs ``final-2`` and ``final-3`` take the frozen RTL of 22b0708, and run ``final-4`` takes the fourth round to
GDS.

The descriptor input register loads its data fields in every cycle since the change after the fourth round. Its enable
made desc_tvalid drive the register's 256 enable muxes, which missed setup by 136 ps at SS in FULL in the sign-off run on
the final database of run ``final-2``. Stage 2 reads those fields only in the cycle after a handshake, which an assertion
in the RTL holds in every bench run.

The closure round after run ``final-6`` (runs/rtl-closure-1.rst) changed the RTL against two of its sign-off findings.
The record output register's data select is driven by 16 copies of the skid flag, one for each 16 bits, after the single
flag missed HALF setup by 9.1 ps through its fanout buffers. The read pool was cut to the 61 entries that allocation
can reach. No latency and no port behaviour changed.

Planned size
------------

The statement of work plans about 50,000 standard cells as placed, and the plan estimated 7,000 um2 of them. The block
is larger, and nearly all of the difference is storage that this specification sizes and keeps in flops. The figures
below are those of run ``final-6`` (commit f804d7e, ``NUM_QP`` = 16).

=================================== ============ ===================================================================
Stage                               Cells        Note
=================================== ============ ===================================================================
synthesis                           70,274       23,286 flops, 400 clock gates, 11,720 um2 of logic beside 12,172 um2
                                                 of macros
detailed placement                  72,651       with scan and the placement repair, plus 7,014 tap cells and 12 macros
routed database                     89,128       19,498 repair buffers, 4,747 clock gates after the tree's gate
                                                 copies, 603 clock buffers and inverters
=================================== ============ ===================================================================

The flops of the synthesized netlist, counted by hierarchy name:

=================================================== ======= ===============================================================
Store                                               Flops   Sized by
=================================================== ======= ===============================================================
bank write buffers (``u_table.g_bank[*].u_buffer``) 6,544   four banks, 12 entries each, so that full-rate posts never stall
read entries (``u_qp.pool_*``)                      4,662   the shared pool of ``final-6`` (61 entries since the closure round)
pair contexts (``u_qp.pair_context``, QPNs, PSNs)   4,304   16 pairs, both endpoints and both request sequences
other queue-pair registers                          2,092   pipeline stages 3 to 7 of the pair unit, read selection
interval write queue (``u_interval.u_queue``)       1,108   8 entries with forwarding
counters (``u_format.counter``)                     513     readback counters
other command-table registers                       425     bypass and slice selection
pipeline and the rest                               3,638   descriptor, lookup, update, format and egress stages
total                                               23,286
=================================================== ======= ===============================================================

The first three rows hold two thirds of the flops, and the estimate of about 50,000 cells did not count them. From
placement to the routed database the tree's gate copies and the repair buffers add about 16,500 cells.

The pair count moves size most. We chose 16 pairs, the lower end of the 16 to 32 that the statement of work accepts,
because the first synthesis at 32 pairs (run ``real-synth-1``) already had 87,845 cells and 25,651 flops. No function
was cut to reach the size and no logic was added to it.

Floorplan
---------

The outline is a square of side S with its north-east quarter cut away for the clock generator and the port PLL. S was
set at RTL freeze (commit 22b0708) from the areas measured on the detailed placement of run ``final-1``, so that cells,
taps and macros fill 53% of the L's core.

=========================== ===================================================
Item                        Area
=========================== ===================================================
8 x fakeram_256x128         8 x 16.72 x 84.0 um = 11,235.8 um2
4 x fakeregfile_64x64       4 x 8.36 x 28.0 um = 936.3 um2
standard cells and taps     14,718 um2 (80,274 instances, placed, with scan)
total                       26,890 um2
L core at 53%               50,736 um2
=========================== ===================================================

The core sits 0.54 um (two rows) inside the die on every side, and the notch starts at S/2, so the L's core area is
(S - 1.08)^2 - (S/2 - 0.54)^2. That gives S = 261.2 um for exactly 53%. We set S = 259.2 um, the nearest side that is a
whole number of 21.6 um M8 and M9 strap pitches, so that both legs carry whole straps (the straps now stand at
half that pitch, 10.8 um, which keeps the property). The outline is then:

=========================== ===================================================
Item                        Value
=========================== ===================================================
bounding square             259.2 x 259.2 um, 67,184.6 um2
die (the L)                 50,388.5 um2
core of the L               49,969 um2
utilization, placed         53.8% (run ``final-1``)
=========================== ===================================================

The clock tree's gate copies and the repair buffers that the flow adds after placement are not part of this figure.

Each leg of the L is then 129.6 um wide, enough for two pin-facing pairs of 16.7 um macros with logic channels between
them.

=============================== ===============================================================================
Region                          Contents
=============================== ===============================================================================
north-west quarter              interval table along the north edge as two pin-facing pairs, lookup logic below
south-west quarter              ingress along the west edge, queue pairs in the middle, capsule and format logic,
                                FIFO register files near the south edge, egress at the record pins
south-east quarter              command table along the east edge as two pin-facing pairs, update logic between
notch inner corner              rca_clock, with pll_a, pll_b, scan_clk, rate_sel and core_rst_n within 5 um
=============================== ===============================================================================

The inner corner is about equally far from the three outer corners, so the core root sits there. The descriptor pins fill
the west edge below the north macros in the parser's bit order, and the record pins the south edge west of the
command-table macros in the trace writer's order. Macros keep a 2 um halo and sit flush with the die edge, so that no short
row is left without taps. Signals route on M2 to M7. The grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that
join them to an M8 and M9 mesh, with the supply pins on M9. The SRAMs' M4 supply pins join the M5 and M6 straps through
a macro grid.

Budgets
-------

=============================== ==============================================================================
Item                            Budget
=============================== ==============================================================================
FULL flop to flop at SS         853 ps less uncertainty, clock-to-output, setup and 5% derate, about 650 ps
SRAM read                       218 ps typical view with 10% derate, 240 ps
Descriptor input                384 ps FULL, 576 ps HALF, minimum 0, from the mean clock arrival
Record output                   500 ps on trc_clk, minimum 0
Core insertion at SS            mux cells 100 ps, tree 270 ps, of 380 ps
Power in FULL                   SRAMs 28.8 mW by assumption plus logic, IR drop at most 3% on each rail
Placed slack                    no worse than -43 ps in FULL and -64 ps in HALF (5% of the period)
=============================== ==============================================================================

The whole IR-drop budget of 3% belongs to this level, since the block is flat.

Verification
------------

The reference model (``model/rca_model.py``) follows the interface specification at transaction level and generates the
bench's cases. The self-checking bench compares every record with the model's, in order. Beside that compare it checks
these rules on its own:

- FIFO latency. On every beat that rises from an empty FIFO and output register, rec_tvalid must rise at the 4th
  trc_clk edge after the write edge (see *Latency*), in FULL and in HALF, and every run must judge at least one beat in
  each rate that it uses. The trc_clk rising edges are counted by simulation time, later than the write edge up to the
  one after which rec_tvalid is high. The two clocks are asynchronous, and a beat whose write edge has a trc_clk edge
  within 2 ps is left out, because in a zero-delay simulation both edges then fall in one time step and their order
  is not defined.
- Read limits. The bench follows every pair's outstanding reads from the records in accept order, and a READ REQUEST
  must be refused exactly when 64 reads are outstanding or its pair has 16. It reports the peak count. The ``recovery``
  case brings four pairs to 16 reads, keeps all 64 outstanding while reads close and open on eight pairs, and fails
  unless a request was refused by the pool limit alone.

Model checking
~~~~~~~~~~~~~~

Two Murphi models check the attribution rules before the RTL of the tables is relied on.
``make model`` builds them with rumur and runs them. It is not part of CI, and it fails on any
error or on a run longer than five minutes.

The protocol model treats the host, the target and the link as processes. The link can lose a
packet before or after the capture point, and the sender then goes back to the receiver's
expected PSN. The block's attribution state follows this document in accept order. The model
has two pairs with two slots each, one interval set of two ways, and reads limited to two per
pair and three in all. Four scenarios cover capsules, writes, reads, retransmissions, responses
and late packets on both pairs and both PSN sequences, two outstanding reads on one pair, a read
beyond the pair's limit, two commands that share a slot, a key reused after completion, two
keys in one set, and equal keys on two pairs, with up to three link faults in each run. It checks
that bytes land only on the command they belong to, that seen bytes never exceed the bytes sent
and equal them at completion when the block skipped none of them, that a replayed packet is
never counted twice, and that the link can always finish and leaves no open message or read.

We took the following rules from it:

- A packet of the target's request sequence that is accepted ahead of the expected PSN closes the
  open write message without posting it. Without this rule two losses in one burst let a MIDDLE
  or LAST of the next command add its bytes to the previous command's message.
- A response capsule or an RDMA READ REQUEST of the target's sequence also closes an open write
  message without posting it.
- The responses of a refused read are unattributed, or dropped as retransmissions while a later
  read of the pair is outstanding. No bytes are counted either way.

The pipeline model runs the ten stages cycle by cycle with the timing of the RTL: the interval read
at stage 3 with forwarding from the write queue, the way choice at stage 4 past the ways that
capsules in stages 6 to 10 reserve, the message state and read lists at stage 6, the bank port at
stage 6, the stage 7 word from the bank or its write buffer, the stage 8 write with the same-slot
bypass, and interval writes that reach the queue at the ends of stages 9 and 10 and drain in cycles
without a stage 3 read. It has two pairs, four slots over two single-port banks (three slots in
one), one interval set of two ways, reads limited to two a pair and three in all, and the
desc_tready rule of the interface specification with its posting count and queue weights. A run
starts from empty tables and takes any three descriptors (command and response capsules, RDMA
WRITE FIRST, LAST and ONLY, READ REQUEST, and read responses that close their read or not), or
starts from loaded tables and takes any four posts, with any idle cycles between them.

The stores are scaled down so that the stall rules decide whether they overflow:

============================ ======= ===========
Store                        Entries Stall level
============================ ======= ===========
bank write buffer, block     12      11
interval write queue, block  8       10
bank write buffer, model     1       2
interval write queue, model  1       2
============================ ======= ===========

With a level of 3 instead of 2, each store overflows in the model. The bank buffer overflows after
a response capsule, a command capsule and a non-closing read response on one bank, and the queue
after three command capsules on one slot. The model checks that every command-table write equals
the slot after the same descriptors applied in accept order, that neither store overflows, that no
insertion lands on a way that another command holds, that a finished run leaves every live indexed
command in its way and nothing else in the set, and that desc_tready never stays low for 16 cycles
with the trace writer ready. Leaving out the same-slot bypass or the way reservation is caught
too. The relation between entries and level at the block's size is not checked by the model, and
rests on counting.

=========== ========== ======= ===============================
Model       States     Time    Run
=========== ========== ======= ===============================
protocol    1,045,645  75 s    ``make model``, two threads
pipeline    4,067,468  47 s    ``make model``, two threads
=========== ========== ======= ===============================

Both models leave out record contents, counters, timestamps, configuration writes, resets, path
MTU arithmetic, 64-bit address compares, set hashing and generation wrap-around. The protocol
model keeps only the accept order, not the pipeline's timing. The pipeline model leaves out RDMA
WRITE MIDDLE, sequence numbers with their retransmissions and gaps, retry counts, the record FIFO
and its credit, and the read pool's entries (each pair keeps its reads as a list). Its RDMA
requests take the slot's state in accept order rather than from the interval read, so the
visibility window of lookups is covered by the bench and not by the model. The latency needs no
check there, because no stage ever holds a descriptor.
