Own checks on the routed database
=================================

We ran ``make checks-routed`` (three threads) on the final database of run ``final-1`` (RTL 22b0708, 79,624 cells)
and its SPEF, from the snapshot of commit 3036d67 that the first full sign-off run used. Each check was seen to fail on
a planted fault in runs/own-checks-1.rst, with the same scripts.

============================================== ================================================ ============ ======
Figure                                         Measured                                         Limit        Status
============================================== ================================================ ============ ======
Four-state reset run, FULL and HALF (R6)       no unknown control output, core_clk toggles      as specified pass
                                               through the core reset (5 to 11 edges)
Scan shift through 16 chains                   16 of 16 chains traced and shifted, chains 0     every chain  pass
                                               to 14 within 0.3%, chain 15 546 flops
Rate change, zero delay, 20 round trips        shortest core_clk pulse 427.0 ps, 40 switches,   >= 426.7 ps  pass
                                               46,499 of 46,499 records, 0 mismatches
Rate change, SS delays from the routed SPEF    427.0 ps shortest of 11,129 pulses, but 913      >= 426.7 ps, fail
                                               mismatches in the first 1,086 records and no     0 mismatches
                                               switch reached
Core insertion and skew, FULL                  297.6 to 357.9 ps, skew 60.3 ps                  380, 80 ps   pass
Core insertion and skew, HALF                  295.7 to 356.0 ps, skew 60.3 ps                  380, 80 ps   pass
Trace insertion and skew                       254.9 to 281.2 ps, skew 26.2 ps                  350, 80 ps   pass
============================================== ================================================ ============ ======

The clock figures include the 5% derate. Without it the core reads 340.9 ps of insertion and 57.5 ps of skew in FULL.
On placement estimates the same tree read 305.1 to 366.3 ps (runs/final-1.rst), so routing moved the arrivals by
under 10 ps.

The delayed rate-change run is the first on routed delays. Its netlist carries the SS delays of the extracted
parasitics, and run ``final-1`` misses FULL setup at SS by 93 ps and has hold unrepaired, so records go wrong from the
40th on::

    rate: record 40 is 37857de1c38704f8c604003822000000, the model gives 37857de152875352d704002820000000
    rate: 1088 descriptors accepted, 1086 records compared, 0 switches, 11129 pulses measured
    rate: FULL mean high 427.0 ps, mean low 427.0 ps, shortest high 427.0 ps, shortest low 427.0 ps, distortion 0.0 ps

The mux itself gave no distortion on routed delays (the 3 ps read on the tree database came from placement estimates).
The run says nothing yet about the rate change with routed delays, since it never reached a switch, and it stays open
until a database that meets timing exists.
