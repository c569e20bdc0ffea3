Tenth full pass: the core reset change
======================================

Run ``final-12``: ``make signoff FLOW_CORES=12 SIGNOFF_ARGS=--record`` in a fresh clone of commit 613da28 with an
empty build folder, started at 08:58 UTC. 613da28 clears the core logic one core edge after the desc_tready register
on a core reset (runs/reset-edge-1.rst), which adds one register in ``rca_reset``. The clone was brought to commit
3561358 by ``git pull`` at 09:31 UTC, during the tree stage. Those commits change the bench, its cases, design.json's
list of bench runs, doc/, runs/ and the record FIFO's crossing entries in signoff/rca.toml, none of which a flow stage
reads. The run shared the machine with the bench, coverage and mutants (3 threads for 12 minutes) and a CI run on two
cores (40 minutes). Figures are at SS with the 5% derate in the flow constraints unless stated, from the flow's logs.

The run was stopped in its first ECO pass at 13:44 UTC, because that pass could not end before the work had to be
committed, and ``signoff run signoff/rca.toml -D results=build/flow/results/asap7/rca/base`` was run on the route
instead (13:44 UTC on, all cores). No ECO, hand-off view or own check on an ECO database exists for this RTL.

Stages to the global route
--------------------------

============================= ============ ===============================================================
Stage                         Ended (UTC)  Figures
============================= ============ ===============================================================
synthesis                     09:02        2 min 34 s
floorplan and scan swap       09:05
placement with setup repair   09:18        utilization of the L 53.6%, SLVT 8.0% (5,741 of 72,150 cells)
tree stage and its repairs    10:05        FF hold -20.5 ps after the first repair step, +10.9 after the last
global route and its steps    11:03        0 overflow, 1,210,967 um; setup +9.1 ps, FF hold +15.0 ps
============================= ============ ===============================================================

The global route step's tree correction split 7 tree nets with 44 buffers, took one delay buffer of the tree stage
out and resized 53 tree buffers. Its first correction pass was undone because the latest pin came later::

    grt clock after the split: 22601 pins, 324.6 to 407.7 ps, 5% at 356.2, median 369.0, 95% at 387.7
    eco clock pass 1 undone, the latest pin came later: 4748 leaves, arrival 324.6 to 400.0 ps, skew 75.3 ps, 0 leaves over 75 ps of slew
    grt clock after: 22601 pins, 324.6 to 400.0 ps, 5% at 356.3, median 368.9, 95% at 385.7

That is 3.3 ps later than ``final-10``'s 396.7 ps at the same step. The global route has read the latest pins 15 to
26 ps later than the extraction on earlier runs, so the routed insertion is expected near the 380 ps limit, and the
ECO's clock step has to hold it there. Its setup repair found 704 endpoints short and ended at +9.1 ps with none
failing, and its FF hold repair ended at +15.0 ps.

Checks on the placed and global-routed databases
------------------------------------------------

- ``signoff run --early`` on the placed database: lock, placement, exceptions, constrained and sdc pass.
- The floorplan check on the placed database passes: utilization of the L 53.6%, SLVT 8.0%, core chains 1,505 to
  1,510 flops, chain 15 561 flops, one lockup latch, 23,146 of 23,146 flops on a chain.
- ``signoff run --only crossings`` with the narrowed entries of the record FIFO (commit 3ddb962), on the resized
  placement and on the global-routed database, each given to the check as the final netlist: PASS, 10 of 10 items.
  Each pointer's bit 6 is one flop, ``u_fifo.wr_count[6]`` for the write pointer and ``u_fifo.rd_gray[6]`` for the
  read pointer, and each entry takes its own pointer's seven bits into its own synchronizer only.
- ``make xcheck`` on the synthesized netlist: pass, every check of both rates.

Detailed route
--------------

