Lane clock tree, routing and first whole sign-off run
=====================================================

The lane is built to GDS by ``make final-lane`` and its views for the top by
``make views-lane``. From the clock tree on, the flow repairs both corners (SS and
FF) and reads ``flow/dbmd_lane/backend.mk`` on top of the lane's configuration. The
tree is BUFx12 with clock wires estimated at M5's resistance. The SRAM clock pins are
taken off before the tree is built and joined to the leaf net of the nearest
register afterwards, so the SRAMs are clocked with the registers rather than by a
macro tree of their own. The constraints are read again once the tree exists, so
the port budgets count from the registers' mean clock arrival, and timing is then
repaired with a hold margin of 15 ps. Detailed routing runs on 8 threads.

Runs
----

=====  =================================  =========  =========  ========  ==================
run    change                             global     global     routed    end
                                          route      route
                                          setup      hold (FF)
=====  =================================  =========  =========  ========  ==================
11b    clock tree on the kept placement   -47.9 ps   ..         ..        global route
                                                                          stopped
13     scan_en two cycles at the lane,    -3.3 ps    +13.8 ps   ..        detailed route
       static straps cut                                                  stopped
14     trie flush with the port edge      +0.2 ps    +14.6 ps   ..        detailed route
                                                                          stopped
15     every macro on the M4 track grid   +1.5 ps    +15.0 ps   -9.6 ps   routed, GDS,
                                                                          views
16     leaf clusters of 12 within 25 um,  +15.1 ps   +25.6 ps   +5.2 ps   routed, GDS,
       margins of 15 ps setup, 30 ps                                      views (kept)
       hold, 20% slew and capacitance
=====  =================================  =========  =========  ========  ==================

Run 11b's repair at global route worked on 1,828 failing endpoints, most of them
the scan enable pins of the 5,407 scan flops, which the flow constraints timed in a
single core cycle from the ``scan_en`` port. The repair buffered that tree until the
incremental global route stopped with ``GRT-0232 Routing congestion too high``. No
sign-off mode times this path, since each holds ``scan_en`` by case analysis, and
the top's test controller closes every group gate for a core cycle around each
change of scan_en. The flow constraints now give it those two cycles, and cut the
static straps ``test_mode`` and ``bist_mode``. Run 13 then had 63 failing endpoints
at global route and ended at -3.3 ps.

Runs 13 and 14 stopped in detailed routing, about 20% into the first pass:

::

  [ERROR DRT-0255] Maze Route cannot find path of net g_bank\[0\].u_store/check_word\[32\]
  in worker of routeBox ( 71820 167580 ) ( 75810 171570 ).
  Failed to find a path between pin g_bank\[0\].u_store/u_check/u_macro/clk and source aps

Every failing net ended on a pin of bank 0's check macro. In run 13 that macro's
pins faced the trie's pins across a 13.7 um channel, so run 14 moved the trie flush
with the port edge above the pins (27 um), and failed the same way. The difference
between the two check macros was their position against the M4 tracks (0.048 um
pitch from 0.012 um): every pin of bank 1's check macro lay on a track and none of
bank 0's did. The SRAM pins are 24 nm squares, and beside the abutting data macro
the router found no off-track access to them. Run 15 places every macro at a y that
is a multiple of 2.16 um, the least step on both the row grid (0.27 um) and the track
grid, which puts every pin on a track, and it routed with no violation.

Run 16
------

Run 15's whole sign-off run (below) missed by a few picoseconds in setup and hold,
had 11 clock pins over the 60 ps clock slew and 20 signal pins over 0.32 ns. Run 16
repairs with margins for what routing took back in run 15 (setup 15 ps, hold 30 ps,
20% on slew and capacitance) and builds the tree with leaf clusters of at most 12
sinks within 25 um. Its whole sign-off run (same command, on the settings committed
with this record) passes slack in every mode and corner, electrical, placement,
macros, grid, routing, LVS, equivalence, crossings, constraints, power, IR, bench
and coverage, and also DRC, gatesim (24 of 24 runs, with the bench's shift run now
measuring each chain from the ports) and mutants. The clock-pin slew is down to
74.0 ps on 3 of 5,415 pins, still over 60, and the register comparison with the
RTL still finds 1,169 of 5,101 registers' next states different, as in run 15.

