# Dublino-BMD decoder cluster

Dublino-BMD decodes key-sorted binary documents into rows of requested columns. A
cluster takes documents on a 256-bit AXI4-Stream, spreads them over eight identical
decoder lanes, and emits one row of up to 32 columns for each document, in arrival
order, on a second 256-bit AXI4-Stream. The columns are named by a query trie that
software loads over APB3. It is built in ASAP7 at 850 MHz (1.176 ns at SS, 0.63 V,
100 C) as two levels: the lane partition `dbmd_lane`, hardened once and placed eight
times, and the top `dbmd_cluster`. An offload chip carries four clusters.

![routed lane](runs/dbmd_lane_routed.png)

**Status: not signed off.** The lane partition is routed and streamed. Its latest
whole sign-off run (run 17) passed 23 checks, failed on signal slew and on a
pending row that no longer covered anything (since removed), and left the clock
slew, port skew and record open. The top (run 18, on run 17's lane views) now
routes and streams, with 1,857 detailed routing violations left after seven passes
and setup missed by up to 4.6 ns on about 300 nets that the global router sent on
detours (runs/top_routed.rst, runs/top_congestion.rst). Every check not yet met
stands in `signoff/pending`. RTL freeze is declared (see below).

## Targets and results

Figures are from the runs named, on the tree of the commit given in the row. The
lane's run 17 used the flow and settings of commit 048ddb4 with the bench of
52c6022 (runs/lane_routed.rst), and was built again with the same result in the
main build at commit 66b4f97. The top's run 18 used the flow of commit 5417e29 on
lane run 17's views, with the final stage's settings of commit e1a2e69
(runs/top_routed.rst, Run 18); commit eb6ddf7 then fixed the clock pads' supply
pins, which run 18 predates. Sign-off was run on run 18 for size, placement, grid,
macros, routing, slack and electrical only (`signoff run --only`): size and
placement pass, the rest fail as listed in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| clock period at SS, 0.63 V, 100 C | 1.176 ns (850 MHz) | lane routed: setup met in every mode and corner, +8.5 ps at SS (run 17's whole sign-off run); top routed (run 18): -4,622.0 ps at SS with the flow's constraints, TNS -432.0 ns, from nets on global-route detours | runs/lane_routed.rst, runs/top_routed.rst |
| hold at FF | met | lane routed: +11.1 ps (run 17); top routed: -28.2 ps (run 18) | runs/lane_routed.rst, runs/top_routed.rst |
| input beats accepted, sustained workload | 99% (one beat a cycle, 27.2 GB/s) | 100.00% | bench `+test=workload` |
| testbench runs on the RTL | all pass | 12 of 12 | `signoff run --only bench` at both levels |
| mutants caught (all modules, control) | 26 of 30, 14 of 20 | lane 26 and 16 (run 17), top 23 and 19 (commit c98daed) | `signoff run --only mutants`, runs/bench.rst |
| coverage of lines and branches | 90% | top 99.7% and 99.2% (runs/bench.rst), lane 99.5% and 99.2% (run 17) | `signoff run --only coverage`, runs/bench.rst |
| mixed sizes (8 KB among 512-byte documents) | reported | 95.72% | bench `+test=mixed` |
| mostly absent query keys | reported | 100.00% | bench `+test=absent` |
| cells per lane | about 29,000 | 40,941 synthesized, 46,392 routed (run 17), at KEY_WIDTH 8 | runs/lane_key_width.rst, runs/lane_routed.rst |
| cells at the top | about 16,000 | 36,074 placed and 44,095 routed (run 18), with buffers, scan, lane crossings, the tree and 5,458 hold buffers | runs/top_routed.rst |
| lane outline, 1:1.6 at 50% | 129 x 206 um estimated | 135.2 x 215.2 um, 51.8% routed (run 17) | runs/lane_routed.rst |
| top outline, 3:2 less a quarter, 12 um channels | about 842 x 561 um | 870.9 x 578.9 um, 11.904 um channels; wide buses cross the lanes on M7 | runs/top_placed.rst, runs/top_congestion.rst |
| skew in the core domain across the hierarchy | 100 ps | lane alone 102 ps (run 17); top units within 58.1 ps of each other at SS after the tree, not measured across the hierarchy | runs/lane_routed.rst, runs/top_clock_tree.rst |
| hold buffers | under 10% lane, 8% top | lane 7.43% of cell area (run 17); top 4.5% routed (run 18, the flow's final report; `make hold-buffer-share` not run on it) | `make hold-buffer-share` |
| SLVT share | at most 35% of cells | lane 28.9% (run 17), top 12.1% routed (run 18, the flow's final report) | `make slvt-share` |
| static IR at 1.25 times power | under 3% per rail, shared 1.0% lane and 2.0% top at 1.25 times | lane 0.51% (decode workload, run 15); lane shift workload 16.0 mW in signoff's power check, IR not run; top not run | runs/ir.rst, runs/bench.rst |
| routing, DRC, LVS | clean | lane: 0 router violations, DRC and LVS pass (run 17); top (run 18): routed with 1,857 router violations left after seven passes, GDS written, DRC and LVS not run | runs/lane_routed.rst, runs/top_routed.rst |
| chain flush, BIST, four-state on netlists | pass | all three pass on the lane's final netlist (run 16) with the placed top's; the shift run passes on a top netlist written from the placed top | runs/scan_chain_map.rst, runs/bench.rst |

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
| `make signoff` | both levels to GDS, the whole sign-off run of each, and the project's checks: `make sim-checks`, `make timing-checks`, `make physical-checks` |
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
- The lane (run 17): routed and streamed, and its whole sign-off run passes
  setup and hold in every mode and corner, the register comparison with the RTL,
  equivalence, crossings, DRC, LVS, power, IR, gatesim, coverage and mutants. Its
  hold buffers are 7.43% of cell area, SLVT 28.9% and utilization 51.8%.
- The top's clock tree: group gates copied next to their loads on a trunk placed
  by script, and balanced to the lane's latency with units within 58.1 ps at SS
  (runs/top_clock_tree.rst).

Open (each stands in `signoff/pending` with its figure):

- The top routes but is not clean (run 18): 1,857 router violations remain after
  seven passes (from 1,062,324 in run 13's first pass), and setup misses by up to
  4.6 ns at SS on about 300 nets that CUGR sent on detours, with no repair after
  global routing. The relays, the trie word registers and the core control are
  placed by script and every wire across a lane is buffered at both ends
  (runs/top_congestion.rst). Sign-off's electrical check finds 1,631 pins over the
  slew limit (worst the clock gate copies' tied test enables, one net across the
  die) and 108 over their capacitance limit, and its grid check the 1,440 supply
  pins of the clock pads that global_connect skipped (fixed in the flow since).
  The top's whole sign-off run, IR with the bumps, DRC, LVS, the checks across the
  hierarchy (flat timing, skew, port spread) and the netlist simulations on its
  final netlist have not been run on it.
- The top's clock tree needs 5,458 hold buffers after the tree in run 18 (6,790 in
  run 13) and leaves about 0.8 ns of latency at SS: the lane's tree scales less from SS to FF than the top's pads
  and repeaters, so no single balance holds at both corners.
- The lane (run 17): signal slew over 0.32 ns on 31 to 52 pins, 3 clock pins at
  69.8 ps against 60, and 2 port registers 68 ps from the mean against 58.8. The
  ECO stage on the routed database (`make eco-lane`) cleared all three in a
  restricted sign-off run on a clone's database, put together partly by hand, but
  it has not run end to end under `make`, the lane has not been rebuilt with it and
  no whole sign-off run has been made on it (runs/lane_routed.rst).
- Mutation testing at the top: 23 of 30 against a bar of 26; the survivors change
  no output, need a macro fault, or change only what the specification leaves free.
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
