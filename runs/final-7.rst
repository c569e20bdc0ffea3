Sixth full pass, the tree from the floorplan
============================================

Run ``final-7``: ``make signoff FLOW_CORES=12 SIGNOFF_ARGS=--record`` from a clean clone of commit 304396a into an empty
build folder, started at 09:21 UTC. It is the first pass with everything that followed ``final-6``: the flow
constraints that time the core on pll_a alone before the tree, the setup repairs after the tree and on the global route,
the core upper tree from the floorplan, the chains stitched again in the tree's leaf order, and the RTL with 16 skid
flag copies and a read pool of 61 entries. While the detailed route ran, the clone was moved forward to commit 7929d2d,
which changes only the ECO (see *ECO route*) and adds ``make mtimes``, so every stage up to the routed database is that
of 304396a and the ECO is that of 7929d2d. Figures are at SS with 5% OCV, in the flow constraints, unless stated.

Stages
------

========================================== ======================= =======================
Item                                       final-6                 final-7
========================================== ======================= =======================
cells after synthesis                      70,274                  69,659
setup after the placement repair (flow)    -63.2 ps                -57.3 ps, 1 endpoint
setup after the tree's first repair        -26.4 ps (recorded)     -31.9 ps, TNS -1.64 ns
setup after the repair of every endpoint   n/a                     +24.0 ps (margin 25 ps)
setup and FF hold after the hold repairs   -26.4 ps, n/a           +12.8 ps, +11.8 ps
hold buffers                               6,700                   3,488
tree step                                  13 min                  61 min
global route overflow                      0                       0
global route wire length                   1,101,609 um            1,227,373 um
global route step                          39 min                  60 min, then 14 for setup
setup on the global route, before repair   n/a                     -758.2 ps, TNS -251.4 ns
setup on the global route, after repair    n/a                     +11.0 ps, 0 endpoints
detailed route                             114 min, 0 violations   150 min, 0 violations
========================================== ======================= =======================

The tree step took 61 minutes: 8 for the tree and its balancing, 14 for the first setup repair, 13 for the repair of
every failing endpoint with its margin of 25 ps, and 25 for hold at SS and then FF. The balancing reported::

    clock balance: round 0, 18 delay buffers below the taps, 2 at the quarters, 39 in the trace tree, core sinks then at 295.2 to 382.2 ps
    core leaves: 4839, registers at 314.0 to 378.8 ps
    scan: 22580 core flops stitched again in tree order, lockup latch on chain 11

Hold buffers fell from 6,700 to 3,488, close to the 3,544 that run ``tree-closure-1`` estimated on ``final-6``'s
placement.

Scan wire length
----------------

The global route needed all 30 of its extra passes to remove overflow (26.5 minutes against 8.5) and came out 11%
longer than ``final-6``'s. The half-perimeter of the nets on the scan inputs doubled, from 123,820 um on ``final-6``'s
tree database to 242,800 um here (10.5 um a net against 5.3 um), while the clock, scan enable and other nets stayed
within 4%. The chains are stitched in the tree's leaf order, depth first with siblings along a space-filling curve,
and so a chain jumps between the clusters of neighbouring leaves, which overlap on the die. Ordering each leaf's
registers and the next sibling by distance from the last register would shorten the links. It was not tried in this
run, since it changes the tree step.

Setup on the global route
-------------------------

The global route's slew repair added 1,786 buffers and resized 242 cells (20 minutes), and the setup session then
read -758.2 ps on the scan enable pins of the bank write buffers, which the flow constraints time at the core clock
with scan_en free. The repair took its first buffers out again and ended at +11.0 ps with no failing endpoint in
417 seconds::

    0*  |  ... |  -758.247 |  -6314.1 |  -251395.5 |  1117 | u_table.g_bank\[0\].u_buffer.entry_data\[1376\]$_DFFE_PP_/SE
    10* |  ... |  -213.996 |  -5769.8 |   -57187.4 |  1117 | u_table.g_bank\[1\].u_buffer.entry_data\[1137\]$_DFFE_PP_/SE
    final | 81 removed, 408 resized, 201 inserted |  11.006 |  0.0 | 0.0 | 0 | u_qp.response_in_range$_DFFE_PP_/D

