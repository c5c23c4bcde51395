# Visibility engine partition, hardened once and placed eight times in the top.
# Port budgets of the partition are derived in the specification and live in the
# implementation's own configuration.

kind = "block"
kit = "asap7"
cells = 29300                      # 1.5 times this is 44,000 synthesized cells, twice the planned 22,000

[limits]
ir_drop_pct = 0.4                  # engine share of 3% at 1.25x peak power (2.4% at peak); the top takes 2.0

[routing]
top_layer = "M6"

[power]
macro_mw = { fakeregfile_128x64 = 2.0 }   # estimated power of each 128x64 1R1W SRAM, its whole power

# OUTLINE
# At 46% utilization the routed engine (3,183 um2 of cells and eight macros of
# 281 um2) needs a core of 11,804 um2, an outline of 87.70 x 140.40 um.
[[goal]]
figure = "die_area_um2"
max = 12400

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
