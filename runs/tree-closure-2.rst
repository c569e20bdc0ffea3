Core clock tree corrected on the global route
=============================================

Run ``tree-closure-2``: trials of the global route step's clock correction (flow/grt_clock.tcl as in commit
fc32e51, then with the sink-pin delay buffers of commit c0f066b) on a copy of run ``final-7``'s global-route database (``5_1_grt.odb``, after its setup repair), in a
session of its own with the slow corner and the flow constraints, at 3 threads (flow variant ``gclk``). Arrivals are
those of the 22,600 core clock pins (register clock pins of the core clocks and SRAM clock pins) in the flow
constraints at SS with the 5% derate. A probe session read the same pins on three parasitics of run ``final-7``.

How far each estimate is from the extraction
--------------------------------------------

Run ``final-7``'s tree, read on its tree database with placement parasitics, on its global route, and on its routed
database with the extraction that sign-off also reads (ps)::

    source                    first   5%     median  95%    last
    placement (4_cts.odb)     314.0   344.3  358.2   373.1  383.7
    global route (5_1_grt)    317.4   346.5  360.7   389.0  431.6
    extraction (6_final)      281.2   318.4  333.0   371.8  416.4

Per pin, the extraction read 14.2 to 34.5 ps earlier than the global route (5% to 95%, median 26.4 ps): 15.2 ps at
the latest pin and 36.2 ps at the earliest. The 300 latest pins of the global route are among the latest of the
extraction (380.0 to 416.4 ps there). The placement estimate put the latest pins in another quarter: its figures
differ from the extraction by -33.4 to +3.5 ps (5% to 95%), with 1% of the pins 27 ps or more later in the
extraction.

The latest pins of the global route and of the extraction hang under ``clkbuf_1_0__f_clktap_south_east_net_regs``,
whose net spans 83 um to twelve leaf buffers and reaches them at 160 ps of slew on the global route; the placement
estimate read that branch early, and the tree stage had put five of its delay buffers above it.

Steps and their figures (variant gclk)
--------------------------------------

Goals: latest pin at 380 ps, spread 60 ps (the global route's spread grows by about 20 ps to the extraction),
slow tree nets over 100 ps of load slew, groups of at most 4 loads within 30 um, delay buffers counted at 18 ps::

    before                                  317.4 to 431.6 ps   95% at 389.0
    5 tree nets split, 26 buffers           317.4 to 401.7 ps   95% at 378.4
    2 delay buffers of the tree stage out   317.4 to 391.0 ps   95% at 375.5
    clock step, 8 cells larger              308.6 to 388.5 ps   (a second pass made the latest later and was undone)
    33 delay buffers in front of 31 leaves  317.1 to 388.5 ps   spread 71.4 ps, median 360.1

After legalization and the incremental route, setup read -5.0 ps (TNS -7.0 ps) in the same session, before the
step's setup repair, and hold at SS +13.1 ps. With the early sinks of mixed drivers and wide leaves padded one by one
(commit c0f066b), the last trial ended at 321.3 to 388.5 ps (spread 67.2 ps, median 360.1, 95% at 375.6) with 39
delay buffers in front of 31 leaves and 6 sink pins, setup -15.1 ps (TNS -44.0 ps) and hold at SS +13.1 ps.

Commit c0f066b also splits slow nets that drive a sink beside their tree cells and aims the delay buffers at the
late target where the latest pin is later; those two changes ran only in run ``final-8`` (below).

- A first threshold of 60 ps split leaf buffers that drive clock gates (60 to 70 ps at their gates), which would
  add a stage to those gates; at 100 ps only the five slow upper nets (124 to 166 ps) are split.
- ``insert_buffer`` stopped in the legalizer (no legalizer set up in the session) and then on the global route's
  parasitics (EST-0104), so the new buffers are made in the database, the legalizer is set up first, and each edit
  is legalized and routed again before the tree is read.
- In one trial the delay buffers took the latest pin from 388.5 to 403.7 ps: one stood in front of
  ``clkbuf_1_1__f_clktap_south_west_net_regs``, an upper tree buffer that also clocks registers, and so delayed its
  whole subtree. The clock step now pads such a driver's early sinks one by one and never the driver; a leaf that
  ends later than the latest pin before the buffers loses the nearest delay buffer on its path.

What this does not show
-----------------------

- The figures are the global route's. From run ``final-7``'s offsets, 388.5 ps and a spread of 67 to 71 ps there
  would read about 373 ps and 85 to 90 ps in the extraction: insertion inside the 380 ps limit, skew not inside
  80 ps. The ECO's clock step on the extraction remains for the rest.
- The trial ran on ``final-7``'s global route, whose tree carries the restitch fault (runs/eco-3.rst); the run
  ``final-8`` starts from the tree stage with the fixed restitch.

In run final-8
--------------

The step of commit c0f066b on run ``final-8``'s own global route (the tree stage again with the fixed restitch),
at 12 threads::

    before                                  315.5 to 429.2 ps   95% at 401.1
    9 tree nets split, 54 buffers           315.5 to 418.8 ps   95% at 379.8
    1 delay buffer of the tree stage out    315.5 to 402.6 ps   95% at 378.2
    clock step, 15 cells larger             315.5 to 396.4 ps
    2 delay buffers (1 leaf, 1 sink pin)    322.4 to 396.2 ps   spread 73.9 ps, median 362.4, 95% at 377.0

A first start of that run, with commit fc32e51, left the net that held its latest pins (eight loads, one of them no
tree cell, 185 ps of slew at a leaf buffer) unsplit, and its delay buffers then padded every leaf below 362.7 ps
(3,524 buffers in front of 3,043 leaves); it was stopped before the setup repair, and commit c0f066b changed both.
The latest pins stay 16 ps over the step's goal of 380 ps; from ``final-7``'s offsets that is about 381 ps and a
spread of about 95 ps in the extraction, over both limits before the ECO.