The price is in hold buffers: 9,381 of them, 10.89% of the cell area against the
partitions' 10%, where run 15 had 3.56% (``make hold-buffer-share``). Where they sit was
not analysed. A hold margin between the two is the next run. SLVT is 26.7% of
49,604 cells and utilization 52.6%.

Results of run 15
-----------------

The flow's own report (``make final-lane``, flow constraints, SPEF read for each
corner) gives setup -9.6 ps at SS (TNS -47.9 ps) and hold -6.0 ps at FF. The whole
sign-off run, ``signoff run signoff/dbmd_lane.toml`` on the RTL, constraints and flow
of commit 95a8faf with the bench as committed in c98daed, agrees:

================================  ===============================================
check                             result
================================  ===============================================
placement, macros, grid, antenna  pass (ASAP7 has no antenna rules)
routing                           pass, 0 router violations, 398 mm of wire
drc                               pass on 62 of 308 windows (19,441 stock markers)
lvs                               pass (metal and vias traced to every pin)
equiv, structure, crossings       pass
power, ir                         42.3 mW in the workload, 0.57% drop (limit 0.8%)
coverage, mutants, bench          pass (99.5% of lines, 99.0% of branches;
                                  26 of 30 and 16 of 20 mutants)
slack                             setup -9.6 ps at SS in func, bist and capture
                                  (12 endpoints in the window's slot registers),
                                  +332.9 ps in shift; hold -6.0 ps at FF in every
                                  mode (3 endpoints into the trie's address)
clocks                            latency 239 ps, skew 73 ps, port skew 54 ps;
                                  clock-pin slew 75.6 ps at TT on 11 of 5,415 pins
                                  (limit 60)
electrical                        signal slew over 0.32 ns on 12 pins at SS
                                  (worst 0.390 ns in the bank write's encoder)
gatesim                           run shift fails on the final netlist: its scan
                                  checks assume the RTL's empty chains
rtl                               1,171 of 5,101 registers' next states differ from
                                  the RTL, with 328 RTL registers unpartnered;
                                  cause not yet found
================================  ===============================================

Per mode and corner (setup and hold slack, ps):

=======  ===============  ===============  ===============
mode     SS               TT               FF
=======  ===============  ===============  ===============
func     -9.6 / +24.1     +210.6 / +14.0   +249.3 / -6.0
bist     -9.6 / +24.1     +210.6 / +14.0   +249.3 / -6.0
capture  -9.6 / +24.1     +210.6 / +14.0   +249.3 / -6.0
shift    +332.9 / +24.1   +391.8 / +14.0   +426.0 / -6.0
=======  ===============  ===============  ===============

The project's own scripts on the routed lane: SLVT 30.9% of 43,340 cells (limit
35%), hold buffers 3.56% of cell area (2,834 buffers, limit 10%), utilization 50.9%
of the core (target 50%), and static IR 0.51% at 1.25 times the decode workload's
power (limit 1.0%, ``runs/ir.rst``). The scan map, chain flush and BIST on the
netlists need the top's final netlist and were not run on this one.

Run 15's open items were the last setup and hold endpoints, the clock-pin slew,
the slew on the encoder nets, the bench's shift checks on stitched chains (since
fixed in the bench) and the register comparison with the RTL. The picture
``dbmd_lane_routed.png`` is of run 16.

Run 17
------

Run 17 rebuilds the lane from synthesis with three changes: state machine
recoding is switched off in synthesis (``flow/dbmd_lane/synth_encoding.tcl``,
see ``lane_rtl_compare.rst``), the hold repair margin is 20 ps instead of 30, and
the clock tree's leaf clusters are 10 sinks within 20 um instead of 12 within 25.
It was built in a build folder of its own, beside the top's first routed pass,
which stayed on run 16's views. Its whole sign-off run (``signoff run
signoff/dbmd_lane.toml``) ended SIGNOFF FAIL with 23 checks passed:

================================  ===============================================
check                             run 17
================================  ===============================================
rtl                               every register and macro input paired and
                                  proved, 403 of 17,603 points by 20,000 random
                                  cycles; fails only on its pending row, which
                                  now covers nothing
slack                             72 of 72 items: setup +8.5 ps at SS, hold
                                  +11.1 ps at FF, +328.1 ps setup in shift
clocks                            clock-pin slew 69.8 ps at TT on 3 of 5,414 pins
                                  (limit 60, row reader leaves); port skew 68.0 ps
                                  at SS on 2 of 441 port registers (limit 58.8,
                                  ``g_bank[1]`` compare ``fail``)
