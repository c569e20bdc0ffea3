Supply mesh pitch against the static drop
=========================================

The sign-off run of ``eco-3`` read a static drop of 3.0097% on VDD against the limit of 3%, at the record FIFO's slice 2
SRAM (``u_fifo.g_slice[2].u_ram.u_macro``, 82.1, 22.6 um). Run ``ir-grid-1`` asks how much of that drop the M8 and M9
mesh carries, by comparing two pitches of that mesh on one placement.

Method
------

``make irgrid IR_ODB=<final-9>/3_place.odb`` (``scripts/ir_grid.tcl``, commit 03cd077) loads run ``final-9``'s placed
database with the slow corner, rebuilds the grid from ``flow/pdn.tcl`` with only the M8 and M9 strap pitch replaced
(``pdngen -ripup``, ``pdngen -reset``, then the file), and runs OpenROAD's static analysis on VDD with the whole top
layer as the source. The cells' power comes from OpenROAD's default activities (inputs at 0.2), not from the sign-off
workload, so the figures compare the two grids and are not the sign-off drop. VSS was not compared: OpenROAD's
connectivity check stops on it (PSM-0069) at six tap and edge cells on the row edge under the notch, whose rail pieces
it finds unconnected; the sign-off grid check, which reads the same grid, passed on ``eco-3``.

Result (``scripts/ir_grid_worst.py``, 0.63 V supply at SS)
---------------------------------------------------------

============================== ================ ===================================================== ===============
M8 and M9 pitch                Worst VDD drop   Worst point                                           Average drop
============================== ================ ===================================================== ===============
21.6 um (runs up to eco-3)     4.964 mV         ``u_fifo.g_slice[2].u_ram.u_macro`` (82.09, 22.56)    0.402 mV
10.8 um (commit 5eea2c4)       3.793 mV         the same pin                                          0.217 mV
10.8 um, the flow's own grid   3.777 mV         the same pin                                          n/a
============================== ================ ===================================================== ===============

OpenROAD finds the worst point where sign-off found it, and the finer mesh takes 24% off it. If sign-off's drop at that
point scales alike, 3.0097% becomes about 2.3%. That is an estimate from this comparison; the sign-off figure is that of
the first sign-off run on a database with the new mesh.

The straps stand on M8 and M9, above the signal layers (M2 to M7), so they take no signal track. Their vias to M7 land
on the M7 straps.

Not checked
-----------

- The sign-off drop with the new mesh (the next sign-off run gives it).
- VSS, for the reason above.
- The deck's rules on the added M8 and M9 straps and vias: the mesh keeps the widths, spacings and via cut pitches
  that passed the deck on ``eco-3``.
