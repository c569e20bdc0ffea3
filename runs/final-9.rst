Eighth full pass: from an empty build folder, with the finer supply mesh
========================================================================

Run ``final-9``: ``make signoff FLOW_CORES=12 SIGNOFF_ARGS=--record`` in a clone of commit 7f6b1c9 with an empty build
folder (the folder of ``final-8`` was gone), started at 03:53 UTC. ``flow/pdn.tcl`` was changed in the clone before the
floorplan stage began, to the M8 and M9 pitch of commit 5eea2c4 (10.8 um, runs/ir-grid-1.rst); the rest of the flow
up to the detailed route is that of ``final-8``. Commits up to 2dd8643 (the ECO's parasitics of changed nets,
flow/eco_parasitics.tcl) were checked out in the clone before the ECO. All figures are at SS with the 5% derate in the
flow constraints unless stated, from the flow's logs.

Stages to the global route
--------------------------

The flow repeats ``final-8`` exactly where the two share their scripts: the setup repair after the tree ended at
+24.0 ps, the tree stage's hold repair took 802 buffers at SS and 2,686 at FF (3,488), ORFS's global route gave
1,222,542 um without overflow, and the global route step read the core pins at 315.5 to 429.2 ps before its tree
correction and 322.4 to 396.2 ps after it (9 nets split with 54 buffers, one delay buffer of the tree stage out,
15 cells larger, 2 delay buffers), +10.6 ps of setup after its repair and FF hold from -9.2 to +14.5 ps with 925
buffers. The M8 and M9 straps touch none of this: signals route on M2 to M7.

This machine ran the stages about twice as fast as the one of ``final-8``: synthesis 1.5 minutes, placement with its
repair 8 minutes, the tree stage with its edit steps 30 minutes, ORFS's global route 22 minutes and its three steps
17 minutes.

Checkout into the running clone
-------------------------------

The checkout of later commits into the clone, made while the global route step ran, gave ``flow/pdn.tcl`` a new
date. When the route stage started, ORFS took that as a change and ran the grid and placement stages again, without
the flow's edit steps, and stopped at the tree stage (``PLL buffers not found``). Nothing from the tree stage on had
been written again: the tree and global route databases kept their dates and contents. The dates of the floorplan
and placement files were set back to before the tree stage's, and ``make signoff`` was started again at 05:24 UTC;
it went straight to the detailed route. The floorplan and placement databases in the build folder are since then
ORFS's unedited outputs, and the tree stage's ORFS log is that of the stopped attempt. No later stage reads them.

Detailed route
--------------

Detailed routing on M2 to M7 at 12 threads ran from 05:35 to 06:40 UTC. Its passes read 66,414 violations after the
first, then 16,083, 13,986, 1,035, 162, 2, 2, 2 and 0 (``final-8`` on the same global route and the old mesh: 51,679,
14,790, 12,970, 1,275, 219, 76, 30 and 14 when it was stopped).

ECO
---

The first start of the ECO stopped in its slow round: the placement estimates that commit 2dd8643 made inside the ECO
session put OpenROAD's parasitics in a state that its ``repair_design`` refused once the incremental global route had
started (``[ERROR EST-0104] inconsistent parasitics state``). Commit e3295ef writes the estimates in a session of its
own and uses them only in the rounds after the first, where the database differs from the extraction. Its four files
(flow/eco.tcl, eco.mk, eco_parasitics.tcl, eco_estimate.tcl) were copied into the clone, without a checkout, and the
ECO started again from the routed database.

Slow round (SS, the extraction of the routed database; flow constraints)::

    eco before (slow): setup -68.2 ps, tns -383.6 ps, hold 22.9 ps, tns 0.0 ps, 22 slew, 0 capacitance, 93416 instances
    eco after repair_design: setup -68.2 ps, tns -367.7 ps, hold 22.9 ps, tns 0.0 ps, 0 slew, 0 capacitance, 93427 instances
    eco clock before: 4841 leaves, arrival 287.7 to 370.6 ps, skew 82.9 ps, 5 leaves over 55 ps of slew
    eco clock pass 1, 5 cells larger: 4841 leaves, arrival 287.7 to 366.4 ps, skew 78.6 ps, 4 leaves over 55 ps of slew
    eco clock: 3 delay buffers in front of 3 leaves and 0 sink pins, earliest pin 296.6 ps by their count at 18 ps a buffer
    eco clock after the delay buffers (in the ECO their wires unread): 4841 leaves, arrival 295.9 to 366.4 ps, skew 70.5 ps, 4 leaves over 55 ps of slew
    eco after setup repair: setup 10.0 ps, tns 0.0 ps, hold 22.9 ps, tns 0.0 ps, 0 slew, 0 capacitance, 93430 instances

The extraction reads the tree 25.8 ps earlier at its latest pin than the global route step did (370.6 against
396.2 ps), more than the 15 ps that ``final-7`` gave, and the ECO's clock step needed 5 larger cells and 3 delay
buffers where ``eco-3`` put 516. The slew repair added 11 buffers on 10 nets, and the setup repair resized 87 cells
(75 of them to a faster threshold voltage) and swapped the pins of 7. Four leaf buffers, already at BUFx24, still drive 61.1 to 73.9 ps of slew at SS.

