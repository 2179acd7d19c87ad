include = ["signoff/queich_rrd.limits.toml", "signoff/queich_rrd.power.toml"]
design = "design.json"

[files]
synth = "build/queich_rrd/synth.v"
def = "build/queich_rrd/6_final.def"
gds = "build/queich_rrd/queich_rrd.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/queich_rrd.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/queich_rrd.shift.sdc"]

# PARTITIONS
[[macro]]
name = "rrd_redirector"
lef = "build/rrd_redirector/rrd_redirector.lef"
gds = "build/rrd_redirector/rrd_redirector.gds"
lib = { slow = "build/rrd_redirector/rrd_redirector_slow.lib", typical = "build/rrd_redirector/rrd_redirector_typical.lib", fast = "build/rrd_redirector/rrd_redirector_fast.lib" }

[[macro]]
name = "rrd_ordering"
lef = "build/rrd_ordering/rrd_ordering.lef"
gds = "build/rrd_ordering/rrd_ordering.gds"
lib = { slow = "build/rrd_ordering/rrd_ordering_slow.lib", typical = "build/rrd_ordering/rrd_ordering_typical.lib", fast = "build/rrd_ordering/rrd_ordering_fast.lib" }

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

# COVERAGE
[[coverage.exclude]]
module = "rrd_csr"
text = ["if (!ack_synced) begin"]
reason = "No input keeps RESYNC with ack_synced high. RESYNC is entered only through crossing_rst_n, which also clears both stages of u_ack_sync, so ack_synced is 0 in the first cycle after that reset and the state leaves at once."
