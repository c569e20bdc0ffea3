Twelfth full pass: a third ECO pass and the sign-off of the core reset change
=============================================================================

Run ``final-14``: ``make signoff FLOW_CORES=12 SIGNOFF_ARGS=--record`` in a clone of commit 41f9406 with the third ECO
pass of commit f058004 in its working tree, started at 21:29 UTC. Its build folder was run ``final-13``'s, with the
flow variant ``base`` and both earlier ECO passes (``eco1``, ``eco2``) routed, so make redid none of those and started
at the third pass. The bench of commit 39d50cb and the four-state run of commit 47fb959 were copied into the clone at
22:05 UTC, during the third pass's fast round and before the own checks that read them; no step of the flow reads
them. Later commits change comments and documents only. Beside the command ran the probes named below and a CI run of
commit cf3c8eb from a fresh clone with an empty HOME on four cores (23:40 to 00:11 UTC, ``ci: 4 passed, 0 failed``).
Figures are at SS with the 5% derate in the flow constraints unless stated, from the flow's logs.

Why the core tree of final-13 came out late
-------------------------------------------

On ``final-13``'s database the latest core pins sit in the south-east quarter, on the branch of
``clkbuf_3_6_0_clktap_south_east_net``. The wire of that buffer's output net (14 loads) changed between the first
and the second pass. By layer, from each database's DEF (um of wire)::

    net of clkbuf_3_6_0_clktap_south_east_net   M2    M3    M4    M5    M6    M7
    first pass (eco1)                           0.5   1.2   2.2  45.3  50.4   0.3
    second pass (eco2, eco)                    12.0  11.2  20.0  33.8  22.4  10.0

The global route step of the flow sends clock nets above the leaves to M5 to M7 (flow/pre_global_route.tcl), and the
first pass's guides for that net lie there but for the pin stacks (M5 35 and M6 14 guides, 15 on each of M1 to M4).
The second pass's clock round sized ``clkbuf_leaf_50``, a load of the net, from BUFx16f to BUFx24 and legalized it
2.4 um away, and its incremental global route planned the net again with 24, 23 and 21 guides on M2, M3 and M4. Why
the incremental route left the clock layer range there has not been found: two probes that destroyed the net's wire,
or swapped the leaf's master and moved it by one site, did not make the incremental route plan the net again at all.
At SS the net's wire delay to ``clkbuf_leaf_53``'s input rose from 7.5 to 16.6 ps and the slew there from 54.1 to
76.9 ps, and the latest pins of the branch came out up to 19 ps later than on the first pass's database.

Away from that branch the south-east quarter is late as a whole: on ``final-13``'s database its pins read 297.5 to
369.2 ps without the derate (312.4 to 387.7 ps with it) and the rest of the tree 286.1 to 351.4 ps. Every south-east
pin passes ``clkbuf_balance_56``, the delay buffer that the tree stage put at the head of that quarter's trunk when
the quarter was early, and the pins of ``clkbuf_2_3_0_clktap_south_east_net``'s branch also pass ``clkbuf_balance_10``.
Of the 6,580 south-east clock sinks, 11 had less than 35 ps of setup slack at SS, so the quarter could take an earlier
clock.

Third ECO pass (variant eco3)
-----------------------------

Commit f058004 starts a third pass on the second pass's database and extraction with flow/eco_balance.tcl: for each
delay stage on the path of a latest pin (a clock buffer whose only load is a clock buffer within 10 um, so not a trunk
buffer) it predicts the tree's spread without the stage, removes the one that lowers the excess over the goals (370
ps, 70 ps of spread, in the flow constraints) most, and times the tree again, at most three times. The pass then makes
no clock edit of its own (21:29 to 21:36 UTC)::

    eco balance: tree at 300.6 to 387.9 ps, cost 35.3 ps
    eco balance: without clkbuf_balance_10 (20.4 ps), 300.6 to 385.9 ps, cost 31.2 ps
    eco balance: without clkbuf_balance_56 (19.3 ps), 293.3 to 369.2 ps, cost 5.9 ps
    eco balance: clkbuf_balance_56 removed, core_clk routed again
    eco balance: tree at 299.5 to 374.8 ps, cost 10.1 ps
    eco balance: without clkbuf_balance_10 (20.4 ps), 299.5 to 372.8 ps, cost 6.1 ps
    eco balance: clkbuf_balance_10 removed, clknet_0_clktap_south_east_net routed again
    eco balance: tree at 297.9 to 371.6 ps, cost 5.3 ps
    eco balance: 2 delay stages removed
    eco balance: core_clk guides M1 3 M2 3 M3 3 M4 3 M5 2
    eco balance: clknet_0_clktap_south_east_net guides M6 11 M7 4 M5 9 M4 5 M3 5 M2 5 M1 5

