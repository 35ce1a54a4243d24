Top floorplan around the inner corner
=====================================

Run 21 left the top 7.5 ns short of the period at SS, on nets that global routing
sent on detours. The cause was the floorplan: its upper row of three lanes reached
the hub through the 12 um channel between the rows, about 550 horizontal wires
against about 425 tracks, because over a lane the top has only M7, which is
vertical. Thirteen trials on that arrangement moved the figures by no more than a row
of placement does. The specification's Floorplan section now describes the new
arrangement: six lanes along the long arm over the spine, lanes 2 and 0 and the hub in
the upper-left quarter, and every horizontal run in the spine, the strip or the hub.

These trials ran in a scratch build from the top's synthesis of the RTL named in each
row, on run 21's lane views (135.2 by 215.2 um), at 4 threads. The figures are the
flow's: placed setup at SS with ideal clocks, then setup at SS and hold at FF after
the clock tree, and at global route on its own parasitics. CUGR's overflow is in its
own units and compares only between these trials.

=====  =============================================  =========  ========  =========  ========  =========
trial  what changed                                   crossings  placed    clock      global    overflow
                                                      over       WNS (ps)  tree WNS   route
                                                      lane 4               / hold     WNS (ps)
=====  =============================================  =========  ========  =========  ========  =========
21     run 21, the old floorplan                      (949 over  -996      -559 /     -8,425    86,271
                                                      lanes)               -94
23     new arrangement, per-lane relays (commit       1,256      -548      -301 /     -5,260    30,544
       e26fd62), APB and core control as placed                            -141
24     APB registers and core control in the hub      913        -1,101    (not run)
26     spine lanes' rows merged in the spine (commit  906        -337      -154 /     -4,304    11,711
       c3f5e41), core control and APB beside their                         -1
       pins, collector held above the landings,
       crossings over the middle of lane 4
27     26 with stages of their own for lanes 1 and 4  974        -746      -148 /     -5,402    15,666
       at the hub's lower corners, the collector                           -2
       spread over 120 um, APB and core control
       under lane 1 (commit 44e1e04; not kept)
=====  =============================================  =========  ========  =========  ========  =========

Trial 23
--------

The new arrangement cut CUGR's overflow to a third of run 21's. Setup at global route
was still -5.3 ns, and the worst paths were the crossings themselves:

::

  5839.1 7094.6 ^ hop_land_398/Y (BUFx4f_ASAP7_75t_R)      (u_relay_doc_hub to u_relay_doc_spine)

The crossing buffers sat across the whole width of lane 4, and those within a few um
of its edges were routed down the channels beside it on M3 and M5: only 469 of the
1,256 crossings used M7 over the lane (25% of its tracks), and hop_net_398's guides
spanned 350 by 520 um. The router's guides through the hub's lower edge showed 5,519
of the collector's own nets there, since the placer had spread its logic into the
band of the row landings, and the spine under lane 4 held 2,143 of the APB block's
nets. The row ports of the four spine lanes were 580 of the 1,256 crossings.

Trial 24
--------

The APB registers and the core control moved into the hub, which would have replaced
about 390 handshake wires by the 82 APB port wires. Placement read -1.1 ns: in
capture mode the APB registers run on the core clock and their inputs have half the
period (588 ps), and at 300 um from their pins ``apb_paddr`` missed by 656 ps. The
APB block and the core control therefore stay beside their pins in the spine, and the
trie word climbs to the dispatcher over lane 4 as a register-to-register hop.

Trial 26
--------

The spine lanes' row transfers are merged in the spine under lane 4 (RTL change, see
the specification's Relays section), the collector's registers are held above the row
landings, and the crossings lie over the middle 105 um of lane 4. Crossings fell to
906 and overflow to 11,711. The wire budget of the global-route stage
(``flow/backend/top_budget.tcl``) shows every cut well inside its tracks on average:

