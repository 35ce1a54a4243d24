# Dublino-BMD decoder cluster

Dublino-BMD decodes key-sorted binary documents into rows of requested columns. A
cluster takes documents on a 256-bit AXI4-Stream, spreads them over eight identical
decoder lanes, and emits one row of up to 32 columns for each document, in arrival
order, on a second 256-bit AXI4-Stream. The columns are named by a query trie that
software loads over APB3. It is built in ASAP7 at 850 MHz (1.176 ns at SS, 0.63 V,
100 C) as two levels: the lane partition `dbmd_lane`, hardened once and placed eight
times, and the top `dbmd_cluster`. An offload chip carries four clusters.

![routed lane](runs/dbmd_lane_routed.png)

**Status: the design has changed to Revision 2 of the plan, the lane is re-hardened
with it, and the top is being rebuilt around its new floorplan; neither level is
signed off on the present tree.** The lane's two banks are now one 512-row document
store that holds several documents, with a credit per row, and the dispatcher sends
each document to the lane with the fewest queued rows; the mixed stream of 8 KB and
512-byte documents now keeps 100% of input beats (it kept 95.72%). A node write or
commit that would let a walker loop is refused with PSLVERR. The lane with these
changes (run 22, commit e26fd62, the lane's RTL unchanged since) routes with 0
violations. Its whole sign-off run passed 25 checks and failed clocks (one register
at 128.5 ps of clock slew, one BIST register at 74.5 ps of port skew) and the
gate-level runs (the top's new assertion). With both fixed, run 22e (the ECO of
commit 44e1e04 on the same routed lane) passes 26 checks and fails only slack: hold
at FF misses by 22.0 ps on 13 scan-in paths, because one of the ECO's register moves
made a tree level's net lighter (runs/lane_routed.rst). The top is rearranged
around the inner corner of the L (runs/top_floorplan.rst): global-route overflow fell from 86,271 (run 21)
to 11,711 and the wires crossing the lane under the hub from 1,256 to 906, but setup
at global route is still -4.3 ns on nets that the router detours through the hub,
and the top has not been routed on this floorplan. The last routed top is run 21
(commit 0f23eb2), on the old floorplan and RTL. Every check not yet met stands in
`signoff/pending`.

## Targets and results

Figures are from the runs named, on the tree of the commit given in the row. Run 22
is the lane of the document store, built from synthesis in a clean clone of commit
e26fd62 (the lane's RTL and flow are unchanged through the present commit except for
its ECO stage, changed at commit 44e1e04 and run again as run 22e on run 22's routed
database). The top's routed figures are run 21's, `make signoff` from a clean
checkout of commit 0f23eb2, on the old floorplan and RTL; the rearranged top has
reached global route only (trials 23 to 27, runs/top_floorplan.rst). The lane's
run 17 and the top's runs 18 to 21 are recorded in runs/lane_routed.rst and
runs/top_routed.rst.

| target | specification | measured | run |
|---|---|---|---|
| clock period at SS, 0.63 V, 100 C | 1.176 ns (850 MHz) | lane: +8.5 ps at SS in every mode (run 22e, whole run); top: -7.490 ns at SS in func (run 21, old floorplan), -4.30 ns at global route on the new floorplan (trial 26) | runs/lane_routed.rst, runs/top_floorplan.rst |
| hold at FF | met | lane: -22.0 ps at FF on 13 scan-in endpoints (run 22e, whole run; run 22 +11.8 ps in the flow); top (run 21): -59.7 ps at FF | runs/lane_routed.rst, runs/top_routed.rst |
| input beats accepted, sustained workload | 99% (one beat a cycle, 27.2 GB/s) | 100.00% | bench `+test=workload` |
| testbench runs on the RTL | all pass | 12 of 12 on the document-store RTL | `signoff run --only bench` at both levels |
| mutants caught (all modules, control) | 26 of 30, 14 of 20 | lane 26 of 30 and 18 of 20 (run 22e); top 23 of 30 and 19 of 20 on the document-store RTL | `signoff run --only mutants`, runs/bench.rst |
| coverage of lines and branches | 90% | top 99.7% and 99.2% (runs/bench.rst), lane 99.5% and 99.2% (run 17) | `signoff run --only coverage`, runs/bench.rst |
| mixed sizes (8 KB among 512-byte documents) | 99% (locked goal) | 100.00% with the document store (95.72% with two banks) | bench `+test=mixed` |
| mostly absent query keys | reported | 100.00% | bench `+test=absent` |
| cells per lane | about 29,000 estimated; about 41,000 planned from the first synthesis | 44,414 synthesized and 50,330 after the ECO with the document store (run 22) | runs/lane_routed.rst |
| cells at the top | about 16,000 estimated; about 28,000 planned from the first synthesis | 36,744 synthesized with the relays per lane and the deeper collector buffer, 42,884 placed (trial 26); run 21 (old RTL) 44,880 in sign-off's count | runs/top_floorplan.rst |
| lane outline, 1:1.6 at 50% | die 27,600 to 30,600 um2 (locked goal) | 137.4 x 218.9 um, 30,069 um2, 52.1% (run 22, `make utilization`) | runs/lane_routed.rst |
| top outline, 3:2 less a quarter, 12 um channels | die at most 540,000 um2 (locked goal) | 888.2 x 590.2 um (524,200 um2) on run 21's lane, 898.6 x 598.9 um (538,100 um2) with run 22's; 11.904 um channels | runs/top_floorplan.rst |
| skew in the core domain across the hierarchy | 100 ps | 228.2 ps in func at SS (run 21, `make timing-checks`; run 20: 215.5 ps); the lane alone 101.7 ps (run 17); not run on the rearranged top | runs/top_routed.rst |
| hold buffers | under 10% lane, 8% top | lane 7.38% of cell area (run 22), top 5.56% (run 21) | `make hold-buffer-share` |
| SLVT share | at most 35% of cells | lane 27.9% (run 22), top 11.6% (run 21) | `make slvt-share` |
| static IR at 1.25 times power | under 3% per rail, shared 1.0% lane and 2.0% top at 1.25 times | lane: sign-off's IR check 0.514% on VDD and 0.440% on VSS at the decode workload against 0.8% (run 22e), and `make ir-workloads` 0.976% and 0.310% on run 17 (not run on run 22e); top (run 21) decode 5.049% on VSS at 193.2 mW and shift 4.404% on VDD at 107.5 mW, sign-off's check 4.66% and 3.53% against 1.6% (run 20: 4.244% and 4.127%) | runs/ir.rst |
| routing, DRC, LVS | clean | lane: 0 router violations, routing, DRC and LVS pass (run 22e); top: 589 router violations left, routing 4 of 22 rules, DRC 3 of 9 rules and LVS 21 shorts (run 21; run 20: 579, 4 of 23, 3 of 10 and 22) | runs/lane_routed.rst, runs/top_routed.rst |
| `make signoff` from a clean checkout | every level to GDS, sign-off in every mode, the project's checks | not run on the present tree; the last was run 21 on commit 0f23eb2 (old RTL and floorplan): lane SIGNOFF PASS, top SIGNOFF FAIL with 19 passed | runs/top_routed.rst |
| chain flush, BIST, four-state on netlists | pass | pass on run 21's final netlists (old RTL); not run on the present tree, since they need the routed top (`make sim-checks`) | runs/top_routed.rst |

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

- The specification, interface and review table (doc/) on Revision 2 of the plan,
  and the Murphi model of the ordering protocol with the document store, credits
  per row, the lane choice and the query reload drain (`make model`: 8,831,112
  states in 107 s, no error or deadlock; what it leaves out is in model/README.rst).
- Full-size RTL of both levels with KEY_WIDTH 8. The lane's banks form one 512-row
  document store with rows interleaved across the banks, up to 32 documents a lane,
  stale words judged on the document offset and a credit for each row that the
  walker leaves. The dispatcher sends each document to the lane with the fewest
  queued rows among those with 256 free rows. Node writes and commits that would
  leave a backward or outside link are refused with PSLVERR. Relays are set per
  lane by its distance in the new floorplan, and the spine lanes' row transfers are
  merged in the spine, with an assertion that at most one sends at a time.
- The self-checking testbench: all twelve runs pass on the RTL; the workload, the
  mixed stream and the absent-key query keep 100.00% of input beats, and the mixed
  run asserts 99%. New cases cover a document across the end of the store, short
  documents in rows that long ones freed, oversize packets behind queued documents
  and eight refused trie writes and commits (runs/bench.rst).
- The lane re-hardened with the document store (run 22): 0 router violations, setup
  +11.0 ps at SS and hold +11.8 ps at FF after its ECO stage, outline 137.4 by 218.9
  um (30,069 um2 against the goal of 27,600 to 30,600).
- The top's floorplan around the inner corner (runs/top_floorplan.rst): scripts
  that find the lanes, pins and relays by query, a wire budget of each region from
  the netlist in the specification, and the global-route stage's own count against
  it (`flow/backend/top_budget.tcl`).

Open (each stands in `signoff/pending` with its figure):

- The lane's hold at FF after its ECO (run 22e): -22.0 ps on 13 scan-in endpoints;
  the ECO's hold repair has to see the tree it has just changed.
- The top on the new floorplan has reached global route only. Trial 26 keeps every
  region within its tracks on average, but leaves 11,711 overflow in the hub's lower
  third and the spine under lane 4, and setup at -4.30 ns at SS on nets that the
  router detours there; CUGR's routes still stop repair after global routing
  (RSZ-0074), and FastRoute had not finished its overflow iterations after 30
  minutes on the same design. The routed figures in `signoff/pending` are run 21's,
  on the old floorplan and RTL.
- The top's clock tree with branches of equal wire length and buffer count (the
  plan's R16) is not in the flow yet; run 21's tree fails the skew (228.2 ps
  against 100), port-register spread (192.6 ps against 25) and sign-off's clocks
  check.
- The top's grid planned by layer (M7 straps denser over the lanes that carry no
  bundle) is not built; run 21's IR is 4.66% against 1.6%.
- The top has no ECO stage.
- Mutation testing at the top: 23 of 30 against a bar of 26. The three survivors
  that need a macro fault cannot be reached from the bench: forcing a macro output
  fails the design check, and the mutation runs simulate the flattened design, in
  which a macro has no pin to force.
- The collector's assignment of merged rows to its requests is checked by the
  bench's row comparison only; a version that re-requested a lane early still
  passed the bench, so a check of the request order is still to be written.

## RTL freeze

RTL freeze was declared with the RTL of commit 95dc2f7. Since then an RTL change
needs a reason from a report, a review or a failing test, named in its commit
message and in the record of the run that follows it. Revision 2 of the plan
changed the RTL for three such reasons: the mixed-stream run at 95.72% and the
malformed-trie finding (commit e26fd62), and the global route of the new
floorplan, whose crossings over the lane under the hub called for the merged spine
rows (commit c3f5e41, runs/top_floorplan.rst). The merge's assertion was then
narrowed twice after the gate-level runs of lane run 22 failed on it (commits 44e1e04
and 6ce6e2f).
