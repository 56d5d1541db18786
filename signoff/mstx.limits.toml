# Caura-MSTX, level mstx: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # ceiling, twice the planned 31,000 placed cells

[limits]
ir_drop_pct = 3                    # static drop on each rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1, TopMetal2 left to the chip top

# CLOCKS BY MODE

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

# PORT BUDGETS, FUNCTIONAL MODE

[[timing.port]]
name = ["qm_*"]                    # queue manager, west
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["key_*"]                   # key store, notch edges
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["mac*"]                    # MAC merge sublayers, south
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["ahb_*", "irq", "fab_rst_n"]   # AHB-Lite, its reset and the interrupt, north
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["scan_in_*", "scan_out_*"]     # scan data, quiet in functional mode
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]                       # clocks, core reset and test pins
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

# PORT BUDGETS, SCAN SHIFT

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

# THROUGHPUT AND EXPRESS LATENCY

[[goal]]
figure = "bench_mbps"              # FIGURE mbps: frame bytes accepted from the queue manager, Mb/s, sustained workload
min = 1400

[[goal]]
figure = "bench_block_cycles"      # FIGURE block_cycles: steady-state cycles per 16-byte block of a long frame
max = 11

[[goal]]
figure = "bench_max_express_latency"   # FIGURE express_latency: offered express frame to first ciphertext beat, cycles;
max = 32                                 # with the minimum-fragment rule (revision B), from the cycle in which suspension is allowed

# OUTLINE AT RTL FREEZE

[[goal]]
figure = "die_area_um2"            # bounding box of the L-shaped die sized for 50% starting utilization (2,339.52 x 1,799.28 um)
max = 4210000
