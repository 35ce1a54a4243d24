Top routing, first pass
=======================

The top was routed on the clock tree of ``top_clock_tree.rst`` (trial 10) and
run 16's lane views, with ``make grt-top`` and ``make route-top``. The run does not
route: the channels between the lanes overflow at global route, and detailed
routing was bounded so that the rest of the flow and sign-off could run on its
result.

Global route
------------

The router's final report, after five passes to remove overflow
(``-allow_congestion``, so that the flow goes on):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             4090634        619576           15.15%             8 /  2 / 146071
   M3             5290019        780546           14.76%             2 /  8 / 110475
   M4             3999280        437146           10.93%             7 /  1 / 82812
   M5             3923326        357006            9.10%             1 /  6 / 17920
   M6             2581709        137943            5.34%             3 /  1 / 6448
   M7             2438638         84685            3.47%             1 /  4 / 1252
   Total         22323606       2416902           10.83%            22 / 22 / 364978

Only 11% of the resource is used, so the overflow is local. The congestion picture
(``dbmd_cluster_congestion.png``, the router's own map) shows the lanes and the
notch in full red, since they have no capacity below M7, and the hot spots in the
free area: the vertical channel between lanes 1 and 3 and lanes 4 and 5, the left
edge of the hub where the row channel and the strip's wiring come down past lane 5,
and the spine below lane 4.

.. image:: dbmd_cluster_congestion.png

Of the first 20,000 overflowed edges that the router lists, about 14,400 lie
over a lane and 4,900 in the notch, where the capacity is zero, and only about 700
in the hub, channels and spine. The router pushed wires through the blocked areas
because the channels had no room left. 4,258 nets take part, and most of the
listed edges belong to nets of the core control (13,500) and the dispatcher
(9,500). Their buses run between the strip (dispatcher), the hub (core control,
collector) and the spine (APB registers), and the strip's only ways down are the
12 um channels beside lanes 3 and 5 and M7 over the lanes, where every turn needs
a free horizontal track at both ends. The 6,790 hold buffers of the tree's repair sit in the same channels.

Three stock steps of the flow could not run on this result and are switched off
for the top in ``flow/dbmd_cluster/backend.mk``: repair after global routing
(about 1,000 of the 44,000 nets a minute, each rerouted through the overflow), the
incremental global routes around it (GRT-0116 on the same overflow), and antenna
repair (the kit has no antenna rules, and its reroute dropped the global routes,
EST-0005). The router also disabled the tree's non-default rules two nets at a time
and started over, ten minutes a round, so they are taken off before global routing.

At global route, with the flow's constraints (the stage's ``grt/timing.txt``):

=======  ==========================================  =========================
corner   setup                                        hold
=======  ==========================================  =========================
SS       -421.1 ps, TNS -123,899 ps                   -121.4 ps
FF       met                                          -98.0 ps
=======  ==========================================  =========================

The worst setup paths are the scan input ``scan_in[32]`` into an APB register
(the flow's constraints only, see ``top_clock_tree.rst``), then the row relays into
the collector (``u_relay_lane4_row`` to ``u_collector``, -223 ps), which now run
through the overflowed channels.

Detailed route
--------------

Detailed routing (``make route-top``, eight threads) was started on this global
route. Its first pass took 61 minutes and ended with 1,062,324 violations, most of
them shorts and end-of-line keep-outs on M6 and M7, where the router took the
wires that the channels could not hold:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1062324.
   Viol/Layer      M2     M3     M4     M5     M6     M7
   Short        26415  54292  64017  71323 118314  79249
   eolKeepOut    8811  11230  61007  46419 140151  83354
   Total wire length = 1448136 um.

The setting ``DETAILED_ROUTE_END_ITERATION = 1`` lets the router start a second
pass, and that pass was stopped at 10% (1,042,911 violations). So there is no
routed database, GDS or whole sign-off run of the top yet.

Next: the wiring between the strip, the hub and the spine must fit the channels.
The choices are in the placement (keep the core control's and dispatcher's wide
buses short, spread the hold buffers), in the number of bits that cross between the
regions, and in using M7 over the lanes with room for the turns.

Run 18
------

Run 18 is the first top built in the main build on lane run 17's views, with the
relay placement, lane crossings and CUGR of ``top_congestion.rst`` (``make
final-top``, flow of commit 5417e29; the final stage's settings for the top's GDS
and drop analysis followed in the next commit). It routes, with violations left,
and streams. Its figures:

======================  =========================================================
stage                   figures
======================  =========================================================
placed                  36,074 cells, utilization 48.1%, WNS -243.7 ps at SS with
                        ideal clocks; 1,432 lane crossings buffered at both ends
clock tree              units within 74 ps at SS before the last pad round; setup
                        -317.1 ps and hold -67.4 ps after repair, 5,458 hold buffers
                        (6,790 in run 13)
global route (CUGR)     CUGR's overflow 71,604; setup -4,700.3 ps at SS (TNS
                        -356.4 ns), hold -82.9 ps at SS and -24.3 ps at FF
detailed route          seven passes in 79.5 minutes on eight threads: 20,420,
                        4,750, 4,065, 1,988, 1,894, 1,883 and 1,857 violations;
                        2,093,053 um of wire
routed                  44,095 cells, hold buffers 4.5% of cell area, SLVT 12.1%;
                        setup -4,622.0 ps at SS (TNS -432.0 ns) and -3,908.1 ps at
                        FF, hold -89.3 ps at SS and -28.2 ps at FF (flow's
                        constraints, extracted)