The first removal read the latest pin 5.6 ps later than predicted, which fits the root's larger load: it now drives
the south-east trunk's BUFx24 where it drove the BUFx6f delay buffer. The two nets that changed kept their guides on
M5 to M7 beyond the pin stacks. A first version of the step, which also took trunk buffers for delay stages, made the
same two removals; the trunk buffer was never the best step.

The pass's slow round read 9.1 ps of setup short in the flow constraints (which endpoint was not read) and repaired
it; the second slow round read the changed nets on placement estimates, and the fast round found hold at FF nearly
met, where ``final-13``'s sign-off had read -11.6 ps on bank 1's SRAM write data (21:36 to 22:01 UTC)::

    eco before (slow): setup -9.1 ps, tns -42.8 ps, hold 27.5 ps, tns 0.0 ps, 0 slew, 0 capacitance, 93982 instances
    eco after setup repair: setup 17.0 ps, tns 0.0 ps, hold 27.5 ps, tns 0.0 ps, 0 slew, 0 capacitance, 93989 instances
    eco: 1617 nets to route again
    eco before (slow): setup -29.0 ps, tns -234.7 ps, hold 27.5 ps, tns 0.0 ps, 0 slew, 0 capacitance, 93989 instances
    eco after setup repair: setup 20.1 ps, tns 0.0 ps, hold 27.5 ps, tns 0.0 ps, 0 slew, 0 capacitance, 93991 instances
    eco before (fast): setup 159.7 ps, tns 0.0 ps, hold -3.0 ps, tns -3.0 ps, 0 slew, 0 capacitance, 93991 instances
    eco: 12 buffers on port paths
    eco after hold step 1: setup 159.7 ps, tns 0.0 ps, hold 5.0 ps, tns 0.0 ps, 0 slew, 0 capacitance, 94011 instances

The route stopped once on a pin without an access point, on a net that the pass had not touched::

    [ERROR DRT-1231] Pin u_qp.g_read_copy\[0\].command_copy\[1\]$_DFFE_PP_/SI does not have access point

The route rule's second attempt, with that pin's net taken up (1,721 nets), ended with 0 violations after 7 passes (18,102, 2,041,
985, 48, 4, 4, 0) at 23:24 UTC; the pass's final views followed.

A listing of every core clock pin on the third pass's database and extraction (the same session as above, FULL
constraints at SS, outside the repository) read 287.9 to 357.9 ps without the derate, 302.3 to 375.8 ps and 73.5 ps of
skew with it, against 300.4 to 387.7 ps on ``final-13``.

Threshold swap and final views (variant eco)
--------------------------------------------

The route left one path far slower than the pass had read it (23:32 to 23:40 UTC)::

    eco vt before (slow): setup -65.4 ps, tns -653.4 ps, hold 32.1 ps, tns 0.0 ps
    eco vt: 18 endpoints under the margin of 10 ps
    eco vt: u_table.g_bank[3].u_sram.u_macro/addr_in[3] from -65.4 ps to 10.7 ps
    eco vt: 13 cells swapped
    eco vt after the swaps (slow): setup 10.2 ps, tns 0.0 ps, hold 32.1 ps, tns 0.0 ps
    eco vt after the swaps (fast): setup 159.9 ps, tns 0.0 ps, hold 5.1 ps, tns 0.0 ps
    eco vt: 0 of 13 swaps undone for hold

All 18 endpoints under the swap's margin are in bank 3 of the command table, 10 of them that SRAM's address, chip enable
and write enable pins. Thirteen cells on those paths moved to a faster threshold (RVT to LVT or SLVT, LVT to SLVT), and none was put
back for hold at FF.

Wrong records in the delayed run at SS
--------------------------------------