electrical                        signal slew over 0.32 ns on 31 pins at SS and TT
                                  and 52 at FF (worst 0.377 ns in the window's
                                  select logic)
gatesim, drc, lvs, equiv, power,  pass (power 42.8 mW in the decode workload,
ir, mutants, coverage             IR 0.57%, 26 of 30 mutants)
record                            open: ``runs/signoff.csv`` still holds run 15
lock                              not compared, since the build folder had no lock
                                  files beside it
================================  ===============================================

The flow's own figures: 46,392 cells routed, 6,069 um2 of cells with 7.0% in hold
buffers (run 16: 10.9%), setup +8.5 ps at SS and hold +11.1 ps at FF after
detailed routing, 0 router violations. The electrical and clock misses are left for
an ECO on the routed database. Run 17 was built again in the main build from
synthesis at commit 66b4f97 with the same figures, and the top's run 18 stands on
its views.

ECO on run 17
-------------

The ECO stage (``make eco-lane``, ``flow/backend/lane_eco.tcl`` with its settings in
``flow/dbmd_lane/eco.mk``) reads the router's result, which the route stage now
keeps as ``5_2_route_before_eco.odb``, so that a rerun never applies it twice. It
extracts with the flow's rules, repairs signal slew, gives the SRAM clock pins of
the three slow leaves a buffer of their own and shrinks the registers' leaf
buffer, moves the two late port registers to an earlier leaf, repairs within
margins just under run 17's slacks, legalizes with the other cells locked, and
routes every signal wire again from the new guides, since rerouting only the
changed nets crashed the router after 1.8 million violations. The full reroute
cost about 36 ps on one 60-pin net, which three threshold-voltage swaps (and no
other change) won back.

It was developed in a separate clone on run 17's routed database. The database
that was judged was put together partly by hand: the full stage was stopped by
the machine's memory limit during its last detailed route, so the route of an
earlier complete run of the same script was finished by the script's last block
on its own, and fill, finish, GDS and views were run as flow targets without the
stamps. On that database ``signoff run --only timing,electrical,clocks`` passed
slack, electrical and clocks, and ended SIGNOFF FAIL only because the pending rows
for electrical and clocks then covered nothing:

==============================  ======================  ======================
item                            run 17                  after the ECO
==============================  ======================  ======================
signal slew over 0.32 ns        31 pins (SS, TT), 52    0 pins, worst
                                (FF), worst 0.377 ns    0.2675 ns
clock-pin slew at TT            69.8 ps, 3 of 5,414     43.3 ps, none over
port skew SS / TT / FF          68.0 / 63.0 / 60.6 ps   10.9 / 8.7 / 7.5 ps
setup at SS                     +8.5 ps                 +11.7 ps
hold at FF                      +11.1 ps                +11.2 ps
cells                           46,392                  46,431
==============================  ======================  ======================

The ECO under make
------------------

In the main build the stage ran end to end under ``make eco-lane`` at commit
039a782, from the route stage's own result, and reached the figures above again
(setup +11.7 ps, hold +11.2 ps, 0 slew pins, clock slew 56.1 ps at SS, port
registers -12.0 to +6.3 ps from the mean arrival, 46,431 cells, hold buffers
6.99% of cell area). Its whole sign-off run then failed routing, DRC and LVS:

.. code-block:: text

   fail rules/Corner_Spacing/M3: 3429 in .../routing/violations.txt: _009_ and net14037 at 133.371 37.089 um, ...
   fail rule/V1.M2.EN.2: 15576 of 'enclosure of V1 by M2 on one side : 5nm' at (76.76, 134.81) in dbmd_lane, ...
   fail gds/wires: 4 wires, vias or pins of the database are missing from the GDS: on M2 at 128.814 64.305 um, ...

The router had reported no violation. Its own checker (``check_drc``) on a 50 x
40 um window of the written database found 57,929 markers (85 on run 17), mostly
shorts, minimum area and spacing, on paths that go up and down through the same
via (204,307 such via pairs in the ECO's DEF, none in run 17's). We repeated the
steps after routing on run 17's database. Extraction alone left the window at 85
markers, and so did the threshold-voltage swaps with every wire held off its net
and then attached again. Extraction followed by holding and attaching the wires
gave 58,205. The extractor reorders each wire, and a reordered wire does not
come back intact. The swaps need the wires held off their nets, because without
that the repair crashed (segmentation fault in the threshold-voltage move).

