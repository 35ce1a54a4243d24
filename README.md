# Dublino-BMD decoder cluster

Dublino-BMD decodes key-sorted binary documents into rows of requested columns. A
cluster takes documents on a 256-bit AXI4-Stream, spreads them over eight identical
decoder lanes, and emits one row of up to 32 columns for each document, in arrival
order, on a second 256-bit AXI4-Stream. The columns are named by a query trie that
software loads over APB3. It is built in ASAP7 at 850 MHz (1.176 ns at SS, 0.63 V,
100 C) as two levels: the lane partition `dbmd_lane`, hardened once and placed eight
times, and the top `dbmd_cluster`. An offload chip carries four clusters.

![routed lane](runs/dbmd_lane_routed.png)

**Status: the lane is signed off on the present tree, the top is not.** Run 28
(`make signoff RUN_LABEL="run 28"` on an empty build of a new machine, commit
4609776) laid out both levels from synthesis to GDS, and its lane passes its whole
sign-off run: SIGNOFF PASS with 29 checks, setup +9.0 ps at SS and hold +10.9 ps at
FF in every mode (runs/lane_routed.rst). Run 29 kept that lane, whose RTL has not
changed since, passed its sign-off run again on it, and laid out the top again from
synthesis after the APB block's mend of the node-write record (commit ee8bbd8; the
top's ECO script as of commit 692f940). Run 29's top is routed with 734 router
violations left after the ECO stage, and its final report on the extracted database
gives setup -2.83 ns at SS and hold -36.6 ps at SS and -17.0 ps at FF; the worst
paths are the hub's document relay into lanes 4 and 1, on nets that the global
router sends round (runs/top_routed.rst, runs/top_floorplan.rst). The top's whole
sign-off run ends SIGNOFF OPEN with 21 checks passed: slack, electrical, clocks,
routing, DRC, LVS, IR, mutants and the record are open, each in `signoff/pending`.

![routed top, run 29](runs/dbmd_cluster_routed_run29.png)

