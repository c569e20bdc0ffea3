Eleventh full pass: the ECO of the core reset change
====================================================

Run ``final-13``: ``make signoff FLOW_CORES=12 SIGNOFF_ARGS=--record`` in a fresh clone of commit 13e3f93 after
``make mtimes``, started at 15:14 UTC. Its build folder held run ``final-12``'s flow variant ``base`` (613da28's RTL,
routed, with ORFS's final views) and an empty first-pass folder. The commits from 613da28 to 13e3f93 change no file
that a stage before the ECO reads (the bench and its cases, design.json, doc/, runs/, the README, signoff/rca.toml and
flow/eco_route.tcl), so make redid none of those stages; ORFS merged the GDS again from the same DEF. Three commits
were pulled into the clone while the ECO ran, each before the step that reads it (below): 798dc65 and d6494ab during
the first pass's route, 3dd8fed after the second pass's fast round. None of them changes a file that the first pass
reads, so the first pass is what a run of the final commit makes from the same ``base``. The command was stopped once
and started again in the same clone (17:37 UTC, below). Beside it ran the probes named where they appear, two DRC runs
of the sign-off command on the first pass's database, ``make clockcheck`` on the two passes' databases and a CI run on
two cores (18:22 to 18:46 UTC). Figures are at SS with the 5% derate in the flow constraints unless stated, from the
flow's logs.

The route before the ECO
------------------------

``final-12``'s route (runs/final-12.rst) left 12 Rect Only markers on M5 on two core trunk nets, and the sign-off deck
read 4 M5.AUX.3 and 1 M5.W.3 at the trunk's 4 nm steps between M4 and M6 tracks, where the rule of twice the width
(flow/clock_trunk.tcl) made the M5 piece 48 nm wide. Commit 13e3f93 narrows that rule on M5 to the minimum in the
ECO's route step and routes the four trunk nets again. A probe of that step alone on ``base`` (8 threads, beside the
first pass's repair rounds) stopped at its first optimization pass with DRT-1231 on
``u_table.g_bank[3].u_buffer.entry_data[433]$_DFFE_PP_/D``, a pin of a net that the step had not touched; a second
try with that pin's net taken up was stopped after 8 minutes, because its 38 GB and the first pass's route would not
have fitted in memory together.

First ECO pass (variant eco1)
-----------------------------

The slow round read the route's extraction (15:14 to 15:24 UTC)::

    eco before (slow): setup -19.3 ps, tns -131.5 ps, hold 32.7 ps, tns 0.0 ps, 27 slew, 0 capacitance, 93672 instances
    eco clock before: 4748 leaves, arrival 295.8 to 386.9 ps, skew 91.1 ps, 6 leaves over 55 ps of slew
    eco clock pass 1 undone, the latest pin came later: 4748 leaves, arrival 295.8 to 386.9 ps, skew 91.1 ps, 6 leaves over 55 ps of slew
    eco clock: 1 delay buffers in front of 1 leaves and 0 sink pins, earliest pin 303.3 ps by their count at 18 ps a buffer
    eco after setup repair: setup 20.1 ps, tns 0.0 ps, hold 26.0 ps, tns 0.0 ps, 0 slew, 0 capacitance, 93919 instances
    eco: 2060 nets to route again