======================  =========================================================

The router's last count, by layer:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1857.
   Viol/Layer          M2     M3     M4     V4     M5     M6     V6     M7
   CutSpcTbl            0      0      0     16      0      0     70      0
   EOL                  0      0      0      0      0      9      0      6
   Metal Spacing        1      0    275      0    235    158      0     48
   Rect Only            0      0      0      0      0      0      0    582
   Short               23     43     80      0     65    170      0     18
   eolKeepOut           0      0     12      0      3     16      0     27

The last three passes removed only 37 violations, so more passes alone will not
clear them. The M7 ``Rect Only`` entries and the cut spacing on V6 were not
traced to their cause in this run.

Two stock steps of the final stage stopped on the top and were fixed: the drop
analysis of the final report stopped on M8 and M9, which the platform gives no
resistance (PSM-0021; ``flow/backend/final_layers.tcl`` gives them the
extraction rules' values), and the stream-out found no layout for the lanes, since
``GDS_ALLOW_EMPTY`` is read as one pattern (the top now takes the lane's GDS as
``ADDITIONAL_GDS``). The flow's own drop analysis reports 11.72% at SS from its
default feed, not from the bumps; sign-off's IR check with the bumps was not run.

.. image:: dbmd_cluster_congestion_run18.png

The heat map (CUGR's, drawn by ``flow/backend/top_route_status.tcl`` and reduced
to 32 colours for this page) shows the crossings as the blue columns over the
lanes, and the row channel and the spine below lane 4 as the hot spots.

The setup figure comes from about 300 nets that CUGR sent on detours longer than
one and a half times their bounding box, 57 of them over 800 um, with no repair
after global routing: the trie write enable into the dispatcher's document
register, the document register into the group 2 and 3 relays, and the lane 5 row
port into its relay.

Run 18's whole sign-off run
---------------------------

``signoff run signoff/dbmd_cluster.toml -j 4`` on run 18 (a copy of the main build
at commit 039a782, with lane run 17's views) took 2 hours 48 minutes, most of it
in DRC. It ended SIGNOFF FAIL: 5 checks passed, 11 failed only because their
pending rows no longer covered anything (antenna, structure, crossings, equiv,
power, gatesim, parasitics, corners, constrained, exceptions, goals), and 14 stay
open on real misses. The lock check has nothing to compare in that copy; it runs
in CI.

============  ==========  ==================================================================
check         verdict     figure and cause
============  ==========  ==================================================================
size,         pass        27,660 synthesized cells; every instance legal
placement
gatesim,      pass        bench on the synthesized and final netlists; final netlist
equiv                     proved equal to the synthesized one
crossings,    pass        every crossing has its scheme; no unlisted latch or loop
structure
power,        pass        29.9 mW on the decode workload
parasitics
corners
slack         open        setup -4.622 ns at SS (586 endpoints in func), hold -36.5 ps at
                          SS and -20.0 ps at FF in func, -340 ps in shift at SS (scan_in
                          and APB ports)
electrical    open        1,631 slew pins at SS, worst the clock gate copies' tied test
                          enables (16.9 ns); 108 capacitance pins (257 fF on a relay)
clocks        open        port skew 60.3 ps at FF in capture and shift, 81.5 ps at SS in
                          shift (lockup latch of chain 35), against 58.8
sdc           open        shift mode: APB port delays [-0.287, 2.065] ns against the mean
                          clock arrival, at least 2.352 wanted
rtl           open        134 registers differ, 4 lane clock inputs (lanes 0, 2, 4, 6)
macros        open        the lane LEF differs in 12 places from the one its layout was
                          made with (threshold-voltage layer obstructions first)
grid, ir      open        1,440 clock pad supply pins on no net, so IR could not count
                          their current
routing       open        4 of 25 rules pass: cut spacing on V4 and V6 at the document
                          pins on the notch edge and at lane port edges, end-of-line
                          keep-out on M4 to M6
lvs           open        29 shorts, 28 of them between document data pins on the notch
                          edge, and apb_irq to pclk
drc           open        3 of 16 rules pass: M4 and M5 spacing and width at the notch
                          edge pins (x = 435.3 um) and at the row channel (y = 289.4 um)
mutants       open        23 of 30 caught (bar 26)
levels        open        no whole run of the lane had judged its GDS
record        open        no row for the top in runs/signoff.csv
============  ==========  ==================================================================

Three of these have fixes in the flow or constraints since: the clock pads' supply
pins are tied as each pad is made (commit eb6ddf7), each gate copy has its own
tie cell for its test enable (commit d4f8f72), and the top's synthesis keeps its
register arrays word for word (commit 602f932; the rtl check then passed on a
synthesized top, with the lane clock inputs still to check on a routed one). The
shift clocks were also put on every gate copy (commit 35fddad). A run of
``signoff run --only sdc,slack,clocks`` on run 18 with those constraints gave:

====================================  ===========================  =========================
item                                  run 18, whole run            with commit 35fddad
====================================  ===========================  =========================
setup, shift, SS                      -4,622 ps, 1,358 endpoints   -2,916 ps, 42 endpoints
                                                                   (group gate enables)
hold, shift, SS                       -340 ps, 916 endpoints       -83 ps, 19 endpoints
scan and port outputs, setup, shift   -2,382 ps, 301 endpoints     +424 ps
port outputs, hold, shift, FF         +106 ps                      -16 ps, 76 endpoints
sdc, shift                            APB ports fail               pass
port skew, shift                      81.5 ps at SS                within 58.8 ps
====================================  ===========================  =========================

Netlist simulations on run 18
-----------------------------

``make sim-checks`` on run 18's final netlist with lane run 17's (in the copy of
the main build that the whole run judged, at commit 43b3792) passed all four:

.. code-block:: text

   PASS scan-map 36 chains, 5406 flops a lane in 8 chains, top chains 1350 to 1959 flops
   PASS scan-flush 36 chains, 1350 to 1959 flops, 2215 shifts a group, 28725 bits compared, no move outside its phase
   PASS bist-netlist 72 macros, mbist_done 2596 cycles after reset, mbist_fail 0, BIST_FAIL0-2 all zero
   PASS four-state no unknown on 45 control bits in 400 cycles after a 50.6 ns reset

The scan map first failed with ``u_lane0 is clocked from clk, not a group gate``,
because it knew the group gates only by their RTL names and walked through the
copy beside lane 0 to the trunk. It, and the flat timing sessions, now take the
clock trunk's copies (``clkgateG_copy_N``) as group gates too.

Checks across the hierarchy on run 18
-------------------------------------

``make timing-checks`` on the same netlists, with each copy of the lane read with
its own SPEF (the flow's extraction of both levels), failed all three:

.. code-block:: text

   FAIL flat_timing setup WNS -5025.4 ps (func/slow), hold WNS -118.2 ps (capture/slow), shift hold WNS -103.3 ps
   FAIL clock_skew 226.3 ps in func/slow (limit 100.0 ps)
   FAIL port_register_spread 197.2 ps at u_lane3 in func/fast (limit 25.0 ps)

Flat setup is worst into ``u_lane5/bist_addr_q`` (the BIST address from the
controller into lane 5), of the same size as the top's own setup miss; we did not
trace that path further. The core-domain
skew runs from 634.8 ps (lane 6's registers) to 861.1 ps (lane 3's) at SS. Each
lane's own tree spreads its registers over about 85 ps, and the lanes' earliest
registers sit up to 116 ps apart. The hub registers that talk to each lane lie 45
to 97 ps apart among themselves, so a lane and its hub side spread by 85 to 145 ps
at SS against 25. Balancing the lanes' pins to the hub registers of their own
ports, rather than to the mean of all units, is the next step for the tree.

Run 19
------

Run 19 rebuilds the top from synthesis at commit 43b3792's flow on the lane's
views after the ECO, with the fixes that run 18's whole run called for: the
register arrays kept word for word in synthesis, a tie cell for each gate copy's
test enable, and the clock pads' supply pins tied as they are made. Placement,
the relays, the crossings and CUGR are as in run 18.

==============================  ======================  ======================
figure                          run 18                  run 19
==============================  ======================  ======================
placed cells, setup at WC       36,074, -243.7 ps       35,961, -432.5 ps
gate copies, pads               141 copies, 720 pads    160 copies, 897 pads
after the tree, setup / hold    -317.1 / -67.4 ps       -282.4 / -88.0 ps
CUGR overflow                   71,604                  75,696
detailed routing, 7 passes      20,420 to 1,857         20,166 to 1,978
                                (79.5 min)              (90.4 min, with other
                                                        jobs on the machine)
routed cells                    44,095                  45,091
setup SS / FF (flow)            -4,622.0 / -3,908.1 ps  -5,354.3 / -4,525.1 ps
hold SS / FF (flow)             -89.3 / -28.2 ps        -110.7 / -56.2 ps
hold buffers, SLVT              5.27%, 12.1%            5.97%, 11.4%
==============================  ======================  ======================

The hold buffers and SLVT figures are ``make hold-buffer-share`` and ``make
slvt-share``. The flow's own drop analysis reports 7.02% at SS from its default
feed. Run 19 is no better in timing: the causes in run 18's record (detours
through the row channel and over lane 5, no repair after global routing) are
still there. A trial of the flow's repair after global routing
(``SKIP_INCREMENTAL_REPAIR = 0``) on a clock tree built from run 18's placement
stopped at once, since CUGR had left a route incomplete:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_collector/_14253_/Y' and net 'u_collector/high_half\[94\]' at grid (452295, 248235): found route to 8 pins, expected 9

.. image:: dbmd_cluster_routed.png

Run 19's whole sign-off run
---------------------------

``signoff run signoff/dbmd_cluster.toml -j 8`` on run 19 in the main build (commit
43b3792) took 1 hour 37 minutes and ended:

.. code-block:: text

   SIGNOFF FAIL dbmd_cluster (not signed off): 16 passed; failed: rtl, grid, clocks, sdc, levels; open: mutants, macros, routing, ir, drc, lvs, slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

The five checks marked failed passed every item and failed only on their
pending rows from run 18, now removed.

============  ==========  ==================================================================
check         verdict     figure and cause
============  ==========  ==================================================================
lock,         pass        as in run 18
size,
design,
bench,
coverage,
placement,
equiv,
gatesim,
structure,
crossings,
power,
parasitics,
corners,
constrained,
exceptions
grid          pass        the clock pads' supply pins are tied (was 1,440 on no net)
rtl           pass        every register pairs with the RTL, the lane clock inputs too (was
                          134 registers and 4 lane clocks); 9 of 26,204 points rest on
                          random cycles
clocks        pass        every port skew item within 58.8 ps
sdc           pass        shift mode included
slack         open        setup -5.354 ns at SS in func (508 endpoints, the group 2 document
                          relay into lane 4), hold -18.9 ps at SS and -56.2 ps at FF
electrical    open        1,581 slew pins at SS, worst 12.1 ns at a crossing's land buffer;
                          134 capacitance pins (284 fF on a relay output)
ir            open        3.75% on VDD and 4.15% on VSS from the bumps (limit 1.6%), worst
                          in the row channel at the crossings' buffers
lvs           open        22 shorts, between document data pins on the notch edge
macros        open        the lane master in the top's database has its obstructions 36 nm
                          lower at the top edge (214.133 um) than the lane's LEF (214.169)
mutants       open        23 of 30 (bar 26), as in run 18
routing       open        4 of 25 rules pass, as in run 18: cut spacing on V4 (35) and V6
                          (102) at the document pins on the notch edge, end-of-line
                          keep-out on M4 to M7 at lane crossings
drc           open        3 of 17 rules pass: spacing, width and bends on M4 to M7, V4 and
                          V6 spacing, at the notch edge pins and the row channel
levels        pass        the lane's whole run says PASS on this GDS and RTL
goals         pass        the bench's input beat rate
record        open        no row for the top in runs/signoff.csv
============  ==========  ==================================================================

The project's checks on run 19 with the lane after the ECO: ``make sim-checks``
passed all four (scan map, chain flush with 28,725 bits and no move outside its
phase, BIST on all 72 macros, no unknown on 45 control bits after reset), as on
run 18. ``make timing-checks`` failed all three: flat setup -5,588.5 ps (func at
SS), hold -123.2 ps (capture at SS), shift hold -85.7 ps; core-domain skew 251.5 ps
against 100; port register spread 200.3 ps at lane 3 against 25. ``make
ir-workloads`` read 4.521% on VSS at 1.25 times 193.2 mW, against the top's 2.0%
(runs/ir.rst). Hold buffers are 5.97% of cell area and SLVT 11.4%; ``make
utilization`` fails as on run 18 (the notch two rows below the centre line).

Run 20
------

Run 20 is run 19's flow with the top's pins drawn as wide as their layer's wire
and centred on that layer's own track (commit c431f49, trial 20a in
``top_congestion.rst``). The pins had been 0.048 um wide on every layer, which is
not a width that the width tables of M4 to M7 allow, and the router's 0.024 and
0.032 um wires met them in shapes that the rectangle-only rule of M4 to M7
forbids. Run 19's router left 614 violations beside the document pins on the
notch edge and about 520 rectangle-only misses at the row and bottom pins. It ran
in a scratch tree at commit 392a1ae with the pins of commit c431f49 (whose file
differs from the one that ran only in its comments and in a variable of the same
value), in a scratch build on run 19's synthesis and the lane's views after the ECO, so
its lane master still has the obstructions of the earlier abstract (the synthesis
key that follows the abstract came after it, in commit b57eb61), and its rows
under the notch are run 19's.

==============================  ========================  ========================
figure                          run 19                    run 20
==============================  ========================  ========================
placed cells, setup at WC       35,961, -432.5 ps         35,957, -616.5 ps
crossings, gate copies, pads    1,427, 160, 897           1,543, 150, 797
after the tree, setup / hold    -282.4 / -88.0 ps         -298.3 / -88.5 ps
CUGR overflow                   75,696                    74,985
global route setup WNS / TNS    -4,691.7 ps / -446.0 ns   -5,847.2 ps / -313.7 ns
detailed routing, 7 passes      20,166 to 1,978           20,772 to 579
                                (90.4 min)                (86.0 min)
routed cells                    45,091                    44,624
setup SS / FF (flow)            -5,354.3 / -4,525.1 ps    -5,829.3 / -4,900.6 ps
setup TNS SS (flow)             -573.8 ns                 -354.0 ns
hold SS / FF (flow)             -110.7 / -56.2 ps         -110.1 / -33.9 ps
hold buffers, SLVT              5.97%, 11.4%              5.62%, 11.7%
==============================  ========================  ========================

The router's violations fell from 1,978 to 579. The notch edge keeps 7 of its 614
and the rectangle-only misses are gone. What is left is 509 shorts on M2 to M6
over the lanes, 335 of them over lanes 0 and 1, where global routes still cross
the lanes on layers that the lanes block, and 59 in the row channel. Setup is no
better: the worst paths still run through crossings on detours, the worst from
the trie word registers in the row channel to the dispatcher's document
registers. The worst slew is 12.1 ns at a crossing's land buffer, as in run 19.

.. image:: dbmd_cluster_routed_run20.png

Global route congestion of run 20, the router's own map:

.. image:: dbmd_cluster_congestion_run20.png

Run 20's whole sign-off run
---------------------------

``signoff run signoff/dbmd_cluster.toml -j 10`` on run 20, in its scratch build
with the lane's whole run beside it, took 71 minutes and ended:

.. code-block:: text

   SIGNOFF OPEN dbmd_cluster (not signed off): 20 passed; open: mutants, macros, routing, ir, drc, lvs, slack, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

Every check that did not pass is on the pending list. The lock check had nothing
to compare in that copy of the tree, as for run 18; it runs in CI.

============  ==========  ==================================================================
check         verdict     figure and cause
============  ==========  ==================================================================
size,         pass        as in run 19
design,
bench,
coverage,
gatesim,
equiv,
structure,
crossings,
placement,
power,
parasitics,
corners,
grid, rtl,
clocks, sdc,
constrained,
exceptions,
levels,
goals
slack         open        setup -5.829 ns at SS in func (515 endpoints, 282 ns in all), a trie
                          word register in the row channel to the dispatcher's document
                          register; hold -22.7 ps at SS and -17.6 ps at FF (238 endpoints)
electrical    open        1,748 slew pins at SS, worst 12.1 ns at a crossing's land buffer;
                          119 capacitance pins (257.5 fF on a relay output)
ir            open        3.67% on VDD and 4.11% on VSS from the bumps (limit 1.6%), worst at
                          a clock leaf buffer in the row channel (351.6, 290.0 um)
lvs           open        22 shorts between the top's own nets where detailed routing left its
                          shorts; the document pins on the notch edge have none now
macros        open        the lane master still has the earlier abstract's obstructions, since
                          run 20 kept run 19's synthesis
routing       open        4 of 23 rules pass, on 578 violations (run 19: 1,981)
drc           open        3 of 10 rules pass (run 19: 3 of 17) on 1,021 of 5,104 windows: M6
                          bends (44) at lane edges, M4 and V4 spacing beside the notch's
                          inner corner, M4 bends and spacing in the row channel at x = 305 um
mutants       open        23 of 30 (bar 26), as in runs 18 and 19
record        open        no row for the top in runs/signoff.csv
============  ==========  ==================================================================

The shift workload's run (``-D workload=-shift -D workload_mode=shift --only
power,ir``) took 365 mW and read 3.33% on VDD and 3.21% on VSS. Signoff counts
each lane at the power of the lane's own whole run, which is the decode workload's
42.8 mW, so the top's shift figure carries the lanes' decode power.