::

  lane 4 port channel at its mouth           460 of   740 tracks ( 62%): M3 213/330, M5 141/242, M7 106/168
  M7 over lane 4, between hub and spine      618 of  1887 tracks ( 33%): M7 618/1887
  spine, right of lane 4's channel           813 of  3982 tracks ( 20%): M2 0/1614, M4 528/1393, M6 285/975
  strip, over lane 0                         454 of  4703 tracks ( 10%): M2 3/1901, M4 288/1641, M6 163/1161
  row channel, right of the inner corner     164 of   714 tracks ( 23%): M2 3/290, M4 101/248, M6 60/176

The overflow that is left lies in two places on the congestion picture
(``dbmd_cluster_congestion_t26.png``): the hub's lower third, where the broadcast's
hub stage, the row landings and the collector meet, and the spine under lane 4, where
the APB block, the core control, the spine stages and the crossings' landing
buffers meet. 288 of the 906 crossings still left M7. The worst path at global route
is the broadcast from the hub stage to lanes 1 and 4, one net per bit with
branches down both channels:

::

  79.6 1022.6 ^ wire43301/Y (BUFx24_ASAP7_75t_R)
  4952.1 5974.7 ^ u_lane1/doc_data[51] (dbmd_lane)

CUGR's routes still stop repair after global routing (RSZ-0074), so these nets keep
the buffering that placement gave them for a Steiner route, and a detour through the
congested hub costs nanoseconds.

Trial 27
--------

Trial 27 gave lanes 1 and 4 a broadcast stage of their own at the head of their
channels, spread the collector's registers over 120 um of the hub's height, and
moved the APB block and the core control under lane 1, to leave the spine under lane
4 to the relays and the crossings. Every change went the wrong way:

- The spread collector's read pointer reached its 14 entries over 120 um, and its
  own control paths missed by 746 ps at placement (``u_collector/read_pointer`` to
  ``u_collector/buffered``); the flow's repair brought that back at the clock tree.
- The core control's wires to the hub now ran 150 um along the spine before they
  climbed, and some crossed lane 1 instead of lane 4 (the blue columns over lane 1
  in ``dbmd_cluster_congestion_t27.png``); the spine left of lane 4 carried 1,252
  wires against 584 in trial 26.
- Lane 4's own stage did not help its broadcast: ``u_relay_lane4_doc`` to lane 4
  read -4.83 ns at global route, since its wires still detoured around the hub's
  congestion.

Overflow rose to 15,666 and setup at global route fell to -5.40 ns, so the tree
returns to trial 26's arrangement. What trial 27 showed is that the collector
should stay compact, and that its head flags, which its control reads every cycle,
belong in a small array beside that control rather than in the wide buffer.

FastRoute on trial 26
---------------------

Since CUGR's routes stop the repair after global routing (RSZ-0074), trial 26's clock
tree was routed again with FastRoute (``-congestion_iterations 30``) and the repair
switched on, in the scratch build only. FastRoute's first pass left overflow and it
began its 30 extra iterations; after 9 of them and about 30 minutes it was stopped,
with no figure written. The flow keeps CUGR.

Trial 28: the lane of the document store and the equal-step tree
-----------------------------------------------------------------

Trial 28 is trial 26's arrangement built on run 22e's lane views (137.4 by 218.9 um)
with the clock tree of equal steps (runs/top_clock_tree.rst), at four threads in a
scratch build of commit 86054d5 and its two fixes below. Synthesis gave 36,744 cells
and placement 42,982 (46.5% of the core). Two stages stopped on the first attempt:

- Detailed placement could not legalize ``wire45405``, a buffer that repair had put
  26 um inside the notch on the straight route of ``row_req[7]`` (DPL-0036). The
  legalizer may now move a cell 80 um.
- The trunk found no branch of nine equal steps to the register tap
  ``clkgate0_copy_83`` in the row channel, 1.8 steps from its delay stage. In a
  channel 12 um high no sum of nine 74.6 um steps lands there. Such a tap now moves
  along free cells by up to 40 um (this one by 20 um).