The clock step picked 29 cells to size up in one pass (two clock gates and 27 tree and leaf buffers, all but one in
the south-east quarter, most of them for the slew at their loads), the latest pin came later, and the step undid the
whole pass, so the tree kept its latest pin at 386.9 ps. A listing of the latest pins on ``base`` (``make
clockcheck``'s session with a path listing, outside the repository) read 203 pins over 380 ps; the latest 15 sit
behind four clock gates of the bank 1 and 2 write buffers, fed from the south-east tap through ``clkbuf_balance_10``
(a BUFx4f delay buffer of the tree stage) or a split buffer of the global route step, two tree levels and a leaf
buffer whose loads see 75 to 100 ps of slew. The earliest pins (295.6 ps) are the two clock pins of interval ways 0
and 1, behind one north-west leaf.

The second slow round and the fast round followed (to 15:40)::

    eco before (slow): setup -0.9 ps, tns -1.0 ps, hold 23.5 ps, tns 0.0 ps, 0 slew, 0 capacitance, 93919 instances
    eco after setup repair: setup 20.1 ps, tns 0.0 ps, hold 23.5 ps, tns 0.0 ps, 0 slew, 0 capacitance, 93920 instances
    eco before (fast): setup 179.7 ps, tns 0.0 ps, hold 5.8 ps, tns 0.0 ps, 0 slew, 0 capacitance, 93920 instances
    eco: 2 buffers on port paths
    eco after hold step 1: setup 179.7 ps, tns 0.0 ps, hold 5.8 ps, tns 0.0 ps, 0 slew, 0 capacitance, 93924 instances

The route (2,404 nets, the four trunk nets among them) stopped twice on a pin without an access point, each on a net
that the pass had not touched::

    [ERROR DRT-1231] Pin u_table.g_bank\[3\].u_buffer.entry_data\[433\]$_DFFE_PP_/D does not have access point
    [ERROR DRT-1231] Pin u_qp.allocate_index\[2\]$_SDFF_PP0_/D does not have access point

the first in the router's first pass, the second in its third. The third attempt, with both nets taken up (2,406
nets), ended with 0 violations after 9 passes (25,651, 3,417, 2,008, 143, 20, 2, 2, 7, 0) in 40 minutes, and the
pass ended with its final views at 17:09 UTC. Of the route rule's three attempts one was left, so commit d6494ab raised them to six and keeps the pins found on the same input when make
runs the route again; the first pass had read the rule before that commit.

On the first pass's final views, ``make clockcheck`` read the core tree at 299.5 to 390.0 ps in FULL and 298.4 to
388.9 ps in HALF (90.5 ps of skew; trace tree 287.9 ps and 21.5 ps), and ``signoff run --only drc`` on its GDS
(136 of 676 windows) read no M5 marker but one new one::

    fail rule/M7.W.3: 1 of 'M7 horizontal width may not be an even integer multiple of its minimum width' at (106.32, 129.71) in rca; stock blocks have none

The DEF puts it on a 256 nm M7 step of the trunk between two M6 tracks (y = 129.424 and 129.680 um at x = 106.32 um),
drawn 64 nm wide by the rule. The trunk uses M7 for such steps alone and M5 for its vertical runs.

Clock round and trunk rule of the second pass
---------------------------------------------

Commit 798dc65 gave the second pass a clock round ahead of its repairs (flow/eco_clock_late.tcl): the standard clock
step, then each cell on the path of a pin within 1 ps of the latest tried one size up alone, timed on the extracted
wires, which stay valid for a resized cell, and kept only where the sum of the excess over the 370 ps goal and over the
70 ps skew goal falls. On the first pass's database and extraction (17:09 to 17:16 UTC)::

    eco clock before: 4748 leaves, arrival 299.7 to 390.2 ps, skew 90.5 ps, 6 leaves over 55 ps of slew
    eco clock pass 1, 26 cells larger: 4748 leaves, arrival 299.7 to 384.6 ps, skew 84.9 ps, 3 leaves over 55 ps of slew
    eco clock pass 2 undone, the latest pin came later: 4748 leaves, arrival 299.7 to 384.6 ps, skew 84.9 ps, 3 leaves over 55 ps of slew
    eco clock: 1 delay buffers in front of 1 leaves and 0 sink pins, earliest pin 301.2 ps by their count at 18 ps a buffer
    eco clock late: start at 300.1 to 384.6 ps, cost 29.2 ps
    eco clock late: clkbuf_0_clktap_south_east_net BUFx12_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_SL, 300.1 to 380.0 ps, cost 19.9 ps
    eco clock late: clkbuf_balance_56 BUFx4f_ASAP7_75t_SL -> BUFx6f_ASAP7_75t_SL, 300.2 to 378.1 ps, cost 16.1 ps
    eco clock late: clkbuf_2_3_0_clktap_south_east_net BUFx12_ASAP7_75t_SL -> BUFx16f_ASAP7_75t_SL, 300.2 to 377.6 ps, cost 14.9 ps
    eco clock late: 3 cells larger, 300.2 to 377.6 ps, cost 14.9 ps
    eco clock late: legalizing 30 new or resized cells within 0 um
    eco clock late: 49 nets to route again

