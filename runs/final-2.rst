Second full pass, with the sign-off fixes
=========================================

Run ``final-2``: ``make signoff`` from a clean clone of commit 71b3691, the frozen RTL (22b0708) with the flow fixes
that the first full sign-off run called for (runs/signoff-1.rst). Its hold step after the tree stalled, and was stopped
by hand. The run went on from the setup-repaired tree database with the stepped hold repair of commit 2934949 and the
flow constraints of commit bfa57ab, and the rest of the flow of 71b3691 (script ``final2-back.sh``, outside the
repository). Figures are at SS with 5% OCV unless stated.

Flow changes against run final-1
--------------------------------

- Scan chains: no chain ends on a synchronizer stage that feeds another stage. The stitcher kept 20 such stages off the
  chain ends, and the mux flops ended chain 10.
- Ports: a buffer beside each scan input and each PLL clock pin (18 cells), the PLL buffers in SLVT beside the mux.
- Descriptor input register: kept off the clock gates (one gate fewer, 353 in synthesis), so that it is clocked from
  the tree's leaves like the ungated registers.
- Hold after the tree at SS and then FF. The trace test mux is held in place like the core root.
- Slew and capacitance repaired once more on the global route's parasitics (flow/post_global_route.tcl).

Placement and tree
------------------

=================================== ================================ ================================
Item                                final-1                          final-2
=================================== ================================ ================================
cells after synthesis               70,542                           70,989
utilization of the L, placed        53.8%                            53.9%
SLVT share, placed                  9.7%                             9.5%
early sign-off on the placement     pass                             pass
split clock gates, clones           224 of 4,695, 4,344              224 of 4,695, 4,344
=================================== ================================ ================================

Setup repair after the tree, on placement parasitics (worst endpoint only, as in final-1)::

    [INFO RSZ-0094] Found 3063 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    Took 2173 seconds: repair_timing ... -setup -repair_tns 0 -verbose
    worst slack max -95.4
    tns max -68735.3

FULL setup after the repair is 33 ps worse than final-1's -62.7 ps and its total four times larger. The repair works on
the worst endpoint alone, so the endpoints that it leaves differ from run to run, and the RTL misses by about 350 ps
before it (runs/place-3.rst and runs/place-4.rst).

Hold
----

The first hold step at SS found 2,444 endpoints and brought them to -1.9 ps in 2,000 iterations. It then stalled on one
scan input, ``u_ingress.s2[331]/SI``, adding one buffer an iteration without moving the slack::

    2220 |  0 | 2182 | 0 | +0.6% | -1.861 | -1.861 | u_ingress.s2[331]$_DFFE_PP_/SI
    2230 |  0 | 2192 | 0 | +0.6% | -1.861 | -1.861 | u_ingress.s2[331]$_DFFE_PP_/SI

The repair does not honour an iteration cap, so the step was stopped and the hold repair now runs in steps of at most
0.25% of the instances in buffers. With the flow constraints of bfa57ab, which also hold the scan outputs in HALF, the
restart read -63.4 ps at SS (the scan output behind the mux flops) and reached the 15 ps margin in 12 steps of about
220 buffers. At FF it started at -16.5 ps and stopped after 4 steps at +0.5 ps, when no slack was negative. The FF
step now goes on to the margin (commit 682ab6f); that rule is not in this run.

=================== ============== ============== ============
Step                Setup WNS      Hold WNS (SS)  Hold WNS (FF)
=================== ============== ============== ============
after setup repair  -95.4 ps       -63.4 ps       
after hold at SS    -95.4 ps       +14.0 ps       -16.5 ps
after hold at FF    -95.4 ps                      +0.5 ps
=================== ============== ============== ============

Global route
------------

No overflow (24.2% of the resources). The repair on the global route's parasitics found 96 slew violations and
inserted 192 buffers, and left 29 by its own estimate::

    global route: 29 slew and 0 capacitance violations left

Detailed route
--------------

The router went from 43,965 violations after its first pass to 7,133, 5,741, 153 and 10, and to none, in 85 minutes on
12 threads beside other jobs, at a peak of 38.7 GB::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 848223 um.
    Total number of vias = 1156464.

Run final-3
-----------

