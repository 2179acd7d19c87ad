# Queich-RRD top level: the tile with four redirectors and one ordering partition as hardened blocks
kind = "block"
kit = "asap7"
cells = 16000                     # twice the planned 8,000 cells of top-level logic

[limits]
ir_drop_pct = 2.5                 # the top's share of the 3% per rail; each partition has 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.176              # a crossing or asynchronous input settles within one main-clock period

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176                 # 850 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "csr_clk"
modes = ["func"]
period_ns = 10.0                  # register port, asynchronous to clk
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                  # scan shift at 100 MHz on every clock
uncertainty_ns = [0.010, 0.035]

# PORTS
[[timing.port]]
name = "req*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["cmd*", "cpl*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rel*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "csr_*"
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
driver = "BUFx2_ASAP7_75t_R"      # clocks, resets and scan enable
load_ff = 10

# GOALS
[[goal]]
figure = "bench_requests_per_kcycle"
min = 1900                        # two request ports, sustained

[[goal]]
figure = "bench_releases_per_kcycle"
min = 1900                        # two release ports, sustained

[[goal]]
figure = "bench_pass_latency_cycles"
max = 7                           # top-level port to command lane, idle bank, no contention

# OUTLINE
# Release 1.1: 467.856 x 168.480 um, the partitions in their row with channels under 10 um
[[goal]]
figure = "die_area_um2"
max = 78825
