Hoshiarpur-RCA interface
========================

The block takes one parsed packet descriptor a core cycle from the packet parser and gives one 128-bit record for every
descriptor that it accepts. Records leave in the order in which their descriptors were accepted, two to a beat, toward the
trace writer. This document gives everything that is seen at the ports: descriptor and record formats, configuration and
readback, flow control, the order of events that meet on one resource, and resets. The bench is written from it alone.

Ports
-----

============== === ===== ========== ==============================================================
Port           Dir Width Clock      Function
============== === ===== ========== ==============================================================
pll_a          in  1                1,171.875 MHz source, selected in FULL
pll_b          in  1                781.25 MHz source, selected in HALF
rate_sel       in  1     async      0 selects pll_a, 1 selects pll_b; changed only with the link idle
core_rst_n     in  1     async      core domain reset, low active
trc_clk        in  1                800 MHz trace clock, asynchronous to the others
trc_rst_n      in  1     async      trace domain reset, low active
desc_tvalid    in  1     core       descriptor valid
desc_tready    out 1     core       descriptor ready, driven from a register
desc_tdata     in  256   core       descriptor
rec_tvalid     out 1     trc_clk    record beat valid, driven from a register
rec_tready     in  1     trc_clk    record beat ready
rec_tdata      out 256   trc_clk    two records, driven from registers
scan_clk       in  1                100 MHz shift clock
test_mode      in  1     static     selects scan_clk on every clock root
scan_en        in  1     static     shift enable and clock-gate test enable
scan_in        in  16    scan_clk   chain inputs
scan_out       out 16    scan_clk   chain outputs
============== === ===== ========== ==============================================================

"Core" means the core clock, which is pll_a or pll_b as rate_sel selects. The parser runs from the same selection, so the
descriptor interface is synchronous in both rates. Both streams follow AXI4-Stream: a transfer happens on a rising edge
where valid and ready are both high, and a source holds its data while valid is high and ready is low. The block raises
desc_tready without waiting for desc_tvalid, and holds rec_tdata and rec_tvalid until the beat is taken.

Descriptor format
-----------------

Bits 255:252 give the descriptor kind. All other bits are ignored where a format leaves them out.

==== ===================== ======================================================
Kind Name                  Use
==== ===================== ======================================================
0    packet                a RoCEv2 packet seen on the link
1    configuration write   writes one register
2    readback request      asks for one counter or pair register as a record
3-15 reserved              recorded as an *other* record and counted
==== ===================== ======================================================

Packet descriptor
~~~~~~~~~~~~~~~~~

======== ============= ========================================================================
Bits     Field         Meaning
======== ============= ========================================================================
251:244  opcode        base transport header opcode (reliable connection)
243:220  dest_qpn      destination queue pair number
219:196  psn           packet sequence number
195:180  length        payload length in bytes
179:148  timestamp     capture time from the parser, copied into the record
147:146  capsule       for SEND ONLY: 1 NVMe command capsule, 2 NVMe response capsule, else 0
======== ============= ========================================================================

A command capsule adds:

======== ============= ========================================================================
145:138  nvme_opcode   command opcode
137:122  cid           command identifier
121:58   sgl_address   keyed SGL data block descriptor, address
57:34    sgl_length    keyed SGL data block descriptor, length in bytes
33:2     sgl_key       keyed SGL data block descriptor, remote key
======== ============= ========================================================================

A response capsule adds cid (137:122) and status (121:106). RDMA WRITE FIRST, RDMA WRITE ONLY and RDMA READ REQUEST add
the RDMA extended transport header:

======== ============= ========================================================================
145:82   va            virtual address
81:50    rkey          remote key
49:18    dma_length    DMA length in bytes
======== ============= ========================================================================

The opcodes that the block acts on are these. Every other opcode, SEND ONLY with capsule 0 or 3, a command capsule to
host, a response capsule to target and an RDMA opcode in the wrong direction give an *other* record and change no state.

====== ===================== ====================== =====================
Opcode Name                  Direction              Cost (cycles)
====== ===================== ====================== =====================
0x04   SEND ONLY             either (capsules)      2 for a command capsule, else 1
0x06   RDMA WRITE FIRST      to host                1
0x07   RDMA WRITE MIDDLE     to host                1
0x08   RDMA WRITE LAST       to host                1
0x0A   RDMA WRITE ONLY       to host                2
0x0C   RDMA READ REQUEST     to host                1
0x0D   RDMA READ RESPONSE F  to target              1
0x0E   RDMA READ RESPONSE M  to target              1
0x0F   RDMA READ RESPONSE L  to target              1
0x10   RDMA READ RESPONSE O  to target              1
====== ===================== ====================== =====================

