Rate change on the routed database of eco2
==========================================

We ran the four rate-change runs and the static pulse-width timing of runs/rate-change-1.rst again on the routed
database of ECO variant ``eco2`` (run ``final-9`` with a second ECO pass, runs/final-9.rst), with the scripts of
commit 3955b1a and that database's own extraction. The four runs ran side by side on four cores beside the flow and
took 30 to 83 minutes each, much less than the 2.5 hours of rate-change-1. The delayed runs with traffic again send
200 descriptors after each switch, not 1,000.

Results
-------

========================= ========== ======================== ===================== ===================== ===============
Run                       Delays     Clocks, traffic          Switch windows,       Steady FULL,          Records,
                                                              shortest high / low   shortest high / low   switches
========================= ========== ======================== ===================== ===================== ===============
zero                      none       real, 20 x 1,000         426.667 / 426.667     426.667 / 426.667     46,499 of 46,499,
                                                                                                          0 wrong, 40
sdf_SS_pulses             SS         real, link idle          435.513 / 412.122     435.513 / 412.122     none sent, 40
sdf_FF                    FF         real, 20 x 200           429.242 / 420.814     429.242 / 420.814     13,507 of 13,507,
                                                                                                          0 wrong, 40
sdf_SS_relaxed            SS         x 1.25, 20 x 200         542.179 / 518.788     542.179 / 518.788     13,507 of 13,507,
                                                                                                          0 wrong, 40
========================= ========== ======================== ===================== ===================== ===============

The zero-delay run passes in full: 114,745 pulses, none shorter than 426.667 ps, every record right, and the
tables, contexts and configuration read back intact after every switch. The delayed runs compare every record right
as well, so the function survives the switches at both corners. Their pulses are short by the mux path's duty-cycle
distortion alone. No switch window holds a pulse shorter than the steady FULL running, and the steady figures are
those of the earlier database within 0.1 ps::

    rate: FULL steady 10751 pulses, mean high 438.367 ps, mean low 414.966 ps, shortest high 435.513 ps, shortest low 412.122 ps, distortion 11.700 ps
    CHECK rate_sdf_SS_pulses_shortest_pulse_ps 412.122 426.667 FAIL
    rate: FULL steady 18311 pulses, mean high 430.887 ps, mean low 422.447 ps, shortest high 429.242 ps, shortest low 420.814 ps, distortion 4.220 ps
    CHECK rate_sdf_FF_shortest_pulse_ps 420.814 426.667 FAIL

Static timing of the mux path (``make pulsecheck``) on the same database and extraction:

================ ======= ============ ========== ========== ========== ==========
Mode, corner     State   Path rise    Path fall  High       Low        Shortest
                         (ps)         (ps)       (ps)       (ps)       limit 426.7
================ ======= ============ ========== ========== ========== ==========
FULL, SS         timer   66.07        82.15      442.75     410.59     FAIL
FULL, SS         low     65.31        74.21      435.57     417.77     FAIL
FULL, SS         high    65.36        79.85      441.16     412.18     FAIL
FULL, FF         timer   39.94        46.76      433.49     419.85     FAIL
FULL, FF         low     39.32        41.92      429.27     424.07     FAIL
FULL, FF         high    39.27        45.15      432.55     420.79     FAIL
HALF, SS         timer   64.66        81.73      657.07     622.93     pass
HALF, FF         timer   38.80        46.57      647.77     632.23     pass
================ ======= ============ ========== ========== ========== ==========

The simulation's SS low phase (412.122 ps) matches the static reading with scan_clk high at the root (412.18 ps), and
the FF one (420.814 ps) the FF reading (420.79 ps), within 0.06 ps.

The miss stays in signoff/pending with these figures. The three attempts of rate-change-1 (a sweep of every master on
the path, an inverting structure, the clock gate that the sweep found best) leave no path whose rise and fall delays
match at SS and FF alike, and with a source of exactly half its period high, any difference shortens one phase.

Not run or not checked
----------------------

- Bursts of 1,000 descriptors in the delayed runs with traffic (200 here).
- A delayed run with traffic at SS and the real clocks: eco2 misses FULL setup at SS by 17.4 ps on three port paths,
  so the relaxed run stands in for the record check at SS.
- The conversion's approximations are those of rate-change-1.

Commands
--------

::

    make ratecheck RATE_ODB=<eco2>/6_final.odb CHECKS_WORK=build/checks-eco2/zero
    make ratecheck-sdf RATE_ODB=<eco2>/6_final.odb RATE_SPEF=<eco2>/6_final.spef RATE_PULSE_ONLY=1 CHECKS_WORK=...
    make ratecheck-sdf RATE_ODB=<eco2>/6_final.odb RATE_SPEF=<eco2>/6_final.spef RATE_CORNER=FF RATE_BURST=200 CHECKS_WORK=...
    make ratecheck-sdf RATE_ODB=<eco2>/6_final.odb RATE_SPEF=<eco2>/6_final.spef RATE_SCALE=1.25 RATE_BURST=200 CHECKS_WORK=...
    make pulsecheck PULSE_ODB=<eco2>/6_final.odb PULSE_SPEF=<eco2>/6_final.spef CHECKS_WORK=build/checks-eco2
