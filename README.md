# Hoshiarpur-RCA

Hoshiarpur-RCA is an NVMe-over-Fabrics RDMA command attributor for a storage network analyzer. It takes parsed RoCEv2
headers and NVMe capsules from the packet parser, one 256-bit descriptor a core cycle, attributes every RDMA WRITE, READ
and read response to the command that it serves, counts each command's bytes, retires the command on its response
capsule and streams 128-bit records to the trace writer through a two-clock FIFO. It is one flat ASAP7 block of about
70,300 cells after synthesis (16 queue pairs) and 12 SRAM macros in an L-shaped outline of side 259.2 um, with three
modes: FULL at 1.171875 GHz, HALF at 781.25 MHz and scan SHIFT.

![Run final-14's routed database (variant eco, after the three ECO passes): SRAM macros along the north edge of the west arm and the south edge, the notch in the north-east empty](runs/layout.png)

The signed-off database is run `final-14`'s, built by the scripts of commit 39d50cb (later commits change comments,
documents and run records only): `SIGNOFF PASS rca: 28 passed` from the sign-off run on that database right after its
`make signoff`, with setup and hold in FULL, HALF and SHIFT at SS, TT and FF from one routed database with no
mode-specific ECO (the ECO's rounds load the merged flow constraints only), the electrical limits, equivalence with the
synthesized netlist and the RTL, crossings, DRC, LVS, routing, the static drop and power. The project's own checks on
the same database pass but for the rate-change pulse widths below: the core tree reads 375.8 ps of insertion and 73.5 ps
of skew in FULL, the scan shift and the four-state reset run pass, and every rate-change run gets every record right
through its 40 switches (runs/final-14.rst).

The rate-change requirement is open, since the sign-off command does not judge it: the shortest core_clk phase at the
mux output is 410.6 ps at SS and 419.8 ps at FF in static timing, and 412.2 ps at SS in the simulation with each
arc's own delays, against 426.67 ps, from the mux path's duty-cycle distortion (runs/rate-change-2.rst,
runs/final-14.rst). The rate-change checks inside `make signoff` fail on that miss, and it stands in signoff/pending.

## Targets and results

Routed figures are those of run `final-14`, the signed-off database. Figures are at SS with 5% OCV unless stated. A
figure on placement parasitics is an estimate. Figures that rest on the typical-only SRAM models are estimates too.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Bench throughput (`bench_throughput_pct`) | >= 100% | 100.00% | sign-off bench, 3ddb962 |
| Handshake to FIFO write | <= 14 core cycles | 11 core edges, checked exactly by the bench | bench-closure-1, c908f8f |
| Handshake to record at the ports | 14 core + 6 trc_clk cycles (19.4 ns in FULL) | 14.387 ns worst | sign-off bench, 3ddb962 |
| Coverage, lines and branches | >= 90% | 100% and 100% | sign-off coverage, 3ddb962 |
| Mutants caught, all and control | >= 85% and 70% | 29 of 30, 20 of 20 | sign-off mutants, 3ddb962 |
| No transfer accepted while the logic behind the port is in reset | no handshake at an edge that clears the input register | bench `reset_edge`: 16 core resets at eight phases in FULL and HALF, handshake at the third edge in 16, none after; seen to fail on a reset that clears both at one edge | reset-edge-1, 613da28 |
| Cells | about 50,000 planned, 100,000 ceiling | 69,992 in the synthesized netlist (sign-off's count), 94,011 instances after the ECO before fill (doc/spec.rst, *Planned size*) | final-14, 39d50cb |
| Die area (bounding square of the L) | 67,184 to 67,185 um2 | 67,184.64 um2 (side 259.2 um) | every run since 22b0708 |
| Utilization of the L | 53% +- 1% | 53.6% placed; 58.3% on the final database after the tree and repairs, which the limit does not judge | final-12, 613da28 (placed); final-14, 39d50cb |
| SLVT share of cells | <= 28% | 14.6% (12,722 of 86,985 cells) (floorplan check) | final-14, 39d50cb |
| FULL setup, placed | >= -43 ps | -8.2 ps | flow-place-1, 28d9541 |
| HALF setup, placed | >= -64 ps | +260.1 ps | flow-place-1, 28d9541 |
| FULL setup, routed (sign-off) | >= 0 | met: +8.1 ps, desc_tdata[250] into u_ingress at SS | final-14, 39d50cb |
| HALF setup, routed (sign-off) | >= 0 | met: +230.6 ps | final-14, 39d50cb |
| SHIFT setup, routed (sign-off) | >= 0 | met: +663.5 ps | final-14, 39d50cb |
| Hold at SS / TT / FF, routed (sign-off) | >= 0 | met in every mode: +32.1 / +16.5 / +5.1 ps | final-14, 39d50cb |
| Slew, all pins (sign-off) | <= 320 ps | met: no pin over, 293.5 ps worst | final-14, 39d50cb |
| Clock-pin slew at TT (sign-off) | <= 60 ps | 54.8 ps | final-14, 39d50cb |
| Core insertion from the PLL pins, FULL and HALF, routed | <= 380 ps | 375.8 ps and 374.6 ps | final-14, 39d50cb, `make clockcheck` |
| Core skew, FULL and HALF, routed | <= 80 ps | 73.5 ps and 73.5 ps | final-14, 39d50cb, `make clockcheck` |
| Core insertion and skew, tree from the floorplan | <= 380 ps, <= 80 ps | 365.8 ps, 64.3 ps (estimate) | tree-closure-1, 9656857 |
| trc_clk insertion and skew, routed | <= 350 ps, <= 80 ps | 287.8 ps, 21.5 ps | final-14, 39d50cb, `make clockcheck` |
| Mux cells on the core path (R7) | <= 100 ps | 69.1 ps rising and 85.1 ps falling at SS from pll_a (`make pulsecheck`) | final-14, 39d50cb |
| Routing on M2 to M7 | no router violation | 0 violations; the third ECO pass's route (1,721 nets) restarted once on DRT-1231 | final-14, 39d50cb |
| DRC, LVS, IR drop, power (sign-off) | pass | pass: power 118.0 mW, static drop 2.26% (limit 3%) | final-14, 39d50cb |
| Reset four-state run on the routed netlist (R6) | no unknown control output, at least 5 clean core_clk edges in a core reset | pass, 5 to 11 edges | final-14, 39d50cb, `make checks-routed` |
| Scan shift through 16 chains, routed | every chain shifts | pass, core chains 1,505 to 1,509 flops | final-14, 39d50cb, `make checks-routed` |
| Rate change, 20 switches, zero delay | no pulse < 426.67 ps, state intact | 426.667 ps, 46,499 records right, 40 switches, bursts of 1,000 descriptors | final-14, 39d50cb, `make checks-routed` |
| Rate change with each arc's own rise and fall | no pulse < 426.67 ps, state intact | every record right: 13,507 at FF with 200-descriptor bursts and 13,507 at SS with every clock x1.25, 40 switches each; shortest phase 412.2 ps at SS with the link idle and 420.8 ps at FF (miss); static timing 410.6 ps at SS and 419.8 ps at FF (miss) | final-14, 39d50cb, `make checks-routed` |
| Hand-off views and integration check | pass | pass: 12 model comparisons in `make handoff`; `make integration-check` passes (`CHECK integration 0 0 pass`, pll_a routed 25.056 um and pll_b 24.402 um from the stand-in in the notch); the planted faults were seen to fail on final-6's views (handoff-2) | final-14, 39d50cb |
| Equivalence with the synthesized netlist and the RTL (sign-off) | pass | pass | final-14, 39d50cb |
| Record of the last sign-off run | runs/signoff.csv from a --record run | holds the figures of `final-14`'s sign-off run | final-14, 39d50cb |
| SIGNOFF PASS from a clean `make signoff` | pass | SIGNOFF PASS rca (28 passed) from `signoff run --record` on `final-14`'s database right after its `make signoff`, whose own sign-off run failed only on the pending row for hold that the database had made stale (runs/final-14.rst) | final-14, 39d50cb |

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
| `make eco` | the ECO on the routed database: three passes (`make eco-pass` runs one) of clock tree edits, slew, setup and hold at SS, the same again with estimates of the changed nets, hold at FF and one incremental route, each later pass on the previous one's extraction; the second pass starts with a clock round that sizes the latest pins' cells one at a time and routes the core trunk again with the minimum width on M5 and M7, and the third starts by removing delay stages on the latest core path; then `make eco-vt` swaps cells to a faster threshold where setup at SS is short, which changes no wire, and writes the flow variant `eco` that sign-off reads (runs/final-14.rst) |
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
  scan_en high and test_mode low, which is no mode (doc/spec.rst, *Clocks and modes*).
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
- A descriptor dropped at the port and one lost in flight give the same ports, so the bench run `reset_edge` tells
  them apart only through the RTL assertion that every handshake loads the input register (runs/reset-edge-1.rst).
- `make xcheck NETLIST=rtl` cannot run: Icarus stops with an internal assertion while it elaborates
  `rca_capsule.sv`. The four-state run is made on the synthesized and routed netlists only.
- The register copies that shorten the placed paths survive synthesis only through `(* keep *)`.
- The rate-change requirement (no core_clk pulse shorter than half a FULL period) is missed by the mux path's
  duty-cycle distortion, not by switching: every arc of the path falls slower than it rises, the AO222 root most, and
  static timing of the low phase reads 410.6 ps at SS and 419.8 ps at FF on `final-14`'s database, and the simulation
  with each arc's own delays 412.2 ps at SS and 420.8 ps at FF there (runs/final-14.rst, runs/rate-change-2.rst); the
  zero-delay run passes (426.667 ps, 46,499 records right). No choice of masters on the path matches rise and fall at
  both corners, and with a source of exactly 50% duty any mismatch shortens one phase. These checks fail inside `make
  signoff`.
- The delayed rate-change runs clock their descriptor source from the desc_tready register's clock pin, as a
  stand-in for the parser's matched mux and tree, and drive descriptors half a core period after it. At SS that is
  about 66 ps later than the 384 ps input delay from the mean clock arrival that the constraints give, so the run with
  traffic at SS stretches every clock by 1.25, and only the run with the link idle measures pulses at the real clocks.
- The delayed rate-change runs with traffic send bursts of 200 descriptors, not 1,000, because with 1,000 neither
  ended within 2 hours 19 minutes (runs/rate-change-2.rst, runs/final-10.rst). The zero-delay run sends 1,000.
- The rate-change run starts every flop at a random value, so a register read before it is written shows only in the
  four-state reset run, which watches the control outputs alone.
- From an all-X start the mux gives no clean edge for about three source cycles, so an 8-cycle power-up reset leaves 5
  clean core_clk edges in HALF, exactly the 5 that clear the core logic. A core reset synchronizer that misses the
  fall of core_rst_n needs a sixth, which that reset does not give.
- Before the tree, the flow constraints time the core on pll_a alone, which covers HALF, and `make sdc-compare` finds
  them at least as strict as each mode's at every endpoint that OpenSTA times (runs/flow-closure-1.rst). In SHIFT the
  comparison covers only the 4,012 endpoints outside the clock gates, since OpenSTA passes no edge through a gate whose
  test enable is held at 1.
- After the tree, `make sdc-compare-tree` fails: the flow constraints are up to 12 ps looser than the modes on port
  paths, because the timer credits clock reconvergence pessimism (13 ps on `desc_tdata[250]`) between the mean-arrival
  pin of the generated root clock and the capture flop, and no credit under the modes' pll_a
  (runs/sdc-compare-tree-1.rst). The ECO's port margins (25 ps of setup at SS, 20 ps of hold at FF) cover it; the flow
  constraints are not changed.
- The placement estimate reads 25 ps (median) less slack than the sign-off extraction at the critical endpoints of
  run `final-6`, and the global-route estimate 3 ps more. The setup repairs after the tree and on the global route
  carry margins of 25 and 11 ps from those figures.
- The core tree from the floorplan (three trunks from the root to a tap in each quarter) reaches its routed limits
  only with the global route step's correction (runs/tree-closure-2.rst) and the ECO's clock steps, and on `final-14`
  it keeps 4.2 ps of insertion and 6.5 ps of skew under them. The clock round and the delay-stage step time their
  edits on the wires of their input database, so a changed net can come out slower once routed.
- The ECO's incremental global route can plan a clock net above the leaves on M2 to M4 once a load of it moves, where
  the flow gives clock nets M5 to M7; on `final-13` one such net carried 43 um of M2 to M4 and slowed the latest branch
  of the tree by up to 19 ps (runs/final-14.rst). The cause has not been found. The delay-stage step lists the guides
  of the nets that it changes by layer; no step checks the guides of the nets that the other rounds change.
- The tree builder's upper nets are long and on the default rule; a wire bound on the builder or a wide rule on its
  upper levels has not been tried.
- Stitching the chains again in the tree's leaf order doubles the half-perimeter of the scan-input nets (123,820 um on
  run `final-6`'s tree database, 242,800 um on `final-7`'s), and `final-7`'s global route came out 11% longer. Ordering the registers of each leaf
  and the next sibling by distance would shorten the links; it has not been tried.
- The flow constraints leave scan_en free, so the scan enable pins are timed at the core clock, which no mode does,
  and the setup repairs after the global route spend their first passes on them (runs/final-7.rst). The ECO routes
  every scan enable net again after its repair, and the routed nets come out up to 30% slower than the repair reads
  them, hence its 30% slew margin.
- The ECO's incremental route can stop on a pin without an access point (DRT-1231) on a net that the ECO did not
  touch. The route rule then takes that pin's net up as well and starts again, at most six times (run `final-14`'s third
  pass needed two attempts).
