# Asity-NTO sign-off limits, from the specification

kind = "block"
kit = "asap7"

# Planned size is about 50,000 cells; this is a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 12.0
macro_mw.fakeram_256x128 = 8.0
macro_mw.fakeregfile_64x64 = 4.0
macro_mw.fakeregfile_128x64 = 4.0

[timing]
max_delay_ns = 0.94

# Clocks: setup uncertainty is 3% of each period, hold 8 ps
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.94118
uncertainty_ns = [0.008, 0.02824]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.88236
uncertainty_ns = [0.008, 0.05647]

[[timing.clock]]
name = ["net_clk"]
modes = ["func"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.0384]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# West edge, net_clk, TCP engine
[[timing.port]]
name = ["net_*"]
modes = ["func"]
input_ns = [0.0, 0.512]
output_ns = [0.0, 0.512]

# East edge, core_clk, host fabric
[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# North edge, phase of cfg_clk, a core_clk output
[[timing.port]]
name = ["cfg_phase"]
modes = ["func"]
output_ns = [0.0, 0.470]

# North edge, cfg_clk, AXI4-Lite
[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 1.035]
output_ns = [0.0, 1.035]

# Scan shift, every port against scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads, every port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput: one 32-byte beat per core cycle in each direction
[[goal]]
figure = "bench_rx_beats_per_cycle"
min = 1.0

[[goal]]
figure = "bench_tx_beats_per_cycle"
min = 1.0

# Outline: a 1.6:1 core at 53% starting utilization of a netlist at the size ceiling of 150,000 cells
# (the frozen RTL's 138,004 cells gave a die of 59,201 um2; scaled, about 63,200 um2), with 0.5% for
# row and site rounding
[[goal]]
figure = "die_area_um2"
max = 63500
