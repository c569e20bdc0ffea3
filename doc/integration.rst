Integration notes
=================

These notes are for the chip team that places two copies of the block, one for each 800GbE capture port, beside the
packet parser, the trace writer and the clock generator. Figures come from the signed-off database of run
``final-14`` (the scripts of commit 39d50cb) and from the hand-off views that ``make handoff`` wrote from it inside
that run's ``make signoff``, unless a figure names another run. The rate-change requirement on the core clock's pulse
widths is open (below).

Outline and pins
----------------

The block is an L: a square of side S with its north-east quarter cut away for the clock generator and the port PLL.
S is 259.2 um, fixed at RTL freeze (the specification's Floorplan section derives it). The notch is the square from
(129.6, 129.6) to (259.2, 259.2) um. The die in the database is the bounding square, with rows, placement and every
routing layer blocked over the notch. The hand-off LEF gives the L as two OVERLAP rectangles (the south leg across the
whole width and the west leg above it), cuts every layer obstruction to the L and puts nothing over the notch. Signals
use M2 to M7, and M8 and M9 carry the supply mesh.

============================ ========== ================= ========================================================
Pins                         Layer      Edge              Order
============================ ========== ================= ========================================================
desc_tvalid, desc_tready,    M4         west              parser's bit order, south to north, below the
desc_tdata                                                interval-table macros (``flow/pins/desc_order.txt``)
test_mode, scan_en,          M4         west              with the descriptor pins
scan_in, scan_out
rec_tvalid, rec_tready,      M5         south             trace writer's bit order, east to west, west of the
rec_tdata, trc_clk,                                       command-table macros (``flow/pins/rec_order.txt``)
trc_rst_n
pll_a, pll_b                 M5         notch, south edge within 5 um of the notch's inner corner
scan_clk, rate_sel,          M4         notch, west edge  within 5 um of the notch's inner corner
core_rst_n
VDD, VSS                     M9         over the L        straps at a 10.8 um pitch
============================ ========== ================= ========================================================

OpenROAD's placement check honours the OVERLAP rectangles for standard cells but compares no block against another
block, and its routers read the layer obstructions, not OVERLAP. A clock generator that is itself a hard block must
therefore be checked against the L by geometry (``make integration-check`` does both for a stand-in of standard cells).

Clock mux
---------

The core clock is made inside the block by a glitch-free mux of pll_a and pll_b, so the parser must run from an
identical mux on the same rate_sel to keep the descriptor interface synchronous. The path from each PLL pin to the core
root (``u_clock.u_root/Y``) is an input buffer, the source's clock gate and the AO222 root. Note these constraints when
the block is timed at the top:

- Give pll_a (853.333 ps), pll_b (1,280 ps), trc_clk (1,250 ps) and scan_clk (10 ns) as clocks on the block's pins,
  propagated from the PLL and the clock generator. The core tree carries pll_a in FULL, pll_b in HALF and scan_clk in
  SHIFT. Each mode's SDC holds the other source's gate enable at zero by case analysis on an inner pin
  (``u_clock.u_gate_b.u_cell/ENA`` in FULL, ``u_clock.u_gate_a.u_cell/ENA`` in HALF).
- Never make pll_a and pll_b exclusive on their own. The mux's synchronizers are clocked by both, and their paths keep a
  ``set_max_delay -ignore_clock_latency`` of 0.8 ns with ``set_false_path -hold``. Where one SDC must serve both rates,
  create a ``-combinational`` generated clock of each source at ``u_clock.u_root/Y`` once the tree is built and make
  those two physically exclusive.
- rate_sel, core_rst_n and trc_rst_n are asynchronous and enter through two-flop synchronizers. Constrain each with
  ``set_max_delay -ignore_clock_latency`` of 0.8 ns and ``set_false_path -hold``, as the block's SDCs do. rate_sel
  changes only with the link idle and must then hold for 8 pll_b cycles (10.24 ns).
- The insertion delay from the PLL pins through the mux to the core registers is limited to 380 ps, so that the block's
  tree matches the parser's. ``final-14`` reads 375.8 ps at SS in FULL (374.6 ps in HALF), with 73.5 ps of skew
  (``make clockcheck``, 5% derate; 357.9 ps and 70.0 ps without it). The mux path itself takes 69.1 ps (rise) and
  85.1 ps (fall) of it at SS (``make pulsecheck``).
- The PLL's own duty cycle adds to the mux's distortion at the root. The mux path on run ``final-6`` lengthens the high
  phase and shortens the low phase by 8.9 ps at SS and 2.5 ps at FF with scan_clk low, and by 14.5 ps and 5.8 ps with
  scan_clk high, because the root's fall delay depends on the level at its scan_clk input (runs/rate-change-1.rst).
  Hold scan_clk low in FULL and HALF. With it low, the shortest core_clk phase is 417.7 ps at SS, against the
  specification's 426.7 ps.
- In SHIFT, scan_clk reaches three trees: the core tree through the root, the trace tree through the trace test mux
  (``u_trc_mux.u_cell/Y``) and the mux's four synchronizer flops through their own test muxes
  (``u_clock.u_sync_clk_a.u_cell/Y``, ``u_clock.u_sync_clk_b.u_cell/Y``). The shift SDC creates a generated clock at
  each of those test muxes, so that chain 15 and the chain that ends on the mux flops are timed against their own
  registers' arrival. Paths between the core and trace trees carry nothing in shift and keep the 0.8 ns bound of the
  functional crossing.

Resets
------

Both resets are low active and asynchronous at the pins. Each must be low for at least 8 cycles of the core clock and 8
of trc_clk (the interface specification derives the figure), and the core clock must keep running through a core
reset. rate_sel must not change while core_rst_n is low. The interface specification gives what each reset clears and
which records it loses.

Power and IR drop
-----------------

VDD and VSS are M9 straps over both legs of the L, fed from above. The sign-off run of ``final-14`` read 118.0 mW in
FULL for the workload, with the SRAMs at the statement of work's assumed 3.0 mW for each 256x128 macro and 1.2 mW for
each two-clock macro, and a static drop of 2.26% (15.8 mV) with every M9 strap held at the supply along its whole
length (``final-6``, with half as many M8 and M9 straps, read 3.00%). The block alone therefore takes three quarters of
the 3% that the specification allows. The chip's grid must bring
the supply to the block's M9 straps without a further drop, or the budget must be shared out between the chip and the
block, in which case the block's grid needs more metal. This is open.

Hand-off views
--------------

``make handoff`` writes the views from a final database. ``HANDOFF_RESULTS`` names its folder (by default the folder
that the sign-off configuration reads, so an ECO variant is taken once the configuration points at it),
``HANDOFF_PARASITICS`` the sign-off run's extraction and ``HANDOFF_DIR`` the output. When the folder is not this
checkout's own flow variant, the flow does not run first. ``make integration-check`` then places the LEF in a top of
its own.

=============================== ==============================================================================
File                            Content
=============================== ==============================================================================
rca.gds, rca.v                  layout and netlist
rca_SS.spef, rca_FF.spef,       extracted parasitics of each corner (the kit has one set of extraction rules,
rca_TT.spef                     so the three files are the same)
rca.lef                         the block as CLASS BLOCK, OVERLAP rectangles on the two legs of the L, layer
                                obstructions cut to the L, nothing over the notch
asap7_tech_overlap.lef          a copy of the kit's technology LEF with an OVERLAP layer, which the kit's lacks
rca_MODE_CORNER.lib             timing model for full, half and shift at slow (SS) and fast (FF), each written
                                in a session with that corner alone and from the mode's SDC without driving
                                cells
rca_MODE.sdc                    each mode's constraints as read for the model
desc_order.txt, rec_order.txt   the pin orders
=============================== ==============================================================================

Timing models against the block
-------------------------------

Each mode's model is compared with the block's own timing on the same database by ``make handoff`` (here its run inside
``final-14``, figures from its compare logs). Both sessions
time the same ports with a delay of zero against the port's clock at the pin, the mode's clocks and uncertainties and
a 5 fF load. The block session keeps the mode's case analysis and derates and reads the corner's SPEF. The model is read
as written, and once more without its min and max clock tree path groups. Slack in ps, setup / hold, FULL:

================ ================ ================ ================ ================ ================ ================
Port             Block, SS        Model as written Model, no tree   Block, FF        Model as written Model, no tree
================ ================ ================ ================ ================ ================ ================
desc_tdata[0]    942.8 / -213.4   880.7 / 163.0    966.0 / -189.1   935.8 / -171.1   898.9 / 83.8     950.0 / -156.4
desc_tdata[255]  769.2 / -213.4   717.2 / 164.1    802.6 / -188.1   832.4 / -171.9   801.5 / 83.6     852.7 / -156.6
desc_tvalid      819.5 / -257.1   765.0 / 118.4    850.3 / -233.8   851.1 / -174.9   819.0 / 80.2     870.2 / -160.0
desc_tready      205.4 / 512.6    574.2 / 491.3    222.1 / 576.7    455.1 / 313.1    707.6 / 299.3    467.4 / 350.5
rec_tready       1115.6 / -179.2  893.9 / 109.4    1131.2 / -159.5  1170.4 / -127.2  1040.2 / 48.0    1178.5 / -115.8
rec_tvalid       732.3 / 404.4    1011.9 / 219.5   743.0 / 456.8    940.4 / 229.4    1110.6 / 118.6   946.8 / 256.9
rec_tdata[0]     757.8 / 379.1    1033.7 / 191.3   764.9 / 428.6    966.2 / 206.7    1135.2 / 94.3    971.4 / 232.6
rec_tdata[255]   794.5 / 348.3    1069.1 / 159.7   800.3 / 397.0    979.8 / 193.9    1148.5 / 81.3    984.6 / 219.7
================ ================ ================ ================ ================ ================ ================

HALF gives the same differences within 1.3 ps on the same ports. In SHIFT, scan_in[0] and desc_tready on scan_clk
show the same pattern: without the tree path groups the model reads 11 to 24 ps more setup slack and 16 to 60 ps more
hold slack than the block at SS and FF. Ports on the generated shift clocks (chain 15 and the chain that ends on the
mux flops) are not compared.

- The models hold the clock tree inside every check and clock-to-output arc, and also list it as a min and max clock
  tree path at each clock pin (pll_a: 85.4 and 352.1 ps rising at SS, 51.2 and 240.2 ps at FF; the minimum is the
  mux's own synchronizer flops). OpenSTA adds that path to every check at the clock pin a second time. As written, input
  hold then reads 288 to 378 ps better than the block's at SS, and output setup 274 to 369 ps better. A top timed in
  OpenSTA must drop the two groups from the models, or it will pass hold at the descriptor inputs that the block fails.
- Without the groups, the models read 4.8 to 33.4 ps more setup slack and 11.4 to 64.1 ps more hold slack than the
  block. The models carry no derate, and give each clock-to-output arc one delay, the late one, so hold at the outputs
  is the most optimistic (up to 64.1 ps at SS and 37.4 ps at FF). Keep that margin at the top, or time hold with the netlist and SPEF.
- The path from each PLL pin to the core root is not in the models. Static timing of ``final-14`` gives 69.1 ps rising
  and 85.1 ps falling at SS, and 41.6 and 48.5 ps at FF, for pll_a (``make pulsecheck``).
- The SDCs in the views give the port delays against a register clock pin inside the block (``-reference_pin``), as
  sign-off reads them. They serve the netlist, not the models, whose arcs count from the block's pins.

What the views leave out
------------------------

- Antenna data. The LEF carries no antenna gate or diffusion areas, so ``check_antennas`` at the top cannot judge a net
  into the block (CHK-0070 on every signal pin).
- Power. The Liberty models have no leakage or internal power, and the LEF no current or IR data.
- Inner clock pins. The models fold the mux path and the tree into each arc, so the root's pulse widths and the
  insertion delay are not visible at the top. The figures above stand in for them.
- A typical corner. Models are written at SS and FF only.
- Signal integrity. No noise or crosstalk data is given, and the SPEF has no coupling to the top's wires.
- The SRAMs have a typical view only, with a 10% derate in the block's own timing, so every figure through them is an
  estimate.
- The pulse-width requirement at the core root. The mux path's duty-cycle distortion leaves the shortest core_clk low
  phase at 410.6 ps at SS and 419.8 ps at FF on ``final-14`` against half a FULL period
  (426.67 ps); the models cannot show it, since the root is inside every arc.