Fast round (FF): the extraction with the placement estimates of the 38 nets that the slow round added or changed
(14 new, 24 with other pins), hold +5.8 ps before; 66 buffers on input port paths for their 20 ps margin, 11 ports
left short of it because their setup slack at SS takes no buffer; no register endpoint under the 5 ps margin.
The incremental route then had 1,762 nets without a wire (1,529 from the slow round, most of them scan enable nets,
and 233 from the fast round).

The incremental route ran 9 passes from 07:07 to 07:50 UTC (19,368 violations after the first, then 1,588, 158, 15,
14, 4, 4 and 0 in its last passes) and stopped on no pin without an access point.

Sign-off
--------

``signoff run signoff/rca.toml --record`` on the ECO's final database (07:52 to 08:30 UTC)::

    SIGNOFF FAIL rca (not signed off): 22 passed; failed: equiv, rtl, ir, clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``equiv``, ``rtl``, ``ir`` and ``clocks`` failed only on their pending rows: each reads ``nothing fails under the
pending row ...: remove the row``. The rows are removed. So the equivalence with the synthesized netlist and the RTL
holds on this database (the restitch fix of commit f3f8f27 is in it), the static drop is 2.26% (15.8 mV; runs/ir-grid-1.rst
estimated about 2.3% for the finer mesh), and the clock-pin slew is 44.4 ps. What is left (SS with the 5% derate, the
sign-off's mode constraints)::

    fail setup/full/SS: -0.002398 ns, desc_tdata[250] to u_ingress.hold[0]$_SDFF_PP0_/D; 1 of 52445 endpoints miss
    fail hold/full/TT: -0.001332 ns, u_format.held[6]$_DFFE_PP_/QN to u_fifo.g_slice[0].u_ram.u_macro/wdata_in[6]; 10 of 52424 endpoints miss
    fail hold/full/FF: -0.01922 ns, u_format.held[6]$_DFFE_PP_/QN to u_fifo.g_slice[0].u_ram.u_macro/wdata_in[6]; 27 of 52424 endpoints miss
    fail slew/full/SS: 8 pins over; worst clkgate_split_1895/SE 0.3534 ns (at most 0.32), clkgate_split_1879/SE 0.3506 ns

(HALF and SHIFT give the same hold and slew lines; their setup is met, +216.8 and +639.4 ps.) Power is 117.3 mW, and
the routed wire is 1,017,659 um.

Causes:

- Hold into the FIFO SRAMs' write data. A flow session on this database with the flow constraints at FF found no
  hold path to ``u_fifo.g_slice[0].u_ram.u_macro/wdata_in[6]`` (``No paths found``); its setup path was bounded by
  ``max_delay 800``. The constraints' shift-mode bound between ``all_registers -clock core_shift`` and
  ``all_registers -clock trace_shift`` lists the two-clock FIFO SRAMs on both sides (write clock on the core tree, read
  clock on the trace tree), so its ``set_false_path -hold`` took the hold check off the core paths into their write
  pins, in every flow step. The mode constraints time them. With the SRAMs left out of both lists (commit 7462303) the
  same session reads -19.2200 ps on that path, as sign-off does (-0.01922 ns). The miss of run ``eco-3`` (-22.3 ps at
  FF into the same pins) had the same cause; the note in the README that put it on the ECO's unwired delay buffers
  was wrong.
- The setup miss is a port path that the ECO read at +11.1 ps at SS, above its 10 ps setup margin; sign-off reads it
  13.5 ps worse. The ECO's setup margin is 20 ps since commit 7462303.
- The slew misses are scan enable pins of split clock gates. The ECO's repair read 22 slew violations before it and
  none after (15% margin), and the route then took every scan enable net up again; the routed nets came out up to
  30% slower than the repair had read them. The ECO's slew margin is 30% since commit 7462303.

Own checks on the ECO's database (``make checks-routed`` beside the sign-off run; the rate-change runs were still
going when this was written)::

    clock: full core, 22592 clock pins (12 of SRAMs), arrival 296.4 to 366.6 ps
    CHECK clock_full_core_insertion_ps 366.6 380 pass
    CHECK clock_full_core_skew_ps 70.2 80 pass
    CHECK clock_half_core_insertion_ps 365.2 380 pass
    CHECK clock_half_core_skew_ps 70.2 80 pass
    CHECK clock_full_trace_insertion_ps 287.5 350 pass
    CHECK clock_full_trace_skew_ps 40.6 80 pass
    CHECK pulse_full_SS_ps 410.587 426.667 FAIL
    CHECK pulse_full_FF_ps 419.847 426.667 FAIL

The core tree meets its insertion and skew limits on a routed database for the first time: the global route step's
correction (runs/tree-closure-2.rst) and the ECO's five larger cells and three delay buffers. The four-state reset
runs and the scan shift through all 16 chains pass.

Second ECO pass with the fixed constraints (variant eco2)
---------------------------------------------------------

