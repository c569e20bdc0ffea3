Placement after the timing rounds
=================================

Runs ``flow2-b``, ``flow2-c`` and ``ci-place-2``: 16 pairs, the outline at S = 259.2 um, repair buffering moved into the
global-placement step so that the database that CI checks carries the buffers, and hard blockages over each macro and
its 2 um halo. ``ci-place-2`` is the CI target run from a clean clone of commit 6837154, after two rounds of RTL
re-pipelining (stage 5 read of the pair contexts, one-hot selects, carry-select bound compares, registered interval
writes with a forward, the stall-rule decode from the input register).

Figures
-------

================================ ============================== ============================
Item                             flow2-c (RTL e7b2338)          ci-place-2 (RTL 6837154)
================================ ============================== ============================
cells after synthesis            about 71,000                   70,338 (wireless WNS -21.6 ps)
utilization of the L, placed     53.1%                          53.4%
setup WNS at SS, pll_a (FULL)    -693 ps                        -556 ps
setup WNS at SS, pll_b (HALF)    n/a                            -216 ps
setup WNS, pll_a to pll_b bound  n/a                            -658 ps
trc_clk                          n/a                            -117 ps
hold at SS                       +11 ps                         +11.5 ps
floorplan check                  pass                           pass
================================ ============================== ============================

::

    worst slack max -657.9
    tns max -618522.2
    worst slack min 11.5
    [INFO GPL-0042] Number of overflowed tiles: 45441 (22.05%)

Diagnosis
---------

Placement runs without timing-driven iterations, and timing repair waits for the clock tree, so these are the RTL's
paths with placement wires and repair_design's buffers. The worst FULL paths start at the bank write buffer's held
address: its compare against the stage-7 slot drives the 128-bit select of the table word through a tree of eleven
buffers (about 500 ps) before the seen-bytes logic of stage 8. The worst path of all is the descriptor valid into the
desc_tready register on the HALF budget (576 ps outside) while the flow constraints still time it against pll_a; this
one is an artefact of the constraints before the tree, where every core flop sees both PLL clocks. The trace side misses
on the rec_tready fan-out to the 256 output register enables.

The overflow that the placer reports lies almost entirely over the notch, which is blocked on every routing layer. The
highest congestion is about 1.05, and global route of run flow2-a found no overflow.

After the tree, setup repair at SS in its own session brought flow2-c from -708 ps to -357 ps.

Open
----

- The select fan-out of the bank write buffer and the rec_tready enable need registered copies in the RTL.
- The placed slack is outside the -43 ps (FULL) and -64 ps (HALF) limits of the trial plan.