No mode times these paths at the core clock (scan_en is held low in FULL and HALF, and SHIFT runs on scan_clk), so
the flow constraints are stricter than sign-off here.

ECO route
---------

Both ECO routes so far (``eco-1``, ``eco-2``) stopped with DRT-1231 on the scan enable pin of an ``SDFHx1`` in the
read pool, on a net that had kept its wire and whose neighbours were unchanged. To see whether such a pin has no
access point at all, ``pin_access`` was run on ``eco-2``'s database before its route (4 threads, 35 minutes), and every
one of its 345,027 signal pins had a preferred access point. The stop is therefore not a cell that the ECO left without
access. It comes when the router tears up a kept net in a later pass. The ECO of commit 7929d2d removes the wire of every
net on a scan flop's SE pin as well (1,518 nets on this database), so that the router takes them from their guides in
its first pass like the changed nets, and the restart that takes up the named net's wire stays behind it.

Detailed route
--------------

The detailed route started from 61,020 violations after its first pass (``final-6``: 45,053), went to 14,016, 12,339,
712, 90, 17 and 15, held at 2 from its 8th pass to its 20th (a short and an end-of-line keep-out on M5), and ended
with none after 21 passes, in 150 minutes against 114 (peak 41.9 GB). Its first three passes took 35, 41 and 28 minutes,
the second beside a CI dry run pinned to 4 cores. From its 20th pass::

    [INFO DRT-0199]   Number of violations = 2.
    Viol/Layer          M5
    Short                1
    eolKeepOut           1
    Total wire length = 1018629 um.

ECO, first lines
----------------

The ECO's slow-corner session on the routed database and its extraction (flow constraints, SS) read, before any edit::

    eco before (slow): setup -22.4 ps, tns -213.2 ps, hold 3.1 ps, tns 0.0 ps, 16 slew, 0 capacitance, 92589 instances
    eco clock before: 4841 leaves, arrival 281.2 to 416.4 ps, skew 135.2 ps, 7 leaves over 55 ps of slew

Against ``final-6`` (-125.4 ps, TNS -20.87 ns, hold -19.9 ps, 12 slew pins in the same terms, runs/eco-2.rst), the
setup repairs after the tree and on the global route left a fifth of the worst miss and a hundredth of its total. The
core tree is another matter: its latest pin reads 37 ps earlier than ``final-6``'s (416.4 ps against 453.5 ps), but
its earliest reads 281.2 ps, so the skew is 135.2 ps against the 64.8 ps of the estimate after balancing. Which leaves
arrive early was not read. The ECO's clock step, which slows early leaves by flavour and size, did
not converge on it::

    eco clock pass 1, 3455 leaves slower: 4841 leaves, arrival 286.5 to 416.4 ps, skew 129.8 ps, 23 leaves over 55 ps of slew
    eco clock: clkgate_split_2698 ICGx6p67DC_ASAP7_75t_SL has no slower master
    eco clock pass 3, 1216 leaves slower: 4841 leaves, arrival 291.9 to 416.4 ps, skew 124.5 ps, 746 leaves over 55 ps of slew

It slowed most of the leaves instead of the few early ones, and raised the leaves over 55 ps of slew from 7 to 746, so
the early pins sit behind something that leaf sizing cannot reach (the earliest gate, ``clkgate_split_2698``, is
already the slowest flavour of its size). The session was stopped before its setup and hold repair.

Not run or not checked
----------------------

- The ECO had not finished, and the sign-off run, the own checks and the hand-off views on this database had not run
  when this record was written, so no figure here is a sign-off figure. Every slack above is in the flow constraints at
  SS, on the flow's own parasitic estimates except the ECO's first lines, which read the final report's extraction.
- The SE-net rule of the ECO has not yet been seen in a route.
- The clock check (insertion and skew in the mode constraints) was not run on the routed tree.