At the clock tree stage the port register spread per lane is 52.9 ps at SS, which
is the lane's own span: its 440 port registers arrive 208.0 to 260.9 ps after its
clock pin on run 22e's views, which trial 28 read (207.6 to 260.0 on run 23's), and
without four BIST and test registers 220 to 247 ps.
The top cannot meet the 25 ps spread until the lane's port registers are closer.
Skew of the top's registers against the lanes' port registers is 117.6 ps at SS.

Global route:

::

  Total wire overflow:   14140
  dbmd_cluster global route, slow: setup WNS -2715.4 ps, TNS -576405.7 ps, hold WNS -6.9 ps
  dbmd_cluster global route, fast: setup WNS -2530.1 ps, TNS -295517.2 ps, hold WNS -35.9 ps

  lane 1 port channel at its mouth           447 of   740 tracks ( 60%): M3 215/330, M5 136/242, M7 96/168
  lane 4 port channel at its mouth           456 of   740 tracks ( 62%): M3 211/330, M5 138/242, M7 107/168
  M7 over lane 4, between hub and spine      565 of  1912 tracks ( 30%): M7 565/1912
  spine, right of lane 4's channel           803 of  4017 tracks ( 20%): M2 0/1628, M4 533/1405, M6 270/984

Overflow is in the same places as in trial 26 (``dbmd_cluster_congestion_t28.png``):
the collector's block in the hub, the spine under lane 4, and the mouths of the
channels of lanes 1 and 4 at the hub's lower corners. The worst paths are single
wires. The broadcast bit from the hub stage to lanes 1 and 4 (``net43579``) has
guides that leave lane 1's pin downwards, run along the die's lower edge to x =
735 um, climb to the row channel and come back along it to the hub, about 1.5 mm
for a Steiner length of about 400 um. ``scan_in[5]`` to lane 0 detours the same way.

::

  71.1 1178.8 ^ wire43580/Y (BUFx16f_ASAP7_75t_R)
  3411.5 4590.3 ^ u_lane1/doc_data[78] (dbmd_lane)
  -2696.8   slack (VIOLATED)

.. image:: dbmd_cluster_congestion_t28.png

FastRoute on trial 28 once more, with ten extra iterations (``-congestion_iterations
10``) and the flow's repair after global routing switched on, in a scratch copy of
trial 28's clock tree: the iterations ended after about 15 minutes, with much more
overflow than CUGR's, spread thinly over M2 and M3, where the lanes leave the top no
tracks. The run was stopped in the repair that followed.

::

  M2             4585822        809273           17.65%             3 /  1 / 56557
  M3             5918635       1110870           18.77%             1 /  6 / 141651
  Total         25872776       3717592           14.37%            10 / 17 / 264657

Trial 30: a taller collector block
----------------------------------

Trial 28's worst overflow sits on the collector's block, 89 by 86 um above the
landings, which holds its 14-entry beat buffer of 258 bits. Trial 30 gave the block
144 um of the hub's height instead of 86 (``flow/dbmd_cluster/relays.tcl``, scratch
build only), to halve the wires per track over it. It went the wrong way by far:

::

  Total wire overflow:   270519
  [INFO GRT-0018] Total wirelength: 4025534 um
  dbmd_cluster global route, slow: setup WNS -28495.0 ps, TNS -8843140.7 ps, hold WNS -2544.0 ps

The register columns are filled from the bottom of the box upward, so the taller
box gave a block as many registers high and fewer columns wide, and its read
multiplexers then gathered every entry over the whole height. The congestion
picture (``dbmd_cluster_congestion_t30.png``) shows the overflow spread from the
landings to the top of the block and into the spine, and the clock wires detoured
with the rest (3.1 ns of setup skew between two registers of the test control).
Placement already read -1.94 ns, on the trie write check's paths in the APB block
(``u_apb_registers/node_word`` to ``link_top``), which lie in the spine and were
moved only by the placer's response to the new block. The change is not kept: the
collector's block stays as in trial 28.