Three cells did what the standard step's passes could not: the first buffer of the south-east tap tree, the delay
buffer in front of that quarter's trunk and one tree buffer below it. No further single step brought the tree closer
to its goals, so the round ended 7.6 ps over the insertion goal and 7.3 ps over the skew goal, both inside the limits
of 380 and 80 ps by 2.4 and 2.7 ps in the flow constraints.

Commit 3dd8fed added a step after the second pass's fast round (flow/eco_trunk.tcl): the trunk rule takes the
minimum width on M7 as well as M5 (M6 keeps twice the minimum, and every layer twice the spacing), and the trunk nets
lose their wires for the pass's route::

    eco trunk: M7 width 64 to 32, spacing 64

The route of the second pass had started before that commit; it was stopped after a few minutes, and ``make signoff``
was started again in the same clone at 17:37 UTC. Make found every step up to the fast round up to date and ran the
trunk step and the route.

Second ECO pass (variant eco2)
------------------------------

On the clock round's database, whose changed nets had no wire, and the first pass's extraction (17:14 to 17:33
UTC)::

    eco before (slow): setup 5.0 ps, tns 0.0 ps, hold -6.6 ps, tns -6.6 ps, 13 slew, 0 capacitance, 93925 instances
    eco after setup repair: setup 20.1 ps, tns 0.0 ps, hold -6.6 ps, tns -6.6 ps, 0 slew, 0 capacitance, 93941 instances
    eco after hold step 1: setup 20.1 ps, tns 0.0 ps, hold 21.5 ps, tns 0.0 ps, 0 slew, 0 capacitance, 93944 instances
    eco: 1497 nets to route again
    eco before (slow): setup 12.0 ps, tns 0.0 ps, hold 21.5 ps, tns 0.0 ps, 0 slew, 0 capacitance, 93944 instances
    eco after setup repair: setup 20.1 ps, tns 0.0 ps, hold 21.5 ps, tns 0.0 ps, 0 slew, 0 capacitance, 93946 instances
    eco before (fast): setup 166.7 ps, tns 0.0 ps, hold 2.9 ps, tns 0.0 ps, 0 slew, 0 capacitance, 93946 instances
    eco: 20 buffers on port paths
    eco: 18 buffers on branches of stopped ports
    eco after hold step 1: setup 166.7 ps, tns 0.0 ps, hold 6.0 ps, tns 0.0 ps, 0 slew, 0 capacitance, 93984 instances

The trunk step (17:39) and the route followed: 1,681 nets, 0 violations after 9 passes (18,501, 2,135, 1,172, 55, 13,
13, 12, 12, 0) in 36 minutes with no DRT-1231 stop, and the final views at 18:34 UTC.

``make clockcheck`` on the second pass's final views (outside the run, same command) reads the core tree 10 ps later
than the clock round had timed it::

    clock: full core, 22593 clock pins (12 of SRAMs), arrival 300.4 to 387.7 ps
    CHECK clock_full_core_insertion_ps 387.7 380 FAIL
    CHECK clock_full_core_skew_ps 87.3 80 FAIL
    clock: half core, 22593 clock pins (12 of SRAMs), arrival 299.2 to 386.6 ps

The latest pins are now behind ``clkbuf_leaf_53_clktap_south_east_net`` on the branch of ``clkbuf_3_6_0``, which the
clock round had left at 377.6 ps at most; the readings of that branch are under *Sign-off*.

Threshold swap and final views (variant eco)
--------------------------------------------

