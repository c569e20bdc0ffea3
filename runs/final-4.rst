Third full pass, make signoff from a clean clone
================================================

Run ``final-4``: ``make signoff FLOW_CORES=12`` from a clean clone of commit 87cee39, with no hand step. It takes the RTL
of the fourth timing round and the descriptor input register that loads every cycle (fe35aa4), with three flow fixes
from the sign-off run of ``final-2``: extra hold uncertainty at the FIFO SRAMs' write clocks in the hold step, a fanout
limit of 24 in the electrical repairs after the tree and on the global route, and a 30% slew margin on the global
route. The run took 08:44 to 13:14 UTC. Figures are at SS with 5% OCV unless stated.

Flow
----

======================================= ==================== ====================
Item                                    final-2              final-4
======================================= ==================== ====================
setup after the tree's repair           -95.4 ps             -58.8 ps (TNS -4.3 ns)
hold steps, SS and FF                   12 and 4             10 and 20 (cap)
hold buffers                            not counted          6,689
buffers of the global-route repair      192                  1,500 (749 slew misses)
global route overflow                   0                    0
detailed route                          85 min, 38.7 GB      62 min, 40.6 GB
======================================= ==================== ====================

The fanout limit first made the scan enable the worst path (-2.55 ns on an SE pin, from the buffer trees), which the
setup repair then mended. The global route read 2 slew misses after its repair.

Sign-off
--------

The sign-off run inside ``make signoff``: 25 checks pass, among them crossings, DRC (judged rules), LVS, IR, power,
equivalence and the netlist simulations. Record fails because runs/signoff.csv held run final-2's figures.

=============================== ======================== ==========================
Item                            final-2                  final-4
=============================== ======================== ==========================
FULL setup, SS                  -153.9 ps, 1,895 endp.   -106.5 ps, 723 endp., 21.7 ns
hold, worst                     -31.9 ps (SS), -23.8 FF  -29.7 ps (SS), -54.9 ps (FF)
slew pins over, SS              1,204                    2
clock-pin slew, TT              64.1 ps on 140 pins      89.3 ps on 5 pins
port skew                       met                      59.9 ps on 1 register
power, FULL                     114.9 mW                 115.9 mW
=============================== ======================== ==========================

Worst paths::

    setup/full/SS: -0.1065 ns, u_reset.u_core_in_core.stage[0][1]$_DFF_P_/QN to clkgate_split_85/ENA
    hold/full/FF: -0.054923 ns, u_table.g_bank[0].u_buffer.entry_data[290]$_DFFE_PP_/QN to
                  u_table.g_bank[2].u_buffer.entry_data[1388]$_DFFE_PP_/SI; 382 of 52676 endpoints miss
    slew/full/TT (clocks): 89.296 ps, u_table.g_bank[3].u_buffer.entry_data[1272]$_DFFE_PP_/CLK

The descriptor path into the input register is gone from the list.

Clock arrivals read on the final database with its SPEF and the FULL SDC at SS (a script outside the repository, after
the run): of 22,760 core clock pins, 21,900 arrive between 310 and 370 ps and 826 after 385 ps. The late ones all hang
below one level-5 tree buffer, ``clkbuf_5_10_0_core_clk`` at (226, 34) um, which the builder hangs 43 um east of its
parent ``clkbuf_4_5_0_core_clk`` (183, 42) and which drives, among seven leaves beside it, ``clkbuf_leaf_150_core_clk``
back at (178, 41), next to that parent::

    clkbuf_4_5_0_core_clk/Y     arr 225.2  slew 26.3
    clkbuf_5_10_0_core_clk/Y    arr 327.7  slew 41.8  fanout 8
    clkbuf_leaf_150_core_clk/Y  arr 379.2  slew 56.4  fanout 20
    clkgate_split_2123/GCLK     arr 420.7  slew 42.6  (u_table.g_bank[2].u_buffer.entry_data[1264] to [1267])