``final-13``'s delayed rate-change run at SS with every clock x1.25 got 125 of its first 291 records wrong. Rerun
with probes on that run's own prepared netlist and SDF (outside the repository), it gave the same records. No flop or
SRAM of the netlist takes a wrong value: the block's input register takes exactly what the handshake at its pins
gives. The bench drove descriptors and sampled desc_tready on the falling edge of the ideal pll_a, 533.3 ps after its
rising edge at x1.25, while desc_tready reaches the port later than that at SS::

    pll_a rises                                    460.2664 ns
    desc_tready register clock pin rises           460.6129 ns   (346.5 ps)
    bench samples desc_tready (still high)         460.7997 ns
    desc_tready falls at the port                  460.8324 ns   (clock-to-QN 68 ps, inverter 62 ps, output buffer 90 ps)

The bench counted descriptor 40 as taken at that edge, the block's next edge saw ready low and dropped it, and
descriptor 41 was taken twice, the second copy recorded as a retransmission. Static timing on the same database at SS
meets the port by +171.1 ps against its output delay of 384 ps from the mean clock arrival; at FF the port settles at
320.8 to 371.9 ps, under half a period, which is why the run at FF passed. No constraint asks desc_tready to settle
within half a period of an ideal PLL edge. ``final-11``'s database was not read again, so why it stayed under 533 ps
there is not known.

Commit 39d50cb clocks the bench's descriptor source from the net at the desc_tready register's clock pin, which
stands for the parser's matched mux and tree. On ``final-13``'s prepared netlists, outside ``make``: the x1.25 run at
SS got all 13,507 records right through 40 switches (72 minutes of simulation); the zero-delay run, stopped after 20
minutes, matched the old bench's switches 2 to 14 in time and count; the run at FF, stopped after 20 minutes, matched
at switches 1 to 10.

Four-state reset run
--------------------

The check of clean core_clk edges in a core reset required 3. Since 613da28 the core logic takes the reset from a
register behind the synchronizer, and the queue-pair registers, path MTU, expected PSNs and counters from copies of
that register, so they clear at the fifth clean edge. Commit 47fb959 sets the limit to 5 and adds ``FAULT=short``,
which ends the first core reset of each run 10 ps after its third clean edge. On ``final-13``'s routed netlist::

    CHECK xsim_full_both_core_clk_edges_in_reset 3 5 FAIL     (FAULT=short, all six runs alike)
    CHECK xsim_half_both_core_clk_edges_in_reset 5 5 pass     (no fault; FULL 7 and 11, HALF 5 and 8)

With the fault, three of the six runs (FULL core alone, HALF core alone and HALF trace alone) also read unknown
outputs and missing records, because the cut reset is then shorter than 8 trc_clk cycles and the FIFO's read side
does not see it.

Sign-off
--------

