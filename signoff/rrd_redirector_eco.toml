include = "signoff/rrd_redirector.limits.toml"
design = "designs/rrd_redirector_eco.json"

# The refresh lead ECO on the frozen routed database
[files]
synth = "build/eco/rrd_redirector/synth.v"
def = "build/eco/rrd_redirector/7_eco.def"
gds = "build/eco/rrd_redirector/rrd_redirector.gds"

[frozen]
start = "build/rrd_redirector/6_final.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
reason = "the ECO keeps the partition's outline, pins and clock tree; it adds the lead decode, reconnects the duration counters' data pins and clock-gate enables, and its routed repair resizes and moves a few cells, which make eco-share counts against the 3% limit together with the SRAMs' placement"

# ECO GOALS
# New and changed instances stay under 3% of the 18,942 instances (without fill) of the frozen
# database. Reconnected instances are counted by make eco-share, which this figure leaves out.
[[goal]]
figure = "eco_changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 568

# The ECO keeps the frozen database's timing margins (58.5 ps setup, 10.7 ps hold).
[[goal]]
figure = "setup_slack_ns"
min = 0.040

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rrd_redirector.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rrd_redirector.shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.v"]

# The bench runs the whole tile, so the other partition's SRAM needs its model here too.
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.v"]

# PORT BUDGETS
# Derived from the top floorplan in the functional constraints.
[[timing.port]]
name = ["req_*", "refresh_due", "cfg_*", "rst_n", "done_*", "unknown_tag"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["cmd_*", "cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.580]
output_ns = [0.0, 0.580]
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