That one level takes 102 ps where its neighbours take about 35 ps. The time is in the parent's net: its routed wire
(read from the final database) is 165 um long, 100 um of it on M5, with 52 vias, about twice the distance between the
buffers, and it delivers the rising edge 52 ps after the parent's output with 158.6 ps of slew at ``clkbuf_5_10_0``'s
input. The placement estimate of the same tree (run ``final-5``'s tree database, which has the same tree) gives that
wire 9 ps and 35 ps of slew, so neither the tree builder nor the balancing after it could see the miss. The two
buffers stand in the channels on either side of the table SRAMs of banks 1 and 2 (x 186.5 to 223.9 um, y 0.6 to 84.6
um), whose obstructions cover M1 to M4, and the global route's guides for the net run north to y = 91 um, round the
SRAMs' north end, and back.

Two global routes of the same tree database, outside the flow (a script outside the repository, 4 threads, without the
step's electrical repair and incremental route), read the clock arrivals on global-route parasitics with the FULL SDC.
With the flow's clock layers (M4 to M7) the parent net gives ``clkbuf_5_10_0`` its edge 9.5 ps after the parent, as the
placement estimate does, so the detour of the final database came later, in the incremental route after the step's
repair or in detailed routing. Over all core pins the two read:

=========================== ================= ================= ============================
Clock layers                earliest          latest            pins at 380 ps or later
=========================== ================= ================= ============================
M4 to M7 (the flow's)       289.1 ps          412.1 ps          937
M5 to M7                    286.9 ps          403.9 ps          126
=========================== ================= ================= ============================

Both still miss the skew limit on a few pins at either end; neither was taken further. The branch is
the cause of:

- the core insertion (422.2 ps) and skew (124.4 ps) misses of ``make clockcheck``;
- the hold misses: the worst launches from ``g_bank[0].u_buffer.entry_data[290]`` (clock at 334.7 ps, below
  ``clkbuf_5_8_0``) into ``g_bank[2].u_buffer.entry_data[1388]/SI`` (421.8 ps, below leaf 150), 87 ps of skew on a
  scan shift path;
- the port-skew miss on ``g_bank[3].u_buffer.entry_data[278]`` (406.3 ps, below ``clkbuf_leaf_142``, the same branch).

The clock-pin slew miss has another cause: the split gate ``clkgate_split_2623`` (ICGx2 at (148.6, 53.7) um) drives
two registers 23 um apart, ``g_bank[3].u_buffer.entry_data[1290]`` beside it and ``entry_data[1272]`` at (171, 54),
with 98.9 ps of slew at SS on its output. The gate splitting allows 25 um of half-perimeter for a group.

Own checks on the routed database
---------------------------------

- Four-state reset run: 55 of 55 pass. Scan shift: all 16 chains pass.
- Rate change at zero delay: pass (427.0 ps, 40 switches, 0 mismatches). With SS delays: fails, 877 of the first
  1,086 records wrong and no switch reached, from the timing misses.
- Clock tree (``make clockcheck``): core insertion 422.2 ps and skew 124.4 ps in FULL and HALF (limits 380 ps and 80
  ps), trace 302.1 ps and 50.2 ps (met).
- Floorplan check on the final database: pass.
- Hand-off views: stopped at the first session (a flow procedure used before its file was sourced), so the
  integration check had no LEF and failed. With the script fixed (commit ad46a2e), ``make -o gds handoff`` and ``make
  integration-check`` on the same final database wrote every view (Liberty for three modes at SS and FF, the LEF of the
  L, GDS, netlist, SPEF, SDCs, pin orders) and the integration check passed::

      integration: 2 OVERLAP rectangles cover 75.0% of the 259.2 um square
      CHECK route_drc_markers 0 0 pass
      CHECK route_open_nets 0 0 pass
      CHECK integration 0 0 pass

Not done
--------

The ECO round on this database. A second sign-off run on it with ``--record`` (commit 87cee39, ``-j 8``) gave the same
figures and wrote runs/signoff.csv: SIGNOFF OPEN, 25 passed, slack, clocks and electrical open.
