Release run on a kept build folder
==================================

Run ``final-11``: ``make signoff FLOW_CORES=12 SIGNOFF_ARGS=--record`` in a fresh clone of commit 43241f5, after
``make mtimes``, started at 21:17 UTC. Its build folder held run ``final-10``'s flow variant ``base`` alone (results,
logs, reports and objects, copied from that run's build folder), and no ECO variant. The commits from f1b7f89, which
built ``base``, to 43241f5 change no file that a stage before the ECO reads (``git diff --stat f1b7f89..43241f5``:
a comment in the Makefile, the README, doc/integration.rst, flow/eco.mk, flow/eco.tcl, flow/eco_vt.tcl, runs/,
scripts/checks.mk and signoff/pending). Make and the stage hashes found every stage up to the route up to date, so
the run redid none of them; ORFS merged final-10's GDS again from the same DEF (15 s), since its merge rule depends
on a phony check. From the ECO on, every step ran in this run, with the present scripts: both ECO passes, the
threshold swap, the sign-off run, the floorplan check, the hand-off views, the integration check and the own checks
on the routed database. The run therefore stands for a clean ``make signoff`` of 43241f5 whose stages up to the
route are final-10's. Nothing else heavy ran beside it. All figures are at SS with the 5% derate in the flow
constraints unless stated, from the flow's logs.

First ECO pass (variant eco1)
-----------------------------

The first slow round read final-10's database and extraction and did what final-10's own ECO did, line for line
(same scripts for that round, same input, 12 threads)::

    eco before (slow): setup -46.2 ps, tns -379.0 ps, hold 28.5 ps, tns 0.0 ps, 0 slew, 0 capacitance, 93699 instances
    eco clock: 5 delay buffers in front of 5 leaves and 0 sink pins, earliest pin 298.8 ps by their count at 18 ps a buffer
    eco after setup repair: setup 20.0 ps, tns 0.0 ps, hold 28.5 ps, tns 0.0 ps, 0 slew, 0 capacitance, 93961 instances
    eco: 2157 nets to route again

The second slow round, which final-10's ECO did not have, read the 2,157 nets on placement estimates and found
setup short again, and the fast round padded four stopped ports' branches, which final-10's did not either::

    eco before (slow): setup -18.1 ps, tns -18.1 ps, hold 28.5 ps, tns 0.0 ps, 0 slew, 0 capacitance, 93961 instances
    eco after setup repair: setup 20.2 ps, tns 0.0 ps, hold 28.5 ps, tns 0.0 ps, 0 slew, 0 capacitance, 93961 instances
    eco before (fast): setup 210.4 ps, tns 0.0 ps, hold -0.0 ps, tns -0.0 ps, 0 slew, 0 capacitance, 93961 instances
    eco: 60 buffers on port paths
    eco: 7 buffers on branches of stopped ports
    eco after hold step 1: setup 210.4 ps, tns 0.0 ps, hold 6.4 ps, tns 0.0 ps, 0 slew, 0 capacitance, 94028 instances

The incremental route (2,688 nets) stopped before its first pass on the same pin as final-10's::

    [ERROR DRT-1231] Pin u_table.g_bank\[1\].u_buffer.entry_data\[1251\]$_DFFE_PP_/D does not have access point

and the route rule took that pin's net up as well and started again; the second attempt ended with 0 violations
after 8 passes (26,338, 3,278, 1,947, 171, 34, 16, 11, 0). The pass ended with its final views at 22:46 UTC.

Second ECO pass (variant eco2)
------------------------------

On the first pass's routed database and its own extraction, with no clock edits (22:46 to 00:03 UTC)::

    eco before (slow): setup -25.4 ps, tns -25.4 ps, hold 28.2 ps, tns 0.0 ps, 1 slew, 0 capacitance, 94028 instances
    eco after setup repair: setup 20.1 ps, tns 0.0 ps, hold 28.2 ps, tns 0.0 ps, 0 slew, 0 capacitance, 94041 instances
    eco: 1513 nets to route again
    eco before (slow): setup 13.4 ps, tns 0.0 ps, hold 28.2 ps, tns 0.0 ps, 0 slew, 0 capacitance, 94041 instances
    eco after setup repair: setup 20.0 ps, tns 0.0 ps, hold 28.2 ps, tns 0.0 ps, 0 slew, 0 capacitance, 94041 instances
    eco before (fast): setup 210.6 ps, tns 0.0 ps, hold -0.2 ps, tns -0.2 ps, 0 slew, 0 capacitance, 94041 instances
    eco: 28 buffers on port paths
    eco: 1 buffers on branches of stopped ports
    eco after hold step 1: setup 210.6 ps, tns 0.0 ps, hold 5.4 ps, tns 0.0 ps, 0 slew, 0 capacitance, 94078 instances
    eco: 1672 nets to route, 0 without guides

The first pass's route left -25.4 ps and one pin over the slew limit, where final-10's first pass (without the second
slow round) had left -39.5 ps and three pins. The route took 1,672 nets and ended with 0 violations after 10 passes,
with no access-point stop.

Threshold swap and final views (variant eco)
--------------------------------------------

