First clock trees
=================

Run ``flow2-a`` (RTL 5ae8955, 16 pairs), clock tree synthesis on the detailed placement with the clock wires estimated on
M5, the core root at the notch corner after the AO222 and the trace root beside the trc_clk pin. Four settings were
compared by the arrival at the core and trace register clock pins at SS with placement parasitics.

======= ================================================ ====================== =================== ==========
Probe   Setting                                          core arrival (ps)      trace arrival (ps)  tree cells
======= ================================================ ====================== =================== ==========
A       BUFx12 SLVT, stock clustering                    527.3 to 625.1 (97.8)  234.7 to 249.1      6,208
B       A with clusters of 30 within 40 um               511.7 to 604.5 (92.8)  235.1 to 248.0      5,328
C       BUFx16f SLVT, BUFx24 root                        494.7 to 608.5 (113.8) 253.8 to 264.3      5,557
D       A with clusters of 50 within 100 um              531.7 to 644.1 (112.4) 232.9 to 261.1      5,073
======= ================================================ ====================== =================== ==========

The flow keeps B. The trace tree meets its limits (350 ps insertion, 80 ps skew). The core tree misses both: about 605 ps
against 380 ps, and 93 ps of skew against 80 ps.

The latest core path of probe A reads: pll_a, two tree buffers on the pll_a net (40 ps), the ICG of the mux (57 ps,
107 ps slew), the AO222 (70 ps), so the root is at 169 ps against the mux budget of 100 ps. Then come five tree levels,
three to five delay buffers that the tree builder adds to balance the 350 clock-gate subtrees (CTS-0037 reported 689),
the gate and three or four gated levels.

The first tree hung the four interval-table SRAM clock pins on one register leaf 90 to 146 um away, and they arrived at
918 ps. Each SRAM clock pin now has its own buffer beside it, driven beside the nearest register leaf.

The figures come from the flow's own report of register arrivals, not from the project's clock check script
(``make clockcheck``), which has only been run on a small tree of its own so far.