The stage now runs as three sessions of ``lane_eco.tcl`` (``ECO_PHASE``). The edit
session makes the changes and the new global routes and writes
``5_2_eco_grt.odb``. The route session routes it as the route stage does, writes
``5_2_eco_routed.odb`` and then extracts it. The tune session reads that database
with the extracted parasitics, so no wire it holds has been reordered. It counts
the checker's markers in the same window before the swaps and after the wires are
back, and stops if the count has grown. In the rerun at commit 602f932 the router
made the same passes (16,974, 3,392, 2,690, 120, then 0 violations), the window
held 77 markers before and after the swaps, and the figures were those above.

The ECO still has no sign-off configuration of its own with a ``[frozen]``
table.

Whole sign-off run after the ECO
--------------------------------

On the database of commit 602f932 the whole run ``signoff run
signoff/dbmd_lane.toml -j 4 --record`` first ended SIGNOFF FAIL with 25 checks
passed, failing only because the pending rows for clocks, electrical and record
no longer covered anything. With those rows removed, the same run at commit
050a13a ended::

   SIGNOFF PASS dbmd_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=====================================  ==========================================
figure                                 run 17 with the ECO, whole run
=====================================  ==========================================
setup, worst of all modes and corners  +11.7 ps (func, bist and capture at SS)
hold, worst                            +11.2 ps (FF)
signal slew                            0 pins over, worst 0.2675 ns at SS
clock-pin slew at TT                   43.3 ps (limit 60)
port skew SS / TT / FF                 10.9 / 8.7 / 7.5 ps (limit 58.8)
clock skew                             101.7 ps
power, decode workload                 42.8 mW at TT
IR drop, decode workload               VDD 0.780%, VSS 0.753% (limit 0.8)
DRC                                    0 violations
mutants, all and control               26 of 30, 16 of 20
placed cells                           46,615 (46,431 in the flow's count)
=====================================  ==========================================

The figures went to ``runs/signoff.csv`` (``--record``). The shift workload's
variant (``-D workload=-shift -D workload_mode=shift --only power,ir``) gave 16.0
mW and a drop of 0.197% on VDD and 0.248% on VSS.

Run 22: the document store
--------------------------

The lane's two banks became one 512-row document store with a credit per row
(commit e26fd62; the lane's RTL has not changed since). The lane was built again
from synthesis in a clean clone at 8 threads (``make views-lane NUM_CORES=8``). Synthesis gave 44,414 cells against
40,941, most of the difference being the 32-entry document queue, and the outline
grew to 137.4 by 218.9 um (30,069 um2, inside the goal of 27,600 to 30,600 um2).

========================  ==========================================
stage                     figures
========================  ==========================================
placed                    -31.8 ps, TNS -169.3 ps at WC, 49.2%
clock tree                setup +16.9 ps, hold +17.3 ps
global route              setup +14.4 ps at SS, hold +19.6 ps at FF
detailed route            0 violations
ECO, after                setup +11.0 ps at SS, hold +11.8 ps at FF,
                          50,330 cells, 7.08% hold buffers
========================  ==========================================

Its whole sign-off run (``signoff run signoff/dbmd_lane.toml --record``) passed 25
checks and failed two:

::

  FAIL  clocks       7 of 20 items passed, 741 s
        fail port_skew/func/SS/clk: 0.074461 ns (at most 0.0588), g_bank[1].u_store/u_high/u_compare/fail$_SDFFE_PP0P_/CLK at 0.316, mean 0.2416; 1 of 440 port registers over
        fail slew/func/TT: 128.51 ps (at most 60), u_bank_read/data[131]$_SDFF_PN0_/CLK; 1 of 6023 pins over
  FAIL  gatesim      0 of 24 items passed, 967 s
        fail synth/test=workload: fails from seed2, seed3: %Error: dbmd_cluster.sv:1024: Assertion failed in dbmd_tb.dut: 'assert' failed.

The ECO had left both registers as they were. The BIST fail register at +81 ps had
no leaf within the 25 um that the ECO searched, and ``u_bank_read/data[131]`` hung
on a tree level's net (``clknet_6_9__leaf_clk``, a BUFx12 with six loads) 40 um from
the net's other loads, which the ECO's slew repair skipped because that net drives
no SRAM clock pin. The ECO now searches 40 um, and moves a register over the slew
limit to the nearest leaf whose registers arrive within 30 ps of it:

::

  ECO: g_bank[1].u_store/u_high/u_compare/fail$_SDFFE_PP0P_/CLK from clknet_leaf_37_clk (+81.1 ps) to clknet_leaf_28_clk (+25.1 ps), 25.3 um away
  ECO: u_bank_read/data[131]$_SDFF_PN0_/CLK from clknet_6_9__leaf_clk to clknet_leaf_553_clk (-3.3 ps), 31.1 um away, for clock slew

The gate-level runs failed on the top's new spine-merge assertion at the first clock
edge: with random initial state (seeds 2 and 3) the top's synchronized reset and
relays start at random values. The assertion now also waits for the reset port.

Run 22e: the ECO with the two moves
-----------------------------------

The ECO stage ran again on run 22's routed database with the changes above (commit
44e1e04). Both registers moved, the clock slew at the slow corner fell to 56.8 ps
with no pin over 60, and the port registers came within -21.7 to +31.2 ps of the
mean. Detailed routing left 0 violations. The whole sign-off run then passed the
clocks check (20 of 20) and the gate-level runs, and failed on hold:

::

  FAIL  slack        64 of 72 items passed, 438 s
        fail hold/func/FF: -0.022014 ns (at least 0), u_bank_read/data[133]$_SDFF_PN0_/QN to u_bank_read/data[228]$_SDFF_PN0_/SI; 13 of 13100 endpoints miss, by 0.1753 ns in all

The flow's final report shows the same path: the launching register is clocked at
140.7 ps and the capturing one at 225.6 ps at FF. Taking ``u_bank_read/data[131]``
off the tree level's net made that net lighter, so the leaves under it, and the bank
read registers on them, now arrive earlier. The ECO repairs hold in its edit
session on the parasitics extracted before its changes, so it did not see the
shift. The next step is a hold repair on the moved tree's estimate inside the edit
session, or a leaf buffer for such a register in place of the move, which leaves
the tree level's load as it was.

=====================================  ==========================================
figure                                 run 22e, whole run
=====================================  ==========================================
setup, worst of all modes and corners  +8.5 ps (SS)
hold, worst                            -22.0 ps at FF (13 scan-in endpoints)
clock-pin slew, port skew              within 60 ps and 58.8 ps (clocks passes)
power, decode workload                 44.1 mW at TT
IR drop, decode workload               VDD 0.514%, VSS 0.440% (limit 0.8)
DRC, LVS, routing                      pass
mutants                                26 of 30, 18 of 20 in control
cells                                  50,336 after the ECO, SLVT 27.9%, hold
                                       buffers 7.38%, utilization 52.1% (run 22)
=====================================  ==========================================

The shift workload's variant (``-D workload=-shift -D workload_mode=shift --only
power,ir``) gave 16.8 mW and a drop of 0.211% on VDD and 0.265% on VSS.

