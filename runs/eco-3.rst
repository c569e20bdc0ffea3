ECO and sign-off on the routed database of run final-7
======================================================

Run ``eco-3``: ``make signoff FLOW_CORES=12 SIGNOFF_ARGS=--record`` in the build folder of run ``final-7``, whose
stages up to the routed database were reused (``make mtimes``), started at 16:06 UTC with the ECO of commit aedf86d.
The ECO's sessions read ``final-7``'s final database and the extraction of its final report, in the merged flow
constraints, which read every core clock pin later than the mode constraints that the clock check reads (by 61.5 ps on
``final-6``; not measured on ``final-7``).

Core tree on the extraction
---------------------------

Before any edit, a session loaded ``final-7``'s final database, its extraction and the flow constraints at SS and read
the arrival of every core clock pin (22,600 pins under 4,841 leaf drivers) and, for the latest and earliest leaves,
each stage up to the core root with its input slew and the half-perimeter of its output net. The arrivals (ps, flow
constraints)::

    280-289: 12    300-309: 175    320-329: 7,525    340-349: 3,517    360-369: 1,532    380-389: 187    400-409: 79
    290-299: 26    310-319: 1,411  330-339: 6,121    350-359: 1,601    370-379: 817      390-399: 31     410-419: 131

- The latest 210 pins (400 to 416 ps) hang under one buffer of the south-east quarter's register subtree,
  ``clkbuf_1_0__f_clktap_south_east_net_regs`` (BUFx12), whose net spans 83 um to 12 leaf buffers. Its output switches
  at 306.8 ps and the leaf buffers' inputs at 349 to 361 ps with 137 to 168 ps of slew: 85 ps of the path is that one
  net. The branch above it also carries five balancing buffers (18 ps each) that the tree stage added on estimates.
  The next group (380 to 390 ps) is the same pattern under ``clkbuf_3_0_0_clktap_south_east_net`` (85 um, 16 leaves,
  145 to 163 ps at their inputs).
- The earliest pins (281 to 305 ps) are in the north-west quarter, whose subtree has one level fewer than the others:
  the SRAMs of ``u_interval`` behind ``clkbuf_leaf_0`` and ``clkbuf_leaf_1`` (inputs at 234 and 241 ps) and the gates of
  ``u_qp`` behind leaves of ``clkbuf_1_0__f`` and ``clkbuf_1_1__f`` (nets of 166 and 168 um).
- Between them, 63% of the pins lie from 320 to 350 ps and 95% from 310 to 380 ps. The tree's bulk alone spreads over
  about 70 ps, so no edit at the leaves brings the whole spread inside 80 ps: the long nets of the tree builder's upper
  levels are the cause, and their fix is at the tree stage (a bound on the builder's wire between buffers, and the
  quarter subtrees built to the same depth).

Clock edits
-----------

The ECO's clock step was changed for this run (commit aedf86d) after the reading above. A late pin now gets a larger
cell at the stage of its path whose loads switch slowest, and a pass that makes the latest pin later is undone. An
early leaf gets delay buffers (``BUFx4f_ASAP7_75t_SL``) in front of its clock input, as many as bring its first pin
inside the target of 90 ps below the latest at 18 ps a buffer, as long as its last pin stays inside the latest. The
tool's lines::

    eco clock before: 4841 leaves, arrival 281.2 to 416.4 ps, skew 135.2 ps, 7 leaves over 55 ps of slew
    eco clock pass 1, 8 cells larger: 4841 leaves, arrival 281.2 to 409.8 ps, skew 128.6 ps, 6 leaves over 55 ps of slew
    eco clock pass 2 undone, the latest pin came later: 4841 leaves, arrival 281.2 to 409.8 ps, skew 128.6 ps, 6 leaves over 55 ps of slew
    eco clock: 516 delay buffers in front of 482 leaves, earliest pin 319.8 ps by their count at 18 ps a buffer
    eco clock after the delay buffers, their wires unread: 4841 leaves, arrival 283.7 to 409.8 ps, skew 126.0 ps, 4 leaves over 55 ps of slew