On the second pass's routed database and extraction (00:03 to 00:17 UTC)::

    eco vt before (slow): setup 14.1 ps, tns 0.0 ps, hold 28.5 ps, tns 0.0 ps
    eco vt: 0 endpoints under the margin of 10 ps
    eco vt: 0 cells swapped
    eco vt after the hold check (fast): setup 210.8 ps, tns 0.0 ps, hold 5.6 ps, tns 0.0 ps

No endpoint was under the swap's margin, so the step changed no cell and wrote the second pass's database as the
variant ``eco``, with its own final report, extraction and GDS.

Sign-off
--------

``signoff run signoff/rca.toml --record`` on variant ``eco``, inside ``make signoff`` (00:17 to 01:02 UTC)::

    figures: ... power_mw=117.44 period_ns=0.85333 setup_slack_ns=0.01412 hold_slack_ns=0.005577 ...
    SIGNOFF PASS rca: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run rewrote runs/signoff.csv with these figures.

=================================== =============== ===============
Figure (sign-off, worst of the      eco3            final-11
modes unless named)                 (final-10)      (eco)
=================================== =============== ===============
FULL setup, SS                      +11.2 ps        +14.1 ps
HALF / SHIFT setup, SS              +255.0 / +649.4 +255.6 / +649.5
Hold SS / TT / FF                   +22.5 / +15.3 / +22.7 / +14.6 /
                                    +6.2 ps         +5.6 ps
Pins over the slew limit            0 (270.2 ps)    0 (271.3 ps)
Clock-pin slew, TT                  44.9 ps         44.7 ps
Static drop, power                  2.27%, 117.4 mW 2.27%, 117.4 mW
Instances before fill               94,083          94,078
Verdict                             PASS            PASS
=================================== =============== ===============

The worst FULL setup endpoint is ``u_ingress.sweep_valid`` into bank 0's SRAM ``wd_in[33]`` (+14.1 ps); the worst
hold, the same in all three modes at FF, is bank 1's write buffer ``entry_data[192]`` into its SRAM's ``wd_in[70]``
(+5.6 ps); the slowest pin slew is ``clkgate_split_4012/ENA`` (271.3 ps at SS); the static drop peaks at the FIFO's
third SRAM (15.9 mV on VDD). The floorplan check on the final database passes (SLVT 12,878 of 87,052 cells, 14.8%;
utilization of the L 58.3% after the tree and repairs, which it notes and does not judge).

Hand-off and integration check
------------------------------

``make handoff`` and ``make integration-check`` inside the run, on variant ``eco`` and the sign-off run's extraction:
the twelve model comparisons pass (``CHECK compare_<mode>_<corner>_<as_written|without_tree> 0 0 pass``) and so do the
nine checks of the integration check (``CHECK integration 0 0 pass``, pll_a routed 25.056 um and pll_b 24.402 um from
the stand-in in the notch).

Own checks on the routed database
---------------------------------

``make checks-routed`` inside the run, beside the sign-off run (00:17 to 01:53 UTC):

- four-state reset runs (``CHECK xsim 1 1 pass``) and scan shift through all 16 chains (``CHECK scan 1 1 pass``, core
  chains 1,505 to 1,510 flops);
- ``make clockcheck``, 5% derate::

    CHECK clock_full_core_insertion_ps 371.3 380 pass
    CHECK clock_full_core_skew_ps 73.6 80 pass
    CHECK clock_full_trace_insertion_ps 265.6 350 pass
    CHECK clock_full_trace_skew_ps 20.0 80 pass
    CHECK clock_half_core_insertion_ps 369.8 380 pass
    CHECK clock_half_core_skew_ps 73.6 80 pass

- ``make pulsecheck``: FULL low phase 410.587 ps at SS and 419.827 ps at FF (FAIL against 426.667 ps), HALF 622.940
  and 632.220 ps (pass), the same figures as on ``eco3``;
- rate change at zero delay with 1,000-descriptor bursts (63 minutes)::

    CHECK rate_zero_shortest_pulse_ps 426.667 426.667 pass
    CHECK rate_zero_records 46499 46499 pass
    CHECK rate_zero_switches 40 40 pass

- rate change with each arc's own delays: with the link idle at SS (32 minutes), and with 200-descriptor bursts at FF
  (94 minutes) and at SS with every clock x1.25 (80 minutes)::

    CHECK rate_sdf_SS_pulses_shortest_pulse_ps 412.126 426.667 FAIL
    CHECK rate_sdf_FF_shortest_pulse_ps 420.816 426.667 FAIL
    CHECK rate_sdf_FF_records 13507 13507 pass
    CHECK rate_sdf_SS_relaxed_shortest_pulse_ps 518.792 533.333 FAIL
    CHECK rate_sdf_SS_relaxed_records 13507 13507 pass

  The FF run reads a distortion of 4.2 ps in steady FULL running and the same shortest low phase in the switch
  windows (420.816 ps), so switching adds nothing to the mux path's distortion.

The pulse-width misses are the open rate-change requirement (signoff/pending, rate_switch), and they make
``make signoff`` end with ``make: *** [Makefile:45: signoff] Error 1`` although every other step passed.

Release check
-------------

``signoff run signoff/rca.toml --release --out <own folder>`` in the run's clone on the same database, beside the
hand-off and the own checks (01:03 to 01:48 UTC)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rca: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout picture (runs/layout.png) is ``make picture`` on this database.