``make sim-checks`` passed all four on run 20's final netlist: the scan map, the
chain flush (28,725 bits, no move outside its phase), BIST on all 72 macros and no
unknown on 45 control bits after reset. ``make slvt-share`` gives 11.7% and ``make
hold-buffer-share`` 5.62% at the top; ``make utilization`` still fails, since
run 20 has run 19's rows under the notch.

``make timing-checks`` on run 20, with sign-off's extraction of the top and the
lane's: flat setup -5,829.3 ps (func at SS), hold -145.3 ps (capture at SS) and
-119.7 ps in shift; core-domain skew 215.5 ps in func at SS (run 19: 251.5 ps),
from lane 6's registers to the group 2 document relay; port register spread
168.8 ps at lane 5 (run 19: 200.3 ps at lane 3). Each lane's port registers lie
within 18 ps, but the hub registers that talk to them spread over 58 to 104 ps,
and lanes 4 to 7 arrive 30 to 70 ps before their hub registers. All three fail.

Run 21: make signoff from a clean checkout
------------------------------------------

``make signoff`` ran on a clean clone of commit 0f23eb2 with an empty build
folder, in the two-branch order of commit 392a1ae: the lane to GDS and its views,
then the lane's whole run and its shift run beside the top's flow, then the top's
whole run beside its shift run and ``make sim-checks`` and ``make timing-checks``,
and last ``make physical-checks``. It started at 16:54. Every step had run and
written its verdict by 21:32 (4 h 38 min), and the last step, ``make
physical-checks``, had written nine of its ten results when the whole command was
stopped from outside at 21:42, with no error in any log; that step was then run
again on its own in the same build (below). The largest process was the top's
detailed routing at 21.0 GB. The top is run 21: the flow of commit b57eb61, whose synthesis key holds
the lane's abstract and whose floorplan keeps one more row under the notch, on the
lane rebuilt from the same inputs.