.. image:: dbmd_cluster_congestion_t30.png

Trial 31: the present tree under make
-------------------------------------

Trial 31 is ``make floorplan-top``, ``make bumps`` and ``make grt-top`` at four
threads in a clean clone of commit 3b92263, on lane run 23's views (the signed-off
lane) copied into its build. The floorplan scripts are trial 28's, so the figures
show how far the lane's own ECO round and views move the top. Placement read
-435.9 ps (trial 28: -445.8 ps) with 43,020 cells, and the clock tree was built and
repaired to -140.8 ps, with 4,655 hold buffers. At global route:

::

  Total wire overflow:   14254
  dbmd_cluster global route, slow: setup WNS -3742.2 ps, TNS -574831.6 ps, hold WNS -14.6 ps
  dbmd_cluster global route, fast: setup WNS -3528.1 ps, TNS -289163.0 ps, hold WNS -29.7 ps

  -3742.2 u_relay_doc_hub/q[40]$_DFF_P_ -> u_lane1
  -3651.3 u_relay_doc_hub/q[40]$_DFF_P_ -> u_lane4

The overflow and the cuts' use are within 1% of trial 28's, and the worst paths are
the same broadcast bits from the hub stage to lanes 1 and 4. Which of them detours
furthest changes from run to run, so setup at global route moved from -2.72 to
-3.74 ns with no change in the floorplan. What these trials leave is the cause
itself: the mouths of the channels of lanes 1 and 4 meet the hub at its two lower
corners, where the broadcast, the lanes' row ports, the landings and the row
channel's own traffic share the same gcells, and CUGR's answer is a detour of a
millimetre that no repair after it can buffer (RSZ-0074). The next trials should
move wires out of those corners rather than spread cells: for example a
broadcast stage for lanes 1 and 4 placed inside the hub at the channel's axis, so
that the bits climb straight down the channel, and the landings of lanes 1 and 4
moved away from the corners along the hub's lower edge.

.. image:: dbmd_cluster_congestion_t31.png

Trial 32: lane 0 flipped
------------------------

Trial 31's guides put 1,393 nets through the 30 by 30 um corner at the hub's lower
left (280 to 310 um in x and y), 1.2 to 1.7 times the tracks on every layer, and
lane 0's pins face the hub from the lowest 110 um of the lane, beside that corner.
Trial 32 flipped lane 0 (MX), so that its pins face the hub's empty upper half, and
landed its rows beside them (scratch build of commit b212571, eight threads). The
clock tree stage stopped once on ``ODB-0373`` (repair tried to connect a pin to a
hop's dont_touch net on lane 0's new scan input paths) and was run again with pin
swapping and gate cloning off. At global route:

::

  Total wire overflow:   17184
  dbmd_cluster global route, slow: setup WNS -3591.0 ps, TNS -714887.0 ps, hold WNS -8.7 ps
  lane 0 pins, across the gap to the hub     625 of  6556 tracks ( 10%)

The corner still carried 1,444 nets. Lane 0's own wires had been a small part of
them: the corner's nets are mostly placement's buffered long nets (651) and the
crossings' hops (296), and the hub stage's broadcast now passes it twice as often
(226 nets against 117) on its way up to lane 0. The flip is not kept. The corner's
load comes from the hops over lane 4 that turn left into the hub and from long nets
between the hub and the spine, which is where the next trial should act.

Trial 33: M2 for the global router
----------------------------------

Every trial since the change to CUGR had guides with no M2 wire in them: of trial
31's 151,808 M2 guides, every one is a single gcell of pin access. The router's
log showed why the overflow was spread so widely (27,061 of 51,463 nets overflowed
in its first pattern pass). CUGR in this OpenROAD leaves the lowest signal layer
out, so the top's densest horizontal layer carried nothing in the spine, the
strip, the hub and the row channel. OpenROAD's later sources describe the cause, a
signal net's layer range kept as routing levels counted from one and compared
with layer indices counted from zero in CUGR, and fix it there. The global routing hook now gives CUGR the signal layers from one level
lower, so that it routes from M2, and sets them back for detailed routing
(``flow/backend/route_prepare.tcl``, ``flow/backend/top_route_status.tcl``).

