# Dublino-BMD decoder cluster

Dublino-BMD decodes key-sorted binary documents into rows of requested columns. A
cluster takes documents on a 256-bit AXI4-Stream, spreads them over eight identical
decoder lanes, and emits one row of up to 32 columns for each document, in arrival
order, on a second 256-bit AXI4-Stream. The columns are named by a query trie that
software loads over APB3. It is built in ASAP7 at 850 MHz (1.176 ns at SS, 0.63 V,
100 C) as two levels: the lane partition `dbmd_lane`, hardened once and placed eight
times, and the top `dbmd_cluster`. An offload chip carries four clusters.

![routed lane](runs/dbmd_lane_routed.png)

**Status: the lane is signed off, the top is not.** `make signoff` has run end to
end from a clean checkout of commit 0f23eb2 (runs/top_routed.rst, Run 21). In it
the lane's whole sign-off run ended SIGNOFF PASS (27 checks), as on run 17 with the
ECO stage at commit 050a13a (runs/lane_routed.rst). The top's run 21 ended SIGNOFF
FAIL with 19 checks passed. Two checks failed that were not on the pending list.
The macros check failed only because the pending list still held a row for it:
every view of the lane now agrees with its LEF, and the row is removed. The
clocks check is a new miss, port skew 62.4 ps at FF against 58.8 on the core
reset synchronizer, and it is now listed. The 8 open checks are all on the list
(setup, electrical, IR, routing, DRC, LVS, mutants and the record). Setup misses
by 7.5 ns on nets that the global router sends on detours (run 20: 5.8 ns). Every
check not yet met stands in `signoff/pending`. RTL freeze is declared (see
below).

## Targets and results

Figures are from the runs named, on the tree of the commit given in the row. The
lane's run 17 used the flow and settings of commit 048ddb4 with the bench of
52c6022, and was built again with the same result in the main build at commit
66b4f97. Its ECO stage, run in three sessions since commit 602f932, and the whole
sign-off run that passed are at commit 050a13a (runs/lane_routed.rst, Whole
sign-off run after the ECO). The top's run 18 used the flow of commit 5417e29 on
lane run 17's views, with the final stage's settings of commit e1a2e69, and its
whole sign-off run the tree of commit 039a782 (runs/top_routed.rst, Run 18's
whole sign-off run). Run 19 is the top of commit 43b3792 in the main build, on the
lane after the ECO (runs/top_routed.rst, Run 19). Run 20 is the top of commit
c431f49's flow, built in a scratch build from run 19's synthesis, and its whole
sign-off run and project checks ran on that tree (runs/top_routed.rst, Run 20).
Run 21 is `make signoff` from a clean checkout of commit 0f23eb2, whose flow is
the present one; the lane in it is built again from the same inputs and gives the
same figures (runs/top_routed.rst, Run 21). The top's figures below are run 21's.

