Placement after the fourth timing round
=======================================

Runs ``rtl-timing-b1`` to ``rtl-timing-b4``: the flow through detailed placement on one batch of RTL fixes each,
starting from the frozen RTL of commit 22b0708, with ``make place`` and ``make place-timing`` on four threads. The RTL
freeze asks for a reason from a report behind every change, so each fix below names the path that it answers. Slack is
setup at SS with ideal clocks, scan flops, clock gates, 5% OCV and the constraints' uncertainty, read with each mode's
own SDC (``full``, ``half``) on the detailed placement, wires estimated from the placement, as for the third timing
round. The baseline is the placement of run ``final-1``.

Figures
-------

======================= =============== ===================== ===================== =====================
Item                    Limit           final-1 (22b0708)     b1 (f92c373)          b2 (1b2d923)
======================= =============== ===================== ===================== =====================
pll_a, FULL             >= -43 ps       -374.3 ps             -447.1 ps             -350.7 ps
FULL failing, TNS                       2,616, -288.5 ns      1,057, -99.6 ns       1,278, -161.8 ns
pll_b, HALF             >= -64 ps       +39.5 ps              -33.2 ps              +63.2 ps
trc_clk                 none placed     +444.7 ps             +458.0 ps             +468.9 ps
cells after synthesis                   70,542                70,486                70,364
utilization of the L    53 +- 1%        53.8%                 53.6%                 53.8%
======================= =============== ===================== ===================== =====================

Commit 1b2d923, the last RTL commit of this round, is the RTL of run ``b2``. The slack lines of its ``full`` read::

    worst slack max -350.7
    tns max -161764.8

and the flow's own report on its merged SDC, which before the tree times every core register against both PLL
clocks::

    worst slack max -378.4
    tns max -203204.8
    setup endpoints failing: 1543

The floorplan check passes on the placements of b1, b2, b3 and b4 (53.6% to 53.8% of the L, SLVT 7.1% to 7.8%).

Fixes
-----

Every change passed the bench before it was committed. Each figure is the endpoint group's worst slack in FULL.

================================================================== ========= ==============================================
Change                                                             Commit    Endpoint group: final-1, then b1 or b2
================================================================== ========= ==============================================
read-response check: forward and pending pair compares registered  8454270   response_in_range -374.3, b1 -141.3, b2 -99.5
for each context slice, a read keeps its last PSN unwrapped, so
its range is two compares and its end an equality
sequence numbers written a cycle late from registers, forwarded    8454270   target_psn -282.9, host_psn -229.4, both met
to the next stage-3 read of the pair                                         in b1; psn_write_valid b2 -2.9
pair priority without a chain through the sixteen matches          8454270   select_3 -140.7, b2 -74.9
a capsule slot and class copy for each bank                        8454270   buffer count -286.9, b1 -353.7, no gain
lookup: each byte compared with the length before the borrows      b3fbaba   u_lookup.s6 -289.2, b1 -158.7
choose
counters step by byte on all-ones flags of the register; stall     ceb24c5   counter -230.4, b1 -61.9; desc_tready -224.9,
compares formed without the stage-1 descriptor                               b1 -100.0
pending-head select of the drain word registered per slice         f92c373   new flags b1 -447.1 (reworked in 1572c88)
forwarded-way flag of the interval table registered per quarter    1e6a033   middle_below_low b1 -218.9, b2 -4.8
pending-head flag from registered candidates and a drain flag      1572c88   head_pending b1 -447.1, b2 moved -282.9
compares as pairwise trees, stage-3 check against each candidate   1b2d923   u_qp.s4 b1 -175.3, b2 -51.9; u_lookup.s6
PSN, own stage-6 valid copies, pair, sequence and counter                    b2 -38.6; next_select b1 -243.0, b2 -178.2
registers reset a cycle late from local registers
================================================================== ========= ==============================================

Two changes move work between cycles, both inside the interface specification:

- The sequence numbers of a pair are written one cycle after the stage-3 check, from registers, and the next stage-3
  read of the same pair takes the pending value. A PAIR write now reaches the sequence numbers one cycle later too,
  inside the eleven cycles in which no descriptor is accepted after it.
- The pair registers, their sequence numbers and the event counters clear one cycle after the pipeline at both edges
  of a core reset. Nothing reads them in the 256-cycle table sweep that follows every reset, and whatever they take
  in the extra cycle is cleared as well.

The routed worst path of the first sign-off run (``u_table.g_bank[2].u_buffer.head[5]`` into the SRAM's ``wd_in``, -93
ps) went through the pending-and-head reduction and five buffers of its 122-bit fan-out. The flag is now a register
for each slice; ``wd_in`` reads -89.8 ps placed in b2 (-130.5 ps in final-1), behind the head's own fan-out.

Worst paths left (b2, FULL)
---------------------------

