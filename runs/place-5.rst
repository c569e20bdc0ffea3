Placement with setup repair
===========================

Run ``ci-place-5``: the CI steps from a clean clone of commit 7027655 with an empty HOME (``.ci/run``; the flow on 8
threads), then ``make place-timing`` on its placement with the script of the commit that follows 7027655 (which skips
the clocks that a mode's SDC does not define). The RTL is that of commit fe35aa4, the same as run ``final-4``.

Diagnosis
---------

Until 7027655 the flow timed the detailed placement without any timing repair: the floorplan step only strips the
mapper's buffers (its repair on the unplaced netlist had run over ten minutes without moving the worst slack),
timing-driven global placement is off, and the resizer step after global placement repairs slew and capacitance only.
Setup was first repaired after the tree, where run ``final-4`` went from -850.6 to -58.8 ps. The placed figure was thus
the netlist as synthesized, placed and electrically repaired. The worst paths of the fourth timing round (runs/place-4.rst)
were spread over many groups, each a few gates too slow, which sizing, Vt swaps and buffering mend.

Fix
---

flow/place_opt.tcl repairs setup on the detailed placement at SS, with ideal clocks, the flow's merged SDC and placement
parasitics, for every failing endpoint (``RCA_PLACE_REPAIR_TNS = 100``), legalizes, and writes the database back before
the flow copies it to 3_place.odb. The flow's own detailed placement is kept as 3_5_place_dp.odb.orfs, so that ``make
place-timing`` reads both. The repair's own lines::

    Iter | Removed | Resized | Inserted | Cloned | Pin | Area  |   WNS    |   StTNS   |   EnTNS   | Viol | Worst
      0* |       0 |       0 |        0 |      0 |   0 | +0.0% | -304.841 |  -72965.5 | -157338.5 | 1460 | u_table.g_bank[3].u_buffer.g_late.g_slice[2].pending_if_move
    final|      35 |     735 |      518 |      6 | 104 | +0.2% |  -63.227 |    -452.7 |    -447.9 |   15 | u_clock.u_sync_a.stage[0][0]/SI
    [INFO RSZ-0051] Resized 735 instances: 240 up, 0 up match, 0 down, 495 VT
    Took 148 seconds

Figures
-------

Setup at SS with ideal clocks, scan flops, clock gates, 5% OCV and the constraints' uncertainty, wires estimated from
the placement.

===================================== =============== ========================= =========================
Item                                  Limit           before repair             after repair
===================================== =============== ========================= =========================
FULL (pll_a, mode SDC)                >= -43 ps       -277.1 ps, 1,158 endp.    +13.7 ps, 0 endp.
HALF (pll_b, mode SDC)                >= -64 ps       +136.8 ps                 +306.9 ps
flow SDC (all modes merged)           none            -304.8 ps, 1,460 endp.    -63.2 ps, 53 endp.
global placement, flow SDC            none            -439.7 ps, 1,516 endp.
utilization of the L                  53 +- 1%                                  53.9%
SLVT share of cells                   <= 28%                                    7.9% (5,809 of 73,140)
===================================== =============== ========================= =========================

The worst FULL endpoints after the repair::

    u_format.counter[1][191]$_SDFFCE_PN0P_/D   799.2  785.5   13.7 (MET)
    u_lookup.candidate[1]$_SDFFE_PP0P_/D       799.5  778.2   21.3 (MET)
    u_qp.response_behind$_DFFE_PP_/D           790.8  768.3   22.4 (MET)
    u_qp.response_in_range$_DFFE_PP_/D         787.3  764.6   22.6 (MET)

The merged SDC's worst after the repair is a scan shift path into the mux's synchronizer (``u_sync_a.stage[0][0]/SI``,
-63.2 ps), which the flow SDC times at the PLL period because scan enable is left free there; no mode's SDC times it
at that period. The other merged-SDC misses are in its "path delay" group, the 800 ps bounds that the flow SDC sets
with ``-ignore_clock_latency`` between unrelated clocks (``u_ingress.in_flight[2]``, -45.5 ps); the mode SDCs, with one
core clock each, time those registers against their own clock, where they meet.

CI on this commit: ``ci: 4 passed, 0 failed`` (place 1,160 s, bench 235 s, early 162 s, floorplan 5 s); the repair
adds about 2.5 minutes to the place step (1,001 s before, run ``ci-dry-3`` of commit 87cee39).

What it does not show
---------------------

The RTL alone still reads -277.1 ps in FULL on this placement. Whether the repaired placement also closes after the
tree and routing is the subject of run ``final-5``, which was started from the same commit.
