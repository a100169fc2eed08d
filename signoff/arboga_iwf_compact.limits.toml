# Arboga-IWF slice, compact part: the specification's limits

kind = "block"
kit = "asap7"

# planned size: about 37,000 cells after trial synthesis with the parse window
# at its largest, with room for synthesis settings
cells = 75000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the IR analysis
[power.macro_mw]
fakeram_256x128 = 3.0
fakeregfile_64x64 = 1.5

# crossings and asynchronous inputs: one core period
[timing]
max_delay_ns = 0.833

# core clock, 1.2 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

# register port clock, asynchronous to the core
[[timing.clock]]
name = "mgmt_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

# scan shift, every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# ingress stream, upstream parser adjacent
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# egress stream, crossbar farther away
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# register port
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# clocks, resets and scan ports in functional mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput and latency, from the testbench's workload run
[[goal]]
figure = "bench_ingress_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_egress_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_packets_per_cycle"
min = 0.5

[[goal]]
figure = "bench_sop_latency_cycles"
max = 16

# the compact slot: 80% of the 1.2 GHz part's outline, at 3:2
[[goal]]
figure = "die_area_um2"
max = 41730
