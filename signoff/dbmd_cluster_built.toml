# Lane partition, hardened once and placed eight times, with its built views
[[macro]]
name = "dbmd_lane"
lef = "build/flow/results/asap7/dbmd_lane/base/dbmd_lane.lef"
gds = "build/flow/results/asap7/dbmd_lane/base/6_final.gds"
lib = { slow = "build/flow/results/asap7/dbmd_lane/base/dbmd_lane_slow.lib", typical = "build/flow/results/asap7/dbmd_lane/base/dbmd_lane_typical.lib", fast = "build/flow/results/asap7/dbmd_lane/base/dbmd_lane_fast.lib" }