``signoff run signoff/rca.toml --record`` on variant ``eco``, inside ``make signoff`` (23:51 to 00:38 UTC)::

    figures: ... power_mw=117.99 period_ns=0.85333 setup_slack_ns=0.008119 hold_slack_ns=0.005053 ...
    FAIL  slack        54 of 55 items passed, 1384 s
            fail pending/*: nothing fails under the pending row rca:slack: remove the row
    SIGNOFF FAIL rca (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every setup and hold check of FULL, HALF and SHIFT at SS, TT and FF passed. The one failed item is the pending row
that ``final-13`` left for hold at FF, which nothing fails under any more. The rows ``rca:slack`` and ``clock_core``
(the core tree, which ``make clockcheck`` now passes, below) were taken out of signoff/pending, and the sign-off
command was run again on the same database, outside ``make`` (``--out`` in a folder of its own, because ``make
handoff`` was reading the first run's extraction; 00:38 to 01:35 UTC)::

    PASS  slack        54 of 54 items passed, 1597 s
    figures: ... power_mw=117.99 period_ns=0.85333 setup_slack_ns=0.008119 hold_slack_ns=0.005053 ...
    SIGNOFF PASS rca: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================== ========================= ==================================================
Figure                             final-13                  final-14
================================== ========================= ==================================================
FULL setup at SS                   +14.9 ps                  +8.1 ps (desc_tdata[250] into u_ingress.hold[3])
HALF setup at SS                   +237.4 ps                 +230.6 ps
SHIFT setup at SS                  +663.5 ps                 +663.5 ps
Hold at SS / TT / FF, every mode   +27.5 / +9.2 / -11.6 ps   +32.1 / +16.5 / +5.1 ps
Slew, worst pin                    293.1 ps                  293.5 ps
Clock-pin slew at TT               54.9 ps                   54.8 ps
Power, FULL workload               117.96 mW                 117.99 mW
Static drop                        2.26%                     2.26%
Core insertion / skew, FULL        387.7 / 87.3 ps           375.8 / 73.5 ps
Core insertion / skew, HALF        386.6 / 87.3 ps           374.6 / 73.5 ps
Instances before fill              93,984                    94,011
SLVT share                         14.5%                     14.6%
================================== ========================= ==================================================

The worst hold at FF is now a scan path (``u_table.g_bank[0].u_buffer.entry_data[812]`` to
``u_table.g_bank[1].u_buffer.entry_data[1060]/SI``, +5.1 ps); bank 1's SRAM, the worst endpoint on ``final-13``,
reads +5.7 ps, and bank 2's +5.4 ps. DRC (the deck on a fifth of the die's windows), LVS, routing, crossings (10 of 10 with
the record FIFO's narrowed entries), equivalence with the synthesized netlist and the RTL, and the electrical limits
pass. The second run rewrote runs/signoff.csv.

Own checks, hand-off and integration check
------------------------------------------

Inside ``make signoff`` after its sign-off run: the floorplan check on the final database passes (utilization of the
L 58.3% after the tree and repairs, noted and not judged; SLVT 12,722 of 86,985 cells, 14.6%; core chains 1,505 to
1,509 flops, chain 15 561 flops, one lockup latch, 23,146 of 23,146 flops on a chain). ``make handoff`` wrote the
views, and its twelve model comparisons pass; the figures in the integration notes come from its compare logs. ``make
integration-check`` passes (``CHECK integration 0 0 pass``, pll_a routed 25.056 um and pll_b 24.402 um from the
stand-in in the notch).

``make checks-routed`` beside the sign-off run (23:51 to 01:57 UTC)::

    CHECK clock_full_core_insertion_ps 375.8 380 pass
    CHECK clock_full_core_skew_ps 73.5 80 pass
    CHECK clock_half_core_insertion_ps 374.6 380 pass
    CHECK clock_half_core_skew_ps 73.5 80 pass
    CHECK clock_full_trace_insertion_ps 287.8 350 pass
    CHECK xsim_half_both_core_clk_edges_in_reset 5 5 pass
    CHECK scan 1 1 pass
    CHECK pulse_full_SS_ps 410.587 426.667 FAIL
    CHECK pulse_full_FF_ps 419.797 426.667 FAIL
    CHECK rate_zero 1 1 pass
    CHECK rate_sdf_SS_pulses_shortest_pulse_ps 412.152 426.667 FAIL
    CHECK rate_sdf_SS_relaxed_records 13507 13507 pass
    CHECK rate_sdf_SS_relaxed_record_mismatches 0 0 pass
    CHECK rate_sdf_FF_shortest_pulse_ps 420.796 426.667 FAIL
    CHECK rate_sdf_FF_records 13507 13507 pass
    CHECK rate_sdf_FF_record_mismatches 0 0 pass

The four-state reset run passes every check of both rates (54 checks; 5 to 11 clean core_clk edges in a core reset,
5 in HALF's power-up reset). The scan shift passes through all 16 chains. The zero-delay rate change passes (426.667
ps, 46,499 records right, 40 switches). The delayed run at SS with every clock x1.25 and the mended bench gets all
13,507 records right through its 40 switches, and so does the delayed run at FF with 200-descriptor bursts. The pulse widths miss as on every earlier database,
from the mux path's distortion (11.6 ps between the mean high and low phases in steady FULL at SS); the root now
drives the south-east trunk's BUFx24 directly, and the mux path reads 69.1 ps rising and 85.1 ps falling at SS, 2.7
and 2.6 ps more than on ``final-13``, with the shortest low phase unchanged (410.587 against 410.577 ps).

What was not done
-----------------

- The SIGNOFF PASS comes from the sign-off run made on the same database right after ``make signoff``, not from the
  run inside it, which failed on the pending row alone.
- Why the incremental global route of the second pass put ``clkbuf_3_6_0``'s net on M2 to M4 was not found. The
  third pass lists the guides of the nets that its delay-stage step changes; the nets that its repair rounds change
  are not checked.
- Which net made the path into bank 3's SRAM address at least 85 ps slower after the third pass's route than the pass had
  read it was not read.
- The DRC deck runs on a fifth of the die's windows in each sign-off run; which windows were drawn was not read.
- ``final-11``'s database was not run again with the mended bench or the old one.
- The duplicate session start of flow/eco_balance.tcl (also in eco.tcl, eco_clock_late.tcl and eco_vt.tcl) was left,
  since moving it would change scripts that the kept passes depend on.
