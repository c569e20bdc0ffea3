Core clock tree corrected on the global route
=============================================

Run ``tree-closure-2``: the global route step's clock correction (flow/grt_clock.tcl, commit fc32e51 and its
trials) on a copy of run ``final-7``'s global-route database (``5_1_grt.odb``, after its setup repair), in a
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
step's setup repair, and hold at SS +13.1 ps.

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

- The figures are the global route's. From run ``final-7``'s offsets, 388.5 ps and a spread of 71 ps there would
  read about 373 ps and 85 to 90 ps in the extraction: insertion inside the 380 ps limit, skew not inside 80 ps. The
  ECO's clock step on the extraction remains for the rest.
- The trial ran on ``final-7``'s global route, whose tree carries the restitch fault (runs/eco-3.rst); the run
  ``final-8`` starts from the tree stage with the fixed restitch.
