Fourth full pass, with the placement repair
===========================================

Run ``final-5``: ``make signoff FLOW_CORES=12`` from a clean clone of commit 7027655, with no hand step. Its RTL is
that of run ``final-4`` (commit fe35aa4); the flow adds the setup repair at SS on the detailed placement
(runs/place-5.rst). The run started at 15:40 UTC. Figures are at SS with 5% OCV unless stated.

Flow
----

======================================= ==================== ====================
Item                                    final-4              final-5
======================================= ==================== ====================
placed FULL setup (mode SDC)            not read             +13.7 ps
setup after the tree, before repair     -850.6 ps            -621.7 ps
setup after the tree's repair           -58.8 ps (TNS -4.3)  -26.4 ps (TNS -0.14 ns)
buffers of the tree's setup repair      not counted          2,498 (905 nets)
hold steps, SS and FF                   10 and 20 (cap)      10 and 20 (cap)
hold buffers                            6,689                6,700
global route overflow                   0                    0
buffers of the global-route repair      1,500 (749 slew)     1,595 (768 slew)
detailed route                          62 min, 40.6 GB      71 min, 40.2 GB, 0 violations
======================================= ==================== ====================

The tree builder placed the same tree as in run ``final-4`` (its buffers stand at the same places), since the repair
moved no register. The global route took 40 minutes, against 21 in ``final-4``, beside other jobs on the machine.

Sign-off
--------

The sign-off run inside ``make signoff``, with extracted parasitics, all three modes and the SS, TT and FF corners.
The run ends ``SIGNOFF FAIL rca (not signed off): 25 passed; failed: record; open: slack, clocks, electrical``. Among the
passes are crossings, DRC, LVS, IR, power (115.95 mW in the FULL workload), routing, equivalence and the netlist
simulations. Record fails because runs/signoff.csv holds the figures of ``final-4``::

    fail hold_slack_ns: -0.030424, recorded as -0.054923 (within 0.0171)
    fail setup_slack_ns: -0.13893, recorded as -0.1065 (within 0.0171)

Its lines for the open checks::

    OPEN  electrical   16 of 19 items passed
        fail slew/full/SS: 4 pins over; worst _080220_/A2 0.3593 ns (at most 0.32), _080219_/Y 0.3561 ns (at most 0.32)
    OPEN  slack        43 of 54 items passed
        fail setup/full/SS: -0.13893 ns (at least 0), u_table.g_bank[2].u_buffer.head[4]$_SDFFE_PP0P_/QN to
             u_table.g_bank[2].u_sram.u_macro/wd_in[21]; 397 of 52697 endpoints miss, by 6.849 ns in all
        fail hold/full/SS: -0.006808 ns, u_table.g_bank[2].g_slice[5].entry_select[2]$_DFF_P_/QN to
             u_table.g_bank[2].u_buffer.entry_data[574]$_DFFE_PP_/SI; 4 of 52676 endpoints miss
        fail hold/full/FF: -0.030424 ns, u_table.g_bank[0].u_buffer.entry_data[1159]$_DFFE_PP_/QN to
             u_table.g_bank[3].u_buffer.g_late.g_slice[3].pending_if_move$_DFF_P_/SI; 367 of 52676 endpoints miss
        fail setup/half/SS: -0.005413 ns, u_egress.skid_valid$_SDFFE_PP0P_/QN to u_egress.rec_tdata[42]$_DFFE_PP_/D;
             1 of 52697 endpoints miss
    OPEN  clocks       21 of 24 items passed
        fail slew/full/TT: 98.488 ps (at most 60), u_table.g_bank[1].g_slice[2].entry_select[1]$_DFF_P_/CLK; 2 of
             23287 pins over

=============================== ========================== ==========================
Item                            final-4                    final-5
=============================== ========================== ==========================
FULL setup, SS                  -106.5 ps, 723 endp.,      -138.9 ps, 397 endp.,
                                21.7 ns                    6.85 ns
HALF setup, SS                  met                        -5.4 ps, 1 endpoint
hold, SS / TT / FF              -29.7 / -46.1 / -54.9 ps   -6.8 / -17.2 / -30.4 ps
hold endpoints at FF            391                        367
slew pins over, SS              2                          4
clock-pin slew, TT              89.3 ps on 5 pins          98.5 ps on 2 pins
port skew                       59.9 ps on 1 register      met
=============================== ========================== ==========================

What each miss comes from, read on the final database with its SPEF and the FULL SDC at SS (scripts outside the
repository):

- FULL setup: the worst path is the bank write buffer's head into the table SRAM's write data, the group that the
  fourth and fifth RTL timing rounds worked on (runs/place-4.rst). Launch and capture clocks are 10 ps apart (head[4]
  at 322.8 ps, the SRAM's clk at 332.7 ps), so the miss is in the data path, which the placement repair had met with
  ideal clocks and which the tree and the route took back. Fewer endpoints miss than in ``final-4`` and the total is a
  third, but the worst is 32 ps worse.
- Hold: scan shift paths between bank buffers again, launched below early leaves and captured below the late branch
  of ``clkbuf_5_10_0_core_clk``; the worst at FF is 24 ps better than in ``final-4``.
- Clock-pin slew: ``g_bank[1].g_slice[2].entry_select[1]`` reads 105.4 ps of clock slew at SS behind its split gate,
  as the gate of ``final-4``'s miss did.
- HALF setup: one path in the record output stage, 5.4 ps, new in this run.

Own checks on the routed database
---------------------------------

- Clock tree (``make clockcheck`` on the final database, run beside the sign-off run with its own work folder): core
  insertion 396.4 ps and skew 99.2 ps in FULL (395.2 ps and 99.2 ps in HALF), against 380 ps and 80 ps; trace 303.2 ps
  and 51.3 ps (met). ``final-4`` read 422.2 ps and 124.4 ps. The latest pins are still below leaf 150 of
  ``clkbuf_5_10_0_core_clk``, whose input now reads 78.9 ps of slew and 25 ps of wire delay (52 ps and 158.6 ps in
  ``final-4``); 472 pins arrive at 370 ps or later.
- Four-state reset runs on the routed netlist (``make checks-routed``): pass. Scan shift through all 16 chains: pass,
  chain lengths within 0.3% of each other on the core tree.
- Not finished: the rate-change runs (the zero-delay run was still running), the floorplan check on the final
  database, the hand-off views and the integration check. The machine that held the run was replaced before they
  ended, and its database went with it, so this run has no figures for them; ``final-4`` has (runs/final-4.rst).

The layout picture in the README is this run's final database, drawn by ``make picture`` with
``PICTURE_ODB=build/flow/results/asap7/rca/base/6_final.odb``.
