# Dublino-BMD decoder cluster

Dublino-BMD decodes key-sorted binary documents into rows of requested columns. A
cluster takes documents on a 256-bit AXI4-Stream, spreads them over eight identical
decoder lanes, and emits one row of up to 32 columns for each document, in arrival
order, on a second 256-bit AXI4-Stream. The columns are named by a query trie that
software loads over APB3. It is built in ASAP7 at 850 MHz (1.176 ns at SS, 0.63 V,
100 C) as two levels: the lane partition `dbmd_lane`, hardened once and placed eight
times, and the top `dbmd_cluster`. An offload chip carries four clusters.

![routed lane](runs/dbmd_lane_routed.png)

**Status: the lane is signed off on the present tree, the top is not.** The lane
of Revision 2 of the plan (one 512-row document store, a credit per row, the trie
write check) passes its whole sign-off run: run 24, `make signoff` on an empty
build, SIGNOFF PASS with 29 checks passed, setup +9.0 ps at SS and hold +10.9 ps
at FF in every mode, repeating run 23 at every stage (runs/lane_routed.rst,
runs/timing_modes.rst). Its abstract has its signal pins cut out of the M4
obstruction, and since commit 4c26f1d that obstruction carries the minimum width
as its design rule width: run 24's top had stopped at the router's pin access
with no access point on any lane pin, because the router kept a wide shape's
72 nm from the obstruction one pitch away. Run 25 (`make final-top` on that
commit) then repeated run 24's top to global route, which is trial 39's to the
figure: setup -433.0 ps placed, -143.4 ps after the clock tree and -3.73 ns at
global route at SS, overflow 314. Run 26 (`make final-top` on commit c661f7f)
routed that global route under make, with the router ending at 963 violations
as trial 46 had in a scratch build, and then ran the new top ECO stage: setup on
the extracted routed top was -2.69 ns at SS before it, the repair buffered the
worst endpoints and added 2,970 hold buffers, and its route left 851 violations
(563 at the lanes' pin edges, 288 over the lanes, nearly all shorts of top wires
with the lanes' obstructions). Its final report on the extracted database gives
setup -2.53 ns at SS and hold -29.7 ps at SS and -22.5 ps at FF; the top's
sign-off run has not been made on it (runs/top_routed.rst).
The setup at global route comes from nets that the global router sends round
(runs/top_floorplan.rst). The last routed top under make is run 21 (commit
0f23eb2), on the old floorplan and RTL. Every check not yet met stands in
`signoff/pending`.

Four faults at the top's ports (PREADY during `presetn`, beats taken as
`mbist_mode` rises, query commands judged on a stale status copy after either
reset, and a commit after `presetn` in a half-written load) and a scan-enable
exception wider than its reason were mended in the top's RTL and constraints at
commit 952f016, each with a bench case that fails on the RTL before it
(runs/port_faults.rst). The lane's RTL did not change. Run 26's top figures above
are on the RTL before that commit. Run 27 lays out both levels again from an
empty build on the mended RTL: its lane repeats run 24 at every stage and passes
its whole sign-off run again (SIGNOFF PASS, 29 checks, commit 7b78515;
runs/lane_routed.rst), and its top reached global route with setup -3.71 ns at SS
and overflow 239 (run 25: -3.73 ns, 314) and was in detailed routing when this
was written (runs/top_routed.rst). On the way, the flow's SDC got a cut of the
path from `presetn` through the reset synchronizer's test-mode bypass to PREADY,
which no mode has (commit 0aec9ed, with `make reset-to-ready` as its proof), and
the top's timing repairs stopped removing buffers, one of which sat on a kept
lane-crossing wire (commit 08772df).

## Targets and results