The second pass made the south-east register branch's buffer BUFx24 and its leaves larger, and the latest pin came
later (411.3 ps, and 428.6 ps after eight passes in a trial session on the same database): on that net the delay is in
the wire, and a larger cell loads its driver more. The session times the new buffers' inputs with no wire, so its
figure after the edit (283.7 ps) is not the result; the extraction after the route is. A trial of the same edit by
timing alone, one buffer a pass, padded 1,737 buffers in four passes and read 312.5 to 409.8 ps, which is why the count
is now taken from the buffer's delay.

Repair rounds
-------------

=================================== =============== ============= ============== ========= ============
Step (flow SDC, extracted nets)     Setup WNS       Setup TNS     Hold WNS       Slew pins Cells
=================================== =============== ============= ============== ========= ============
SS before                           -22.4 ps        -0.21 ns      +3.1 ps        16        92,589
SS after repair_design              -22.4 ps        -0.21 ns      +3.1 ps        0         92,594
SS after the clock edits            -18.0 ps        -0.18 ns      +1.6 ps        0         93,110
SS after setup repair (122 s)       +10.0 ps        0             +1.6 ps        0         93,112
SS after hold                       +10.0 ps        0             +14.6 ps       0         93,118
FF before                           +176.0 ps       0             -20.9 ps       0         93,118
FF after hold                       +176.0 ps       0             +5.3 ps        0         93,263
=================================== =============== ============= ============== ========= ============

The setup repair worked on 81 failing endpoints. The slow round padded 5 port paths and the fast round 52; the fast
round inserted 93 hold buffers for 153 endpoints. Legalization placed 650 new or resized cells with 1,549 neighbours
free in the slow round and 145 with 321 in the fast round, both in the first window (0 um). The rounds took 16 and 8
minutes; the route then had 3,046 nets to route, all with guides.

Route
-----

The incremental route (3,046 nets without a wire, every one with guides) ran 12 passes from 16:30 to about 18:24 UTC
at 12 threads, with a peak of about 39 GB, and ended with no violation. No pass stopped on a pin without an access
point (DRT-1231): this is the first ECO route to finish, with every net on a scan flop's SE pin routed again (commit
7929d2d)::

    [INFO DRT-0199]   Number of violations = 26509.     (first pass, 28 minutes)
    [INFO DRT-0199]   Number of violations = 3518.
    [INFO DRT-0199]   Number of violations = 2210.
    [INFO DRT-0199]   Number of violations = 29.        (passes 8 and 9)
    [INFO DRT-0199]   Number of violations = 2.         (passes 10 and 11)
    [INFO DRT-0199]   Number of violations = 0.

The first pass reported shorts and spacing on every layer from M2 to M7, around the new delay buffers and the cells
that legalization moved; the route took as long per pass as a full route, as in run ``eco-2``.

Clock check on the routed ECO database
--------------------------------------

``make clockcheck`` on the ECO's final database and extraction (mode constraints, SS, 5% derate, the figure without
derate beside it), run beside the sign-off run::

    clock: full core, 22592 clock pins (12 of SRAMs), arrival 308.0 to 413.3 ps
    CHECK clock_full_core_insertion_ps 413.3 380 FAIL
    CHECK clock_full_core_skew_ps 105.3 80 FAIL
    clock: full core without derate, insertion 393.6 ps, skew 100.3 ps
    clock: half core, 22592 clock pins (12 of SRAMs), arrival 306.5 to 411.8 ps
    CHECK clock_half_core_skew_ps 105.3 80 FAIL
    CHECK clock_full_trace_insertion_ps 271.6 350 pass
    CHECK clock_full_trace_skew_ps 25.4 80 pass

