include = "signoff/rca.limits.toml"
design = "design.json"

[vars]
results = "build/flow/results/asap7/rca/base"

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