The picture is run 22e's routed lane.

.. image:: dbmd_lane_routed.png

Run 23: hold read again on the ECO's own wires
----------------------------------------------

The ECO stage now ends with a fourth session, ``mend``, which extracts the routed
ECO database and reads hold at every corner. Where hold misses, it repairs it with
the ECO's margin, legalizes only the new cells and routes once more, and the tune
session follows again (``flow/backend/lane_eco.tcl``, commit 901ebac). Run 23 is
``make views-lane`` in a clean clone of that commit, on run 22's build up to the
routed database, so the synthesis, placement, clock tree and routing are run 22's
and the ECO ran whole under make. Its edit, route and tune sessions repeated run
22e exactly (hold -22.0 ps at FF). The mend session then found 15 endpoints under
the margin and inserted 19 hold buffers:

::

  STATUS: dbmd_lane ECO before mend, fast: setup WNS 287.1 ps, hold WNS -22.0 ps
  [INFO RSZ-0046] Found 15 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 19 hold buffers.
  STATUS: dbmd_lane ECO: detailed routing left 0 violations
  STATUS: dbmd_lane ECO after, slow: setup WNS 9.0 ps, hold WNS 29.4 ps
  STATUS: dbmd_lane ECO after, fast: setup WNS 287.7 ps, hold WNS 10.9 ps

