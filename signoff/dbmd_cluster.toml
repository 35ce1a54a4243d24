include = ["signoff/dbmd_cluster.limits.toml", "signoff/dbmd_cluster_$lane_views.toml", "signoff/dbmd_cluster_bumps.toml", "signoff/coverage_cluster.toml"]

design = "design.json"
name = "dbmd_cluster$workload"
# The top is eight lanes and 44,000 cells of its own: every tool gets four times
# its usual time-out.
patience = 4

# The lane's views: "built" from its placed or routed database, "none" for an
# early check on the top's netlist before the lane has any. The IR workload is
# the decode run by default, or continuous random scan shift with
# -D workload=-shift -D workload_mode=shift, which names the run
# dbmd_cluster-shift and times it in the shift mode.
[vars]
lane_views = "built"
workload = ""
workload_mode = "func"

[files]
synth = "build/flow/results/asap7/dbmd_cluster/base/1_2_yosys.v"
odb = "build/flow/results/asap7/dbmd_cluster/base/6_final.odb"
gds = "build/flow/results/asap7/dbmd_cluster/base/6_final.gds"

# Metal gaps at short edges, which the flow's deck does not report
[decks]
own = ["checks/physical/metal_gaps.drc"]

# Faults that the bench must catch
[[fault]]
patch = "signoff/faults/bist_trie_half.patch"
fails = "bench"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dbmd_cluster/func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dbmd_cluster/bist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dbmd_cluster/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dbmd_cluster/shift.sdc"]

# Memories inside the lanes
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

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "bist"]
reason = "both resets assert asynchronously and are released by a two-flop synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["capture", "shift"]
reason = "in test modes the synchronizers are bypassed and the tester drives both resets as synchronous inputs"

# APB and core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers*u_command_send*req", "u_apb_registers*u_control_send*req", "u_apb_registers*u_inject_send*req",
        "u_apb_registers*u_status_receive*ack", "u_core_control*u_command_receive*ack", "u_core_control*u_control_receive*ack",
        "u_core_control*u_inject_receive*ack", "u_core_control*u_status_send*req"]
modes = ["func", "bist"]
reason = "four-phase request and acknowledge, each side sampled by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers*u_command_send*data_held", "u_apb_registers*u_control_send*data_held",
        "u_apb_registers*u_inject_send*data_held", "u_core_control*u_status_send*data_held"]
modes = ["func", "bist"]
reason = "held by the sender from request to acknowledge and read only once the receiver has synchronized the request"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync*stage2"]
modes = ["func", "bist"]
reason = "the released core reset, sampled in the APB domain for STATUS.core_reset"

# Netlist structure
[[allow]]
what = "latch"
names = ["*u_lockup*u_latch"]
reason = "lockup latches at the ends of the top's own chains, open while the clock is low"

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
