Eighth full pass: from an empty build folder, with the finer supply mesh
========================================================================

Run ``final-9``: ``make signoff FLOW_CORES=12 SIGNOFF_ARGS=--record`` in a clone of commit 7f6b1c9 with an empty build
folder (the folder of ``final-8`` was gone), started at 03:53 UTC. ``flow/pdn.tcl`` was changed in the clone before the
floorplan stage began, to the M8 and M9 pitch of commit 5eea2c4 (10.8 um, runs/ir-grid-1.rst); the rest of the flow
up to the detailed route is that of ``final-8``. Commits up to 2dd8643 (the ECO's parasitics of changed nets,
flow/eco_parasitics.tcl) were checked out in the clone before the ECO. All figures are at SS with the 5% derate in the
flow constraints unless stated, from the flow's logs.

Stages to the global route
--------------------------

The flow repeats ``final-8`` exactly where the two share their scripts: the setup repair after the tree ended at
+24.0 ps, the tree stage's hold repair took 802 buffers at SS and 2,686 at FF (3,488), ORFS's global route gave
1,222,542 um without overflow, and the global route step read the core pins at 315.5 to 429.2 ps before its tree
correction and 322.4 to 396.2 ps after it (9 nets split with 54 buffers, one delay buffer of the tree stage out,
15 cells larger, 2 delay buffers), +10.6 ps of setup after its repair and FF hold from -9.2 to +14.5 ps with 925
buffers. The M8 and M9 straps touch none of this: signals route on M2 to M7.

This machine ran the stages about twice as fast as the one of ``final-8``: synthesis 1.5 minutes, placement with its
repair 8 minutes, the tree stage with its edit steps 30 minutes, ORFS's global route 22 minutes and its three steps
17 minutes.

Checkout into the running clone
-------------------------------

The checkout of later commits into the clone, made while the global route step ran, gave ``flow/pdn.tcl`` a new
date. When the route stage started, ORFS took that as a change and ran the grid and placement stages again, without
the flow's edit steps, and stopped at the tree stage (``PLL buffers not found``). Nothing from the tree stage on had
been written again: the tree and global route databases kept their dates and contents. The dates of the floorplan
and placement files were set back to before the tree stage's, and ``make signoff`` was started again at 05:24 UTC;
it went straight to the detailed route. The floorplan and placement databases in the build folder are since then
ORFS's unedited outputs, and the tree stage's ORFS log is that of the stopped attempt. No later stage reads them.
