include = ["signoff/dbmd_lane.limits.toml", "signoff/coverage_lane.toml"]
design = "designs/dbmd_lane.json"
name = "dbmd_lane$workload"

# The IR workload: the decode run by default, or continuous random scan shift
# with -D workload=-shift -D workload_mode=shift, which names the run
# dbmd_lane-shift. The shift workload needs the shift mode, because the lane's
# clock pin then runs at the group clock's 4.704 ns.
[vars]
workload = ""
workload_mode = "func"

[files]
synth = "build/flow/results/asap7/dbmd_lane/base/1_2_yosys.v"
odb = "build/flow/results/asap7/dbmd_lane/base/6_final.odb"
gds = "build/flow/results/asap7/dbmd_lane/base/6_final.gds"

# Metal gaps at short edges, which the flow's deck does not report
[decks]
own = ["checks/physical/metal_gaps.drc"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dbmd_lane/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dbmd_lane/bist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dbmd_lane/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbmd_lane/shift.sdc"]

# Port budgets, set by the relay placement at the top
[[timing.port]]
name = "*"
modes = ["func", "bist", "capture"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

# Shift runs at a quarter of the core rate, and scan_in follows the previous lane's lockup latch.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
against = "mean"

# Memories
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Netlist structure
[[allow]]
what = "latch"
names = ["*u_lockup*u_latch"]
reason = "lockup latches at the chain ends, open while the clock is low"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Both workload runs print the window to count, the whole run for decode
[power]
mode = "$workload_mode"
workload = "+test=workload$workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"
