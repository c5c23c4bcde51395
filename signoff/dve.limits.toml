# Top level: spine, rasterizer and shader launch ports, ring and TAP, with eight
# hardened visibility engines.

kind = "block"
kit = "asap7"
cells = 20000                      # 1.5 times this is 30,000 synthesized cells, twice the planned 15,000 of the top's own logic

[limits]
ir_drop_pct = 2.0                  # top share of 3% at 1.25x peak power (2.4% at peak); the engines take 0.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SUSTAINED THROUGHPUT
[[goal]]
figure = "bench_min_samples_per_cycle"
min = 8.0                          # two quads per cycle outside tile drains, quads over four or more tiles

# OUTLINE
# Two columns of engines at their 46% outline (at most 88.13 um wide), a spine
# of about 32 um and the core margins, over the 615.6 um height of four engines,
# three channels and the two L2 strips.
[[goal]]
figure = "die_area_um2"
max = 130000

# CORE CLOCK
[[timing.clock]]
name = "clk"
modes = ["func", "scan_capture", "mbist"]
period_ns = 1.122                  # 891 MHz, six times the 148.5 MHz pixel clock
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 10.0                   # scan shift at 100 MHz on the core clock pin
uncertainty_ns = [0.008, 0.034]

# RING CLOCK
[[timing.clock]]
name = "ring_clk"
modes = ["func", "scan_capture", "mbist"]
period_ns = 5.0                    # 200 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = "ring_clk"
modes = ["scan_shift"]
period_ns = 10.0                   # shifts with the core clock at 100 MHz
uncertainty_ns = [0.008, 0.034]

# TEST ACCESS PORT CLOCK
[[timing.clock]]
name = "tck"
period_ns = 40.0                   # 25 MHz, asynchronous to clk and ring_clk
uncertainty_ns = [0.008, 0.034]

# RASTERIZER PORT
[[timing.port]]
name = "rast_*"
modes = ["func", "scan_capture", "mbist"]
input_ns = [0.0, 0.505]
output_ns = [0.0, 0.505]           # rast_ready carries the rasterizer's own 505 ps budget

# SHADER LAUNCH PORT
[[timing.port]]
name = "shd_*"
modes = ["func", "scan_capture", "mbist"]
input_ns = [0.0, 0.450]            # shd_ready carries the shader launch's own 450 ps budget
output_ns = [0.0, 0.450]

# L2 READ-RETURN BUSES
[[timing.port]]
name = "l2*"
modes = ["func", "scan_capture", "mbist"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.450]

# CONFIGURATION RING
[[timing.port]]
name = "ring_*"
modes = ["func", "scan_capture", "mbist"]
input_ns = [0.0, 2.0]              # 40% of the 5 ns ring period
output_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]              # 40% of the 10 ns ring period in shift
output_ns = [0.0, 4.0]

# TEST ACCESS PORT
[[timing.port]]
name = "tap_*"
input_ns = [0.0, 20.0]             # 50% of the 40 ns TCK period
output_ns = [0.0, 20.0]

# SCAN PORTS
[[timing.port]]
name = "scan_*"
modes = ["scan_shift"]
input_ns = [0.0, 5.0]              # 50% of the 10 ns shift period
output_ns = [0.0, 5.0]
