Fifth full pass, clock nets on M5 to M7
=======================================

Run ``final-6``: ``make signoff FLOW_CORES=12 SIGNOFF_ARGS=--record`` from a clean clone of commit 285f0ae, which
routes clock nets on M5 to M7 (M4 to M7 before) and split the core clock gates to groups within 15 um (25 um before).
The run started at 21:08 UTC. Figures are at SS with 5% OCV unless stated.

The tree step with 15 um groups
-------------------------------

The tree step stopped in its detailed placement::

    gate splitting: 250 of 7739 core gates split, 7343 clones
    late leaves: latest core register at 505.7 ps, 1 leaf buffers upsized
    core leaves: 7795, registers at 404.5 to 496.2 ps
    core leaves: 464 padded
    core leaves: 7795, registers at 415.4 to 548.3 ps
    core leaves: 7789 padded
    [INFO DPL-0034] Detailed placement failed on the following 292 instances:
    [ERROR DPL-0036] Detailed placement failed.

At 15 um a gate whose registers spread over a bank buffer is cut into many groups of one or two registers, so the
tree had 7,795 leaves against 4,799, its registers spread over 133 ps, and the second round of leaf padding put a
buffer behind nearly every leaf, which the rows around the bank buffers could not hold. The span went back to 25 um
(commit f804d7e), and the run went on from the tree step in the same folder: synthesis and placement are those of
the clean clone (the span is read first by the tree step), and the placed database read the same slack as run
``final-5``'s (flow SDC -304.8 ps before the placement repair, -63.2 ps after).

Flow
----

======================================= ==================== ====================
Item                                    final-5              final-6
======================================= ==================== ====================
core gates split, copies                200, 4,347           200, 4,347
tree registers (pll_a estimate)         397.9 to 456.6 ps    397.9 to 456.6 ps
setup after the tree's repair           -26.4 ps             -26.4 ps
hold buffers (10 SS and 20 FF steps)    6,700                6,700
global route overflow                   0                    0
buffers of the global-route repair      1,595 (768 slew)     1,516 (736 slew)
global route step                       40 min               39 min
detailed route                          71 min, 40.2 GB      114 min, 40.4 GB, 0 viol.
======================================= ==================== ====================

The tree step gave the same database as in ``final-5`` (the same gate copies, tree, setup and hold buffers), so the
clock layers are the only change from there on. The global route's report::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              914581        312925           34.22%             0 /  0 /  0
    M3             1319729        542915           41.14%             0 /  0 /  0
    M4             1015987        296475           29.18%             0 /  0 /  0
    M5             1104975        208905           18.91%             0 /  0 /  0
    M6              819046        145255           17.73%             0 /  0 /  0
    M7              830220         31105            3.75%             0 /  0 /  0
    Total          6004538       1537580           25.61%             0 /  0 /  0
    global route: 9 slew and 0 capacitance violations left

The detailed router went from 45,053 violations after its first pass to 8,435, 7,017, 181 and 5, held at 2 for
eleven passes, and ended at none after 18 passes, in 114 minutes (``final-5``: 71). The vias from M1 to M4 grew in
number where clock nets now climb to M5.

Own checks on the routed database
---------------------------------

Run beside the sign-off run, each in its own work folder, on the final database and its SPEF:

- Clock tree (``make clockcheck``)::

      clock: full core, 22748 clock pins (12 of SRAMs), arrival 292.7 to 392.0 ps
      CHECK clock_full_core_insertion_ps 392.0 380 FAIL
      CHECK clock_full_core_skew_ps 99.4 80 FAIL
      CHECK clock_full_trace_insertion_ps 302.3 350 pass
      CHECK clock_full_trace_skew_ps 51.6 80 pass
      CHECK clock_half_core_insertion_ps 390.9 380 FAIL
      CHECK clock_half_core_skew_ps 99.4 80 FAIL

  Against ``final-5`` (396.4 ps and 99.2 ps) the clock layers took 4.4 ps off the latest pin and nothing off the skew:
  the global-route estimate of ``final-4``'s tree had promised more (126 pins at 380 ps or later against 937), and
  the latest pins still stand 12 ps over the limit. The earliest pins (292.7 ps) set the skew as much as the latest.