The cost is the number of cycles that the descriptor occupies the input: after accepting a descriptor of cost 2 the block
holds desc_tready low for one cycle. Configuration writes cost 12 cycles, and readback requests, reserved kinds and all
other packets cost 1. The cost follows the kind, opcode and capsule field alone: a SEND ONLY with capsule 1 and an RDMA
WRITE ONLY cost 2 in either direction, tracked or not. The sustained rate is one cost unit per core cycle unless a rule under *Flow control* stalls.

Configuration write
~~~~~~~~~~~~~~~~~~~

Bits 251:244 give the register address and 243:0 the data.

======= ============ =====================================================================================
Address Register     Data fields
======= ============ =====================================================================================
0x00    GLOBAL       2:0 path MTU code (0: 256, 1: 512, 2: 1024, 3: 2048, 4: 4096 bytes; 5 to 7 read as 4)
0x01    PAIR         4:0 pair index, 5 valid, 29:6 host QPN, 53:30 target QPN, 77:54 host request PSN,
                     101:78 target request PSN
0x02    CLEAR        clears every counter, its own count included
======= ============ =====================================================================================

Writes to other addresses, and PAIR writes with an index of NUM_QP or more, change nothing and are echoed like any other
write. A PAIR write sets the pair's two QPNs and the
expected PSN of each request sequence, and it clears the pair's message state and its outstanding reads. It does not touch
the command table. After reset every pair is invalid and the path MTU code is 4.

A configuration write applies when it reaches stage 2, and the block accepts no descriptor in the 11 cycles after it, so
every descriptor accepted before the write is judged with the old configuration and every later one with the new.
The sequence numbers of a PAIR write land one cycle after the rest of the pair's registers, inside those 11 cycles.

Readback request
~~~~~~~~~~~~~~~~

Bits 251:244 give the index. Indices 0x00 to 0x0F name counters and 0x80 + pair the pair's registers. Other indices read
zero. The readback record shows every update made by descriptors accepted before the request.

Counters
~~~~~~~~

Counters are 32 bits, wrap, and clear on core reset and on a CLEAR write.

===== ================== ==========================================================================
Index Counter            Counts
===== ================== ==========================================================================
0x00  descriptors        descriptors accepted (the readback request itself included)
0x01  commands           command capsules entered into the command table
0x02  completions        commands retired by a response capsule
0x03  attributed         data records with outcome 0 and a slot
0x04  retransmitted      packets dropped as retransmissions
0x05  late               packets whose command had retired or been replaced, dropped at the table
0x06  unattributed       RDMA packets with no command found
0x07  unindexed          command capsules whose interval set had no free way
0x08  evicted            command capsules that found their slot live (alias or reuse)
0x09  read_overflow      RDMA READ REQUESTs that found no free read entry
0x0A  untracked          packets whose destination QPN matches no valid pair
0x0B  psn_gap            packets accepted ahead of the expected PSN
0x0C  unmatched          response capsules that found no live command with their CID
0x0D  records_dropped    records other than null records that reached the FIFO while its write side was held
                         (counted at the FIFO write, so a readback may not yet include the one or two records just
                         ahead of it, and a CLEAR keeps the drops from the beat that holds its own record on)
0x0E  other              descriptors recorded as *other*
0x0F  configuration      configuration writes other than CLEAR
===== ================== ==========================================================================

Pair readback value: 95:72 host QPN, 71:48 target QPN, 47:24 expected host request PSN, 23:0 expected target request
PSN, and the valid bit in the record's flag.

Queue pairs and sequence numbers
--------------------------------

The block tracks ``NUM_QP`` = 16 pairs, numbered 0 to 15. A packet belongs to pair i when its destination QPN equals pair i's target QPN
(direction *to target*) or host QPN (direction *to host*). When several pairs match, the lowest index wins. A packet that
matches no valid pair is recorded as *other* with the untracked flag. When a pair's two QPNs are equal, every packet to
that QPN is taken as to target.

Each pair keeps an expected PSN for the host's request sequence (SEND packets to target) and for the target's request
sequence (SEND, RDMA WRITE and RDMA READ REQUEST packets to host). Let d = (psn - expected) mod 2^24.

- d = 0: in order. The packet is processed and expected becomes psn + n.
- 1 <= d < 2^23: ahead (a gap). The packet is processed, psn_gap counts it and expected becomes psn + n.
- d >= 2^23: behind, a retransmission. The packet is dropped, retransmitted counts it, and its record has outcome
  *retransmitted*.