- A stage runs again when its own scripts change (a hash kept with its first database), but not when a variable of
  config.mk changes: such a stage is run again by removing its first database.
- ORFS runs a stage again when one of its input files has a later date than the stage's database, without the flow's
  own edit steps (runs/final-9.rst). A checkout belongs between runs and before `make mtimes`.
- Each ECO pass times the nets that it adds or reroutes on placement estimates, and the route can make them slower
  than the estimate by more than any margin (runs/final-10.rst). `make eco` therefore runs each later pass on the
  previous one's extraction and ends with a threshold swap, which changes no wire. Nothing repairs the last pass's
  route but the swap: on `final-14` that route left a path into bank 3's SRAM address at -65.4 ps, which 13 swapped
  cells brought to +10.7 ps (runs/final-14.rst).
- The session start of flow/eco_balance.tcl repeats those of flow/eco.tcl, flow/eco_clock_late.tcl and
  flow/eco_vt.tcl, and the clock round's legalization loop repeats eco.tcl's.
- The flow constraints credit port paths with clock reconvergence pessimism under the generated root clock that the
  mode constraints do not give (+3.3 ps of hold in the flow constraints against -3.2 ps in FULL's at FF on
  `desc_tdata[249]`, run `final-10`). The ECO's port rules cover it: no round pads a port below its setup margin of
  25 ps at 35 ps a buffer, a stopped port's net and buffer chain are kept out of the general hold repair, and its
  branches get buffers of their own by their own setup slack.
- The static drop reads 2.26% on `final-14`'s database with M8 and M9 at a 10.8 um pitch, worst at the record FIFO's
  slice 2 SRAM; the grid was compared on a placement only in OpenROAD's own analysis (runs/ir-grid-1.rst), and the
  sign-off figure has 0.74 points of margin.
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
