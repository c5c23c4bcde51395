include = ["signoff/dve.limits.toml", "signoff/dve.sources.toml"]
design = "designs/dve.json"

[files]
synth = "build/dve/1_synth.v"
odb = "build/dve/6_final.odb"
gds = "build/dve/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/dve_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/dve_scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/dve_scan_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/dve_mbist.sdc"]

# ENGINE
[[macro]]
name = "dve_engine"
lef = "build/dve_engine/dve_engine.lef"
gds = "build/dve_engine/6_final.gds"
lib = { slow = "build/dve_engine/dve_engine_slow.lib", typical = "build/dve_engine/dve_engine_typical.lib", fast = "build/dve_engine/dve_engine_fast.lib" }

# SRAM
# Run-time copy of the kit's view without its placeholder internal power, so
# each macro counts the specification's 2.0 mW. It is a typical view only.
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]
lib = { slow = "build/views/fakeregfile_128x64_runtime.lib", typical = "build/views/fakeregfile_128x64_runtime.lib", fast = "build/views/fakeregfile_128x64_runtime.lib" }

# PORT BUDGETS
# The functional ports keep their budgets while the chains shift.
[[timing.port]]
name = ["rast_*"]
modes = ["scan_shift"]
input_ns = [0.0, 0.505]
output_ns = [0.0, 0.505]

[[timing.port]]
name = ["shd_*"]
modes = ["scan_shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["l2*"]
modes = ["scan_shift"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.450]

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
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain changes clock domain"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "asserted and released through the two-flop synchronizer of dve_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["scan_shift", "scan_capture"]
reason = "test_mode bypasses the synchronizer so the tester controls every reset directly"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 test reset on asynchronous clear flops, released with TCK stopped or TMS high"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_start_toggle"]
reason = "BIST start toggle from tck into clk through dve_sync"

[[crossing]]
scheme = "qualified"
from = ["mbist_mask"]
reason = "engine mask held in the TAP from the Update-DR that moves the start toggle and read on the synchronized toggle; trst_n may clear it while the toggle crosses, so it is sampled into start_sampled and reaches the engines one clk edge later, each engine then starting or not"

# The engines' BIST outputs are named at the engine pins, as the routed
# top's flat netlist names them; the synthesized netlist named the
# synchronizer's input pin and the result buses instead.
[[crossing]]
scheme = "synchroniser"
from = ["u_engine_*.bist_done"]
reason = "engine BIST done levels from clk into tck through dve_sync"

[[crossing]]
scheme = "qualified"
from = ["u_engine_*.bist_fail", "u_engine_*.bist_fail_addr"]
reason = "engine BIST results change only at the clk edge that sets done and are held through a start and a core reset, captured in tck only while the synchronized done is high"

# POWER
[power]
workload = "test=workload"
from_ns = "feed_start_ns"             # fragment feeding only, drains and set-up left out
to_ns = "feed_end_ns"

# FAULTS
# A merge node that moves its grant to an idle input after each sample halves
# a lone tile's drain, which only the bench's drain rate check sees.
[[fault]]
patch = "tests/cases/drain_grant_moves_to_idle.patch"
fails = "bench"