The views were written again at commit eb6d426, and the whole
sign-off run, ``signoff run signoff/dbmd_lane.toml -j 8 --record``, passed:

::

  SIGNOFF PASS dbmd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ==========================================
figure                                 run 23, whole run
=====================================  ==========================================
setup, worst of all modes and corners  +9.0 ps (SS)
hold, worst                            +10.9 ps (FF), shift hold the same
power, decode workload                 44.1 mW at TT
IR drop, decode workload               VDD 0.52%, VSS 0.44% (limit 0.8)
shift workload                         16.8 mW, VDD 0.21%, VSS 0.26%
DRC, LVS, routing, clocks, gate-level  pass
mutants                                26 of 30, 18 of 20 in control
cells                                  50,539 (``make slvt-share``), SLVT 27.9%,
                                       hold buffers 7.41%, utilization 52.1%
=====================================  ==========================================

Setup and hold of every mode and corner are in timing_modes.rst. The register
clock slew at the slow corner, which the ECO judges against typical's limit of
60 ps, read 60.4 ps on two pins after the mend round; sign-off's clocks check, at
typical, passed 20 of 20. A scratch copy of the same commands on run 22e's
database, outside make, gave the same figures (hold +10.9 ps, setup +9.0 ps).

Run 24: make signoff on an empty build
--------------------------------------

Run 24 is ``make signoff RUN_LABEL="run 24"`` in the main checkout on an empty
build folder, started at 18:31 on commit 05aa458. The lane's stages through its
final report ran as they stand at that commit, and nothing in their inputs has
changed since. Two commits came in while the lane was being routed, before its
views stage ran: b2dc5df, which cuts the lane's signal pins out of its abstract's
obstructions (below), and b025f19, which sets the top's flow at eight threads.
make's stage keys take the content of each stage's inputs, so the views stage
ran with the cut-outs and was run again once the top's first sub-make saw the new
key; the top is built from that abstract.

The lane repeated run 23 at every stage, at eight threads:

=====================================  ==========================================
stage (time of its status line)        run 24
=====================================  ==========================================
synthesis (18:35)                      44,414 cells, 13,951 um2 with macros
placement (18:47)                      setup -31.8 ps at WC, 42,615 cells, 49.2%
clock tree (18:51)                     setup +16.9 ps, hold +17.3 ps
global route (19:05)                   setup +14.4 ps at SS, hold +19.6 ps at FF
detailed route                         0 violations, 67 minutes
ECO edit, route and tune (21:33)       35 cells added; route 61 minutes; setup
                                       +8.5 ps at SS, hold -22.0 ps at FF
ECO mend (22:55)                       19 hold buffers; route 70 minutes; setup
                                       +9.0 ps at SS, hold +10.9 ps at FF
final report (23:01)                   setup +9.0 ps at SS, hold +10.9 ps at FF,
                                       50,355 cells, 7.10% in hold buffers
views (23:02 to 23:06)                 440 port registers at 207.6 to 260.0 ps
                                       after the clock pin at SS; the M4
                                       obstruction cut into 919 rectangles
=====================================  ==========================================

Each of the ECO's two route sessions routes the whole lane again (18,249
violations at the router's first pass, as many as the first route), so the
lane's three detailed routes take 3 hours 18 minutes of the lane's 4 hours 31
minutes.

The abstract's pin cut-outs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``write_abstract_lef -bloat_occupied_layers`` writes one obstruction over the
whole outline on each layer that the lane uses, and on M4 that rectangle also
covers all 459 of the lane's signal pins, which sit at its right edge. The top's
router could reach a pin only through that obstruction. In an earlier start of
this run, on the uncut abstract, whose databases were lost with the machine
they were on, the top's detailed route had ended with 903 violations after its
sixth pass (809 shorts, 89 end-of-line keep-outs), all of them at the lanes'
pin edges. The views stage now cuts each signal pin, grown by one M4 pitch
(48 nm) on every side, out of the obstructions on its layer
(``flow/backend/lef_cutout.tcl``), and fails if a signal pin is still covered.
``make lef-cutout-test``, one of ``make ci``, tests the cut on a small block,
and its check reports all five pins of the uncut block as covered.

