First ECO on the routed database
================================

Run ``eco-1``: the ECO of commit 88dbb0d and its successors (``make eco``, flow/eco.tcl and flow/eco_route.tcl) on a
copy of the routed database of run ``final-1``, with the parasitics that the first sign-off run extracted from it. The
flow configuration is that of commit 71b3691, and the run used 4 threads. It did not reach a routed result: the detailed
route of the first round stopped on a pin without an access point after 27 minutes, and a second attempt (about 45
minutes at 33 GB) would have overlapped another job's use of the machine, so it was not started. Every figure below is
from the repair sessions, in which the nets that kept their wires carry the extracted parasitics and the changed nets
none (EST-0027).

How the ECO works
-----------------

Each round loads one corner, reads the flow constraints as after the tree, and reads the extracted parasitics of its
input. It removes the fillers, repairs, legalizes, removes the wires of every net whose pins changed or whose cells are
new, resized or moved, and routes them again from an incremental global route. The new and resized cells are the only
ones that the legalizer may move. The round then places fillers and writes the database.

- Slow corner round: slew and capacitance, port paths to a hold margin of 20 ps, register hold to 10 ps.
- Fast corner round: port paths to 20 ps, register hold to 5 ps, on parasitics that it extracts from the first round's
  route.
- The second round's database is the flow variant ``eco``, on which the final report writes the DEF, netlist, SPEF
  and GDS.

Setup is not repaired in this run. The script can repair the worst setup endpoint at SS ahead of hold
(``ECO_SETUP=1``), but the setup repair after the tree took 58 minutes on placement parasitics (runs/final-1.rst), and
whether it fights the hold repair on the routed database was not tried.

The hold repair stalls
----------------------

A single ``repair_timing -hold`` call at SS stalled twice, as it had after the tree in run ``final-1``. First it stopped
on ``scan_in[8]`` at -31.0 ps (with the margin) and kept adding one buffer per iteration for 1,140 iterations with the
TNS flat::

    1130 |  1 | 1258 | 0 | +0.3% | -30.982 | -176.826 | u_qp.host_qpn[1][166]$_SDFFCE_PN0P_/SI
    1140 |  1 | 1268 | 0 | +0.3% | -30.982 | -176.826 | u_qp.host_qpn[1][166]$_SDFFCE_PN0P_/SI

The input ports take their delays from a register clock pin's arrival, and the repair never moves such a path. With
the ports padded first, the next call stalled on a register path at -9.4 ps::

    900 |  0 |  898 | 0 | +0.2% |  -9.391 | -43.110 | u_table.g_bank[3].g_slice[5].entry_select[6]$_DFF_P_/SI

A new call from that state made progress at once, so the stall lives inside one call. The ECO therefore pads every
input port that misses a 20 ps margin with RVT buffers behind its input buffer, and then calls the hold repair in steps
of 0.25% of the instances, until a step leaves the worst hold slack where it was.

Slow corner round
-----------------

Flow constraints, SS, with sign-off's SS parasitics of run ``final-1``:

=========================== ============ ============= ========== =========== ============ ==========
Step                        Setup WNS    Setup TNS     Hold WNS   Hold TNS    Slew pins    Cells
=========================== ============ ============= ========== =========== ============ ==========
before                      -93.0 ps     -33.95 ns     -55.8 ps   -11.44 ns   3,582        86,638
after repair_design         -93.0 ps     -33.71 ns     -55.8 ps   -11.44 ns   606          86,906
after the port buffers      -93.0 ps                   -9.4 ps    -0.59 ns
after 7 hold steps          -93.0 ps     -33.68 ns     +10.0 ps   0           655          88,863
=========================== ============ ============= ========== =========== ============ ==========

The hold slack after the port buffers is that of the first hold step, which ran right after them. The round added 2,225
cells: 268 buffers and 9 resized cells in 169 nets for slew (mostly the scan enable at the split clock gates), 488 port
buffers on 248 ports (238 of the descriptor data inputs, 9 scan inputs and ``scan_en``) and 1,469 hold buffers. The slew
count after the repair counts the new nets without wires, which have no estimate (EST-0027), so it is not a sign-off
figure. The legalizer moved the new cells by 1,568 um in all, at most 19.7 um, and 1,799 routed nets lost their
wires, so 4,024 nets were left to route.

Route of the slow round
-----------------------

The global route found guides for all 4,024 nets. The detailed route then spent 15 minutes on pin access (4 threads)
and stopped 12 minutes into its first pass::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 30% with 2926 violations.
        elapsed time = 00:07:55, memory = 33096.14 (MB).
    [ERROR DRT-1231] Pin u_qp.pool_last_offset\[0\]\[711\]$_DFFE_PP_/SE does not have access point

The flop did not move, and its scan enable net (``net8557``, 41 pins) kept its wire, so the stop is on a net that the
ECO did not touch. ``make eco`` now restarts such a route with the named pins' nets taken up as well (at most three
attempts). The name in the message finds the pin in the database as it stands, but the restart itself has not run. The detailed route used 33 GB at 4 threads, about what the full
route of run ``final-1`` used at 14, so a round's route needs the machine nearly to itself: 15 minutes of pin access and
a first pass that reached 40% in 12 minutes.

Fast corner trial
-----------------

The fast round was tried on the unrouted database of the slow round, with sign-off's FF parasitics for the nets that
kept their wires and no estimate for the others, so the figures show the size of the round and not its result. A
first try with a 20 ps margin for every endpoint found 19,961 endpoints inside it and was stopped. With 20 ps on the
ports and 5 ps on the registers:

=========================== ============ ========== =========== ==========
Step                        Setup WNS    Hold WNS   Hold TNS    Cells
=========================== ============ ========== =========== ==========
before                      +168.0 ps    -33.4 ps   -5.84 ns    88,863
port buffers and step 1     +146.8 ps    -4.8 ps    -2.02 ns    89,903
step 8                      +146.8 ps    +1.1 ps    0           91,492
step 15                     +146.8 ps    +3.2 ps    0           93,109
=========================== ============ ========== =========== ==========

The round added 4,246 cells: 815 port buffers on 268 ports (every descriptor input, 9 scan inputs, ``scan_en`` and
``rec_tready``) and 3,431 hold buffers. The steps stopped after step 15, whose worst slack fell from +3.5 to +3.2 ps,
with 1,173 endpoints still inside the margin, because the stopping rule then ended at the first step that did not
improve the worst slack. It now ends when a step stays under its buffer cap, or after three steps without improvement.
The FF setup loss of 21 ps is on a port path, and SS setup after this round was not read. Legalization moved the new
cells by at most 7.2 um, and 3,059 routed nets would lose their wires.

Both rounds together add 6,471 cells to the 86,638 of run ``final-1`` (7.5%), 1,303 of them on the ports, where the
slowest buffer allowed (``BUFx2`` in RVT) gives about 20 ps at SS and 8 ps at FF. The kit's delay cells would take
fewer, but the flow bars every ``*xp*`` cell.

What failed or went unchecked
-----------------------------

- No round was routed, so no sign-off figure exists for the ECO. The command that was to judge it is
  ``signoff run signoff/rca.toml --only slack,electrical -j 4 -D results=<eco results>``.
- The restart after DRT-1231 is untested.
- The 20 ps port margin rests on one gap, 12.7 ps at SS between the flow constraints and sign-off's FULL constraints
  on ``scan_in[8]``. The gap on the descriptor inputs at FF was not measured.
- The hold buffers are placed without a check of setup at SS in the fast round, which loads FF alone.
