# Hoshiarpur-RCA

Hoshiarpur-RCA is an NVMe-over-Fabrics RDMA command attributor for a storage network analyzer. It takes parsed RoCEv2
headers and NVMe capsules from the packet parser, one 256-bit descriptor a core cycle, attributes every RDMA WRITE, READ
and read response to the command that it serves, counts each command's bytes, retires the command on its response
capsule and streams 128-bit records to the trace writer through a two-clock FIFO. It is one flat ASAP7 block of about
70,300 cells after synthesis (16 queue pairs) and 12 SRAM macros in an L-shaped outline of side 259.2 um, with three
modes: FULL at 1.171875 GHz, HALF at 781.25 MHz and scan SHIFT.

![Run final-11's routed database (variant eco, after both ECO passes): SRAM macros along the north edge of the west arm and the south edge, the notch in the north-east empty](runs/layout.png)

Release 1.2 is commit 43241f5 with the database of run `final-11`: one `make signoff FLOW_CORES=12
SIGNOFF_ARGS=--record` in a fresh clone of 43241f5 after `make mtimes`, whose build folder held run `final-10`'s stages
up to the route and nothing after them. No file that those stages read changed between f1b7f89, which built them, and
43241f5, so make redid none of them; the two ECO passes, the threshold swap, the sign-off run, the floorplan check, the
hand-off views, the integration check and the own checks on the routed database all ran inside the one command
(runs/final-11.rst). The run's sign-off gives `SIGNOFF PASS rca: 28 passed`: setup and hold in FULL, HALF and SHIFT at
SS, TT and FF from one routed database with no mode-specific ECO (the ECO's rounds load the merged flow constraints
only), the electrical limits, equivalence with the synthesized netlist and the RTL, DRC, LVS, routing, the static drop
and power. `signoff run signoff/rca.toml --release` on the same database gives `SIGNOFF PASS rca: 29 passed` (the record
check compares runs/signoff.csv with the run). What is not closed is the rate-change requirement, which the sign-off
command does not judge and which stays open as the project's own row in signoff/pending: the shortest core_clk phase at
the mux output is 410.6 ps at SS and 419.8 ps at FF in static timing, and 412.1 ps at SS and 420.8 ps at FF in the
simulation with each arc's own delays, against 426.67 ps, from the mux path's duty-cycle distortion
(runs/rate-change-2.rst, runs/final-11.rst). The rate-change checks inside `make signoff` fail on that miss, so the
command exits with an error; every other step of it passed.

The RTL has changed since release 1.2. Since commit 613da28 a core reset clears the desc_tready register one core edge
ahead of the logic behind the descriptor port, so that no handshake completes at an edge at which the input register is
cleared (doc/interface.rst, *Resets*). In release 1.2's RTL both were cleared at the same edge, and a descriptor
accepted at the third core edge after core_rst_n fell was dropped at the port. At the ports that loss looks like a
descriptor lost in flight, which the specification allows, so only the assertion in the RTL that every handshake loads
the input register tells the two apart; the bench run `reset_edge` fails it on the old reset and passes on the new one
(runs/reset-edge-1.rst). The present RTL passes the bench, coverage and mutants, and the early sign-off and the
floorplan check on run `final-12`'s placement. It is not signed off. Run `final-12`, a `make signoff` of 613da28 from an
empty build folder, routed it with 12 violations left after the router's 64 passes, all of one kind (Rect Only on M5) on
the two core trunk nets with their double-width rule, and its first ECO pass was stopped before it could end. The
sign-off command on that route, before any ECO, passes the bench, coverage, mutants, equivalence with the synthesized
netlist and with the RTL, gate-level simulation, LVS, crossings, the static drop and the clock checks, and misses DRC (5
markers at the trunk jogs), slew (27 scan enable pins), FULL setup (-12.8 ps at SS into a bank SRAM's write data) and FF
hold (-1.7 ps on descriptor inputs), the last three being the kinds of miss that the ECO closed on `final-11`; its
routing check had not ended (runs/final-12.rst). Before the ECO its core tree reads 386.7 ps of insertion and 91.1 ps of
skew in FULL (`make clockcheck`, limits 380 and 80 ps), both over their limits before the ECO's clock step, which gives
late paths larger cells and early leaves delay buffers. No ECO database, sign-off pass or routed own check exists for
this RTL, so release 1.2 stays the signed-off database.

Release 1.1 (commit 68b4592, database `eco3`: final-10's route with a second ECO pass and the swap started by hand)
also gave SIGNOFF PASS (runs/final-10.rst). Release 1.0 (commit f1b7f89, run `final-10` itself) gave `SIGNOFF FAIL
rca (not signed off): 26 passed; failed: electrical; open: slack`, with FULL setup -39.5 ps, FF hold -3.2 ps and 3
pins over the slew limit, all on nets that its ECO had changed and timed without their routed wire.

## Targets and results

The figures are release 1.2's (commit 43241f5, run `final-11`) where a row names that run. Figures are at SS with 5% OCV unless stated. A figure on placement parasitics is an estimate. Figures that rest on the
typical-only SRAM models are estimates too.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Bench throughput (`bench_throughput_pct`) | >= 100% | 100.00% | sign-off bench, 3ddb962 |
| Handshake to FIFO write | <= 14 core cycles | 11 core edges, checked exactly by the bench | bench-closure-1, c908f8f |
| Handshake to record at the ports | 14 core + 6 trc_clk cycles (19.4 ns in FULL) | 14.387 ns worst | sign-off bench, 3ddb962 |
| Coverage, lines and branches | >= 90% | 100% and 100% | sign-off coverage, 3ddb962 |
| Mutants caught, all and control | >= 85% and 70% | 29 of 30, 20 of 20 | sign-off mutants, 3ddb962 |
| No transfer accepted while the logic behind the port is in reset | no handshake at an edge that clears the input register | bench `reset_edge`: 16 core resets at eight phases in FULL and HALF, handshake at the third edge in 16, none after; fails on release 1.2's reset | reset-edge-1, 613da28 |
| Cells | about 50,000 planned, 100,000 ceiling | 69,647 in the synthesized netlist (sign-off's count), 94,078 instances after the ECO before fill (doc/spec.rst, *Planned size*) | final-11, 43241f5 |
| Die area (bounding square of the L) | 67,184 to 67,185 um2 | 67,184.64 um2 (side 259.2 um) | every run since 22b0708 |
| Utilization of the L | 53% +- 1% | 53.6% placed (final-7); 58.3% on final-11's database after the tree and repairs, which the limit does not judge | final-7, 304396a; final-11, 43241f5 |
| SLVT share of cells | <= 28% | 14.8% (12,878 of 87,052 cells, floorplan check) | final-11, 43241f5 |
| FULL setup, placed | >= -43 ps | -8.2 ps | flow-place-1, 28d9541 |
| HALF setup, placed | >= -64 ps | +260.1 ps | flow-place-1, 28d9541 |
| FULL setup, routed (sign-off) | >= 0 | met (+14.1 ps at SS, into bank 0's SRAM write data) | final-11, 43241f5 |
| HALF setup, routed (sign-off) | >= 0 | met (+255.6 ps) | final-11, 43241f5 |
| SHIFT setup, routed (sign-off) | >= 0 | met (+649.5 ps) | final-11, 43241f5 |
| Hold at SS / TT / FF, routed (sign-off) | >= 0 | met: +22.7 / +14.6 / +5.6 ps, worst of the three modes | final-11, 43241f5 |
| Slew, all pins (sign-off) | <= 320 ps | met: no pin over, 271.3 ps worst | final-11, 43241f5 |
| Clock-pin slew at TT (sign-off) | <= 60 ps | 44.7 ps | final-11, 43241f5 |
| Core insertion from the PLL pins, FULL and HALF, routed | <= 380 ps | 371.3 ps, 369.8 ps | final-11, 43241f5, `make clockcheck` |
| Core skew, FULL and HALF, routed | <= 80 ps | 73.6 ps, 73.6 ps | final-11, 43241f5, `make clockcheck` |
| Core insertion and skew, tree from the floorplan | <= 380 ps, <= 80 ps | 365.8 ps, 64.3 ps (estimate) | tree-closure-1, 9656857 |
| trc_clk insertion and skew, routed | <= 350 ps, <= 80 ps | 265.6 ps, 20.0 ps | final-11, 43241f5, `make clockcheck` |
| Mux cells on the core path (R7) | <= 100 ps | 58.5 ps (FULL), 57.4 ps (HALF) | cts-probe-2, 2bc058c |
| Routing on M2 to M7 | no router violation | 0 violations; the first pass's route (2,688 nets) restarted once on DRT-1231, the second pass's (1,672 nets) had no stop | final-11, 43241f5 |
| DRC, LVS, IR drop, power (sign-off) | pass | pass: power 117.4 mW, static drop 2.27% (limit 3%) | final-11, 43241f5 |
| Reset four-state run on the routed netlist (R6) | no unknown control output | pass | final-11, 43241f5, `make checks-routed` |
| Scan shift through 16 chains, routed | every chain shifts | pass, core chains 1,505 to 1,510 flops | final-11, 43241f5, `make checks-routed` |
| Rate change, 20 switches, zero delay | no pulse < 426.67 ps, state intact | 426.667 ps, 46,499 records right, 40 switches, bursts of 1,000 descriptors | final-11, 43241f5, `make checks-routed` |
| Rate change with each arc's own rise and fall | no pulse < 426.67 ps | 412.1 ps at SS with the link idle, 420.8 ps at FF with 200-descriptor bursts (miss), every record right at FF and at SS with clocks x1.25 (13,507 each); static timing 410.6 ps at SS and 419.8 ps at FF (miss) | final-11, 43241f5, `make checks-routed` |
| Hand-off views and integration check | pass | pass: 12 model comparisons in `make handoff`, 9 checks in `make integration-check`; the planted faults were seen to fail on final-6's views (handoff-2) | final-11, 43241f5 |
| Equivalence with the synthesized netlist and the RTL (sign-off) | pass | pass | final-11, 43241f5 |
| Record of the signed-off run | runs/signoff.csv from a --record run | holds the signed-off figures of `final-11` | final-11, 43241f5 |
| SIGNOFF PASS from a clean `make signoff` | pass | SIGNOFF PASS rca (28 passed) from one `make signoff` of 43241f5, with the stages up to the route kept from final-10 (their inputs unchanged since f1b7f89) | final-11, 43241f5 |

The runs are described in runs/, whose table lists every run with its stage, slack, overflow and area.

## Using it

The test command is `make ci` (about 20 minutes). It runs the sign-off bench, coverage and mutants beside the flow
through detailed placement, then the early sign-off on the placed database and the floorplan check, and closes with a
count of passed and failed steps.

| Command | Does |
|---|---|
| `make ci` | the CI checks |
| `make place` | synthesis, floorplan, scan insertion, placement and its setup repair at SS into build/flow |
| `make place-timing` | setup at SS on the global placement and on the detailed placement before and after its repair, with the flow SDC and each mode's SDC |
| `make sdc-compare` | the flow SDC against each mode's SDC, endpoint by endpoint, on the placed database (fails where the flow SDC is looser) |
| `make sdc-compare-tree` | the same on the tree database, setup and hold |
| `make parasitics-gap` | the flow's placement and global-route parasitic estimates against a sign-off extraction, by net length and per endpoint |
| `make cts`, `make route`, `make gds` | the back end (run final-4 reached GDS from a clean clone without a hand step); `make route` corrects the core tree on the global route, then repairs setup at SS and hold at FF there |
| `make eco` | the ECO on the routed database: two passes (`make eco-pass` runs one) of clock tree edits, slew, setup and hold at SS, the same again with estimates of the changed nets, hold at FF and one incremental route, the second pass on the first one's extraction without clock edits; then `make eco-vt` swaps cells to a faster threshold where setup at SS is short, which changes no wire, and writes the flow variant `eco` that sign-off reads (runs/eco-3.rst, runs/final-10.rst) |
| `make pulsecheck`, `make ratecheck-sdf` | static timing of the core_clk phases at the mux output, and the rate change with each arc's own rise and fall delay |
| `make handoff` | the hand-off views: GDS, LEF of the L with OVERLAP, Liberty for each mode and corner, netlist, SPEF, SDCs, pin orders |
| `make integration-check` | places a stand-in in the notch of the hand-off LEF and routes it to the notch pins |
| `make model` | the two Murphi models (outside CI, about five minutes) |
| `make xcheck`, `make scancheck`, `make ratecheck`, `make clockcheck` | the project's own checks: four-state reset run, scan shift through every chain, the 20-switch rate change, clock skew and insertion |
| `make signoff` | every result from a clean checkout to GDS, the ECO, then the sign-off run, the floorplan check and the hand-off views, with the own checks on the ECO's database beside them (outside CI, hours); `SIGNOFF_ARGS=--record` writes runs/signoff.csv |
| `make irgrid` | OpenROAD's static drop on the placed database with the M8 and M9 mesh rebuilt at each pitch of IR_PITCHES, to compare grids (runs/ir-grid-1.rst) |
| `make picture` | the layout picture above (PICTURE_ODB chooses the database) |
| `make mtimes` | dates each file by its last commit, so that a build folder kept from an earlier checkout redoes only the stages whose inputs a later commit changed; each stage also keeps a hash of its own scripts and runs again when they change (config.mk's variables are not hashed) |

Required tools, as installed on the build machine: the `signoff` command, which is the project's sign-off; OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform; Yosys with read_slang; Verilator; Icarus Verilog; KLayout's Python
module; Python 3. `make model` installs Rumur from Debian's packages. build/ is a scratch folder and is never committed.

The project's own checks stand in only where the sign-off command measures nothing (scan shift, the four-state reset
run, the rate change, clock insertion from the PLL pins, utilization of the L, the SLVT share, pin sides and macro
orientation, the hand-off LEF). Each was seen to fail on a planted fault (runs/own-checks-1.rst, runs/integration-1.rst).

## Known weaknesses

- The read pool has 61 entries, the most that allocation can reach (runs/rtl-closure-1.rst). The bench fills it to
  the limit of 64 outstanding reads and runs read lists through its top entries (runs/bench-closure-1.rst).
- One surviving mutant cannot be seen at the ports: the test enable of the mux's second clock gate only acts with
  scan_en high and test_mode low, which is no mode (doc/spec.rst, *Clocks and modes*). One stage fewer in the FIFO
  write-pointer synchronizer is caught since the bench checks the FIFO latency exactly (runs/bench-closure-1.rst).
- The bank write buffers hold 12 entries, but a count outside the repository shows that a stall level of L keeps the
  occupancy at L - 1 or below, so at level 11 at most 10 entries are used. The pipeline Murphi model checks the rule
  only at scaled sizes (one entry at level 2), and leaves out what doc/spec.rst lists.
- The RTL assertions are gated by the synchronized reset alone, so an RTL run from a random start can fire one at time
  0, before the reset has acted (2 of 8 `lifecycle` seeds with `+verilator+rand+reset+2`). The sign-off runs start
  from all ones and netlists carry no assertions, so no check sees it. The assertion that every handshake loads the
  input register is not gated by the reset at all, because the fault that it catches happens at the reset's own edge,
  so from a random start it can fire at the first edge.
- The bench's core-reset checks assume that the synchronizer takes the fall of core_rst_n at the first edge, so the
  later edges that the specification allows for a missed capture are not simulated. The bench still fails a run in
  which rec_tvalid is high eight trc_clk cycles into a core reset, which the specification allows while the trace
  writer is stalled with beats in the output and skid registers; no bench run stalls the writer through a core reset,
  so it has not fired (runs/reset-edge-1.rst).
- `make xcheck NETLIST=rtl` cannot run: Icarus stops with an internal assertion while it elaborates
  `rca_capsule.sv`. The four-state run is made on the synthesized and routed netlists only.
- The register copies that shorten the placed paths survive synthesis only through `(* keep *)`.
- The rate-change requirement (no core_clk pulse shorter than half a FULL period) is missed by the mux path's
  duty-cycle distortion, not by switching: every arc of the path falls slower than it rises, the AO222 root most, and
  static timing of the low phase reads 410.6 ps at SS and 419.8 ps at FF on `final-11`'s database, and the
  simulation with each arc's own delays 412.1 ps and 420.8 ps there (runs/final-11.rst, runs/rate-change-2.rst); the
  zero-delay run passes. No choice of masters on the path matches rise and fall at both corners, and with a source of
  exactly 50% duty any mismatch shortens one phase. These checks fail inside `make signoff`, so the command exits
  with an error although the sign-off run passes.
- The delayed rate-change runs with traffic send bursts of 200 descriptors, not 1,000: with 1,000 neither had ended
  after 2 hours 19 minutes on `final-10`'s `eco2` or after 2 hours 51 minutes on `eco3`, and with 200 they took 78 to
  94 minutes (runs/rate-change-2.rst, runs/final-10.rst, runs/final-11.rst). The zero-delay run sends 1,000 (57 to
  67 minutes on `final-10`'s `eco2` and `eco3`, 63 minutes in `final-11`).
- The rate-change run starts every flop at a random value, so a register read before it is written shows only in the
  four-state reset run, which watches the control outputs alone.
- From an all-X start the mux gives no clean edge for about three source cycles, so an 8-cycle power-up reset leaves 5
  clean core_clk edges in HALF, where 4 are needed.
- Before the tree, the flow constraints time the core on pll_a alone, which covers HALF, and `make sdc-compare` finds
  them at least as strict as each mode's at every endpoint that OpenSTA times (runs/flow-closure-1.rst). Placed FULL
  then reads -8.2 ps (run `flow-place-1`, limit -43 ps), since the old bounds across the core had asked 53 to 66 ps
  more than FULL on every core path. In SHIFT the comparison covers only the 4,012 endpoints outside the clock gates,
  since OpenSTA passes no edge through a gate whose test enable is held at 1. After the tree the flow constraints hold
  the scan output of the chain that ends on the mux flops against the core tree in HALF, so the repair pads that one
  path, as the mode constraints need. After the tree, `make sdc-compare-tree` compares setup and hold on the
  tree database. On run `final-9`'s it fails: the flow constraints are up to 12 ps looser than the modes on port paths,
  because the timer credits clock reconvergence pessimism (13 ps on `desc_tdata[250]`) between the mean-arrival pin of
  the generated root clock and the capture flop, and no credit under the modes' pll_a. That is the gap behind
  `final-9`'s one setup miss, which the ECO's 20 ps setup margin covers. The flow constraints are not changed yet
  (runs/sdc-compare-tree-1.rst). On the constraints from before commit 7462303 it lists the FIFO SRAMs' write pins as
  untimed for hold.
- The placement estimate reads 25 ps (median) less slack than the sign-off extraction at the critical endpoints of
  run `final-6`, and the global-route estimate 3 ps more. The setup repairs after the tree and on the global route
  carry margins of 25 and 11 ps from those figures. On run `final-9` every core register path meets FULL setup at SS
  in sign-off; the one miss (-2.4 ps) is a port path that the ECO read 13.5 ps better.
- The core tree from the floorplan (three trunks from the root to a tap in each quarter) meets its limits routed on
  run `final-9` (366.6 ps and 70.2 ps in FULL, `make clockcheck`), but only with the global route step's correction
  (runs/tree-closure-2.rst) and the ECO's clock step. The tree builder's upper nets are long and slow (83 to 166 um,
  125 to 184 ps of slew at their leaf buffers on the global route), and the global route reads the latest pins 15 ps
  (`final-7`) to 26 ps (`final-9`) later than the extraction, so the correction aims at a moving target and the
  margins are 13.4 ps of insertion and 9.8 ps of skew.
- The tree builder's upper nets are still long and on the default rule; a wire bound on the builder or a wide rule
  on its upper levels has not been tried.
- Stitching the chains again in the tree's leaf order doubled the half-perimeter of the scan-input nets (123,820 um on
  `final-6`'s tree database, 242,800 um on `final-7`'s), and the global route of `final-7` came out 11% longer and
  needed all of its 30 overflow passes. Ordering the registers of each leaf and the next sibling by distance would
  shorten the links; it has not been tried.
- The flow constraints leave scan_en free, so the scan enable pins are timed at the core clock, which no mode does.
  After the global route's slew repair they read -758.2 ps on `final-7`, and the setup repair spent its first passes on
  them (runs/final-7.rst). Their slew was missed on 8 split gates' scan enable pins at SS (353.4 ps, run
  `final-9`): the ECO routes every scan enable net again after its repair, and the routed nets came out up to 30%
  slower than the repair read them. With a slew margin of 30% (commit 7462303) the sign-off of `eco2` finds no pin
  over the limit.
- The first two ECO routes stopped on a pin without an access point (DRT-1231), each on the scan enable pin of a flop
  whose net kept its wire. The ECO now routes every scan enable net again, and the routes of runs `eco-3` and `final-9`
  finished without a stop; two routes do not show that the rule is the cause's fix.
- The flow constraints named the record FIFO's two-clock SRAMs among the registers of both trees in their shift-mode
  bound, and so dropped the hold check on the core paths into the SRAMs' write pins in every flow step. The FF hold
  misses of runs `eco-3` (-22.3 ps) and `final-9` (-19.2 ps) are those paths; an earlier note here put them on the
  ECO's unwired delay buffers, which was wrong. The constraints are fixed (commit 7462303), a flow session then
  reads the sign-off figure, and the sign-off of `eco2` meets every hold check (+1.0 ps at FF). ECO rounds after the first now
  time the nets that an earlier round added or changed on placement estimates (flow/eco_parasitics.tcl).
- A stage runs again when its own scripts change (a hash kept with its first database), but not when a variable of
  config.mk changes: such a stage is run again by removing its first database. A build folder from before the rule
  takes its present scripts as its own.
- ORFS runs a stage again when one of its input files has a later date than the stage's database, without the flow's
  own edit steps. A checkout into a clone while its flow ran gave `flow/pdn.tcl` a new date, and ORFS redid the
  floorplan and placement stages unedited before the tree stage stopped (run `final-9`, runs/final-9.rst). A checkout
  belongs between runs and before `make mtimes`.
- Each ECO pass times the nets that it adds or reroutes on placement estimates, and the route can make them slower
  than the estimate by more than any margin: run `final-10`'s first pass left FULL setup -39.5 ps, 3 slew pins and FF
  hold -1.8 ps on such nets, and its second pass one endpoint at -33.8 ps behind a net that the estimate read at
  10.3 fF and the route made 26.4 fF. `make eco` therefore runs a second pass on the first one's extraction and ends
  with a threshold swap, which changes no wire; a residual that a faster threshold cannot mend would stay. `make eco`
  has run end to end once, in run `final-11` on `final-10`'s route: its second pass's route left +14.1 ps in the flow
  constraints and the swap found nothing under its margin, so the swap has changed a cell only on `eco3`, by hand
  (runs/final-10.rst, runs/final-11.rst). Both runs rest on one routed database.
- The flow constraints credit port paths with clock reconvergence pessimism under the generated root clock that the
  mode constraints do not give: on run `final-10`'s routed database at FF, `desc_tdata[249]` into
  `u_ingress.s1_desc[249]` reads +3.3 ps of hold in the flow constraints and -3.2 ps in FULL's. The ECO's port
  margin (20 ps at FF) and its branch rule cover it; the flow constraints are not changed.
- The ECO's FF round padded input port paths for hold without reading SS: on run `eco-3` three such buffers on
  `desc_tdata[251]` made the only FULL setup misses (-69.6 ps into `u_ingress`). The slow round now writes each port's
  setup slack and no round pads a port below its setup margin at 35 ps a buffer. The general hold repair after the
  port rule still padded a port that the rule had stopped: on `eco2` it put a buffer on `desc_tdata[249]`'s own net,
  and FULL setup missed by 17.4 ps behind it. Since commit fdb0e0b such a port's net and its single-load buffer chain
  are kept out of the hold repair, and the port setup margin is 25 ps, which covers the flow constraints' 13 ps of
  reconvergence credit on port paths. Since commit 83d2efc a stopped port's branches get buffers of their own in front
  of their load pins, by the branch's own setup slack at SS (`desc_tdata[249]` to `[251]` on `final-10`'s second
  pass, 27 ps of hold each at FF in the ECO, +23.9 to +29.1 ps in FULL at FF in the sign-off of `eco3`).
- Run `final-7`'s scan restitch joined a new flop to a buffer that also drove the old last flop's functional loads,
  and the equivalence and RTL checks of `eco-3` failed on it. The fixed restitch (commit f3f8f27) passes both on run
  `final-9`'s final database.
- The static drop reads 2.27% on `final-11`'s database (2.26% on run `final-9`) with M8 and M9 at a 10.8 um pitch (3.0097% on `eco-3` at 21.6 um),
  worst at the record FIFO's slice 2 SRAM; the grid was compared on a placement only in OpenROAD's own analysis
  (runs/ir-grid-1.rst), and the sign-off figure has 0.74 points of margin.
- The placed FULL figure meets its limit only after the placement step's setup repair: the RTL as synthesized reads
  -277.1 ps on the same placement (runs/place-5.rst).
- The hand-off LEF carries no antenna data, and OpenROAD's placement check compares no block against another block, so
  a clock generator delivered as a macro needs the geometric test of `make integration-check`.

## Documents

- doc/spec.rst: the specification, with floorplan, clocking and the model checking
- doc/interface.rst: ports, formats, ordering, flow control and resets
- doc/design_review.rst: the review findings and what covers each
- doc/integration.rst: outline, pins and the clock mux's constraint notes
- runs/: the run table and the records of the runs that decided something