Trial 33 is trial 31's clock tree routed again so, in the scratch build:

::

  trial 31:  Stage 3: Maze routing on sparsified graph.  Nets with overflow: 21823.
             Total wire overflow:   14254
  trial 33:  Stage 3: Maze routing on sparsified graph.  Nets with overflow: 2709.
             Total wire overflow:   348
  dbmd_cluster global route, slow: setup WNS -4472.3 ps, TNS -756935.4 ps, hold WNS -16.5 ps
  dbmd_cluster global route, fast: setup WNS -4254.2 ps, TNS -435230.1 ps, hold WNS -31.5 ps

  spine, right of lane 4's channel           780 of  4017 tracks ( 19%): M2 311/1628, M4 322/1405, M6 147/984
  row channel, left of the hub               190 of   718 tracks ( 26%): M2 101/294, M4 71/248, M6 18/176

Overflow fell to a fortieth, but setup did not follow. The worst paths are still
the broadcast bits from the hub stage to lanes 1 and 4. ``net43545`` (bit 58) has
loads on lanes 0, 1 and 4, and lanes 1 and 4 stand side by side under the hub with
their pins at the same height (doc_data at 31 to 80 um above the lane's foot).
The Steiner tree joins the two lanes' pins by a branch at that height, across
lane 4, where the top has no horizontal layer, so the router took the branch down
to the spine, along it and up lane 4's channel, and then reached lane 0 by way of
lane 7's channel and the row channel: 1,514 um of guides for an 817 um box, 768 um
of it on M2, whose resistance is 2.3 times M4's, for 5,178.7 ps of wire delay.
Trial 33a set M2's capacity adjustment to 0.5 on the same tree (overflow 555,
setup -3,796.2 ps at SS) and is not kept: the cause is the branch between the
lanes, not the layer.

Trials 34 to 36: buffers for a lane's loads
-------------------------------------------

Trials 34 to 36 gave each lane's loads on such a net a BUFx4f of its own beside
the head of the lane's port channel, before repair (``flow/dbmd_cluster/hops.tcl``,
lane mouths), from trial 31's global placement in the scratch build. In these
three the buffers of lanes 1 and 4 stood 4 um below the row channel, in the heads
of the channels, and the spine lanes' at the spine's upper edge:

=====  ============================  ========  ===========  =========================================
trial  lanes given buffers           overflow  setup at SS  worst paths
                                               (ps)
=====  ============================  ========  ===========  =========================================
34     1, 4 and the spine lanes      642       -6,629.0     hops between the spine and the hub under
       (1,407 buffers)                                      lane 4, and lane 4's buffers' nets
35     1 and the spine lanes         830       -7,454.0     the broadcast hop from the hub stage to
                                                            the spine stage, the core reset
36     1                             999       -9,810.8     the core control's own paths in the spine
=====  ============================  ========  ===========  =========================================