The delay buffers lifted the earliest pin to 308.0 ps, and the skew fell from 135.2 ps (flow constraints, before the
ECO) to 105.3 ps, but both limits are missed. The insertion is 413.3 ps against 392.0 ps for ``final-6``: the offset of
61.5 ps between the flow and the mode constraints that the ECO's target assumed (from ``final-6``) does not hold for
``final-7``'s flow constraints, whose latest pin read 409.8 ps in the ECO against 393.6 ps here without derate and 413.3 ps
with it (the route in between). The tree from the floorplan therefore misses insertion by 33 ps
as routed, where its estimate after balancing was 365.8 ps (run ``tree-closure-1``).

A reading of the routed wires of the nets named above (layers from the database): the south-east register branch's
net from ``clkbuf_1_0__f_clktap_south_east_net_regs`` runs 165 um (M4 50.5, M5 84.7, M6 27.7 um) and the north-west
``clkbuf_1_0__f`` net 241 um (M5 147.8, M6 89.1 um), both with the default rule, while the trunks carry the wide rule
(``CTS_NDR_8``). The tree builder's upper nets are thus long, narrow and unbuffered. The fix is at the tree stage: a
bound on the wire between the builder's buffers, the wide rule on its upper levels, and the balancing done on delays
that include those nets' wire.

Equivalence
-----------