Detailed routing on M2 to M7 at 12 threads started at 11:07 UTC. Its passes read 62,521 violations after the first,
then 14,642, 12,491, 667, 92, 49, 47, 42, 30, 30, 26, 26, and 14 from the thirteenth pass. From the twenty-second
pass on it read 12, all of one kind, on the two core trunk nets (ORFS's report after the 35th pass)::

    violation type: Rect Only
        srcs: net:clktrunk_south_west_0_net
        bbox = (68.1600, 128.8480) - (68.1840, 128.8750) on Layer M5

Three markers each sit at four places where a trunk's M5 wire meets a via near y = 128.5 to 129.3 um (x = 68.2,
69.7, 111.0 and 125.7 um). The trunk nets carry the non-default rule of twice the width and spacing on M5 to M7
(flow/clock_trunk.tcl). Reading the wires of ``clktrunk_south_west_0_net`` in the final views with an odb script
(outside the repository) shows the trunk on M6 at y = 128.848 um from x = 67.884 to 125.820 um, with a VIA56 at each
end and, at x = 125.820 um, a VIA45 to an M4 wire at y = 128.844 um. The M5 piece between the two vias is a 4 nm
jog on the double-width rule, so the M5 shape there is not a rectangle. The M4 and M6 tracks that the router took lie
4 nm apart, which is the likely cause; it has not been tried whether a trunk without the wide rule on M5 routes
clean. ``final-10``'s route also held a handful of violations for several passes before it ended at
0. This route ended after its 64th pass at 13:29 UTC with the 12 markers, and ORFS went on to the fill and its
final views (13:33) and the ECO started.

Clock tree on the routed database
---------------------------------

``make clockcheck`` on ORFS's final views of the route (variant ``base``, its own SPEF, before the ECO)::

    clock: full core, 22593 clock pins (12 of SRAMs), arrival 295.6 to 386.7 ps
    CHECK clock_full_core_insertion_ps 386.7 380 FAIL
    CHECK clock_full_core_skew_ps 91.1 80 FAIL
    CHECK clock_half_core_insertion_ps 385.5 380 FAIL
    CHECK clock_half_core_skew_ps 91.1 80 FAIL

The trace tree passes (288.6 ps, 22.5 ps). The ECO's clock step gives late paths larger cells and early leaves delay
buffers, and here it has to take 6.7 ps off the latest pin as well as 11.1 ps off the skew. ``final-11``'s ECO
database, after that step, read 371.3 ps and 73.6 ps in the same check. The global route step's correction had already
ended at 400.0 ps on its own estimate, where ``final-10``'s ended at 396.7 ps.

Sign-off on the route
---------------------

The sign-off run on ORFS's final views of the route, before any ECO, with the crossing entries of 3ddb962 and the
twelve bench runs. It passes lock, size, structure, design, bench, placement, coverage, mutants (the one survivor
listed in the README), equiv, rtl (the routed netlist against the RTL of 613da28), gatesim (24 of 24), lvs,
crossings (10 of 10), grid, power, macros, parasitics, corners, ir, exceptions, constrained, clocks (24 of 24) and
sdc, and misses these::

    FAIL  drc          3 of 5 items passed, 1180 s
            fail rule/M5.AUX.3: 4 of 'M5 may not bend' at (68.02, 128.49) in rca, (68.04, 128.49) in rca, (67.87, 128.87) in rca and 1 more; stock blocks have none
            fail rule/M5.W.3: 1 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (68.03, 128.29) in rca; stock blocks have none
    FAIL  electrical   10 of 19 items passed, 1281 s
            fail slew/full/SS: 27 pins over; worst clkgate_split_2505/SE 0.5431 ns (at most 0.32), clkgate_split_2506/SE 0.5425 ns (at most 0.32)
    FAIL  slack        50 of 54 items passed, 1292 s
            fail setup/full/SS: -0.012805 ns (at least 0), u_table.g_bank[3].u_buffer.head[10]$_SDFFE_PP0P_/QN to u_table.g_bank[3].u_sram.u_macro/wd_in[52]; 17 of 52351 endpoints miss, by 0.08758 ns in all
            fail hold/full/FF: -0.001746 ns (at least 0), desc_tdata[251] to u_ingress.s1_desc[251]$_DFF_P_/D; 2 of 52330 endpoints miss, by 0.003336 ns in all

The DRC markers are the router's, at the trunk jogs above. M5.W.3 forbids a horizontal M5 piece whose width is an
even multiple of the minimum, which is what the trunk rule's double width gives to any horizontal M5 jog, so the rule
itself is the cause wherever the router has to bend a trunk on M5. The slew misses are the scan enable pins of split
clock gates, and the setup and hold misses are the SRAM write data and the descriptor input ports, the kinds of
endpoint that the ECO's two passes closed on ``final-11``. HALF and SHIFT setup and every hold at SS and TT pass.
The routing check was still running its tiles 38 minutes into the run when this record was written, so it and the
checks after it have no verdict here, and the run gave no final line.

Not done
--------

Both ECO passes, the threshold swap, the sign-off run, the floorplan check on the final database,
the hand-off views, the integration check and the own checks on the routed database (clock insertion and skew, scan
shift, four-state run, rate change) were not reached. The present RTL is therefore not signed off, and release 1.2
(run ``final-11``, commit 43241f5) stays the signed-off database.