The lane came out as the one signed off before: the same ECO lines, step for
step, and SIGNOFF PASS with 27 checks, setup +11.7 ps and hold +11.2 ps, IR 0.780%
at 42.8 mW; its shift run 0.248% at 16.0 mW.

The top's global route gave trial 20k's figures exactly (``top_congestion.rst``),
as the same synthesis and floorplan should:

==============================  ========================  ========================
figure                          run 20                    run 21
==============================  ========================  ========================
placed cells, setup at WC       35,957, -616.5 ps         36,092, -1,149.5 ps
crossings, gate copies, pads    1,543, 150, 797           1,451, 152, 843
after the tree, setup / hold    -298.3 / -88.5 ps         -746.6 / -89.6 ps
CUGR overflow                   74,985                    86,271
global route setup WNS / TNS    -5,847.2 ps / -313.7 ns   -8,424.8 ps / -564.3 ns
detailed routing, 7 passes      20,772 to 579             21,985 to 589
                                (86.0 min)                (80.9 min)
routed cells                    44,624                    44,650
setup SS / FF (flow)            -5,829.3 / -4,900.6 ps    -7,489.8 / -6,425.4 ps
setup TNS SS (flow)             -354.0 ns                 -640.6 ns
hold SS / FF (flow)             -110.1 / -33.9 ps         -109.5 / -59.7 ps
==============================  ========================  ========================