n is 1, except for RDMA READ REQUEST, where n is the number of response packets, ceil(dma_length / MTU) and at least 1.
RDMA READ RESPONSE packets carry PSNs of the target's sequence and are checked against the outstanding read (below).
The PSN check of a pair is exact in accept order: consecutive packets of one pair need no gap.

Commands
--------

The command table has 1,024 slots. A command's slot is ``{pair, cid[5:0]}`` with 16 pairs (in general the low
10 - log2(NUM_QP) CID bits), so one pair can have 64 commands outstanding without an alias. A slot holds valid, the full CID, the NVMe opcode, the expected bytes (sgl_length), the seen
bytes, the capsule timestamp, a retry count, the interval set and way of its key, an indexed flag and a two-bit generation.

Command capsule (SEND ONLY, capsule 1, to target, in order or ahead):

1. The slot always takes the new command, with seen bytes 0, retry 0 and the generation one above the old one.
2. If the slot was live, the old command is evicted: its interval entry is invalidated, evicted counts it, and the record
   gives the old CID and flags alias (different CID) or reuse (same CID). Later data bound to the old command is late.
3. The key is inserted into the lowest free way of its interval set. If the set has no free way, the command is still entered but
   unindexed, unindexed counts it, and no RDMA request can be attributed to it by key. A way that still holds a command
   of the capsule's own slot, the evicted one or an older one whose invalidation is pending, counts as free.

Response capsule (SEND ONLY, capsule 2, to host, in order or ahead): if the slot is live with the same CID, the command
retires, its interval entry is invalidated and a completion record gives its figures (outcome *completed*). If the slot is
live with another CID, nothing changes (outcome *cid mismatch*). If the slot is free, nothing changes (outcome *no
command*). unmatched counts both of the latter.

Interval table and attribution
------------------------------

The interval table has 256 sets of four ways. The set of a key is rkey[7:0] ^ rkey[15:8] ^ rkey[23:16] ^ rkey[31:24],
and a way stores rkey[31:8] as tag with the address, the length, the slot and the slot's generation. An RDMA WRITE FIRST,
RDMA WRITE ONLY or RDMA READ REQUEST of pair p with key K and address VA hits way w when w is valid, its tag matches,
its slot's pair is p, and sgl_address <= VA < sgl_address + sgl_length (64-bit values, the sum taken exactly, so an
interval may end past 2^64). Keys are unique only within one
host adapter, so the pair is part of the match. If several ways hit, the lowest way wins. A miss gives outcome
*unattributed*.

An invalidation clears a way only if the way still holds the slot and generation that it names.

Data packets
------------

RDMA WRITE (to host, target's sequence):

- FIRST looks up its key. The pair's message state then holds the slot and generation (or *unattributed*) and the bytes so
  far. MIDDLE adds its length. LAST adds its length and posts the message total to the slot. ONLY looks up and posts at
  once.
- MIDDLE or LAST with no open message, or after a FIRST that missed, gives outcome *unattributed*. A FIRST while a message
  is open abandons the old message without posting it. An ONLY while a message is open leaves that message as it is.
- A packet of the target's request sequence that is accepted ahead of the expected PSN (a gap), and an accepted response
  capsule or RDMA READ REQUEST, close the open message without posting it. A MIDDLE or LAST taken with a gap therefore
  finds no open message and is unattributed. Without this rule, two packets lost before the capture point let the next
  command's MIDDLE and LAST add their bytes to the previous command's message. Accepted means not dropped as a
  retransmission, so a READ REQUEST refused for read overflow closes the message too.
- A retransmitted RDMA WRITE packet adds nothing. If the pair's message is open, the message's retry count rises by one,
  saturating at 15, and is added to the slot's retry count when the message posts (saturating at 15). Other retransmitted packets leave the
  message and its retry count as they are.

RDMA READ REQUEST (to host) looks up its key and, when in order or ahead, takes a read entry with the slot, generation,
first response PSN (its own PSN), response count n and a byte count of zero. Each pair may have up to 16 reads
outstanding, from a pool of 64 entries shared by all pairs. A request that finds the pool full, or its pair at 16, gives
outcome *read overflow* and counts read_overflow. Its responses are unattributed, or dropped as retransmissions while a
later read of the pair is outstanding, and no bytes are counted either way. A request that misses the table
still takes an entry, so that its responses are recognised, and they are recorded as unattributed.

RDMA READ RESPONSE (to target) follows the pair's oldest outstanding read. With e the next expected response PSN of that
read (its first PSN, then one past the last accepted response) and d = (psn - e) mod 2^24:

- d >= 2^23: retransmission, dropped, and the read's retry count rises by one, saturating at 15. It is added to the slot's retry count when the
  read posts, as for a write message.
- psn inside the read's range [first, first + n): accepted, its length is added; psn_gap counts it if d > 0. A response
  that is LAST or ONLY, or whose psn is first + n - 1, closes the read, posts its total and frees the entry.
- otherwise, or with no outstanding read: outcome *unattributed*.

A message's or read's byte total saturates at 2^24 - 1, and a post adds it to the slot's seen bytes (24 bits,
saturating) when the slot is live with the posted generation.
Otherwise the post is dropped, late counts it, and the record that posted has outcome *late*. The bytes of one command are
exact in accept order: posts to one slot apply one after another, whatever their spacing.