- Floorplan check with ``--stage final``: pass (routing layers M2 to M7, 16 chains, core chains 1,515 to 1,520 flops
  within 0.3%, one lockup latch, 23,286 of 23,286 flops on a chain).

Sign-off
--------

The sign-off run inside ``make signoff`` (extracted parasitics, three modes, SS, TT and FF) had not ended when this
record was written (03:09 UTC): the checks below had given their lines, and record, routing and the rest had not,
so this run wrote no runs/signoff.csv and its verdict is not known. Passed by then: size, structure, placement,
design, bench, coverage, crossings, mutants, equiv, gatesim, grid, power, lvs, parasitics, corners, macros, ir, drc,
exceptions, constrained, sdc and rtl. Its lines for the open checks::

    OPEN  slack        43 of 54 items passed
        fail setup/full/SS: -0.098116 ns (at least 0), u_qp.g_context_slice[0].kept[20]$_DFFE_PP_/QN to
             u_table.g_bank[2].u_sram.u_macro/addr_in[4]; 389 of 52697 endpoints miss, by 6.411 ns in all
        fail hold/full/SS: -0.019899 ns, u_table.g_bank[2].u_buffer.entry_data[906]$_DFFE_PP_/QN to
             u_table.g_bank[3].u_buffer.entry_data[1272]$_DFFE_PP_/SI; 10 of 52676 endpoints miss
        fail hold/full/TT: -0.023675 ns; 33 of 52676 endpoints miss
        fail hold/full/FF: -0.024138 ns, u_table.g_bank[2].g_slice[7].entry_select[3]$_DFF_P_/QN to
             u_table.g_bank[2].u_buffer.entry_data[364]$_DFFE_PP_/SI; 315 of 52676 endpoints miss
        fail setup/half/SS: -0.00906 ns, u_egress.skid_valid$_SDFFE_PP0P_/QN to u_egress.rec_tdata[42]$_DFFE_PP_/D;
             1 of 52697 endpoints miss
    OPEN  electrical   16 of 19 items passed
        fail slew/full/SS: 12 pins over; worst _078004_/A1 0.3508 ns (at most 0.32), _078001_/Y 0.34 ns
    OPEN  clocks       21 of 24 items passed
        fail slew/full/TT: 90.074 ps (at most 60), u_table.g_bank[3].u_buffer.entry_data[861]$_DFFE_PP_/CLK; 5 of
             23287 pins over

=============================== ========================== ==========================
Item                            final-5                    final-6
=============================== ========================== ==========================
FULL setup, SS                  -138.9 ps, 397 endp.,      -98.1 ps, 389 endp.,
                                6.85 ns                    6.41 ns
HALF setup, SS                  -5.4 ps, 1 endpoint        -9.1 ps, 1 endpoint
hold, SS / TT / FF              -6.8 / -17.2 / -30.4 ps    -19.9 / -23.7 / -24.1 ps
hold endpoints at FF            367                        315
slew pins over, SS              4                          12
clock-pin slew, TT              98.5 ps on 2 pins          90.1 ps on 5 pins
core insertion, skew            396.4 ps, 99.2 ps          392.0 ps, 99.4 ps
=============================== ========================== ==========================

The worst FULL path is now a queue-pair context register into the bank 2 table SRAM's address, no longer the write
buffer's head into its write data; the paths were not read further in this run. The same misses stand in every class
as in ``final-5``, with the same causes as far as their endpoints show (bank buffer scan paths for hold, a split gate's
registers for clock-pin slew, the record output stage in HALF). Not read: the paths behind the new worst FULL
endpoint, and the 12 slew pins. The rate-change runs, the four-state and scan runs on the routed netlist, the hand-off
and the integration check come after the sign-off run in ``make signoff`` and had not run.