The worst setup path is now lane 5's row port into its relay in the hub, with a
slew of 19.3 ns at the relay's input (the wire was not read further); the trie word into the
dispatcher's document register follows at -6.95 ns (TT). Trials 20j and 20k had
shown the same change from the one more row under the notch and the lane
master's corrected obstructions: worse at every stage, by about as much as other
one-row changes move it.

.. image:: dbmd_cluster_routed_run21.png

Global route congestion of run 21, the router's own map:

.. image:: dbmd_cluster_congestion_run21.png

Run 21's whole sign-off run
---------------------------

``signoff run signoff/dbmd_cluster.toml -j 8``, started by ``make signoff``
beside the shift run and the netlist and timing checks, took 80 minutes and ended:

.. code-block:: text

   SIGNOFF FAIL dbmd_cluster (not signed off): 19 passed; failed: macros, clocks; open: mutants, routing, ir, drc, lvs, slack, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check had nothing to compare in the clone, whose parent folder holds no
lock; it runs in CI.

============  ==========  ==================================================================
check         verdict     figure and cause
============  ==========  ==================================================================
size,         pass        as in run 20
design,
bench,
coverage,
gatesim,
equiv,
structure,
crossings,
placement,
power,
parasitics,
corners,
grid, rtl,
sdc,
constrained,
exceptions,
levels,
goals
macros        fail        every view of the lane now agrees with its LEF; the check fails only
                          because the pending list still held a row for it, which is removed
