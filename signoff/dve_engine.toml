include = "signoff/dve_engine.limits.toml"
design = "designs/dve_engine.json"

[files]
synth = "build/dve_engine/1_synth.v"
odb = "build/dve_engine/6_final.odb"
gds = "build/dve_engine/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dve_engine_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/dve_engine_scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/dve_engine_scan_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dve_engine_mbist.sdc"]

# SRAM
# Run-time copy of the kit's view without its placeholder internal power, so
# each macro counts the specification's 2.0 mW. It is a typical view only.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]
lib = { slow = "build/views/fakeregfile_128x64_runtime.lib", typical = "build/views/fakeregfile_128x64_runtime.lib", fast = "build/views/fakeregfile_128x64_runtime.lib" }

# PORT BUDGETS
# Derived from the top's budgets in the specification (Port budgets, Engine budgets).
[[timing.port]]
name = ["quad_valid", "quad_data"]
input_ns = [0.0, 0.350]            # queue head select of the top (AND-OR of eight entries) and spine wiring

[[timing.port]]
name = ["quad_ready"]
output_ns = [0.0, 0.700]           # pop and the rast_ready decision in the top

[[timing.port]]
name = ["drain_ready"]
input_ns = [0.0, 0.350]            # two gates after the row merge node's registers, and spine wiring

[[timing.port]]
name = ["drain_*"]
output_ns = [0.0, 0.550]           # wiring to the level-1 merge node, its select and clock gate

[[timing.port]]
name = ["l2_in_*"]
input_ns = [0.0, 0.600]            # top's 560 ps plus the wiring from the north edge to w0

[[timing.port]]
name = ["l2_out_*"]
output_ns = [0.0, 0.560]           # top's 450 ps and wiring from w3; covers an engine-to-engine hop

[[timing.port]]
name = ["rst_n", "bist_start"]
input_ns = [0.0, 0.600]            # top register and spine wiring to the farthest engine

[[timing.port]]
name = ["bist_done", "bist_fail", "bist_fail_addr"]
output_ns = [0.0, 0.600]           # wiring to the tck synchronizers and status register of the top

[[timing.port]]
name = ["ring_*"]
modes = ["func", "scan_capture", "mbist"]
input_ns = [0.0, 2.6]              # 52% of the ring period, so a hop between engines keeps 234 ps of wire
output_ns = [0.0, 2.6]

[[timing.port]]
name = ["ring_*"]
modes = ["scan_shift"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]

[[timing.port]]
name = ["scan_*"]
modes = ["scan_shift"]
input_ns = [0.0, 5.5]              # top's 50% of the shift period plus top wiring
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "scan_capture", "mbist"]
input_ns = [0.0, 0.561]            # half the clk period while the chains are idle
output_ns = [0.0, 0.561]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SCAN
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis"

[[allow]]
what = "unread_input"
names = ["quad_data[171]", "quad_data[172]", "quad_data[173]"]
reason = "the slot's engine field, which the top steers by; every engine receives only its own quads"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the reset bypass of test mode sits in the top's core reset synchronizer, so rst_n reaches the engine already bypassed"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain changes clock domain"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.config_toggle", "snapshot_request_toggle"]
reason = "ring_clk toggles into clk through dve_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.config_stale", "snapshot_ack_toggle"]
reason = "clk levels and toggles into ring_clk through dve_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.configuration"]
reason = "configuration held on the ring side and loaded on the synchronized toggle edge"

[[crossing]]
scheme = "qualified"
from = ["snapshot_data"]
reason = "counter snapshot held from the acknowledge until the next request, read after the synchronized acknowledge"

# POWER
[power]
workload = "test=workload"
from_ns = "feed_start_ns"             # fragment feeding only, drains and set-up left out
to_ns = "feed_end_ns"

# FAULTS
# One more register ahead of each lane's read issue keeps every row and
# counter right but writes an uncontended quad at t+8, which only the bench's
# write edge check sees.
[[fault]]
patch = "tests/cases/write_edge_late.patch"
fails = "bench"

# A BIST start that leaves bist_done set shows only in a second run without a
# core reset between, which the MBIST runs make.
[[fault]]
patch = "tests/cases/mbist_done_kept_at_start.patch"
fails = "bench"

# The sample select below shows only with one lane, so the one-lane bench
# catches it.
[[fault]]
name = "one_lane_select"
patch = "tests/cases/quad_in_lane_select_inverted.patch"
command = "scripts/bench_lanes1.sh rtl build/bench_lanes1_fault workload"
says = "BENCH LANES=1 FAIL: test=workload"
