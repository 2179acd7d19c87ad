include = "signoff/rrd_ordering_g1000.limits.toml"
design = "designs/rrd_ordering_g1000.json"
# The exceptions audit of this partition takes about an hour at the slow corner, which a
# loaded machine pushed past the time-out; the tools get twice the time.
patience = 6

[files]
synth = "build/g1000/rrd_ordering/synth.v"
def = "build/g1000/rrd_ordering/6_final.def"
gds = "build/g1000/rrd_ordering/rrd_ordering.gds"

# The grade drops into the released tile in place of the ordering partition.
[frozen]
start = "build/rrd_ordering/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the 1 GHz grade is a drop-in for the released ordering partition: it keeps its outline, pins and pin order, while its cells, placement and clock tree are built again for the faster clock"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/g1000/rrd_ordering.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/g1000/rrd_ordering.shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.v"]

# The bench runs the whole tile, so the other partition's SRAM needs its model here too.
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.v"]

# PORT BUDGETS
# Derived from the top floorplan in the functional constraints.
[[timing.port]]
name = ["alloc0_*", "alloc1_*"]
modes = ["func"]
input_ns = [0.0, 0.200]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["done_*", "rst_n", "free_*"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["rel0_*", "rel1_*"]
modes = ["func"]
output_ns = [0.0, 0.700]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops, chained and the clock gates' test pins tied to scan_en after synthesis"