A cut-out is sound only if the lane draws nothing of another net there. ``make
pin-cutouts`` (one of ``make physical-checks``) reads the routed lane and the
abstract and fails if a wire, via, special wire or instance of another net lies
open in a cut-out. On run 24's final database it found 512 shapes of the pins'
own nets in the 459 cut-outs and none of another net. On the same database it
fails when the pins' own shapes are counted as intrusions (``CUTOUT_MUTATE=1``),
and with an uncut abstract (written from the lane's global-route database),
where no shape lies open.

Pin access at the top
~~~~~~~~~~~~~~~~~~~~~

Run 24's top, built on that abstract, stopped in its global route stage at the
router's pin access: ``[ERROR DRT-0073] No access point for
u_lane0/bist_addr[0] (dbmd_lane)``, and the same for u_lane2, the first pin of
each of the two classes of lane instance (R0 and MX). In a scratch session on
the top's clock tree database, the router's pin-access debugging
(``detailed_route_debug -pa -pa_markers``, run in the GUI with its pauses
skipped under gdb) printed the markers of each access point it tried on that
pin:

- planar access to the east, the only way out of the lane: a spacing-table
  marker between the stub on the pin's track and the obstruction one pitch
  above and below (48 nm), since the obstruction is wider than 25 nm and M4's
  spacing table asks 72 nm of a wide shape;
- planar access to the west: a short where the stub, one pitch past the pin's
  end, meets the edge of the cut-out;
- via access to M5: shorts with the M5 obstruction over the lane.

Two changes were tried on that database by copying the lane's master with new
M4 obstructions and running ``pin_access`` on the copy:

=================================================  =============================
M4 obstructions of the copy                        result
=================================================  =============================
cut-outs of one pitch (the abstract of run 24)     no access point (DRT-0073)
cut-outs of one pitch along the pin and 72 nm      every pin has access points
across it                                          (the run was stopped in the
                                                   pattern stage), but
                                                   ``pin-cutouts`` fails: 20
                                                   vias of other nets lie open
                                                   in the larger cut-outs
cut-outs of one pitch, obstructions with a design  pin access completes, on
rule width of 24 nm                                the 4,416 pins of the top's
                                                   classes of instance
=================================================  =============================

The views stage now writes the obstructions of each layer with cut-outs as
``LAYER M4 DESIGNRULEWIDTH 0.024``, so the router keeps its minimum spacing to
them (commit 4c26f1d; its message counts the 4,416 pins of pin access as lane
pins, but they are the pins of every class of instance at the top, cells
included). Run 25's global route, under make on that abstract, completed pin
access (DRT-0166). ``make lef-cutout-test`` checks that design rule
width on its small block (it fails when the views stage leaves it out). The
design rule width is sound only if the lane has no wide metal where the top may
draw, so ``make pin-cutouts`` now also fails on a shape wider than the minimum
width within the wide spacing (72 nm on M4) of a cut-out or of the outline. On
run 24's final database it found 587 shapes there, all of the minimum width,
with no shape of another net in a cut-out, and it fails with
``CUTOUT_MUTATE=1``, which also counts every shape as wide.

The lane's whole sign-off run, ``signoff run signoff/dbmd_lane.toml -j 8``,
started by ``make signoff`` beside the top's flow, passed:

::

  SIGNOFF PASS dbmd_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=====================================  ==========================================
figure                                 run 24, whole run
=====================================  ==========================================
setup, hold                            +9.0 ps (SS), +10.9 ps (FF)
power, decode workload                 44.1 mW at TT
IR drop, decode workload               VDD 0.516%, VSS 0.442% (limit 0.8)
mutants                                26 of 30, 18 of 20 in control
coverage                               lines 99.551%, branches 99.268%
=====================================  ==========================================

The shift workload's variant (``-D workload=-shift -D workload_mode=shift --only
power,ir``) gave 16.81 mW and a drop of 0.209% on VDD and 0.265% on VSS.

Run 27: the lane again on an empty build
----------------------------------------