clocks        fail        port skew 62.4 ps at FF in func and bist against 58.8: the core
                          reset synchronizer's second stage, whose reset pin makes it a port
                          register, is clocked 62.4 ps before the mean of the 583 port
                          registers; new in this run, now on the pending list
slack         open        setup -7.490 ns at SS in func (720 endpoints, 581.8 ns in all), lane
                          5's row port into its relay; hold -21.2 ps at SS and -59.7 ps at FF
                          (1,054 endpoints), the dispatcher's select into group 0's relay
electrical    open        1,880 slew pins at SS, worst 19.3 ns at lane 5's row relay; 158
                          capacitance pins (281.7 fF on a group 2 document relay output)
ir            open        4.22% on VDD and 4.66% on VSS from the bumps (limit 1.6%), worst in
                          the row channel at the group 2 document relay (341.9, 290.3 um)
lvs           open        21 shorts between the top's own nets where detailed routing left its
                          shorts, one of them joining VDD, VSS and two broadcast bits
routing       open        4 of 22 rules pass, on 582 violations (run 20: 578); 546 shorts on M2
                          to M6, 356 of them over the lanes and 36 in the row channel
drc           open        3 of 9 rules pass (run 20: 3 of 10) on 1,021 of 5,104 windows, 52
                          markers: M6 bends (38) at lane 5's edge beside the notch, M4 bends
                          and spacing in the row channel at x = 305 and 320 um, one V4 and
                          one V6 spacing
mutants       open        23 of 30 (bar 26), as in runs 18 to 20
record        open        no row for the top in runs/signoff.csv
============  ==========  ==================================================================

The shift workload's run took 366 mW and read 3.53% on VDD and 3.16% on VSS,
again with each lane at the power of its decode run (42.8 mW).

``make sim-checks`` passed all four on run 21's final netlist: the scan map, the
chain flush (28,725 bits, no move outside its phase), BIST on all 72 macros and no
unknown on 45 control bits after reset.

``make timing-checks`` on run 21 failed all three: flat setup -7,510.1 ps (func at
SS), hold -132.0 ps (capture at SS) and -106.1 ps in shift at SS (-59.7 ps at FF,
1,353 endpoints); core-domain skew 228.2 ps in func at SS (run 20: 215.5), from
lane 6's registers to lane 2's, with lanes 6 and 7 arriving 100 ps before lanes 2
and 3; port register spread 192.6 ps at lane 2 in func at FF (run 20: 168.8 ps
at lane 5), where each lane's port registers lie within 14 ps and the hub
registers that talk to them spread over up to 190 ps.

``make physical-checks``, run again on its own after the stop: SLVT 11.6% and
hold buffers 5.56% of cell area at the top (28.9% and 7.44% in the lane), both
passing; ``make utilization`` passes at both levels (the top 64.6% of its real
core, with the rows one row below the die's centre line, the lane 51.9%), so
the floorplan of commit b57eb61 mends runs 18 to 20's miss. Static IR at 1.25
times each workload's power (``make ir-workloads``): the lane 0.976% and 0.310%,
passing, and the top 5.049% at decode (193.2 mW, worst on VSS at the group 2
relay in the row channel, 342.1, 290.5 um; run 20: 4.244%) and 4.404% on VDD at
shift (107.5 mW), against 2.0%.

Runs 24 and 25, and trial 46: the rearranged top to detailed routing
--------------------------------------------------------------------

Run 24's top (``make signoff RUN_LABEL="run 24"``, on run 24's lane views with
the pin cut-outs) was the first top of the rearranged floorplan built under make
past global placement. It placed and built its clock tree, then stopped in its
global route stage at the router's pin access, with no access point on any lane
pin (DRT-0073). The cause and the fix, the lane abstract's design rule width
(commit 4c26f1d), are in lane_routed.rst (Run 24, Pin access at the top).

Run 25 is ``make final-top`` on commit 4c26f1d, on the same lane database with
its views written again. It repeated run 24 at every stage up to global route,
and its global route matches trial 39's (commit 446f12d) figure for figure, so
the abstract's obstructions moved nothing before detailed routing:

::

  dbmd_cluster synthesized: 36744 cells, 124778 um2 with macros
  dbmd_cluster placed: WNS -433.0 ps, TNS -227823.7 ps at WC, 43019 cells, utilization 46.5%
  dbmd_cluster clock balance after trimming, slow: port register spread by lane 52.4 52.4 52.4 52.4 52.4 52.4 52.4 52.4 ps, skew of the top's registers and the lanes' port registers 119.6 ps (881.2 to 1000.8)
  dbmd_cluster clock balance after trimming, fast: port register spread by lane 42.7 42.7 42.7 42.7 42.7 42.7 44.4 42.7 ps, skew of the top's registers and the lanes' port registers 106.4 ps (540.4 to 646.8)
  dbmd_cluster clock tree built and repaired: setup -143.4 ps, hold -0.1 ps
  Total wire overflow:   314
  dbmd_cluster global route, slow: setup WNS -3732.1 ps, TNS -609405.6 ps, hold WNS -30.6 ps
  dbmd_cluster global route, fast: setup WNS -3494.8 ps, TNS -363435.6 ps, hold WNS -39.8 ps