::

    -350.7     32  u_table.g_bank[].u_sram.u_macro/addr_in[]
    -350.7     48  u_table.g_bank[].u_buffer.entry_valid[]
    -340.5     48  u_table.g_bank[].u_buffer.head[]
    -332.6     16  u_table.g_bank[].u_buffer.count[]
    -317.8     32  u_table.g_bank[].g_slice[].sram_select
    -300.9      4  u_table.g_bank[].u_sram.u_macro/ce_in
    -282.9     32  u_table.g_bank[].u_buffer.g_late.g_slice[].moved
    -252.3      1  _111613_  (clock gate of a counter byte)
    -248.6    384  u_table.g_bank[].g_slice[].entry_select[]
    -178.2     63  u_qp.next_select[]
    -144.5      1  u_qp.response_behind

- The bank buffers' port choice is the worst group of every run. A class copy drives the slot select of its bank
  (fan-out 27 after synthesis), the slot is searched against twelve entries, and the read-port decision then fans out
  to the SRAM address, the drain decision and from there to head, count and entry_valid::

      27   18.7  176.1  141.4  141.4 v u_qp.g_read_copy[3].read_class_low[2]$_DFFE_PP_/QN
      15   13.0  218.1  160.9  302.3 ^ _068504_/Y (INVx1_ASAP7_75t_R)
      23   16.1  178.1  134.5  436.7 ^ _068507_/Y (AND4x1_ASAP7_75t_SL)
      17   13.6  139.2   68.8  856.2 ^ _073910_/Y (NOR2x1_ASAP7_75t_SL)
                20.3    2.1 1128.4 v u_table.g_bank[3].u_sram.u_macro/addr_in[1] (fakeram_256x128)

- The byte steps of the counters are inferred as one clock gate each, whose enables take the stage-9 valid through
  an inverter of 17 loads and a NAND of 14.
- The pool's head select and the read-response check wait for the stage-6 outcome (take or pop) and its fan-out into
  the context update.

Attempts not kept
-----------------

- Run ``b3`` registered each bank's read slot at the end of stage 5, chosen by class from what the stage-6 registers
  take, and decoded the pool's next head as a one-hot chosen after the decodes. The search then started from a
  register, but the read-valid term moved onto the path, from ``s6.cls_write_last`` at a fan-out of 24, and the
  slot registers' inputs read -276.5 ps. FULL read -533.7 ps and HALF -119.8 ps (limit -64 ps), so none of it was
  committed. Adding the counter's carry rather than selecting on it removed the per-byte clock gates but gave a 32-bit
  chain again (-171.4 ps).
- Run ``b4`` took b2 and gave the counters a stage-9 valid of their own and each quarter of the drain word a head
  rebuilt from the head of the cycle before. It read FULL -541.0 ps and HALF -127.2 ps, and paths that it did not
  touch moved as much: ``u_qp.select_3`` -74.9 ps in b2 and -197.1 ps in b4, ``u_lookup.s6`` -38.6 ps and -197.5 ps.
  One placement of a changed netlist therefore moves a group by up to about 120 ps, and b4 was not kept.

Checks
------

On commit 1b2d923: the sign-off bench (11 runs, ``bench_throughput_pct`` = 100, latency at most 14.387 ns) and
coverage (lines 1,041 of 1,041, branches 491 of 491) pass. The mutant check passes its bars with 28 of 30 (93.3%)
and 15 of 20 in control logic (75%, bar 70%), where the frozen RTL had 26 of 30 and 19 of 20 on another
draw. Four of the five control survivors are in the new compares, and the bench has no case that needs them:

- a stuck term in the pairwise compare, in the lower bound of the read range and in the sign of the distance to the
  expected PSN of the forwarded context (rca_pkg.sv line 178, twice, and line 183), which only a read whose PSN range
  wraps through zero, or a response far from its expected PSN, would show;
- bit 14 of the last PSN taken from the read pool stuck at 1 (rca_qp.sv line 789);
- the fifth, a constant in the pool's next-entry write (rca_qp.sv line 1030), is in logic that the freeze left as it
  was.

Each needs a bench case, not an RTL change. Three more mutants were proved to change no output. One of them cuts the
forward of a pending host-side sequence number, which no descriptor can need: only a command capsule or a PAIR write
writes that number, and both hold the input for at least one more cycle.

The four-state reset run (``make xcheck``) on the synthesized netlist of b2 passes all 55 of its checks, which matters
here because some registers now clear a cycle later: no control output is unknown after any reset, and desc_tready
rises 259 and 260 cycles after power-up and a core reset in FULL. The early sign-off on the placed database of b2 passes
(placement, sdc, constrained, exceptions).

Not run on the new RTL: the clock tree, the setup and hold repair, routing, the netlist simulations, equivalence,
crossings and the routed sign-off, so the routed figure of ``wd_in`` is not known yet.

Open
----

- FULL misses the trial limit of -43 ps by 308 ps in b2. HALF and the trace clock meet theirs.
- The bank buffers' port choice and drain decision need a structural change. A search that starts from registers for
  each of the four slot sources would take about 2,300 more cells by our count, about 200 um2, where the frozen
  outline leaves about 110 um2 below 54% of the L.