On the second pass's database and extraction (18:34 to 18:46 UTC)::

    eco vt before (slow): setup 15.6 ps, tns 0.0 ps, hold 27.5 ps, tns 0.0 ps
    eco vt: 0 endpoints under the margin of 10 ps
    eco vt: 0 cells swapped
    eco vt after the swaps (fast): setup 166.3 ps, tns 0.0 ps, hold -11.6 ps, tns -54.4 ps

No endpoint was under the swap's setup margin, so the step changed no cell. Its hold check at FF read what the second
pass's route left: -11.6 ps of hold in the flow constraints, which the threshold swap does not repair.

Sign-off
--------

``signoff run signoff/rca.toml --record`` on variant ``eco``, inside ``make signoff`` (18:46 to 19:25 UTC)::

    figures: bench_throughput_pct=100 bench_latency_max_ns=14.387 synth_cells=69992 ... power_mw=117.96 period_ns=0.85333 setup_slack_ns=0.014887 hold_slack_ns=-0.011619 ...
    FAIL  slack        51 of 54 items passed, 891 s
            fail hold/full/FF: -0.011619 ns (at least 0), u_table.g_bank[1].u_buffer.entry_data[196]$_DFFE_PP_/QN to u_table.g_bank[1].u_sram.u_macro/wd_in[74]; 17 of 52330 endpoints miss, by 0.05436 ns in all
    SIGNOFF FAIL rca (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

HALF and SHIFT miss the same 17 endpoints by the same amounts at FF. Every other check passes, among them DRC (the
deck on a fifth of the die's windows, with no M5 or M7 marker), crossings (10 of 10 with the record FIFO's narrowed
entries, on this netlist), routing, LVS, equivalence with the synthesized netlist and the RTL, and the electrical
limits. The run rewrote runs/signoff.csv with these figures.

The report lists the five worst, all into bank 1's SRAM write data. The flow constraints at FF on the same database
(the threshold step's hold check) read 17 endpoints under zero too: 16 of bank 1's SRAM write data pins (-11.6 to
-0.01 ps) and one scan input (``u_table.g_bank[0].u_buffer.entry_data[202]/SI``, -3.0 ps). The SRAM endpoints are launched by bank 1's write-buffer registers on the south-west quarter's tree and captured at
the SRAM's clock pin, on the south-east quarter's tree behind ``clkbuf_leaf_50_clktap_south_east_net``. At FF the pin
reads 243.1 ps against 188.2 ps at the launching register, and the last wire, from the leaf to the pin, takes 34.2 ps.
The clock round's standard step had sized that leaf up (BUFx16f to BUFx24), and its nets were routed again. Read at SS
in FULL on the two databases (the same path listing as above)::

    pin                                           first pass (eco1)   final (eco)
    clkbuf_3_6_0_clktap_south_east_net/Y          269.8 ps            268.8 ps
    clkbuf_leaf_50_clktap_south_east_net/A        273.8 (51.0 slew)   279.1 (65.6 slew)
    u_table.g_bank[1].u_sram.u_macro/clk          333.1 (62.6 slew)   350.3 (82.9 slew)
    clkbuf_leaf_53_clktap_south_east_net/A        277.7 (54.1 slew)   286.2 (76.9 slew)
    clkgate_split_2804/CLK                        335.1               353.1
    clkgate_split_2804/GCLK                       367.8               386.4

The larger leaf loads its parent net: the slew at two of that net's loads rose by 14.6 and 22.8 ps. The wire delay
from ``clkbuf_leaf_50`` to the SRAM's clock pin rose from 19.8 to 33.1 ps, the SRAM clock net being one that the round's
resize sent to the route again, and from ``clkbuf_leaf_53`` to ``clkgate_split_2804`` from 6.4 to 14.6 ps; whether the
route changed that second net or only the slew at its driver has not been read. The clock round timed its edits on the
first pass's wires, so it saw none of this.

Own checks, hand-off and integration check
------------------------------------------

Inside ``make signoff`` after the sign-off run: the floorplan check on the final database passes (utilization of the L
58.3% after the tree and repairs, noted and not judged; SLVT 12,646 of 86,958 cells, 14.5%; core chains 1,505 to 1,509
flops, chain 15 561 flops, one lockup latch, 23,146 of 23,146 flops on a chain). ``make handoff`` wrote the views, and
its twelve model comparisons pass (``CHECK compare_<mode>_<corner>_<as_written|without_tree> 0 0 pass``); the figures
in the integration notes come from its compare logs. ``make integration-check`` passes (``CHECK integration 0 0
pass``, pll_a routed 25.056 um and pll_b 24.402 um from the stand-in in the notch).

``make checks-routed`` beside the sign-off run (18:46 to 20:11 UTC)::

    CHECK scan 1 1 pass
    CHECK clock_full_core_insertion_ps 387.7 380 FAIL
    CHECK clock_full_core_skew_ps 87.3 80 FAIL
    CHECK clock_full_trace_insertion_ps 287.6 350 pass
    CHECK clock_half_core_insertion_ps 386.6 380 FAIL
    CHECK clock_half_core_skew_ps 87.3 80 FAIL
    CHECK pulse_full_SS_ps 410.577 426.667 FAIL
    CHECK pulse_full_FF_ps 419.837 426.667 FAIL
    CHECK rate_zero 1 1 pass
    CHECK rate_sdf_SS_pulses_shortest_pulse_ps 412.124 426.667 FAIL
    CHECK rate_sdf_SS_relaxed_record_mismatches 125 0 FAIL
    CHECK rate_sdf_SS_relaxed_records 291 13507 FAIL
    CHECK rate_sdf_FF_shortest_pulse_ps 420.799 426.667 FAIL
    CHECK rate_sdf_FF_records 13507 13507 pass

The four-state reset run passes every check of both rates on the routed netlist, and the scan shift passes through all
16 chains. The zero-delay rate change passes (426.667 ps, 46,499 records right, 40 switches). The pulse widths miss as
on every earlier database, from the mux path's distortion (11.7 ps between the mean high and low phases in steady
FULL at SS).

The delayed run at SS with every clock stretched by 1.25 is new: on ``final-11``'s database it got all 13,507 records
right, and here 125 of its first 291 records are wrong and it stops before its first switch::

    rate: record 40 is 37857de1c38704f8c604003820000000, the model gives 37857de152875352d704002820000000
    rate: record 41 is 37857de1c38704f8c604000004000000, the model gives 37857de1c38704f8c604003820000000
    rate: 292 descriptors accepted, 291 records compared, 0 switches, 9421 pulses measured

The delayed run at FF, with the 200-descriptor bursts, gets all 13,507 records right through its 40 switches on this
database, so the hold miss that sign-off reads at FF does not show in it. Which path the SS run fails on, and whether
the cause lies in the layout or in the present RTL's reset, has not been found; ``final-12``'s route had no delayed
run.

What was not done
-----------------

- No pass repaired the second pass's route. A third pass on this database (hold at FF on the 17 endpoints, and a clock
  round that times its edits on estimated wires of the nets it sends to the route, or a route and a second look before
  it keeps them) was not run, because its route and a new sign-off run would not have ended before the work had to be
  committed.
- The clock round's trials are timed on the input database's wires. A resized cell's nets are routed again after the
  round, and on this run they came out slower, so the round's result (377.6 ps, 77.3 ps of skew) did not survive the
  route (387.7 ps, 87.3 ps).
- The DRC deck runs on a fifth of the die's windows in each sign-off run. On the first pass's database a second draw
  (``--seed 1``) found the same M7 step; neither draw reported an M5 marker, and whether their windows covered the
  trunk's M5 steps was not read. Further draws (seeds 2 to 4) were stopped to leave the cores to the route.
- New duplicates: the clock round's legalization loop repeats 15 lines of eco.tcl's, and its session start repeats
  eco_vt.tcl's (itself listed before as a repeat of eco.tcl's). Moving them into one file would change eco.tcl, which
  the first pass depends on, so it waits for a run that redoes the first pass.