Run 25 was stopped once its global route was written, because its detailed
route and trial 46's would not both fit in the machine's memory (the top's
router peaked at 27.3 GB).

Trial 46 routed the same placement in a scratch build ahead of run 25: run 24's
clock tree database with the lane master copied to the new abstract's M4
obstructions (cut-outs of one pitch, design rule width 24 nm), through the
flow's global and detailed route stages at seven threads. Its global route
gave the same overflow (314) and wire length (2,271,214 um) as run 25. Its
timing figures are not used: the copied master has no Liberty cell of its own
name, so the lanes were not timed in that build.

Trial 46's detailed route, at seven threads, after each pass of the router:

=====  ==========  ========  =================================================
pass   violations  minutes   note
=====  ==========  ========  =================================================
0      14,968      62        run 21, the old floorplan: 1,062,324
1      3,222       81
2      2,402       17
3      1,105       10
4      1,035       4
5      972         3
6      963         2         the flow's last pass; 3 hours in all
=====  ==========  ========  =================================================

The router's peak was 27.3 GB. The 963 violations by kind and place, where a
pin edge is within 1.5 um of the box of a lane's pins and "over" is elsewhere
inside a lane's outline (classified from 5_route_drc.rpt):

=======================  =====  ========  ====
violation                layer  pin edge  over
=======================  =====  ========  ====
short                    M4     207       20
short                    M6     162       211
short                    M5     135       20
short                    M3     31        20
short                    M2     16        20
end-of-line keep-out     M4     53
metal spacing            M4     28
end-of-line spacing      M4     28
other                    M5 to  6         6
                         M7,
                         V6
=======================  =====  ========  ====

Of the shorts, 746 are between a top net and a lane, that is the lane's
obstructions, and 98 between two top nets. By lane, lane 1 has 305 at its pin
edge and 107 over it, then lanes 3 and 4. The earlier start of run 24, on the
uncut abstract, had ended its sixth pass with 903 violations, all at the lanes'
pin edges. Trial 46 has 666 there and 297 over the lanes, so the cut-outs and
the design rule width took about a quarter of the pin-edge violations away, and
not their cause. A typical M4 short is a top wire on the track next to a
pin's (``net44046`` at 152.016 um beside lane 1's pin at 151.968 um), inside the
cut-out and 83 nm past its inner end into the obstruction: the cut-out's free
tracks beside each pin let the router come into the lane there. A cut-out of
the minimum spacing across the pin (24 nm), which leaves the next tracks
covered, is the next thing to try: with the same design rule width it also
completed pin access on run 24's clock tree database (a master copy in a
scratch session), and it has not been routed. The M6 shorts over lanes 1, 4 and 5 are top wires that
cross the lanes on M6, which the lanes obstruct. Trial 46's routed database is
in a scratch build only and was not taken through the final stage.

Run 26 and trials 48 and 49: the top routed under make, and its ECO
--------------------------------------------------------------------

Trial 48 tried the flow's repair after global routing on run 25's clock tree
database (``SKIP_INCREMENTAL_REPAIR = 0``, otherwise run 25's global route stage,
four threads, scratch build). CUGR gave run 25's routes again (overflow 314), and
the repair stopped 14,000 nets into its slew pass:

::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'hold50414/Y' and net 'net50413' at grid (295545, 153615): found route to 1 pins, expected 2

The net joins three pins within one gcell of the channel beside lane 1, and its
guides cover only two of them (one on M1, one on M2). The resizer builds its
trees from the global routes, so a route that CUGR leaves short of a pin stops
it. This is the fault of the installed OpenROAD with CUGR that earlier trials met
(public issues on the global router report the same error where a net has pins
on two layers in one gcell). Repair after global routing therefore stays skipped, and the detoured
nets are repaired after detailed routing instead, on extracted wires, which need
no global route trees.

That repair is the new ECO stage (``make eco-top``, ``flow/backend/top_eco.tcl``).
One session extracts the routed database, a second repairs slew, setup on the
worst tenth of the failing endpoints and hold on those parasitics, legalizes the
new and resized cells around the others, destroys the wires of every net whose
pins changed or moved and routes those nets again globally, and a third routes
them in detail around the wires that stay. Extraction has a session of its own,
because the lane's ECO found that wires reordered by the extractor came back
wrong once detached and attached. Trial 49 ran the first two sessions on trial
46's routed database (where the lanes are untimed, so its figures show only that
the steps work): 2,454 cells added, 3,047 new, resized or moved, and 5,042 nets
to route again.

The M6 shorts that trial 46's table counts over the lanes were read again from
its report: 148 of the 211 lie within 2 um of a lane's left edge (71 at lane 5,
40 at lane 4, 19 at lane 1, 14 at lane 6 and 4 at lane 0), across the channel
from the pins of the lane to their left. They
are vias from M7 down to M6 just inside the lane's M6 obstruction, which starts
1.08 um in from the outline, on wires that use that strip to reach the pins of
the lane next door. The M5 and M6 shorts at the pin edges are the same kind of
via, 0.24 to 1.08 um inside the outline, where CUGR's guide drops into a gcell
that straddles the lane's edge.