Figures are from the runs named. Run 24 is `make signoff RUN_LABEL="run 24"` on an
empty build folder, started on commit 05aa458; its lane stages through the final
report are unchanged through the present commit, and its views and top run with
commits b2dc5df (the pin cut-outs) and b025f19 (the top's flow at eight threads);
its top stopped at pin access in global routing. Run 25 is `make final-top` on
commit 4c26f1d on run 24's lane, stopped after its global route (runs/top_routed.rst).
Its lane repeats run 23's figures. Run 23 is the lane of the document store: its
synthesis, placement, clock tree and routing are run 22's (a clean clone of commit
e26fd62; the lane's RTL and flow up to routing are unchanged through the present
commit), its ECO stage ran whole under make at commit 901ebac, and its views and
whole sign-off run were made at commit eb6d426. The top's routed figures are run
21's, `make signoff` from a clean checkout of commit 0f23eb2, on the old floorplan
and RTL. The rearranged top has reached global route only (trials 23 to 44,
runs/top_floorplan.rst). Earlier runs are in runs/lane_routed.rst and
runs/top_routed.rst.

| target | specification | measured | run |
|---|---|---|---|
| clock period at SS, 0.63 V, 100 C | 1.176 ns (850 MHz) | lane: +9.0 ps at SS in every mode (runs 23 and 24, whole run); top: -3.73 ns at global route on the new floorplan with overflow 314 (run 25 under make at commit 4c26f1d, the same as trial 39; trial 28 read -2.72 ns with 14,140 overflow), -7.490 ns routed on the old one (run 21) | runs/timing_modes.rst, runs/top_floorplan.rst |
| hold at FF | met | lane: +10.9 ps at FF in every mode, shift included (runs 23 and 24, whole run); top: -39.8 ps at global route (trial 39), -59.7 ps routed (run 21) | runs/timing_modes.rst, runs/top_routed.rst |
| input beats accepted, sustained workload | 99% (one beat a cycle, 27.2 GB/s) | 100.00% | bench `+test=workload` |
| testbench runs on the RTL | all pass | 12 of 12 on the document-store RTL, with the rounds of rows requested back to back | `signoff run --only bench` at both levels |
| mutants caught (all modules, control) | 26 of 30, 14 of 20 | lane 26 of 30 and 18 of 20 (runs 23 and 24); top 23 of 30 and 20 of 20 (`make ci` on commit d3ffbd5, the mended port RTL with the port-fault cases) | `signoff run --only mutants`, runs/bench.rst |
| coverage of lines and branches | 90% | lane 99.6% and 99.3% (runs 23 and 24); top 99.7% and 99.2% (runs/bench.rst) | `signoff run --only coverage` |
| mixed sizes (8 KB among 512-byte documents) | 99% (locked goal) | 100.00% with the document store (95.72% with two banks) | bench `+test=mixed` |
| mostly absent query keys | reported | 100.00% | bench `+test=absent` |
| cells per lane | about 29,000 estimated; about 41,000 planned from the first synthesis | 44,405 synthesized, 50,355 after the ECO (runs 23 and 24) | runs/lane_routed.rst |
| cells at the top | about 16,000 estimated; about 28,000 planned from the first synthesis | 36,744 synthesized with the relays per lane and the deeper collector buffer, 42,982 placed (trial 28) | runs/top_floorplan.rst |
| lane outline, 1:1.6 at 50% | die 27,600 to 30,600 um2 (locked goal) | 137.4 x 218.9 um, 30,069 um2, 52.1% (run 23, `make utilization`) | runs/lane_routed.rst |
| top outline, 3:2 less a quarter, 12 um channels | die at most 540,000 um2 (locked goal) | 898.6 x 598.9 um (538,100 um2) with the lane of run 22; 11.904 um channels | runs/top_floorplan.rst |
| skew in the core domain across the hierarchy | 100 ps | top: 117.6 ps between the top's registers and the lanes' port registers at SS at the clock tree stage (trial 28, the flow's own figure); `make timing-checks` needs the routed top (run 21: 228.2 ps) | runs/top_floorplan.rst, runs/top_routed.rst |
| port-register spread | 25 ps | 52.9 ps a lane at SS at the clock tree stage (trial 28), which is the lane's own span of its port registers (207.6 to 260.0 ps after its clock pin, run 23's views) | runs/top_floorplan.rst |
| hold buffers | under 10% lane, 8% top | lane 7.41% of cell area (run 23), top 5.56% (run 21) | `make hold-buffer-share` |
| SLVT share | at most 35% of cells | lane 27.9% (run 23), top 11.6% (run 21) | `make slvt-share` |
| static IR at 1.25 times power | under 3% per rail, shared 1.0% lane and 2.0% top at 1.25 times | lane (run 23): sign-off's check 0.52% on VDD and 0.44% on VSS at the decode workload against 0.8%, shift 0.21% and 0.26%; `make ir-workloads` 0.645% decode and 0.331% shift; top (run 21) 5.049% decode and 4.404% shift | runs/ir.rst, runs/lane_routed.rst |
| routing, DRC, LVS | clean | lane: 0 router violations, routing, DRC and LVS pass (run 23); top: 589 router violations, routing 4 of 22 rules, DRC 3 of 9 rules and LVS 21 shorts (run 21, old floorplan); on the new floorplan 963 router violations, 666 at the lanes' pin edges (trial 46, a scratch build of run 25's placement) | runs/lane_routed.rst, runs/top_routed.rst |
| `make signoff` from a clean checkout | every level to GDS, sign-off in every mode, the project's checks | run 24 on an empty build: the lane's views and whole sign-off run pass (SIGNOFF PASS, 29 passed); its top stopped at pin access in global routing, and run 25's top (`make final-top`) reached global route; the last finished `make signoff` was run 21 on commit 0f23eb2 (lane SIGNOFF PASS, top SIGNOFF FAIL with 19 passed) | runs/lane_routed.rst, runs/top_routed.rst |
| chain flush, BIST, four-state, scan capture on netlists | pass | `make sim-checks` passes on lane run 23's final netlist with the top's netlist after its clock tree (trial 31, commit 3b92263): 36 chains of 1,502 to 2,490 flops flushed in their own phases, BIST on 72 macros, no unknown on 45 control bits; `make scan-capture` (now the last of `make sim-checks`) passes on lane run 24's final netlist with run 24's top after its clock tree: two capture pulses in every group, shift again from group 0, 58,039 unloaded bits equal to the RTL's (seeds 1 to 3); the final top netlist does not exist yet | runs/scan_chain_map.rst |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/common`, `rtl/lane`, `rtl/top` | SystemVerilog RTL, one module per file |
| `models` | behavioural models of the four SRAM macros |
| `tb` | reference model and self-checking testbench of the top |
| `model` | Murphi model of the ordering protocol and the query reload (`make model`) |
| `constraints` | SDC of each level by mode (func, bist, capture, shift) and the flow's SDC |
| `flow` | implementation scripts: setup, scan, floorplan, pins, macros, grid, placement, and (`flow/backend`) clock tree, routing, reports and views |
| `sim` | netlist simulations: scan chain map and flush, memory BIST, four-state reset, scan load, capture and unload |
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
| `make ci` | the test command: `signoff lock`, `signoff run --only lock,design,bench,mutants,coverage` on both levels, the lane through global placement with its floorplan and scan check, `signoff run --early` on both levels, `make lef-cutout-test`, `make exception-scope` and `make reset-to-ready` |
| `make exception-scope` | the scope of the scan-enable multicycle path in the top's capture and flow SDC on the early netlist: the test controller's registers at one period, the scan-enable loads at two |
| `make reset-to-ready` | no timed path from `presetn` to PREADY or PSLVERR on the top's early netlist with `test_mode` at 0 or at 1, the proof behind the flow SDC's cut of that path with `test_mode` free |
| `make final-lane`, `make views-lane` | the lane to GDS (clock tree, routing, the ECO stage `eco-lane`, fill, final report), then its LEF and its Liberty at SS, TT and FF, one corner a session |
| `make place-top`, `make cts-top` ... `make final-top` | the top on the routed lane's views (`LANE_VIEWS_FROM=abstract` starts it on the placed lane's) |
| `make signoff` | both levels to GDS, the whole sign-off run of each, the shift workload's power and IR run of each (`-D workload=-shift -D workload_mode=shift --only power,ir`), and the project's checks: `make sim-checks`, `make timing-checks`, `make physical-checks` (SLVT share, hold buffers, utilization, `make ir-workloads` and `make pin-cutouts`); the lane's runs go beside the top's flow, and the top's whole run beside its shift run and the netlist and timing checks (about 30 GB at the peak) |
| `make bumps` | the top's bump feed points for the IR check (`signoff/dbmd_cluster_bumps.toml`) |
| `make handoff` | the hand-off views of both levels and their manifest in build/handoff, from the routed databases (`RUN_LABEL` names the run); `make signoff` ends with it |
| `make mode-table` | setup and hold by mode and corner and each workload's IR from the last sign-off reports (runs/timing_modes.rst) |
| `make model` | the Murphi models |
| `make lef-cutout-test` | the test of the abstracts' pin cut-outs on a small block (one of `make ci`) |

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
- The port faults at reset and BIST entry (runs/port_faults.rst): PREADY is low
  from the moment `presetn` falls, `mbist_mode` closes `s_axis_doc_tready` itself,
  the APB block's status copy and record of written nodes follow the core across
  both resets, and the scan-enable exception reaches only the scan-enable loads.
  Each fault has a bench case that fails on the RTL of commit e0e1238, and `make
  exception-scope` fails on the old capture SDC.
