Reset edge 1: descriptor handshakes at the fall of core_rst_n
==============================================================

Commit 613da28 moved the clearing of the core logic one edge behind the clearing of desc_tready. Before it, both were
cleared at the third core edge after core_rst_n fell, so a descriptor accepted at that edge was dropped by the input
register in the same cycle. At the ports such a descriptor looks like one lost in flight, which the interface
specification (Resets) allows, so no port check can tell the two designs apart. The assertion in ``rca_ingress`` that
every handshake loads the input register can, provided that a handshake really happens at the third edge.

The bench run ``test=reset_edge`` (commit f7c0fdb) gives it that handshake. Readbacks of counter 0 are offered back to
back with rec_tready high, and core_rst_n falls while desc_tvalid stays high. The fall comes at k/8 of a core period
plus 3 ps after a rising edge, for k = 0 to 7, eight times in FULL (pll_a, 0.853333 ns) and eight in HALF (pll_b,
1.28 ns). trc_rst_n stays high and each reset lasts the minimum of 8 core and 8 trc_clk cycles. Readbacks cost one
cycle and post nothing, and the FIFO stays far from its credit limit with the trace writer ready, so no stall rule
holds at the fall. Each trial checks the following.

- A handshake completes at core edges 1, 2 and 3 after the fall, counted as the bench counts them for its other core
  resets.
- No handshake completes and desc_tready stays low from the fourth edge until 256 cycles after release, when
  desc_tready must rise.
- Every record after the reset is right and in order, with the records in flight taken as lost by the bench's
  existing core-reset bookkeeping. The readbacks offered around the fall are not noted as accepted, so a record from
  one of them would match nothing and fail.

Results
-------

The mended RTL was run through ``signoff run signoff/rca.toml --only lock,design,bench -j 2``. The old RTL was a copy
outside the repository whose ``rca_reset.sv`` is that of fbc3483 (core_rst straight from the synchronizer, ready_rst
tied to it), with the assertion kept, built and run with the command lines that sign-off wrote for the bench.

=========================== ===================================================== ======================================
RTL                         Last lines of ``test=reset_edge``                      Verdict
=========================== ===================================================== ======================================
fbc3483 reset (old)         ``[273000] %Error: rca_ingress.sv:292: Assertion      fails in the first trial (FULL, k = 0)
                            failed in rca_tb.dut.u_ingress: 'assert' failed.``
613da28 (mended)            ``edge resets: 16, handshake at the third core edge   BENCH PASS, bench check 18 of 18
                            in 16``
=========================== ===================================================== ======================================

The old copy's run ends::

    [273000] %Error: rca_ingress.sv:292: Assertion failed in rca_tb.dut.u_ingress: 'assert' failed.
    %Error: /tmp/pre_mend/rtl/rca_ingress.sv:292: Verilog $stop

With ``+verilator+error+limit+100`` it fails the assertion in all 16 trials. With ``+verilator+noassert`` it passes
every port check and prints BENCH PASS, losing 182 records against 180 on the mended RTL. The mended run prints, for
every trial, lines such as::

    core reset at 4/8 of a HALF cycle: handshake at core edges 1, 2, 3: 1 1 1
    core reset: records 438 to 447 lost

and ends::

    edge resets: 16, handshake at the third core edge in 16
    records 396 of 576 accepted descriptors, 0 errors
    BENCH PASS

The existing ``test=resets`` runs also fail the assertion on the old copy (at 703 ns and 706 ns for the two seeds),
because their first core reset keeps desc_tvalid high from the fall. The new run adds the eight phases, HALF and the
handshake check at the third edge.

============================== ============= ==============
Bench figure                   Eleven runs   Twelve runs
============================== ============= ==============
Bench check, build included    27.2 s        34.9 s
Simulation, all runs summed    2.06 s        2.66 s
``test=reset_edge`` alone      n/a           0.15 s
============================== ============= ==============

Most of the rise in the bench check is the C++ build (17.6 s before, 22.6 s after), measured while a layout run
loaded the machine. The core-reset task was split into a fall part and a hold part for the new run, and both
``test=resets`` runs print the same lines as before.

Not checked
-----------

- The fall is never within 3 ps of a core edge, so the synchronizer never misses it. The later edges that the
  specification allows for a missed fall (desc_tready low from the fourth edge, no handshake from the fifth) are not
  simulated, and the bench would fail them.
- The trace writer is always ready, so the output and skid registers never hold beats through the reset. The bench
  still fails a run whose rec_tvalid is high eight trc_clk cycles into a core reset, which the specification now
  allows while the writer is stalled. The trc_clk edge at which the FIFO read side stops is not checked.
- The losses around each reset are accepted as any run of the last records before it, and no record is required to
  arrive before the fall.
- The assertion exists only in the RTL. On a netlist the run judges the ports alone and cannot tell the old reset from
  the mended one, and the routed database of release 1.2 predates 613da28. The gate-level check was not run.
- Coverage and mutants were run afterwards with all twelve runs (``signoff run signoff/rca.toml --only
  lock,design,bench,coverage,mutants -j 3`` on commit 3ddb962): both pass, with the one survivor that the README
  lists (the test enable of the mux's second clock gate). The four-state reset run (``make xcheck``) passes on the
  synthesized netlist of run ``final-12``; it was not run on the RTL, where Icarus stops with an internal assertion
  while it elaborates ``rca_capsule.sv``.