Run 26 is ``make final-top`` on commit c661f7f, on run 25's global route (the
stages before it unchanged). A first start at 07:12 was stopped by the kernel's
out-of-memory killer in the router's second pass, when a CI run was started
beside it; the second start at 08:53 ran alone. Its detailed route repeated trial
46 pass for pass at eight threads (14,968 violations after the first pass, 2,402
after the third, 963 after the last), so the lane master copy of trial 46 changed
no routing figure. The ECO stage then ran on the routed database:

::

  dbmd_cluster ECO before, slow: setup WNS -2692.1 ps, hold WNS -130.1 ps
  dbmd_cluster ECO before, fast: setup WNS -2493.6 ps, hold WNS -103.5 ps
  dbmd_cluster ECO before: setup TNS -455360.3 ps, 1498 slew and 4 capacitance pins over their limits
  dbmd_cluster ECO: 3242 cells added, 3553 new, resized or moved, 5425 nets to route again
  dbmd_cluster ECO at global route, slow: setup WNS 11.3 ps, hold WNS -70.9 ps
  dbmd_cluster ECO at global route, fast: setup WNS 244.8 ps, hold WNS -53.6 ps
  dbmd_cluster ECO: detailed routing left 851 violations

On the extracted routed top, setup is -2.69 ns at SS (1,891 failing endpoints),
better than global route's -3.73 ns. The repair inserted 254 buffers for slew,
repaired setup on the worst 189 endpoints and added 2,970 hold buffers. The
figures after it are on global-route parasitics of the changed nets, which read
setup as met, wrongly: the final stage's report on the extracted ECO database
gives

::

  dbmd_cluster routed, slow: setup WNS -2529.7 ps, TNS -314913.3 ps, hold WNS -29.7 ps
  dbmd_cluster routed, fast: setup WNS -2347.5 ps, TNS -174284.4 ps, hold WNS -22.5 ps

so the ECO took setup from -2.69 to -2.53 ns, TNS from -455 to -315 ns and hold
from -130.1 to -29.7 ps. The worst paths are still the document relay in the hub
into lanes 4 and 1 (``u_relay_doc_hub/q[149]`` to lane 4, -2,529.7 ps), and the
worst slews are at the landing buffers of the lane crossings (``hop_land_585/A``
at 3,655.7 ps against 320 ps), whose wires are kept out of repair as the
placement stage left them, so no ECO can buffer them. The top's sign-off run has
not been made on run 26. The layout picture is
``dbmd_cluster_routed_run26.png``.

The ECO's detailed route did not stay local. The router took the whole top again
from the kept wires, and its passes ran as long as the first route's:

=====  ==========  ========
pass   violations  minutes
=====  ==========  ========
0      24,911      61
1      1,503       56
2      1,290       5
3      901         5
4      882         3
5      864
6      851         2 hours 15 minutes in all
=====  ==========  ========

The 851 violations, classified as trial 46's: 563 at the lanes' pin edges (260 at
lane 1, 130 at lane 3, 94 at lane 4) and 288 over the lanes, of which 194 are M6
shorts at the lanes' left edges. Shorts of M4 at the pin edges fell from 207 to
180, of M5 from 135 to 116 and of M6 from 162 to 140.

Run 27: the top of the mended port RTL
--------------------------------------

Run 27's top is ``make final-top RUN_LABEL="run 27"`` on lane run 27's views
(runs/lane_routed.rst). Its first start, on commit 7b78515 at 01:07, stopped in
the clock tree's timing repair:

::

  [ERROR ODB-0373] Attempt to connect iterm to dont_touch net hop_net_129

The repair's buffer removal took out one of a lane crossing's end buffers, which
joins the buffer's other pin to the kept crossing wire. Runs 25 and 26 did not
stop on it; in run 27 a crossing lies on the worst path (the core reset's
test-mode bypass into the core's event counters, ``hop_launch_129`` to
``hop_land_129``). Since commit 08772df the top's repairs remove no buffer
(``SKIP_BUFFER_REMOVAL`` in its backend configuration and
``-skip_buffer_removal`` in the ECO's setup repair). The second start, at 02:00,
continued from the placed database with these figures:

===============================  ==============================  ===========================
stage (time of its status line)  run 27                          run 25 (RTL of 4c26f1d)
===============================  ==============================  ===========================
synthesis (01:09)                36,738 cells, 119,104 um2
placement (01:33)                setup -735.4 ps at WC, 42,886   -433.0 ps
                                 cells, 46.5%
clock tree (02:08)               setup -145.4 ps, hold -0.1 ps   -143.4 ps, -0.1 ps
global route (02:11)             setup -3,711.3 ps at SS (TNS    -3,732 ps (TNS -609,406
                                 -569,169 ps), hold -6.0 ps at   ps), overflow 314
                                 SS and -27.4 ps at FF,
                                 overflow 239
===============================  ==============================  ===========================

The placed worst path is the core reset's test-mode bypass from ``rst_n`` through
three lane crossings into ``u_core_control/corrected_events[1]`` (-731.4 ps against
the one-core-period bound on the resets). The flow's SDC holds the scan-enable
multicycle path as written, ``-from`` the sample ``-through``
``u_test_control/u_scan_enable_gate/Y`` (read in the written
``2_floorplan.sdc``). The detailed route started at 02:12 on 14 threads
(``TOP_ROUTE_CORES``, commit e4a6254).