Ordering and visibility
-----------------------

Where descriptors meet on one resource the outcome is as follows.

- Same pair: contexts are exact in accept order (PSNs, message state, read entries), at full rate.
- Same slot: command table updates are exact in accept order, at full rate.
- Same interval set or key: a change made by a descriptor (insert, eviction or retirement) is seen by every lookup of a
  descriptor accepted 8 or more cycles later. A lookup by a descriptor accepted 1 to 7 cycles after the change may see the
  table before or after it, and both outcomes are correct. Changes become visible in accept order: a lookup that sees a
  change also sees every earlier one. Two command capsules never take the same way. On a real link the
  target answers a capsule microseconds later, so this window is never met.
- Configuration: exact in accept order (see above).
- Bank write buffers are not visible at the ports.

Records
-------

Each accepted descriptor gives exactly one record. Bits 127:124 give the type. Records are packed two to a beat in accept
order: rec_tdata[127:0] holds the older and rec_tdata[255:128] the younger record. A record whose successor is not
available in the next core cycle goes out with a null record (all zero) in the upper half. A null record is never in the
lower half, and the trace writer discards it.

==== ============= ===============================
Type Name          Made by
==== ============= ===============================
0    null          padding
1    command       command capsule
2    completion    response capsule
3    data          RDMA WRITE, READ REQUEST, READ RESPONSE
4    config        configuration write
5    readback      readback request
6    other         anything else
==== ============= ===============================

Common fields of types 1, 2, 3 and 6: 123:92 timestamp (type 2: latency, see below), 91:87 pair index.

Command record (type 1):

======= ================================================================
86:71   cid
70:63   NVMe opcode
62:39   expected bytes (sgl_length)
38:31   interval set
30:29   interval way
28      indexed
27:26   eviction: 0 none, 1 alias, 2 reuse
25:10   evicted CID (0 when none)
9:8     generation given to the command
7       retransmitted (the capsule was dropped; nothing else changed)
======= ================================================================

A retransmitted capsule's record carries the timestamp, pair, CID, NVMe opcode, expected bytes and bit 7, and zero
elsewhere. An unindexed command's record gives its set and way 0.

Completion record (type 2). Bits 123:92 hold the latency, response timestamp minus capsule timestamp mod 2^32.

======= ================================================================
86:71   cid
70:63   NVMe opcode of the command
62:39   seen bytes
38:15   expected bytes
14:11   retry count
10:9    outcome: 0 completed, 1 no command, 2 cid mismatch, 3 retransmitted
======= ================================================================

For outcomes 1 to 3, bits 123:92 and 70:11 are zero.

Data record (type 3):

======= ================================================================
86:79   opcode
78:55   psn
54:39   length
38:29   slot, for outcomes 0 and 2 when the packet is bound to one, else 0
28:26   outcome: 0 counted, 1 retransmitted, 2 late, 3 unattributed, 4 read overflow
25      gap (accepted ahead of the expected PSN)
24:1    seen bytes of the slot after the post (posting packets with outcome 0), else 0
======= ================================================================

Configuration record (type 4): 123:116 register address, 115:0 data bits 115:0 of the write.

Readback record (type 5): 123:116 index, 115 valid (pair readback), 95:0 value (a counter in 31:0).

Other record (type 6): 86 tracked (the QPN matched a pair), 85:78 opcode, 77:54 dest_qpn, 53:30 psn, 29:26 descriptor
kind. Fields that do not apply are zero.

Unused record bits are zero.

Flow control
------------

desc_tready is a register. It is low in a cycle when any of these holds in the cycle before:

