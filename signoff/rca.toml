include = "signoff/rca.limits.toml"
design = "design.json"
# The own checks run beside the sign-off run in make signoff, so every time-out is doubled.
patience = 2

[vars]
results = "build/flow/results/asap7/rca/eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# MODES
[[mode]]
name = "full"
sdc = ["constraints/rca_full.sdc"]

[[mode]]
name = "half"
sdc = ["constraints/rca_half.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rca_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["rtl/macros/fakeregfile_64x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched on the placed database, and the RTL ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch that holds the last core bit for half a cycle ahead of the clock mux's own synchronizer flops"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_clock.u_sync_a.stage", "u_clock.u_sync_b.stage"]
to = ["u_clock.u_sync_a.stage", "u_clock.u_sync_b.stage"]
gated_by = ["rate_sel"]
reason = "cross-coupled enables of the glitch-free mux, each gated by rate_sel, the mux's select"

[[crossing]]
scheme = "synchroniser"
from = ["rate_sel"]
to = ["u_clock.u_sync_a.stage", "u_clock.u_sync_b.stage"]
gated_by = ["u_clock.u_sync_a.stage", "u_clock.u_sync_b.stage"]
reason = "rate_sel is an outside pin, changed only with the link idle, and each side takes it gated by the other side's enable"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "trc_rst_n"]
to = ["u_reset.u_core_in_core.stage", "u_reset.u_core_in_trc.stage", "u_reset.u_trc_in_core.stage", "u_reset.u_trc_in_trc.stage"]
reason = "each reset port enters each clock domain through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray", "u_fifo.wr_*6]"]
to = ["u_fifo.u_wr_gray_sync.stage"]
reason = "write pointer of the record FIFO in Gray code. Its top bit equals bit 6 of the binary count, so synthesis keeps one flop for both, named wr_gray[6] or wr_count[6], and the second pattern takes that bit under either name"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.rd_gray", "u_fifo.rd_*6]"]
to = ["u_fifo.u_rd_gray_sync.stage"]
reason = "read pointer of the record FIFO in Gray code. Its top bit equals bit 6 of the binary count, so synthesis keeps one flop for both, named rd_gray[6] or rd_count[6], and the second pattern takes that bit under either name"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "test inputs, changed only while every clock is stopped"

# PORT REGISTERS
[[timing.offset]]
name = ["u_clock.u_sync_b.stage*"]
reason = "the clock mux's synchronizer flops are clocked from the PLL pins ahead of the mux, which a glitch-free mux needs; the last one ends a core chain behind the lockup latch, so its only port path is that scan output, timed on the flop's own clock"