The top's RTL and constraints carry the mends of five faults at its ports
(PREADY during `presetn`, beats taken as `mbist_mode` rises, query commands
judged on a stale status copy after either reset, a commit after `presetn`
in a half-written load, and a node write that `presetn` cut off before it reached
the core still counted as written) and of a scan-enable exception wider than its
reason, each with a bench case that fails on the RTL before its mend, commit
e0e1238 or, for the lost node write, 50e132d (runs/port_faults.rst). The flow's SDC cuts the path from `presetn` through the
reset synchronizer's test-mode bypass to PREADY, which no mode has (`make
reset-to-ready` is its proof), and the top's timing repairs remove no buffer,
since one of them sat on a kept lane-crossing wire.

## Targets and results

Lane figures are from run 28: `make signoff RUN_LABEL="run 28" SIGNOFF_CORES=7` on
an empty build of a new machine, started on commit 4609776, whose lane RTL,
constraints and flow are those of the present commit. Top figures are from run 29:
`make signoff RUN_LABEL="run 29" SIGNOFF_CORES=7` started on commit ee8bbd8 and
stopped in the top's ECO stage, then `make final-top` and the top's sign-off steps
on commit 692f940, the RTL, constraints and flow of the present commit
(runs/top_routed.rst, Run 29). Top figures marked "sign-off" come from the top's
whole sign-off run in it; figures of the top's flow are its own reports. Earlier runs are in runs/lane_routed.rst, runs/top_routed.rst and
runs/README.rst.

| target | specification | measured | run |
|---|---|---|---|
| clock period at SS, 0.63 V, 100 C | 1.176 ns (850 MHz) | lane: +9.0 ps at SS in every mode (sign-off); top: -2.834 ns at SS in func (sign-off, 788 endpoints, 307.5 ns in all), the hub's document relay into lanes 4 and 1, and -12.0 ps at `s_axis_doc_tready` from the core reset synchronizer | runs/lane_routed.rst, runs/top_routed.rst |
| hold at FF | met | lane: +10.9 ps at FF in every mode, shift included (sign-off); top: -17.0 ps at FF (82 endpoints) and -18.4 ps at SS (13), lane 6's row relay stages and lane 7's document relay (sign-off; the flow's report gives -36.6 ps at SS on `apb_pwdata` inputs) | runs/lane_routed.rst, runs/top_routed.rst |
| input beats accepted, sustained workload | 99% (one beat a cycle, 27.2 GB/s) | 100.00% | bench `+test=workload` |
| testbench runs on the RTL | all pass | lane 15 and top 16 items of the sign-off bench check pass, with the port-fault cases | `signoff run --only bench` at both levels |
| mutants caught (all modules, control) | 26 of 30, 14 of 20 | lane 26 of 30 and 18 of 20; top 23 of 30 and 20 of 20 (both in their sign-off runs) | `signoff run --only mutants`, runs/bench.rst |
| coverage of lines and branches | 90% | lane 99.551% and 99.268% (sign-off); top 99.7% and 99.2% (runs/bench.rst) | `signoff run --only coverage` |
| mixed sizes (8 KB among 512-byte documents) | 99% (locked goal) | 100.00% with the document store (95.72% with two banks) | bench `+test=mixed` |
| mostly absent query keys | reported | 100.00% | bench `+test=absent` |
| cells per lane | about 29,000 estimated; about 41,000 planned from the first synthesis | 44,414 synthesized, 50,355 after the ECO | runs/lane_routed.rst |
| cells at the top | about 16,000 estimated; about 28,000 planned from the first synthesis | 36,670 synthesized, 43,112 placed, 52,949 routed after the ECO (run 29) | runs/top_routed.rst |
| lane outline, 1:1.6 at 50% | die 27,600 to 30,600 um2 (locked goal) | 137.4 x 218.9 um, 30,069 um2, 52.1% (sign-off) | runs/lane_routed.rst |
| top outline, 3:2 less a quarter, 12 um channels | die at most 540,000 um2 (locked goal) | 898.6 x 598.9 um (538,100 um2) with the lane of run 22; 11.904 um channels | runs/top_floorplan.rst |
| skew in the core domain across the hierarchy | 100 ps | 251.1 ps in capture and 239.9 ps in func at SS (`make timing-checks`, run 29): in func the top's registers at 906.7 to 1,089.3 ps, the lanes' at 908.9 to 1,146.6 ps | runs/top_routed.rst |
| port-register spread | 25 ps | 177.0 ps at lane 5 in func at SS (`make timing-checks`, run 29); the lane's own port registers span 52.4 ps (207.6 to 260.0 ps after its clock pin) | runs/top_routed.rst |
| hold buffers | under 10% lane, 8% top | lane 7.41% of cell area, top 5.63% (`make physical-checks`, run 29's top) | `make hold-buffer-share` |
| SLVT share | at most 35% of cells | lane 27.9%, top 14.3% (`make physical-checks`, run 29's top) | `make slvt-share` |
| static IR at 1.25 times power | under 3% per rail, shared 1.0% lane and 2.0% top at 1.25 times | sign-off's check: lane 0.516% (decode) and 0.265% (shift) on the worse rail against 0.8%; top 3.40% on VDD and 3.17% on VSS (decode, run 29) against 1.6%, from the bump list, with the top's shift run stopped (below); `make ir-workloads` at 1.25 times the power: lane 0.645% (decode) and 0.331% (shift) against 1.0%, top 4.153% (decode, run 29) against 2.0%, the top's shift not run | runs/lane_routed.rst, runs/ir.rst |
| routing, DRC, LVS | clean | lane: 0 router violations, routing, DRC and LVS pass (sign-off); top (run 29): 734 router violations after the ECO (852 before it); sign-off: routing 4 of 16 rules, DRC 3 of 7 rules on 1,080 of 5,400 windows (M6 and M5 bends, V2 corner and V6 spacing), LVS 6 shorts | runs/lane_routed.rst, runs/top_routed.rst |
| `make signoff` from a clean checkout | every level to GDS, sign-off in every mode, the project's checks | run 28 on an empty build: both levels to GDS; lane SIGNOFF PASS (29 checks). Run 29 on run 28's lane: lane SIGNOFF PASS again; the top to GDS after a stop in its ECO stage (runs/top_routed.rst, Run 29); the top's whole sign-off run SIGNOFF OPEN with 21 checks passed; `make sim-checks` passes, `make timing-checks` and `make physical-checks` fail on the items in Open, `make handoff` writes its 22 files; the top's shift workload run stops in its power check (below) | runs/lane_routed.rst, runs/top_routed.rst |
| chain flush, BIST, four-state, scan capture on netlists | pass | `make sim-checks` passes on run 28's lane and run 29's top netlists: 36 chains of 1,502 to 2,494 flops flushed in their own phases (40,973 bits compared), BIST on 72 macros with `mbist_fail` low, no unknown on 45 control bits after reset, two capture pulses in every group and 58,048 unloaded bits equal to the RTL's (seed 1); the sign-off run's continuous random shift on the top's netlist fails (Open) | runs/scan_chain_map.rst |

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
| `make ci` | the test command: `signoff lock`, `signoff run --only lock,design,bench,mutants,coverage` on both levels (and faults on the top), the lane through global placement with its floorplan and scan check, `signoff run --early` on both levels, `make lef-cutout-test`, `make exception-scope`, `make reset-to-ready` and `make metal-gaps-test` |
| `make exception-scope` | the scope of the scan-enable multicycle path in the top's capture and flow SDC on the early netlist: the test controller's registers at one period, the scan-enable loads at two |
| `make reset-to-ready` | no timed path from `presetn` to PREADY or PSLVERR on the top's early netlist with `test_mode` at 0 or at 1, the proof behind the flow SDC's cut of that path with `test_mode` free |
| `make final-lane`, `make views-lane` | the lane to GDS (clock tree, routing, the ECO stage `eco-lane`, fill, final report), then its LEF and its Liberty at SS, TT and FF, one corner a session |
| `make place-top`, `make cts-top` ... `make final-top` | the top on the routed lane's views (`LANE_VIEWS_FROM=abstract` starts it on the placed lane's) |
| `make signoff` | both levels to GDS, the whole sign-off run of each, the shift workload's power and IR run of each (`-D workload=-shift -D workload_mode=shift --only power,ir`), and the project's checks: `make sim-checks`, `make timing-checks`, `make physical-checks` (SLVT share, hold buffers, utilization, `make ir-workloads`, `make pin-cutouts` and `make metal-gaps`); the lane's runs go beside the top's flow, and the top's whole run beside its shift run and the netlist and timing checks (about 30 GB at the peak) |
| `make bumps` | the top's bump feed points for the IR check (`signoff/dbmd_cluster_bumps.toml`) |
| `make handoff` | the hand-off views of both levels and their manifest in build/handoff, from the routed databases (`RUN_LABEL` names the run); `make signoff` ends with it |
| `make mode-table` | setup and hold by mode and corner and each workload's IR from the last sign-off reports (runs/timing_modes.rst) |
| `make model` | the Murphi models |
| `make lef-cutout-test` | the test of the abstracts' pin cut-outs on a small block (one of `make ci`) |
| `make metal-gaps` | gaps under 18 nm between M1, M2 or M3 edges of any length, over the whole GDS of each level (checks/physical/metal_gaps.drc, which the sign-off runs also use on their DRC windows) |
| `make metal-gaps-test` | the metal gap deck on a 12 nm gap at a line end on each of M1 to M3, which must fail on each layer, and on the same at 18 nm, which must pass (one of `make ci`) |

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
  both resets, a node write enters that record only once the core has acknowledged
  it, and the scan-enable exception reaches only the scan-enable loads. Each fault
  has a bench case that fails on the RTL of commit e0e1238 (the node write lost to
  `presetn` on commit 50e132d), and `make exception-scope` fails on the old capture
  SDC.
- The self-checking testbench: all its runs pass on the RTL; the workload, the
  mixed stream and the absent-key query keep 100.00% of input beats, and the mixed
  run asserts 99%. The backpressure run asks for rows back to back with one
  lane asked twice in a row, which catches a collector that re-requests a lane
  early or assigns a merged row to the wrong request. The bist run leaves bist
  mode part-way through its first element and checks that BIST zeroed the trie
  at the addresses it reached, 32 and above included; the top's sign-off
  configuration plants a trie macro that takes BIST only at addresses 0 to 31 as a
  fault, which this run catches (`signoff run --only faults`, in CI) (runs/bench.rst).
- The lane: SIGNOFF PASS in its whole sign-off run (29 checks), in runs 23, 24, 27
  and 28, the last on an empty build of the present tree, and again in run 29 on run
  28's lane (runs/lane_routed.rst).
- The top laid out to GDS on the present RTL, constraints and flow (run 29), with
  its whole sign-off run made; what it leaves open is below.
- The lane's abstract with its 459 signal pins cut out of the M4 obstruction, one
  pitch round each, and the minimum width as the obstruction's design rule width,
  so that the top's pin access completes (run 25's global route), where run 24's
  found no access point on the lane pins; the views stage fails if a pin is still covered, `make
  lef-cutout-test` (in `make ci`) tests the cut and the design rule width, and
  `make pin-cutouts` finds no shape of another net open in a cut-out of the routed
  lane and no shape wider than the minimum width near a cut-out or the outline
  (run 24).
- Hand-off scripts: `make handoff` writes GDS, LEF, Liberty at SS, TT and FF
  (one corner a session, clock ports undriven), the netlist, SPEF and the flat SDC
  of each mode for both levels, with a manifest that marks every view resting on the
  typical-only SRAM models as an estimate. The top's abstract leaves the notch free
  on every layer. `make handoff RUN_LABEL="run 29"` wrote its 22 files from run
  28's routed lane and run 29's routed top, which is not signed off. Integration notes
  are in doc/integration.rst.

Open (each sign-off item stands in `signoff/pending` with its figure):

- Metal gaps at short edges: the flow's deck, which sign-off runs, drops every M1
  to M3 spacing marker that touches an edge of 36 nm or less, so gaps under 18 nm
  on M3 at the right edges of lanes 1 and 5 of run 29's top passed sign-off. The
  deck checks/physical/metal_gaps.drc flags any two edges closer than 18 nm (on
  a 12 nm gap at a line end it fails on each layer), but it has not yet been run
  on a top GDS. It is in both sign-off
  configurations and in `make metal-gaps` over the whole die (`make metal-gaps-test`
  in CI). Run 30's lane passes it. The top is not measured, because its GDS was not
  rebuilt in time, and no sign-off run has been made with the deck yet
  (`signoff/pending`, row metal_gaps, a 'tool:' row).

- The top is not signed off. Run 29's whole sign-off run of the top: SIGNOFF OPEN,
  21 checks passed; open: mutants, routing, IR, DRC, LVS, slack, clocks,
  electrical and the record.
- Setup at the top: -2.83 ns at SS after the ECO (run 29; run 28 -2.64 ns on the RTL
  before the node-write mend, with no change to the floorplan or the flow). The worst paths are the
  hub's document relay into lanes 4 and 1, on broadcast nets of three or more pins
  that span lane 4 from side to side, whose Steiner branch between the two lanes
  CUGR sends round the die; buffers of their own for a lane's loads made every
  trial worse (trials 34 to 38 and 40 to 44, runs/top_floorplan.rst). CUGR's routes
  stop repair after global routing (RSZ-0074), so the ECO stage repairs on the
  extracted routed top, and its detailed route takes the whole top again (32
  minutes on 14 threads in run 29). The ECO's setup repair clones no gate, since
  this OpenROAD's clone move ties a clone's input to a kept crossing wire and
  stops (run 29).
- Routing at the top: 734 router violations after the ECO, 4 of 16 routing
  rules, 3 of 7 DRC rules in the sampled windows and 6 LVS shorts (run 29); run 28
  had 678. Run 26's 851 were classified: two thirds at the lanes' pin edges
  and the rest over the lanes, nearly all shorts of top wires with the lanes'
  obstructions (runs/top_routed.rst); those of runs 28 and 29 have not been
  classified.
- Slew at the top: 1,140 pins over 0.32 ns at SS, worst at wire buffers beside the
  lane crossings, whose wires are kept out of repair as placement left them, and 2
  pins over the capacitance limit (run 29).
- Clocks at the top: port skew 63.1 ps at SS against 58.8 (1 of 646 port registers
  over; sign-off, run 29); skew across the hierarchy 251.1 ps against 100 and
  port-register spread 177.0 ps against 25 (`make timing-checks`). The lane's own
  port registers span 52.4 ps.
- Flat timing with the lanes as netlists (`make timing-checks`, run 29): setup
  -4.26 ns at SS in func, hold -74.1 ps at SS and -75.5 ps at FF at lane 5's
  `bist_mode_q` from the top; shift hold -62.9 ps at FF.
- IR at the top: 3.40% on VDD and 3.17% on VSS from the bump list at the decode
  workload, against 1.6% (run 29); the grid planned by layer is not built
  (runs/ir.rst).
- The top's shift workload run (`-D workload=-shift`) stops in its power check:
  on the top's final netlist, the bench's continuous random shift (20 us after
  the shift test) reads wrong bits on the top's own chains 33 to 35 from about
  2,475 group-0 pulses into it, 4,940 errors, the same with seeds 1 to 3 and with
  `+test=shift +shift_ns=20000` (no decode workload before it). The shift test
  before it, which measures all 36 chains three times and checks 83,195 cycles,
  passes, as do `make sim-checks`' flush and the sign-off run's gate-level shift
  runs, which have no continuous phase. The first wrong bits are those that
  entered in the tracked shift just before the continuous phase, where the bench
  drives a new bit every cycle, while its measurement windows hold each bit for
  four cycles; so either the top's chains take `scan_in` in another cycle than
  the group-0 pulse that the bench deduces, or the bench tracks them wrongly.
  The cause has not been found, and the top's shift power and IR are not
  measured. These figures are run 28's; run 29's new top netlist fails the same
  way (4,956 errors on chains 33 to 35 of 2,483 flops, from 110.05 us of the
  run), and its chains were not measured further.
- Mutation testing at the top: 23 of 30 against a bar of 26. The three survivors
  that need a macro fault cannot be reached from the bench: forcing a macro
  output fails the design check, and the mutation runs simulate the flattened
  design, in which a macro has no pin to force.
- A whole `make signoff` from an empty build takes most of a working session:
  run 28 took 2 h 26 min for the lane, 2 h 21 min for the top to its final
  report, and 1 h 46 min for the top's sign-off run, whose DRC windows are most
  of it. The lane's ECO stage routes the whole lane twice, and the top's ECO
  routes the whole top again; an incremental route of the ECO's nets would
  shorten both.

## RTL freeze

RTL freeze was declared with the RTL of commit 95dc2f7. Since then an RTL change
needs a reason from a report, a review or a failing test, named in its commit
message and in the record of the run that follows it. Revision 2 of the plan
changed the RTL for three such reasons: the mixed-stream run at 95.72% and the
malformed-trie finding (commit e26fd62), and the global route of the new
floorplan, whose crossings over the lane under the hub called for the merged spine
rows (commit c3f5e41, runs/top_floorplan.rst). The faults at the top's ports
(commit 952f016) were each shown by a bench case that fails on the RTL before it
(runs/port_faults.rst), as was the node write lost to `presetn` (commit ee8bbd8,
its case failing on commit 50e132d). The merge's assertion was then
narrowed twice after the gate-level runs of lane run 22 failed on it (commits 44e1e04
and 6ce6e2f).