- The self-checking testbench: all twelve runs pass on the RTL; the workload, the
  mixed stream and the absent-key query keep 100.00% of input beats, and the mixed
  run asserts 99%. The backpressure run now asks for rows back to back with one
  lane asked twice in a row, which catches a collector that re-requests a lane
  early or assigns a merged row to the wrong request (runs/bench.rst).
- The lane, run 23 and again run 24 (`make signoff` on an empty build): SIGNOFF
  PASS in its whole sign-off run (29 checks in run 24), with the ECO stage that
  reads hold again on its own wires (runs/lane_routed.rst).
- The lane's abstract with its 459 signal pins cut out of the M4 obstruction, one
  pitch round each, and the minimum width as the obstruction's design rule width,
  so that the top's pin access completes (run 25's global route), where run 24's
  found no access point on the lane pins; the views stage fails if a pin is still covered, `make
  lef-cutout-test` (in `make ci`) tests the cut and the design rule width, and
  `make pin-cutouts` finds no shape of another net open in a cut-out of the routed
  lane and no shape wider than the minimum width near a cut-out or the outline
  (run 24). `make ir-workloads` gives 0.645% (decode) and 0.331%
  (shift) at 1.25 times the power against 1.0%.
- Hand-off scripts: `make handoff` writes GDS, LEF, Liberty at SS, TT and FF
  (one corner a session, clock ports undriven), the netlist, SPEF and the flat SDC
  of each mode for both levels, with a manifest that marks every view resting on the
  typical-only SRAM models as an estimate. The top's abstract leaves the notch free
  on every layer. It was tried on run 22e's lane and run 21's top only, since the
  present top is not routed. Integration notes are in doc/integration.rst.

