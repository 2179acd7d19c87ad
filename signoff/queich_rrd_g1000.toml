include = ["signoff/queich_rrd_g1000.limits.toml", "signoff/queich_rrd_g1000.power.toml"]
design = "designs/queich_rrd_g1000.json"

[files]
synth = "build/g1000/queich_rrd/synth.v"
def = "build/g1000/queich_rrd/6_final.def"
gds = "build/g1000/queich_rrd/queich_rrd.gds"

# The grade's tile drops into the chip floorplan in place of the released tile.
[frozen]
start = "build/queich_rrd/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the 1 GHz grade is a drop-in for the released tile: it keeps its outline, pins and pin order, and its partitions keep their places, while its cells, placement and clock tree are built again for the faster clock"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/g1000/queich_rrd.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/g1000/queich_rrd.shift.sdc"]

# PARTITIONS
[[macro]]
name = "rrd_redirector"
lef = "build/g1000/rrd_redirector/rrd_redirector.lef"
gds = "build/g1000/rrd_redirector/rrd_redirector.gds"
lib = { slow = "build/g1000/rrd_redirector/rrd_redirector_slow.lib", typical = "build/g1000/rrd_redirector/rrd_redirector_typical.lib", fast = "build/g1000/rrd_redirector/rrd_redirector_fast.lib" }
report = "build/signoff/rrd_redirector_g1000/report.json"

[[macro]]
name = "rrd_ordering"
lef = "build/g1000/rrd_ordering/rrd_ordering.lef"
gds = "build/g1000/rrd_ordering/rrd_ordering.gds"
lib = { slow = "build/g1000/rrd_ordering/rrd_ordering_slow.lib", typical = "build/g1000/rrd_ordering/rrd_ordering_typical.lib", fast = "build/g1000/rrd_ordering/rrd_ordering_fast.lib" }
report = "build/signoff/rrd_ordering_g1000/report.json"

# SRAMS
[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/fakeregfile_128x64.v"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_clk.u_own.first_stage"]
modes = ["func"]
reason = "raw reset pin of the clk domain; assertion is synchronized too, because the scan flops have no asynchronous reset"

[[crossing]]
scheme = "reset"
from = ["csr_rst_n"]
to = ["u_reset_csr.u_own.first_stage"]
modes = ["func"]
reason = "raw reset pin of the csr_clk domain, synchronized in the same way"

[[crossing]]
scheme = "reset"
from = ["u_reset_clk.u_own.q", "u_reset_csr.u_own.q"]
modes = ["func"]
reason = "each domain's synchronized reset is synchronized again in the other domain, so both ends of a crossing are held while either domain is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.transfer_request", "u_config.transfer_ack"]
modes = ["func"]
reason = "request and acknowledge of the four-phase configuration transfer, each a level through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr.interval", "u_csr.duration", "u_csr.limit", "u_csr.mask", "u_csr.load", "u_csr.commit", "u_csr.clear"]
modes = ["func"]
reason = "held data of a transfer: it is settled a cycle before the request rises and held until the acknowledge falls, and the clk side loads it only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_config.active_interval", "u_config.active_duration", "u_config.active_limit", "u_config.active_mask", "u_config.status_snapshot", "u_config.pending_snapshot"]
modes = ["func"]
reason = "held data returned to the register side: it is loaded with the acknowledge's rise, and the register side reads it only once the synchronized acknowledge is high"

# SCAN
# Chains 0 to 7 run on clk and chain 8 on csr_clk. In functional mode their ports keep the shift budget, 40% of their clock.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops, chained and the clock gates' test pins tied to scan_en after synthesis"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "every register is at most 16 bits wide, so the upper half of a written word is ignored"

[[allow]]
what = "unread_input"
names = ["req0_data[0]", "req0_data[1]", "req0_data[2]", "req0_data[3]", "req0_data[4]", "req0_data[32]", "req0_data[33]", "req0_data[34]", "req0_data[35]", "req0_data[36]", "req0_data[37]", "req0_data[38]", "req0_data[39]", "req0_data[40]", "req0_data[41]", "req0_data[42]", "req0_data[43]", "req0_data[44]", "req0_data[45]",
  "req1_data[0]", "req1_data[1]", "req1_data[2]", "req1_data[3]", "req1_data[4]", "req1_data[32]", "req1_data[33]", "req1_data[34]", "req1_data[35]", "req1_data[36]", "req1_data[37]", "req1_data[38]", "req1_data[39]", "req1_data[40]", "req1_data[41]", "req1_data[42]", "req1_data[43]", "req1_data[44]", "req1_data[45]"]
reason = "address bits 4 to 0 are the byte offset inside a 32-byte access and bits 45 to 32 the tile select, which the network decodes upstream"

[[allow]]
what = "constant_output"
names = ["csr_rdata[16]", "csr_rdata[17]", "csr_rdata[18]", "csr_rdata[19]", "csr_rdata[20]", "csr_rdata[21]", "csr_rdata[22]", "csr_rdata[23]", "csr_rdata[24]", "csr_rdata[25]", "csr_rdata[26]", "csr_rdata[27]", "csr_rdata[28]", "csr_rdata[29]", "csr_rdata[30]", "csr_rdata[31]"]
reason = "unused register bits read 0, and no register is wider than 16 bits"

# COVERAGE
[[coverage.exclude]]
module = "rrd_csr"
text = ["if (!ack_synced) begin"]
reason = "No input keeps RESYNC with ack_synced high. RESYNC is entered only through crossing_rst_n, which also clears both stages of u_ack_sync, so ack_synced is 0 in the first cycle after that reset and the state leaves at once."

# DIRECTED BENCH
[[extra_bench]]
top = "queich_rrd_directed_tb"
files = ["tb/rrd_tb_pkg.sv", "tb/rrd_tb_csr_master.sv", "tb/queich_rrd_directed_tb.sv"]
plusargs = ["+test=first_pair,drain_pick,drain_pass", "+test=head_low", "+test=head_high", "+test=reset_refresh"]
timescale = "1ns/1ps"