The sign-off run's equivalence check failed on this database: 2 of 23,147 registers (``u_format.counter[1][126]`` and
``u_format.held[30]``) and 1 of 1,688 macro inputs (``u_fifo.g_slice[2].u_ram.u_macro/wdata_in[30]``) differ from the
synthesized netlist. It passed on every final database up to ``final-6``. The same check alone (``signoff run --only
equiv`` with the results folder set to a copy that names the stage's database) on the databases of ``final-7``'s
stages::

    3_place.odb                              PASS  equiv  6 of 6 items passed
    4_1_cts.odb as the tree builder wrote it PASS  equiv  6 of 6 items passed
    the same after the restitch alone        FAIL  equiv  4 of 6 items passed   (same three points)
    4_cts.odb, 5_1_grt.odb, 6_final.odb      FAIL  equiv  4 of 6 items passed   (same three points)

So the restitch in the tree's leaf order broke the function. A comparison of every pin's net before and after it
found the cause: at a chain's end the restitch took the input of the first buffer after the last flop as the chain's
tail and joined it to the new last flop, and where that buffer also drove the old last flop's functional loads
(``load_slew5063``, on the output of ``u_format.counter[1][126]``, with two logic loads beside the scan path) those
loads moved to another flop. The tail is now the first pin from which the path to ``scan_out`` serves the chain alone
(commit f3f8f27); the tree builder's database restitched with it passes the check (6 of 6), and so does the RTL
check (``--only rtl``, 6 of 6, as on the tree builder's database before the restitch), which on this run's database
reads 1,008 registers of ``u_format.counter`` and 32 FIFO write-data pins differing from the RTL. The routed database of
this run still carries the fault, so a pass from the tree stage on is needed. The ECO changed nothing in the three
points' cones but one buffer's flavour and a hold buffer on ``scan_en`` (a comparison of the two final netlists).

Sign-off
--------

The sign-off run of ``make signoff`` (extracted parasitics, three modes, SS, TT and FF, ``--record``) ended at about
20:00 UTC::

    SIGNOFF FAIL rca (not signed off): 22 passed; failed: equiv, rtl, ir, record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
    OPEN  slack        47 of 54 items passed
        fail setup/full/SS: -0.069624 ns (at least 0), desc_tdata[251] to u_ingress.hold[0]$_SDFF_PP0_/D; 16 of 52445 endpoints miss, by 0.4177 ns in all
        fail hold/full/TT: -0.002542 ns (at least 0), u_format.held[6]$_DFFE_PP_/QN to u_fifo.g_slice[0].u_ram.u_macro/wdata_in[6]; 15 of 52424 endpoints miss
        fail hold/full/FF: -0.02234 ns (at least 0), u_format.held[80]$_DFFE_PP_/QN to u_fifo.g_slice[1].u_ram.u_macro/wdata_in[16]; 84 of 52424 endpoints miss
    OPEN  electrical   16 of 19 items passed
        fail slew/full/SS: 6 pins over; worst clkgate_split_1895/SE 0.3548 ns (at most 0.32)
    OPEN  clocks       21 of 24 items passed
        fail slew/full/TT: 63.204 ps (at most 60), u_table.g_bank[1].u_buffer.entry_data[731]$_DFFE_PP_/CLK; 1 of 23146 pins over
    FAIL  ir           1 of 2 items passed
        fail drop/VDD: 3.0097 % (at most 3), 21.1 mV at u_fifo.g_slice[2].u_ram.u_macro (82.094, 22.56)
    FAIL  equiv        4 of 6 items passed
    FAIL  rtl          4 of 6 items passed
        fail registers: 1008 of 23112 registers' next states differ from the RTL: u_format.counter[1][0], ...
    FAIL  record       0 of 1 items passed
        fail pending/*: nothing fails under the pending row rca:record: remove the row

HALF and SHIFT meet setup in every corner, and hold at SS is met in every mode (the HALF and SHIFT lines repeat the
FULL hold lines above). Against ``final-6``'s sign-off: FULL setup -98.1 ps on 389 endpoints (6.41 ns) to -69.6 ps on
16 (0.42 ns), HALF setup -9.1 ps to met, FF hold -24.1 ps on 315 endpoints to -22.3 ps on 84, SS slew 12 pins to 6,
TT clock-pin slew 90.1 ps on 5 pins to 63.2 ps on 1. Power reads 118.9 mW (115.9 mW on ``final-6``'s record).

- All 16 setup misses start at ``desc_tdata[251]``. Its path carries two hold buffers of the tree stage and three
  (``eco_hold_*``, BUFx2) that the ECO's FF round added to meet its port margin at FF; that round does not load SS,
  so it cannot see what the buffers cost there (about 92 ps on this path). After this run the slow round writes each
  input port's setup slack at SS, and no round pads a port below 10 ps of it at 35 ps a buffer (commit ea49956). Both
  repair rounds run again with that rule on ``final-7``'s database (variant ``ecotest``, no route) left
  ``desc_tdata[251]`` at 32.0 ps of setup at SS and +4.7 ps of hold at FF, and four other ports short of the 20 ps
  hold margin but above zero, in the sessions' own timing; the fast round added 44 port buffers instead of 52.
- The hold misses end on the record FIFO's SRAM write data, whose model is typical only with a doubled derate.
- The six slew pins are the scan enable pins of split clock gates; the ECO's repair read no slew pin over on its
  session's parasitics.
- The record check failed only because the pending row for it still stood; the run wrote its figures to
  runs/signoff.csv, which are committed.
- The floorplan check in ``make signoff`` stopped on a file that the ECO did not copy into its results
  (the canonical RTLIL, for module paths); run again by hand with the file in place, it passed: core chains 1,505 to
  1,510 flops within 0.3%, one lockup latch, 23,145 of 23,145 flops on a chain, SLVT 15.3%, utilization of the L 58.2%
  after the tree and repairs (not judged). The ECO now copies the file.
- Own checks on this database, beside the sign-off run: ``make xcheck`` passes (54 of 54 items), ``make scancheck``
  passes (16 chains shift), ``make pulsecheck`` reads the shortest FULL core_clk pulse at 410.577 ps at SS and 419.857
  ps at FF against 426.667 ps (HALF passes).

Not run or not checked
----------------------

- ``make handoff`` built the views from this database and ``make integration-check`` passed on them (21 checks), but
  doc/integration.rst still compares the models of run ``final-6``'s views, and the planted faults were not run again.
- Rate change on this database (``make checks-routed``): the zero-delay run passes (shortest pulse 426.667 ps, 40
  switches, 46,499 records, 0 mismatches), and the SS run with each arc's own delays reads a shortest pulse of
  412.123 ps (fail, 40 switches). The FF run and the relaxed SS run with records had not finished when this record was
  written. The zero-delay run found no mismatch on a netlist that the equivalence check shows to be wrong at two
  registers, so its comparison did not expose the restitch fault.
- The clock step's delay buffers were counted, not timed; the clock check above is the only measure of them.