``make eco FLOW_VARIANT=eco ECO_VARIANT=eco2 FLOW_CORES=8`` in a clone of commit 7462303 (with the ECO's cell names of
commit de4a896; a first start stopped on ``eco_clock_pad_0 exists already``), on the ECO's final database and its
extraction, at 8 threads beside the own checks. Its rounds read (flow constraints with the fix)::

    eco before (slow): setup 6.9 ps, tns 0.0 ps, hold 27.0 ps, tns 0.0 ps, 8 slew, 0 capacitance, 93496 instances
    eco after repair_design: setup 6.9 ps, tns 0.0 ps, hold 27.0 ps, tns 0.0 ps, 0 slew, 0 capacitance, 93701 instances
    eco clock before: 4841 leaves, arrival 296.6 to 366.9 ps, skew 70.2 ps, 4 leaves over 55 ps of slew
    eco clock: 2 delay buffers in front of 2 leaves and 0 sink pins, earliest pin 296.9 ps by their count at 18 ps a buffer
    eco after setup repair: setup 20.0 ps, tns 0.0 ps, hold 27.0 ps, tns 0.0 ps, 0 slew, 0 capacitance, 93703 instances
    spef_merge: 361 nets from the estimate (207 new, 154 with other pins than in the extraction)
    eco before (fast): setup 165.1 ps, tns 0.0 ps, hold -19.2 ps, tns -313.6 ps, 0 slew, 0 capacitance, 93703 instances
    eco: 3 buffers on port paths
    eco after hold step 1: setup 165.1 ps, tns 0.0 ps, hold 5.2 ps, tns 0.0 ps, 0 slew, 0 capacitance, 93833 instances

The fast round now sees the FIFO SRAM hold misses that sign-off read (-19.2 ps) and mends them with 127 hold buffers;
the slow round's electrical repair, with its 30% margin, added 205 buffers for the 8 scan enable pins' nets. The
incremental route was started again in the next session (it had been stopped in its first pass) and ended with no
violation. Sign-off of the result (``signoff run signoff/rca.toml -D results=<eco2>``, in the clone of 7462303, whose
pending list still held the rows of run eco-3)::

    FAIL  electrical   19 of 20 items passed
            fail pending/*: nothing fails under the pending row rca:electrical: remove the row
    OPEN  slack        53 of 54 items passed
            fail setup/full/SS: -0.017363 ns (at least 0), desc_tdata[249] to u_ingress.s1_posting$_DFF_P_/D; 3 of 52445 endpoints miss, by 0.03606 ns in all
    SIGNOFF FAIL rca (not signed off): 22 passed; failed: equiv, rtl, ir, clocks, electrical, record; open: slack

equiv, rtl, ir, clocks and electrical failed only on that clone's stale pending rows, and record on its older
runs/signoff.csv. Every hold check meets (FF +1.0 ps, TT +17.4 ps, SS +26.9 ps), so the FIFO SRAM misses are gone,
and so are the slew misses. HALF (+205.9 ps) and SHIFT (+639.6 ps) setup meet. Static drop 2.26%, power 117.3 mW,
clock-pin slew 44.4 ps, no router or DRC violation.

========================= ===================== =====================
Figure (sign-off)         final-9 (ECO eco)     eco2
========================= ===================== =====================
FULL setup at SS          -2.4 ps, 1 endpoint   -17.4 ps, 3 endpoints
Hold at TT / FF           -1.3 / -19.2 ps       +17.4 / +1.0 ps
Pins over the slew limit  8 (353.4 ps)          0
========================= ===================== =====================

The three FULL misses all run from ``desc_tdata[249]`` through the port's buffer chain and then through the long
branch (``_096510_`` and five more gates) into ``u_ingress.s1_posting``. The chain begins with ``hold18312``, a hold
buffer that eco2's fast round put on the port's own net: the port rule had stopped at this port because its SS setup
slack (26.9 ps) left no room for another buffer, but the fast round's hold repair, which loads FF alone and so sees
165 ps of setup slack, padded the port's 4.8 ps of hold below its 5 ps margin on the net that feeds both branches. At
SS that buffer costs about 30 ps, and the flow constraints read port paths up to 13 ps better than the modes
(runs/sdc-compare-tree-1.rst), which together make the -17.4 ps.

Commit fdb0e0b marks the net of such a port and each single-load buffer net behind it as untouchable during the
hold repair and frees them afterwards, and widens the port setup margin from 10 to 25 ps. The fast round run again
by hand on eco2's slow-round database (same inputs, commit fdb0e0b) then put its hold buffer behind the split, on the
``s1_desc[249]`` branch alone::

    before:  desc_tdata[249] -> hold18312 -> hold17053 -> hold13385 -> hold17054 -> hold12384 -> {s1_desc[249], _096510_}
    after:   desc_tdata[249] -> hold17053 -> hold13385 -> hold17054 -> hold12384 -> {hold18311 -> s1_desc[249], _096510_}

It reached the same hold figure in the flow's view (+5.2 ps, 127 buffers). That test database was not routed or
signed off.
