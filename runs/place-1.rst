First placement
===============

Run ``real-place-1``: the RTL of commit 8c7b2c6 (32 pairs), through detailed placement at the target clock on the L
floorplan with S = 270 um, scan flops swapped after the floorplan and 16 chains stitched after global placement. The flow
ran with ``GPL_TIMING_DRIVEN = 0`` and ``REMOVE_ABC_BUFFERS = 1``, so timing repair waits for the clock tree.

Figures
-------

=============================== ===========================================
Item                            Figure
=============================== ===========================================
cells after synthesis           91,523 (25,651 flops, 654 clock gates)
utilization of the L            51.8% after floorplan, 55.0% after placement
global placement congestion     23.6% of tiles overflowed
buffers from repair_design      9,599
setup WNS / TNS at SS (placed)  -1,602 ps / -8,183 ns, 13,238 endpoints
hold WNS at SS                  +11.0 ps
scan chains                     15 core chains of 1,673 to 1,678 flops, trace chain of 546
=============================== ===========================================

::

    [INFO GPL-0042] Number of overflowed tiles: 52815 (23.61%)
    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [INFO RSZ-0038] Inserted 9599 buffers in 1313 nets.
    worst slack max -1602.3
    tns max -8182722.0
    worst slack min 11.0

Diagnosis
---------

The worst path runs from the stage-6 lookup result (``u_lookup.s6``) through a 15-buffer fan-out tree into the enable
of every pair's read-entry head register (``u_qp.head_last_offset``), about 40 levels and 2,378 ps. It is the read-response
head update of stage 6, which selects the pair's context, compares PSNs and writes back in one cycle, with the enable
decoded for all 32 pairs. The second group is the seen-bytes add of stage 8, a ripple carry. On the trace side, the
``rec_tready`` port with its 500 ps of outside delay drives the enable of all 256 output register bits.

Before the clock tree every core flop is clocked by both PLL clocks, so core paths are also held to the 800 ps bound
that the flow constraints put between ``pll_a`` and ``pll_b`` for the mux's own synchronizers.

The congestion follows the cell area: the logic came out at twice the planned area, with 32 pairs.

What followed
-------------

- ``NUM_QP`` = 16 (runs record "First synthesis and the pair count").
- The stage-6 and stage-8 paths are being re-pipelined within the 14-cycle latency budget, with a parallel-prefix adder
  mapping.
- The outline is set again from the next placement, so that the placed L is at 53%.
- The egress's ready path is left for the next run.