| target | specification | measured | run |
|---|---|---|---|
| clock period at SS, 0.63 V, 100 C | 1.176 ns (850 MHz) | lane: setup met in every mode and corner, +11.7 ps at SS (whole run after the ECO); top (run 21): -7.490 ns at SS in func, from nets on global-route detours (run 20: -5.829 ns) | runs/lane_routed.rst, runs/top_routed.rst |
| hold at FF | met | lane: +11.2 ps (whole run after the ECO); top (run 21): -59.7 ps at FF and -21.2 ps at SS in func (run 20: -17.6 and -22.7) | runs/lane_routed.rst, runs/top_routed.rst |
| input beats accepted, sustained workload | 99% (one beat a cycle, 27.2 GB/s) | 100.00% | bench `+test=workload` |
| testbench runs on the RTL | all pass | 12 of 12 | `signoff run --only bench` at both levels |
| mutants caught (all modules, control) | 26 of 30, 14 of 20 | lane 26 and 16 (whole run after the ECO), top 23 of 30 (runs 18 to 21) | `signoff run --only mutants`, runs/bench.rst |
| coverage of lines and branches | 90% | top 99.7% and 99.2% (runs/bench.rst), lane 99.5% and 99.2% (run 17) | `signoff run --only coverage`, runs/bench.rst |
| mixed sizes (8 KB among 512-byte documents) | reported | 95.72% | bench `+test=mixed` |
| mostly absent query keys | reported | 100.00% | bench `+test=absent` |
| cells per lane | about 29,000 | 40,941 synthesized, 46,615 placed after the ECO, at KEY_WIDTH 8 | runs/lane_key_width.rst, runs/lane_routed.rst |
| cells at the top | about 16,000 | 36,092 placed and 44,880 in sign-off's count (run 21), with buffers, scan, lane crossings, the tree and 5,823 hold buffers | runs/top_routed.rst |
| lane outline, 1:1.6 at 50% | 129 x 206 um estimated | 135.2 x 215.2 um, 51.9% after the ECO (`make utilization`) | runs/lane_routed.rst |
| top outline, 3:2 less a quarter, 12 um channels | about 842 x 561 um | 870.9 x 578.9 um, 11.904 um channels; wide buses cross the lanes on M7 | runs/top_placed.rst, runs/top_congestion.rst |
| skew in the core domain across the hierarchy | 100 ps | 228.2 ps in func at SS (run 21, `make timing-checks`; run 20: 215.5 ps); the lane alone 101.7 ps (whole run after the ECO) | runs/top_routed.rst |
| hold buffers | under 10% lane, 8% top | lane 7.44% of cell area after the ECO, top 5.56% (run 21) | `make hold-buffer-share` |
| SLVT share | at most 35% of cells | lane 28.9% after the ECO, top 11.6% (run 21) | `make slvt-share` |
| static IR at 1.25 times power | under 3% per rail, shared 1.0% lane and 2.0% top at 1.25 times | lane decode 0.976% and shift 0.310% (`make ir-workloads`), and sign-off's IR check passes both; top (run 21) decode 5.049% on VSS at 193.2 mW and shift 4.404% on VDD at 107.5 mW, sign-off's check 4.66% and 3.53% against 1.6% (run 20: 4.244% and 4.127%) | runs/ir.rst |
| routing, DRC, LVS | clean | lane: 0 router violations, routing, DRC and LVS pass (whole run after the ECO, and again in run 21's clean run); top: 589 router violations left, routing 4 of 22 rules, DRC 3 of 9 rules and LVS 21 shorts (run 21; run 20: 579, 4 of 23, 3 of 10 and 22) | runs/lane_routed.rst, runs/top_routed.rst |
| `make signoff` from a clean checkout | every level to GDS, sign-off in every mode, the project's checks | run 21 on commit 0f23eb2: lane SIGNOFF PASS; top SIGNOFF FAIL, 19 passed (macros on a stale pending row, clocks port skew 62.4 ps against 58.8, 8 open); every step ran by 4 h 38 min, the last step run again after an outside stop | runs/top_routed.rst |
| chain flush, BIST, four-state on netlists | pass | all three, and the scan map, pass on run 21's final netlist with the lane's after the ECO, and on runs 18 to 20 (`make sim-checks`) | runs/top_routed.rst |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/common`, `rtl/lane`, `rtl/top` | SystemVerilog RTL, one module per file |
| `models` | behavioural models of the four SRAM macros |
| `tb` | reference model and self-checking testbench of the top |
| `model` | Murphi model of the ordering protocol and the query reload (`make model`) |
| `constraints` | SDC of each level by mode (func, bist, capture, shift) and the flow's SDC |
| `flow` | implementation scripts: setup, scan, floorplan, pins, macros, grid, placement, and (`flow/backend`) clock tree, routing, reports and views |
| `sim` | netlist simulations: scan chain map and flush, memory BIST, four-state reset |
| `checks` | the project's own checks: flat timing, skew and port spread (`checks/timing`), SLVT, hold buffers, utilization and IR (`checks/physical`) |
| `signoff` | sign-off configuration of each level, locked limits and the pending list |
| `doc` | specification, interface, design review |
| `runs` | run records, pictures and report excerpts |

## Tools

The project needs the tools of this machine's image: `signoff` (the project's
sign-off command), OpenROAD-flow-scripts with the ASAP7 platform, Yosys with
`read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog and KLayout. The
Murphi model needs the Debian package `rumur`, which `make model` does not install.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff lock`, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the lane through global placement with its floorplan and scan check, and `signoff run --early` on both levels |
| `make final-lane`, `make views-lane` | the lane to GDS (clock tree, routing, the ECO stage `eco-lane`, fill, final report), then its LEF and its Liberty at SS, TT and FF, one corner a session |
| `make place-top`, `make cts-top` ... `make final-top` | the top on the routed lane's views (`LANE_VIEWS_FROM=abstract` starts it on the placed lane's) |
| `make signoff` | both levels to GDS, the whole sign-off run of each, the shift workload's power and IR run of each (`-D workload=-shift -D workload_mode=shift --only power,ir`), and the project's checks: `make sim-checks`, `make timing-checks`, `make physical-checks`; the lane's runs go beside the top's flow, and the top's whole run beside its shift run and the netlist and timing checks (about 30 GB at the peak) |
| `make bumps` | the top's bump feed points for the IR check (`signoff/dbmd_cluster_bumps.toml`) |
| `make model` | the Murphi models |

`.ci/run` installs what the checks need and calls `make ci`.

## Closed and open

Closed:

- The specification, interface and review table (doc/), and the Murphi model of
  the ordering protocol and the query reload drain (`make model`: 7.4 million
  states, no error or deadlock).
- Full-size RTL of both levels with KEY_WIDTH set to 8 from the first synthesis.
  The test modes have no path from port to port: PRDATA and PSLVERR are registers,
  tready and the row stream's tvalid follow the reset port only outside test mode,
  the scan enable is held low by the test strap in the functional modes, and
  scan_out is held low outside test mode.
- RTL freeze, declared with the RTL of commit 95dc2f7, which every later commit
  keeps (see below).
- The self-checking testbench: all twelve runs pass on the RTL, the workload keeps
  100% of input beats, coverage is over 99% at both levels and runs in CI. The
  shift run checks each group against its shift schedule, so it also passes on the
  lane's final netlist and on a stitched top netlist. Both configurations have a
  shift IR workload variant (`-D workload=-shift -D workload_mode=shift`).
- Constraints of both levels in all four modes; `signoff run --early` passes at
  both levels.
- The lane partition, signed off: run 17 with the ECO stage (`make eco-lane`,
  which repairs slew, gives the SRAM clock pins of three leaves their own buffer
  and moves two late port registers, then routes again in a session of its own)
  passes its whole sign-off run, SIGNOFF PASS with 27 checks, at commit 050a13a.
  Setup +11.7 ps and hold +11.2 ps over every mode and corner, DRC, LVS and
  routing clean, clock-pin slew 43.3 ps, port skew 10.9 ps, IR 0.780% at 42.8 mW.
  Its hold buffers are 7.44% of cell area, SLVT 28.9% and utilization 51.9%
  (runs/lane_routed.rst).
- The netlist simulations on the routed top (`make sim-checks`): the scan map,
  the chain flush through all 36 chains with each group shifting only in its own
  phase, memory BIST on all 72 macros and the four-state reset pass on run 21's
  final netlist with the lane's after the ECO, as on runs 18 to 20
  (runs/top_routed.rst).
- The top's clock tree: group gates copied next to their loads on a trunk placed
  by script, and balanced to the lane's latency with units within 58.1 ps at SS
  (runs/top_clock_tree.rst).
- The top's pins are as wide as their layers' wires and sit on their own tracks;
  the document pins on the notch edge no longer break the routing, DRC or LVS
  checks (run 20).
- `make signoff` from a clean checkout: run end to end on commit 0f23eb2 (run 21,
  runs/top_routed.rst). Every step had run by 4 h 38 min; the command was stopped
  from outside during the last step's last result, and that step (`make
  physical-checks`) was run again on its own in the same build. The lane's whole
  run passed, and the top's ended as listed below.
- The lane macro's view in the top's database: the macros check passes on run 21,
  since the top's synthesis key holds the lane's abstract (commit b57eb61).
- The top's outline: `make utilization` passes on run 21 (64.6% of the real
  core, rows one row below the die's centre line).

Open (each stands in `signoff/pending` with its figure):

- The top routes and streams but is not clean. Run 21's whole sign-off run ended
  SIGNOFF FAIL with 19 checks passed: macros only on its stale pending row (now
  removed), and clocks on a new miss, the core reset synchronizer's port skew of
  62.4 ps at FF against 58.8. Setup misses by up to 7.5 ns at SS on nets that CUGR
  sends on detours, with no repair after global routing, which CUGR's routes stop
  (RSZ-0074). Detailed routing leaves 589 violations, mostly shorts where global
  routes cross the lanes on layers that the lanes block; the routing check passes
  4 of 22 rules, DRC 3 of 9 and LVS finds 21 shorts there. The electrical check
  finds 1,880 slew pins. IR from the bumps is 4.66% against 1.6%.
- Ten trials at global route after run 19 and three after run 21 made nothing
  better for certain (runs/top_congestion.rst). The best, 21c, has lane 5 face the
  notch and stands the group 2 and 3 relays at the hub's corner: overflow 73,783
  and WNS -5.56 ns against run 21's 86,271 and -8.42 ns, but TNS nearly doubled,
  and the row channel over columns 0 and 1 stays full. Placements that differ by
  one row move the overflow by 10% and TNS by a factor of two. The top's demand in
  the row channel needs a change of plan, not of settings.
- The checks across the hierarchy fail on run 21 (`make timing-checks`): flat
  setup -7.51 ns, hold -132.0 ps in capture and -106.1 ps in shift, core-domain
  skew 228.2 ps against 100, and port register spread 192.6 ps against 25. The
  tree balances each lane's clock pin to the mean of all units, not to the hub
  registers of its own ports.
- The top's grid: the flow's own analysis of run 19 puts 15 of its 26 mV in the
  row channel's rails and their taps; the variants tried come to 2.4% at best
  (runs/ir.rst). None is in the flow yet.
- The top's clock tree needs 5,823 hold buffers in run 21 (5,812 in run 20) and
  leaves about 0.8 ns of latency at SS: the lane's tree scales less
  from SS to FF than the top's pads and repeaters, so no single balance holds at
  both corners.
- Mutation testing at the top: 23 of 30 against a bar of 26; the survivors change
  no output, need a macro fault, or change only what the specification leaves
  free. A fault hook in the memory models does not pass the design check.
- Eight 8 KB documents among 512-byte ones keep 95.72% of input beats, short of
  one beat a cycle; the specification states the mixes that hold.
- A trie with indices outside the loaded nodes can leave a lane walking forever.
- The lane is 40,941 cells against the estimate of 29,000, at the smallest
  accepted KEY_WIDTH. The locked planned sizes are twice the estimates, which is
  listed for the lock.

## RTL freeze

RTL freeze is declared with the RTL of commit 95dc2f7: the lane's and the top's
RTL under rtl/ as they stand there, which passes the bench, coverage and mutants
in CI and the lane's whole sign-off run (run 17). From here on an RTL change
needs a reason from a report, a review or a failing test, named in its commit
message and in the record of the run that follows it. The top's congestion may
call for such a change, for example fewer bits between the strip and the hub.