Run ``final-3`` started ``make signoff`` from a clean clone of commit 3aca405, which adds the larger gates for clock
gates of more than 8 registers, the flow constraints of bfa57ab and the stepped hold repair. It reached the hold step at
SS and was stopped there, because its detailed route could not share the machine's memory with that of final-2 and
would have ended after the time available. Its figures up to there:

- 232 clock gates took ICGx3, the tree's registers at 412.8 to 483.5 ps on the pll_a estimate (final-2: 419.9 to 489.5);
- setup after its repair -88.5 ps, total -61.0 ns (3,521 s of repair);
- hold at SS from -75.5 ps to +2.4 ps in two steps, where that commit's rule stopped once no slack was negative.

Sign-off
--------

``signoff run signoff/rca.toml -j 14 --record -D results=<final-2 results>`` from a snapshot of commit 9b6de27 (the
frozen RTL, with the port-register listing of 712f2c2), with the pending rows of that time. It took 42 minutes::

    SIGNOFF FAIL rca (not signed off): 24 passed; failed: crossings; open: slack, clocks, electrical

The crossings check itself passed every item. It failed only on its pending row, under which nothing failed any more,
and the row is now removed.

=========================== ============================ ============================
Figure                      signoff-1 (final-1)          final-2
=========================== ============================ ============================
crossings                   chain 15 on a first stage    pass
FULL setup SS / TT / FF     -93.0 / +106.9 / +160.8 ps   -153.9 / -24.5 / +26.1 ps
FULL setup, failing at SS   1,111 endpoints              1,895 endpoints
HALF setup SS               +230.3 ps                    +86.6 ps
SHIFT setup SS              +656.1 ps                    +642.7 ps
hold, worst                 -73.0 ps                     -31.9 ps (shift, SS)
hold, failing endpoints     677 to 2,888 a mode/corner   3 to 39 at SS and TT, about 750 at FF
slew pins over, SS          3,582 (1.107 ns worst)       1,204 (0.458 ns worst)
unbuffered ports            16                           3 (scan outputs)
clock-pin slew at TT        68.1 ps on 76 pins           64.1 ps on 140 pins
port register skew          224 ps (mux flop)            22.3 ps (mux flop listed)
IR drop                     2.99%                        2.99%
power                       115.4 mW                     114.9 mW
wire, vias                  835 mm, 1,132,636            848 mm, 1,156,464
DRC, judged rules           0                            0
=========================== ============================ ============================

What each miss comes from:

- FULL setup at SS: the bank buffer head into the SRAM write data again leads (-153.9 ps), after a setup repair that
  worked on the worst endpoint alone and ended 33 ps worse than in final-1. A new input path follows it: with the
  descriptor register off the clock gates, desc_tvalid now drives the enable muxes of all 256 data bits, and misses
  by up to 136 ps at SS on 182 endpoints (and 24.5 ps at TT, 88 ps to spare in HALF). Ungating that register fixed its
  hold and its port skew, and moved the cost into setup. A register that loads every cycle, or a gate placed on an
  early branch of the tree, would avoid both, and neither is tried yet.
- Hold at FF: about 750 endpoints into the record FIFO's SRAM write data at -23.8 ps worst. The FF step stopped at
  +0.5 ps once no slack was negative on placement parasitics; it now goes on to the 15 ps margin (682ab6f).
- Hold at SS and TT: three to 39 scan-input paths at up to -31.9 ps, which a hold repair cannot move because their
  delay counts from a register clock pin (runs/eco-1.rst).
- Slew: the split clock gates' test-enable pins stay the worst at 0.458 ns after the repair on the global route. The
  repair there saw 29 violations, so the global route's estimate still reads the enable nets short of the extraction.
- Unbuffered scan outputs: three chains ended on a flop that also drives its own logic; every scan output now gets a
  buffer of its own (12204bf).
- Clock-pin slew at TT: the 16-register gates, which the next run sizes up (712f2c2).

The floorplan check passes on the final database (utilization of the L 57.6% as a figure, SLVT 16.2%, trace root 2.2 um
from its spot, every flop on a chain). On this database ``make checks-routed`` passed the four-state
reset run (FULL and HALF) and the scan shift through all 16 chains (chains 0 to 14 within 0.3%). Its rate-change and
clock checks had not finished when this record was written, and the hand-off views and the integration check were not
run on it.
