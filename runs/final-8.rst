Seventh full pass: the tree stage again, the tree corrected on the global route
===============================================================================

Run ``final-8``: ``make signoff FLOW_CORES=12 SIGNOFF_ARGS=--record`` on run ``final-7``'s build folder, from a
clone of commit c0f066b, with the tree stage's edit steps run again first (its restitch had been fixed in commit
f3f8f27 after ``final-7``). Synthesis, floorplan and placement are ``final-7``'s (their scripts unchanged). All
figures are at SS with the 5% derate in the flow constraints unless stated, from the flow's logs.

Tree stage
----------

The tree builder's output is ``final-7``'s (same inputs); the balancing, late leaves and early registers read as
there (core leaves 295.8 to 378.8 ps, then 314.0 to 378.8 ps on placement parasitics). The restitch stitched 22,580
core flops again in tree order (chains of 1,505 and 1,506, one lockup latch on chain 11). The second setup repair
read 158 failing endpoints and ended at +24.0 ps; hold took 802 buffers at SS and 2,686 at FF (3,488, as in
``final-7``) to +11.8 ps at FF.

``signoff run --only equiv,rtl`` on the tree database (``4_cts.odb`` as the final database, no routing) passes both
checks: their only failures are the pending rows, which the run reports as having nothing under them.

Global route
------------

ORFS's global route took 48 minutes (2,894 s). Then, each in a session of its own:

- tree correction at SS (flow/grt_clock.tcl, runs/tree-closure-2.rst): core pins 315.5 to 429.2 ps before, 322.4
  to 396.2 ps after (spread 73.9 ps, median 362.4 ps, 95% at 377.0 ps); 9 nets split with 54 buffers, one delay
  buffer of the tree stage taken out, 15 cells larger, 2 delay buffers;
- setup repair at SS with an 11 ps margin: +10.6 ps, no failing endpoint;
- hold repair at FF (flow/grt_hold.tcl): -9.2 ps to +14.5 ps with 925 buffers; no slew or capacitance violation.

``signoff run --only equiv,rtl`` on the global-route database passes both checks in the same way.

A first start of this run from commit fc32e51 was stopped after its tree correction: a slow net with a sink among
its loads was not split, and the delay buffers then aimed at its 422.7 ps latest pin and padded 3,043 leaves with
3,524 buffers. Commit c0f066b changed both, and the step ran again from the global route's own database.

Detailed route
--------------

Detailed routing on M2 to M7 at 12 threads started at about 00:50 UTC. Its passes read 51,679 violations after the
first, then 14,790, 12,970, 1,275, 219, 76, 30 and 14 (``final-7``: 46,392, 12,923, 11,497, 642, 71, 17, 15 and
then 2 for several passes before 0). It was in its stubborn-tile passes at 14 violations at 03:18 UTC, when the
session's runs were stopped, so this run has no routed database yet; the route runs again from the global route.

Not run in this pass yet: the ECO, the sign-off run, the own checks and the hand-off views.
