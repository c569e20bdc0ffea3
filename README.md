# Hoshiarpur-RCA

Hoshiarpur-RCA is an NVMe-over-Fabrics RDMA command attributor for a storage network analyzer. It takes parsed RoCEv2
headers and NVMe capsules from the packet parser, one 256-bit descriptor a core cycle, attributes every RDMA WRITE, READ
and read response to the command that it serves, counts each command's bytes, retires the command on its response
capsule and streams 128-bit records to the trace writer through a two-clock FIFO. It is one flat ASAP7 block of about
70,000 cells and 12 SRAM macros in an L-shaped outline, with three modes: FULL at 1.171875 GHz, HALF at 781.25 MHz and
scan SHIFT.

![Placed L: interval table along the north edge, command table in the south-east, record FIFO near the south edge, the notch empty](runs/layout.png)

The design is **not signed off**, and the RTL is not frozen. It passes its bench, coverage and mutant checks and is
placed at the target clock, but the placed slack, the core clock tree and the routed checks are open. The open items
stand in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Bench throughput (`bench_throughput_pct`) | >= 100% | 100.00% | sign-off bench, 8bc090a |
| Handshake to FIFO write | <= 14 core cycles | 11 cycles by construction, held by an RTL assertion | bench, 8bc090a |
| Handshake to record at the ports | 14 core + 6 trc_clk cycles (19.4 ns in FULL) | 14.39 ns | bench, 8bc090a |
| Coverage, lines and branches | >= 90% | 100% and 99.0% | sign-off coverage, 8bc090a |
| Mutants caught, all and control | >= 85% and 70% | 26 of 30, 19 of 20 | sign-off mutants, 8bc090a |
| Cells | about 50,000 planned, 100,000 ceiling | 70,338 after synthesis (16 pairs) | timing2-v8, 9ce3ba8 |
| FULL setup slack at SS, placed | >= -43 ps | -556 ps (miss) | ci-place-2, 6837154 |
| HALF setup slack at SS, placed | >= -64 ps | -216 ps (miss) | ci-place-2, 6837154 |
| Hold at SS, placed | >= 0 | +11.5 ps | ci-place-2, 6837154 |
| Utilization of the L | 53% | 53.4% (S = 259.2 um) | ci-place-2, 6837154 |
| Core insertion from the PLL pins | <= 380 ps | about 605 ps (miss) | flow2-a tree probe B, 5ae8955 |
| Core skew | <= 80 ps | 93 ps (miss) | flow2-a tree probe B, 5ae8955 |
| Mux cells on the core path (R7) | <= 100 ps | 169 ps (miss) | flow2-a tree probe A, 5ae8955 |
| trc_clk insertion and skew | <= 350 ps, <= 80 ps | 235 to 248 ps, 13 ps | flow2-a tree probe B, 5ae8955 |
| Reset four-state run (R6) | no unknown control output | pass in FULL and HALF | `make xcheck`, synthesized netlist of 8c7b2c6 |
| SLVT share, IR drop, DRC, LVS, routed timing | see the statement of work | not run yet | |

The runs are described in runs/, whose table lists every run with its stage, slack, overflow and area.

## Using it

The test command is `make ci`. It runs the sign-off bench, coverage and mutants, the flow through detailed placement,
the early sign-off on the placed database and the floorplan check, and closes with a count of passed and failed steps.

| Command | Does |
|---|---|
| `make ci` | the CI checks |
| `make place` | synthesis, floorplan, scan insertion and placement into build/flow |
| `make cts`, `make route`, `make gds` | the back end (not yet run from a clean checkout) |
| `make model` | the two Murphi models (outside CI, about five minutes) |
| `make xcheck`, `make scancheck`, `make ratecheck`, `make clockcheck` | the project's own checks: four-state reset run, scan shift through every chain, the 20-switch rate change, clock skew and insertion |
| `make signoff` | every result from a clean checkout to GDS, then the sign-off run (outside CI, hours) |
| `make picture` | the layout picture above, from the placed database |

Required tools, as installed on the build machine: the `signoff` command, which is the project's sign-off; OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform; Yosys with read_slang; Verilator; Icarus Verilog; KLayout's Python
module; Python 3. `make model` installs Rumur from Debian's packages. build/ is a scratch folder and is never committed.

The project's own checks stand in only where the sign-off command measures nothing (scan shift, the four-state reset
run, the rate change, clock insertion from the PLL pins, utilization of the L, pin sides and macro orientation). The
rate-change run goes to unknown values after the first pair configuration write on the synthesized netlist, and its
cause is not found yet, so that check has no figure.

## Known weaknesses

- Read-pool entries 60 to 62 can never be allocated (each pair keeps its oldest read in its context, and at most 64
  reads are outstanding), so their logic serves nothing yet and two mutants in it cannot be caught.
- Two surviving mutants cannot be seen at the ports in functional runs: one stage fewer in the FIFO write-pointer
  synchronizer (latency is specified only as a bound) and the test enable of the mux's second clock gate (only
  scan_en high with test_mode low shows it, which is no mode).
- The case generator spaces a lookup 7 cycles after a two-cycle capsule where it intends 8, so one visibility case
  leans on the RTL seeing interval changes after 7 cycles.
- The pipeline Murphi model still uses the earlier interval-queue weights, has no read traffic, and at its size its
  overflow checks cannot fire; the stall thresholds rest on an exhaustive count outside the model.
- Before the tree, the flow constraints time core paths between pll_a and pll_b against the 800 ps bound, and the HALF
  descriptor budget against pll_a flops, which makes the placed figures pessimistic by up to about 50 ps on those paths.
- Hold repair at FF stalls on shift-mode paths into functional D pins, which the flow times because it leaves scan_en
  free; scan_en itself is buffered as a chain of 40 buffers.
- The record FIFO's write-pointer path reads -21.6 ps at synthesis without wires.

## Documents

- doc/spec.rst: the specification, with floorplan, clocking and the model checking
- doc/interface.rst: ports, formats, ordering, flow control and resets
- doc/design_review.rst: the review findings and what covers each
- doc/integration.rst: outline, pins and the clock mux's constraint notes
- runs/: the run table and the records of the runs that decided something
