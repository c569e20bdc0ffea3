# Hoshiarpur-RCA

Hoshiarpur-RCA is an NVMe-over-Fabrics RDMA command attributor for a storage network analyzer. It takes parsed RoCEv2
headers and NVMe capsules from the packet parser, one 256-bit descriptor a core cycle, attributes every RDMA WRITE, READ
and read response to the command that it serves, counts each command's bytes, retires the command on its response
capsule and streams 128-bit records to the trace writer through a two-clock FIFO. It is one flat ASAP7 block of about
50,000 cells and 12 SRAM macros in an L-shaped outline, with three modes (FULL at 1.171875 GHz, HALF at 781.25 MHz and
scan SHIFT).

The design is **not signed off**. The state of each target is in the table below and the open items are in
`signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| FULL setup slack at SS, placed | >= -43 ps | not run yet | |
| HALF setup slack at SS, placed | >= -64 ps | not run yet | |
| Bench throughput | >= 100% | not run yet | |
| Handshake to FIFO write | <= 14 core cycles | 11 by design | |
| Utilization of the L | 53% | not run yet | |

## Layout

No layout picture yet.

## Using it

The test command is `make ci`. It runs the sign-off bench and mutants, the flow through global placement, the early
sign-off on the placed database and the floorplan check, and closes with a count of passed and failed steps.

| Command | Does |
|---|---|
| `make ci` | the CI checks |
| `make place` | synthesis, floorplan and placement into build/flow |
| `make model` | the two Murphi models (outside CI) |
| `make signoff` | every result from a clean checkout to GDS, then the sign-off run (outside CI, hours) |

Required tools, as installed on the build machine: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform, Yosys with read_slang, Verilator, Icarus Verilog, Python 3 and Rumur
(installed by `make model`). build/ is a scratch folder and is never committed.

## Documents

- doc/spec.rst: the specification, with floorplan and clocking
- doc/interface.rst: ports, formats, flow control and resets
- doc/design_review.rst: the review findings and what covers each
- runs/: the run table and records