Run 27 is ``make views-lane RUN_LABEL="run 27"`` in the main checkout on an empty
build folder, started at 22:52 on commit e868b6e (the top's mended port RTL; the
lane's RTL and flow are those of run 24). The machine is faster than run 24's: the
lane took 2 hours 14 minutes from synthesis to its views, against 4 hours 31
minutes. Every status line repeated run 24's figure for figure:

=====================================  ==========================================
stage (time of its status line)        run 27
=====================================  ==========================================
synthesis (22:55)                      44,414 cells, 13,951 um2 with macros
placement (23:03)                      setup -31.8 ps at WC, 42,615 cells, 49.2%
clock tree (23:06)                     setup +16.9 ps, hold +17.3 ps
global route (23:14)                   setup +14.4 ps at SS, hold +19.6 ps at FF
ECO edit, route and tune (00:21)       35 cells added; setup +8.5 ps at SS, hold
                                       -22.0 ps at FF
ECO mend (01:00)                       19 hold buffers; setup +9.0 ps at SS, hold
                                       +10.9 ps at FF
final report (01:04)                   setup +9.0 ps at SS, hold +10.9 ps at FF
views (01:05 to 01:07)                 440 port registers at 207.6 to 260.0 ps
                                       after the clock pin at SS; the M4
                                       obstruction cut into 919 rectangles
=====================================  ==========================================

The lane's whole sign-off run, ``make signoff-lane SIGNOFF_CORES=7`` on commit
7b78515, started beside the top's flow at 01:07, passed with the same figures as
run 24's:

::

  SIGNOFF PASS dbmd_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=====================================  ==========================================
figure                                 run 27, whole run
=====================================  ==========================================
setup, hold                            +9.0 ps (SS), +10.9 ps (FF), the same in
                                       func, bist and capture
power, decode workload                 44.1 mW at TT
IR drop, decode workload               VDD 0.516%, VSS 0.442% (limit 0.8)
mutants                                26 of 30, 18 of 20 in control
coverage                               lines 99.551%, branches 99.268%
=====================================  ==========================================

The lane's bench takes the top's RTL, so this run is the lane's bench on the mended
port RTL.

Run 28: the lane once more on an empty build
--------------------------------------------

Run 28 is ``make signoff RUN_LABEL="run 28" SIGNOFF_CORES=7`` in the main checkout
on an empty build folder of a new machine, started at 03:50 on commit 4609776 (the
lane's RTL and flow are those of run 27). A CI run in a clean clone shared the
machine for its first 20 minutes. The lane took 2 hours 26 minutes from synthesis
to its views, and every status line repeated run 27's:

=====================================  ==========================================
stage (time of its status line)        run 28
=====================================  ==========================================
synthesis (03:52)                      44,414 cells, 13,951 um2 with macros
placement (04:01)                      setup -31.8 ps at WC, 42,615 cells, 49.2%
clock tree (04:05)                     setup +16.9 ps, hold +17.3 ps
global route (04:14)                   setup +14.4 ps at SS, hold +19.6 ps at FF
ECO edit, route and tune (05:30)       35 cells added; setup +8.5 ps at SS, hold
                                       -22.0 ps at FF
ECO mend (06:10)                       19 hold buffers; setup +9.0 ps at SS, hold
                                       +10.9 ps at FF
final report (06:14)                   setup +9.0 ps at SS, hold +10.9 ps at FF
views (06:15 to 06:17)                 440 port registers at 207.6 to 260.0 ps
                                       after the clock pin at SS; the M4
                                       obstruction cut into 919 rectangles
=====================================  ==========================================

The lane's whole sign-off run (the ``signoff-lane`` step of ``make signoff``,
beside the top's flow) passed again, and the shift workload's power and IR run
(``signoff-lane-shift``) passed its two checks:

::

  SIGNOFF PASS dbmd_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=====================================  ==========================================
figure (report.json of each run)       run 28
=====================================  ==========================================
setup, hold                            +9.0 ps (SS), +10.9 ps (FF), the same in
                                       func, bist and capture; shift +334.3 ps
                                       and +10.9 ps
power, decode workload                 44.1 mW at TT
IR drop, decode workload               0.516% on the worse rail (limit 0.8)
power, shift workload                  16.8 mW
IR drop, shift workload                0.265% on the worse rail
mutants                                26 of 30, 18 of 20 in control
coverage                               lines 99.551%, branches 99.268%
=====================================  ==========================================

Run 29: the lane's sign-off run again
-------------------------------------

Run 29 changed only the top's RTL, so ``make signoff RUN_LABEL="run 29"`` (commit
ee8bbd8) found run 28's lane database and views current by their stage keys and
built nothing for the lane. Its sign-off run and its shift workload run were made
again on them and passed again (15:22 to 16:01):

::

  SIGNOFF PASS dbmd_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