Open (each stands in `signoff/pending` with its figure):

- The top's mended RTL (commit 952f016) has not been routed to the end or
  signed off: every routed top figure in this file is on the RTL before it.
  Run 27's top stands at detailed routing (started 02:12 on 14 threads); its
  ECO, final stage, the top's sign-off run, `make sim-checks`, `make
  timing-checks`, `make physical-checks` and `make handoff` remain. The lane's
  sign-off run was made again on run 27 and passes.
- The top on the new floorplan is routed with 851 violations left (run 26). CUGR in this
  OpenROAD left M2 out of every route; the flow now gives it the signal layers
  from one level lower, and overflow fell from 14,254 to 348 on the same tree
  (trial 33, commit b3a5aac), and the crossings' ends spread over twelve rows
  sent 25 fewer crossings round (trial 39, commit 446f12d). Setup at global route
  is still -3.73 ns at SS (trial 28 read -2.72 ns with 14,140 overflow). The
  nets sent round are nearly all nets of three or more pins that span lane 4 from
  side to side, the broadcast to lanes 1 and 4, whose Steiner branch between the
  two lanes has no pattern route. Buffers of their own for a lane's loads were
  tried in trials 34 to 38 and 40 to 44. In trial 41 they took those detours from
  139 nets to 15, but their wires in the row channel sent 273 crossings round
  instead, and every such trial ended worse than trial 39. CUGR's routes still
  stop repair after global routing (RSZ-0074). The routed figures in `signoff/pending` are
  run 21's, on the old floorplan and RTL.
- The top's clock tree of equal steps is in the flow (runs/top_clock_tree.rst) but
  not yet judged after routing. The port-register spread of 25 ps cannot be met
  until the lane's own port registers come closer: they span 52.4 ps at SS (27 ps
  without four BIST and test registers).
- The top's grid planned by layer is not built; run 21's IR is 4.66% against 1.6%.
  The bump list (`signoff/dbmd_cluster_bumps.toml`) is written again from the
  present floorplan (`make bumps` on trial 31's floorplan, 162 bumps a rail).
- The top's ECO stage (`make eco-top`) runs in the flow since run 26, but its
  detailed route takes the whole top again (2 hours 15 minutes). It took setup
  from -2.69 to -2.53 ns and hold from -130.1 to -29.7 ps at SS; the lane
  crossings' wires, kept out of repair, carry slews up to 3.66 ns.
- Mutation testing at the top: 23 of 30 against a bar of 26, also with the bench's
  newest case. The three survivors that need a macro fault cannot be reached
  from the bench: forcing a macro output fails the design check, and the mutation
  runs simulate the flattened design, in which a macro has no pin to force.
- `make signoff` has not finished on the present tree: run 24's top stopped at
  pin access, run 25's top was stopped after its global route, and run 26 routed
  the top and ran its ECO and final stage under make, but `make timing-checks`, `make handoff` and
  the top's sign-off run have not run on the present floorplan. A whole `make signoff` from
  an empty build takes longer than one working session (run 24: the lane about 4.5 hours,
  the top about 3 hours to global route, the top's sign-off run about 80 minutes;
  run 27 on a faster machine: the lane 2 hours 14 minutes, its sign-off run 35 minutes,
  the top 1 hour to global route, and then the top's detailed route and the ECO's,
  each about 2 to 3 hours in run 26). The top's detailed routes run on 14 threads
  since commit e4a6254, alone on the machine. The lane's ECO stage routes the
  whole lane twice (61 and 70 minutes in run 24, 27 and 36 minutes in run 27); an
  incremental route of the ECO's nets would shorten it. `make sim-checks` passed on the top's
  clock-tree netlist (trial 31) and must run again on the final one.

## RTL freeze

RTL freeze was declared with the RTL of commit 95dc2f7. Since then an RTL change
needs a reason from a report, a review or a failing test, named in its commit
message and in the record of the run that follows it. Revision 2 of the plan
changed the RTL for three such reasons: the mixed-stream run at 95.72% and the
malformed-trie finding (commit e26fd62), and the global route of the new
floorplan, whose crossings over the lane under the hub called for the merged spine
rows (commit c3f5e41, runs/top_floorplan.rst). The faults at the top's ports
(commit 952f016) were each shown by a bench case that fails on the RTL before it
(runs/port_faults.rst). The merge's assertion was then
narrowed twice after the gate-level runs of lane run 22 failed on it (commits 44e1e04
and 6ce6e2f).