The clock tree was repaired to -144.4 to -146.4 ps in all three, as in trial 31.
In trial 34 ``hop_net_631``, a crossing that should climb straight over lane 4 on
M7, has 1,369 um of guides for 222 um, by way of the die's right edge, and
``mouth_net_797`` (lane 4's buffer to its pin, 175 um straight down its channel)
1,399 um, round the whole die. The router's own map has 26 gcells over 100%, all
at the head of lane 4's channel and the inner corner, where its 281 buffers stood
(``dbmd_cluster_congestion_t34.png``). The buffers of lanes 1 and 4 stood below the
top of lane 4 (287.4 um), so the branch between them still ran across it.

.. image:: dbmd_cluster_congestion_t34.png

Trials 33b and 33c routed trial 33's tree with CUGR's critical nets at 10% and 30%:
overflow 270 and 240, setup -6,328.6 and -7,586.8 ps, TNS -695.8 and -599.3 ns
(trial 33: -756.9 ns). The worst paths are again broadcast bits from the hub
stage to lanes 1 and 4, a different bit each time, so the option is not kept.

Trials 37 and 38: the buffers in the row channel
------------------------------------------------

Trials 37 and 38 put the buffers of lanes 1 and 4 in the row channel itself (288.9
to 297.0 um, above lane 4's top), so that the branch between them runs there:

=====  ============================  ========  ===========  =========================================
trial  lanes given buffers           overflow  setup at SS  worst paths
                                               (ps)
=====  ============================  ========  ===========  =========================================
37     1, 4 and the spine lanes      224       -6,734.1     lane 7's row relay into the spine's merged
                                                            row register, by way of a hop
38     1 and 4                       493       -5,355.9     the same, then the broadcast to lane 4
=====  ============================  ========  ===========  =========================================

Neither reaches trial 33's -4,472.3 ps, so the buffers are not kept, and the flow
stays as in trial 33. In all of trials 33 to 38 the worst nets are single wires
whose guides run a millimetre or more round the die, while the cuts they avoid
are not full. Counting trial 33's guides against each layer's tracks (blockages
left out), M7 over lane 4 is 20 to 59% used in every 5 um column between 315 and
405 um, and the crossings' end rows at the spine's edge and in the row channel
use at most 43% of any layer on average. Yet 150 of the 906 crossings are routed
away from their M7 column over lane 4 (61 of them by way of lane 1's channel and
45 by lane 3's). What blocks them was not found: CUGR's map as this OpenROAD
draws it gives every layer together, and its routes stop the repair after global
routing (RSZ-0074 on a hold buffer's net, with M2 given back, on trial 34's
tree with the repair switched on in the scratch build).

Which nets the router sends round
---------------------------------

Trial 33's and trial 38's nets sorted by whether the box of their pins spans a
lane, counted as detoured where the guides are longer than twice the box's half
perimeter plus 200 um (a scratch script on the global-route databases):

==================================  =========================  =========================
nets                                trial 33: nets, detoured,  trial 38: nets, detoured,
                                    excess wire                excess wire
==================================  =========================  =========================
span no lane, 2 pins                31,766, 2, 1 mm            32,406, 212, 137 mm
span no lane, 3 or more pins        16,021, 15, 9 mm           16,201, 12, 10 mm
span a lane across, 2 pins          245, 0                     244, 4, 2 mm
span a lane across, 3 or more pins  592, 135, 105 mm           314, 45, 29 mm
span a lane upright, 2 pins         922, 30, 17 mm             922, 109, 78 mm
==================================  =========================  =========================

In trial 33 the detours are nearly all on nets of three or more pins that span a
lane from side to side: 116 of the 135 are buffers that repair placed on the
broadcast and that drive both lane 1 and lane 4 (36 of them lane 0 as well), and
18 are the spine stage's bits to lane 3. A net with pins beside lane 1 and beside
lane 4 at the same height gets a Steiner branch across lane 4 at that height, and
no pattern route exists for it. Nets whose pins lie in the regions that the top
owns are not sent round. In trial 38 the lane-crossing nets were fewer (314), but
the 2-pin nets from the row-channel buffers down to their lane's pins were sent
round instead (mouth_net_122: 1,121 um of excess), where 562 buffers stood in two
blocks of about 10 by 8 um at the channels' heads.

Trial 39: the crossings' ends over twelve rows
----------------------------------------------

The buffers at both ends of the 906 crossings were placed in one row at each end
and packed there by the legalizer, a band of about 1,800 pins and via stacks in
107 by 1.5 um at the spine's edge and again in the row channel. Trial 39 steps
neighbouring crossings' ends over twelve rows into their region (3.2 um), from
trial 31's global placement in the scratch build:

::

  dbmd_cluster clock tree built and repaired: setup -143.4 ps, hold -0.1 ps
  Total wire overflow:   314
  dbmd_cluster global route, slow: setup WNS -3732.1 ps, TNS -609405.6 ps, hold WNS -30.6 ps
  dbmd_cluster global route, fast: setup WNS -3494.8 ps, TNS -363435.6 ps, hold WNS -39.8 ps

The crossings sent round fell from 30 to 5 (17 mm of excess wire to 2.5 mm), and
TNS from -756.9 to -609.4 ns. The change is kept. What is left is the broadcast
across lane 4: 139 nets of three or more pins that span a lane, 104 mm of excess
wire, with the worst paths the hub stage's bits to lanes 4 and 1.

``make grt-top NUM_CORES=4`` in the main checkout on the flow of commit 446f12d (lane run 23's
views, the top from synthesis) gave the same figures: setup -3,732.1 ps and TNS
-609,405.6 ps at SS, hold -39.8 ps at FF, overflow 314. Its global placement
equalled trial 31's byte for byte. The router's map of that run
(``dbmd_cluster_congestion_t39.png``) still shows the hub's lower half, the row
channel under it and the spine under lane 4 as the fullest regions, and its
budget:

::

  lane 1 port channel at its mouth           416 of   740 tracks ( 56%): M3 201/330, M5 128/242, M7 87/168
  lane 4 port channel at its mouth           444 of   740 tracks ( 60%): M3 203/330, M5 139/242, M7 102/168
  M7 over lane 4, between hub and spine      778 of  1912 tracks ( 41%): M7 778/1912
  spine, right of lane 4's channel           765 of  4017 tracks ( 19%): M2 302/1628, M4 320/1405, M6 143/984
  row channel, left of the hub               175 of   718 tracks ( 24%): M2 95/294, M4 67/248, M6 13/176

.. image:: dbmd_cluster_congestion_t39.png

Trials 40 to 42: the broadcast's lane buffers spread along the row channel
--------------------------------------------------------------------------

Trials 40 to 42 gave one of the two lanes under the hub buffers of its own for its
loads on any net that also has other loads, spread along the row channel over 125
um so that they make no block, from trial 31's global placement in the scratch
build:

=====  ==========================================  ========  ===========  ===============================
trial  buffers                                     overflow  setup at SS  worst paths
                                                             (ps)
=====  ==========================================  ========  ===========  ===============================
40     lane 1's, above lane 1                      1,135     -9,352.5     the core control's trie write
                                                                          into the dispatcher, a crossing
41     40 with the crossings' ends of trial 39     1,039     -8,940.7     lane 2's row relay into the
                                                                          BIST controller
42     lane 4's, right of the inner corner, with   994       -13,175.0    the hub stage's bits to lane 4
       the crossings' ends of trial 39
=====  ==========================================  ========  ===========  ===============================

Trial 41 did what it was for: the nets of three or more pins that span a lane fell
from 593 to 355, and those sent round from 139 to 15 (8 mm of excess wire against
104 mm). But the 281 extra wires along the row channel left of the hub (384 of
718 tracks against 175 in trial 39) sent 273 crossings round instead, 220 mm of
excess wire, since the crossings' hub ends stand in the same channel. In trial 42
the row channel right of the inner corner rose from 121 to 355 tracks and the
broadcast to lane 4 was sent round. None is kept. A net that crosses lane 4 from
side to side either shares the row channel with the crossings' ends or runs
round, so the next trial should move one of the two, for example the crossings'
hub ends up into the hub, and leave the row channel to the broadcast.

Trial 43 moved the crossings' hub ends from the row channel up into the hub's
lowest rows (300.3 to 303.3 um), with trial 41's buffers for lane 1: overflow 730
and setup -7,598.9 ps at SS, the worst paths now the core control's own paths in
the spine and lane 3's status into the BIST controller. It is not kept either.

Trial 44 put lane 1's buffers at the hub's lower left edge instead (five columns
2 um apart from 301.6 um, rows from 301.3 to 340.5 um), with trial 39's crossings:
overflow 929 and setup -7,021.0 ps at SS, the worst paths lane 6's and lane 7's
row relays into the spine's merged row register by way of a crossing, then the
hub stage's bits to lane 4. It is not kept. In every trial that adds wires or
cells to the hub's lower half, the row channel or the spine, the router sends a
different set of single nets round the die, so the next trial should take wires
out of those regions rather than move them between them.

Trial 45: the hub's stage in two copies
---------------------------------------

Trial 45 takes the broadcast across lane 4 out at the RTL (reason: the nets of
three or more pins that span lane 4 in trial 39). The hub's stage holds the beat
twice: a west copy on the hub's left for lanes 0, 1 and 2, and an east copy on the
hub's right edge, above lane 4's channel, for lane 4 and the spine stage, so that
no net of either has pins in both lane 1's channel and lane 4's. Latency and
behaviour are unchanged, and the design check and all bench runs pass on it
(``signoff run --only design,bench`` on the changed tree). The collector's box
ends 12 um short of the hub's right edge to leave the east copy its columns. It
was built from synthesis in a scratch clone of commit 8bf10df with the change,
at four threads, on lane run 23's views (37,239 cells synthesized, 44,181 placed,
setup -500.4 ps at placement against trial 39's -433.0 ps).

::

  dbmd_cluster 282 registers of hub_doc placed in 300.8 325.3 351.6 379.3
  dbmd_cluster 284 registers of east_doc placed in 437.3 325.3 448.1 379.3
  dbmd_cluster lane crossings: 886 wires buffered at both ends (513 spine-hub, 373 hub-spine)
  dbmd_cluster clock tree built and repaired: setup -143.5 ps, hold -0.1 ps
  Total wire overflow:   499
  dbmd_cluster global route, slow: setup WNS -5626.8 ps, TNS -498926.8 ps, hold WNS -10.7 ps
  dbmd_cluster global route, fast: setup WNS -4798.1 ps, TNS -245024.8 ps, hold WNS -35.4 ps

  lane 4 port channel at its mouth           559 of   740 tracks ( 76%): M3 265/330, M5 171/242, M7 123/168

The same classification of nets as above, on the global-route databases of
trial 39 (under make) and trial 45:

==================================  =========================  =========================
nets                                trial 39: nets, detoured,  trial 45: nets, detoured,
                                    excess wire                excess wire
==================================  =========================  =========================
span no lane, 2 pins                31,672, 3, 2 mm            32,083, 6, 4 mm
span no lane, 3 or more pins        16,079, 7, 4 mm            16,878, 232, 148 mm
span a lane across, 2 pins          244, 1, 0 mm               223, 6, 2 mm
span a lane across, 3 or more pins  593, 139, 104 mm           308, 44, 28 mm
span a lane upright, 2 pins         922, 5, 3 mm               902, 58, 38 mm
==================================  =========================  =========================

The split did what it was for: the nets that span a lane from side to side fell
from 593 to 308, those sent round from 139 to 44, and no broadcast bit from the
hub to lanes 1 and 4 is among the worst paths. But 168 of the 232 nets now sent
round are lane 4's own bits, driven from the east copy's buffers at the head of
lane 4's channel (430 to 450 um in x, 290 to 310 um in y), and 37 more are lane 0's
and lane 1's from the gap. Lane 4's channel carried 559 nets at its mouth against
444 in trial 39: the east copy above it drew about 100 of the crossings to the
spine down the channel instead of over lane 4 on M7, and the channel then had no
room left for the lane's own bits. The worst paths are lane 7's and lane 6's row
relays into the spine's merged row register by way of a crossing, then the spine
stage's bits to lane 5. TNS improved (-498.9 ns against -609.4 ns) and WNS fell to
-5.63 ns, so the change is not kept. A 12 um channel holds one lane's ports at
about 62% of its tracks, and nothing else should be made to enter it. A second
copy of the hub's stage should stand over the crossings' columns rather than over
a channel, which needs room that the collector's block now takes.