- a core reset has passed the core domain's reset synchronizer, the tables are being swept after reset, or the core sees
  the trace reset (see *Resets*);
- the previous accepted descriptor had cost 2 and this is its second cycle, or a configuration write is within its 12
  cycles;
- the FIFO credit would run out: free FIFO entries as the write side sees them, less the descriptors accepted and not yet
  written, is below 3;
- a command-table write buffer could overflow: for some bank, its occupancy plus the posting descriptors in stages 1 to 8
  is 11 or more (each buffer has 12 entries; posting descriptors are RDMA WRITE LAST and ONLY, all four READ RESPONSE
  opcodes, since any response can close its read, and both capsules, counted by opcode);
- the interval write queue could overflow: its occupancy plus the weight of the capsules in flight is 10 or more (the
  queue has 8 entries). A command capsule weighs 1 in stages 1 to 3, 2 in stages 4 to 9 and 1 in stage 10, and a response
  capsule weighs 1 in stages 4 to 9. The weights follow the stages where each capsule's writes can still be added, and an
  exhaustive search over the stage patterns bounds the occupancy at 8.

With the trace writer always ready, a mix whose posts spread over the banks runs at one cost unit a cycle. Posts that
all go to one bank and all read it stall at about half rate, because a single-port bank cannot read and write in one
cycle.

Latency
-------

A record reaches the FIFO at most 14 core cycles after the handshake of its descriptor (10 pipeline stages and at most
one cycle waiting for a partner). At the ports, with rec_tready high, a record is on rec_tdata at most 14 core cycles plus 6 trc_clk cycles after the
handshake of its descriptor, the extra cycles being the FIFO's pointer crossing, its read and the output register. The
FIFO holds 64 beats. Besides its 64 entries, the read side holds up to three beats: the register files' output register,
the output register and its skid register. At most one beat is written every two core cycles, 586 million
a second in FULL, against 800 million that the trace clock can take.

Resets
------

All logic but the clock mux resets synchronously through a reset synchronizer in each clock domain. The core clock keeps
running through a core reset.

- Core reset alone (core_rst_n low for at least 8 core cycles and 8 trc_clk cycles): desc_tready falls at the third core
  edge after core_rst_n falls (the fourth when the first synchronizer stage misses the fall), and the core logic is
  cleared at the next two edges. A descriptor accepted at that third edge enters the input register before the reset
  reaches it and is lost with the descriptors in flight. From the fourth edge on (the fifth when the first stage
  misses), no descriptor is accepted until desc_tready rises again. The pipeline, the message state and read queues of
  the pairs, the write buffers and the FIFO write side are cleared at the fourth edge, and the pair registers, path MTU,
  expected PSNs and counters at the fifth (one edge later each when the first stage misses). The FIFO is emptied. After
  release the block writes every command-table and interval-table word to zero (256 cycles) and then raises desc_tready.
  The FIFO read side stops at the third trc_clk edge after core_rst_n falls (the fourth when the first synchronizer
  stage misses the fall). Records in flight and in the FIFO are lost, but the output register and its skid register keep
  the beats that they hold then (at most two), ahead of every later record, and rec_tvalid stays high until they are
  taken.
- Trace reset alone (trc_rst_n low for at least 8 trc_clk cycles and 8 core cycles): the egress and the FIFO read side
  are cleared and rec_tvalid is low. The core holds desc_tready low while it sees the trace reset, and records that
  reach the FIFO in that time are dropped and counted (records_dropped). Contexts, tables and configuration keep their
  state.
- Both pointers of the FIFO are held at zero until both sides have left reset.
- The minimum length covers the worst case of every synchronizer capturing one edge late: each side must see the other's
  pointer at zero before it leaves its hold. That takes the longer of 5 core cycles plus 2 trc_clk cycles (the write
  side, whose hold starts an edge after desc_tready falls) and 4 trc_clk cycles plus 2 core cycles (the read side),
  which is 6.8 ns in FULL and 8.9 ns in HALF. The core logic needs 6 core edges in that case to be cleared, which the
  write side's figure covers. Eight cycles of each clock leave margin in both rates.

The first descriptor offered when desc_tready rises after a reset is accepted in that cycle.

Rate changes
------------

rate_sel changes only with the link idle and must then stay unchanged for at least 8 pll_b cycles (10.24 ns). The switch
takes at most 3 cycles of the old source to close its gate and 3 of the new one to open the other. A change back within
that time could open both gates and give pulses much shorter than half a pll_a period.
