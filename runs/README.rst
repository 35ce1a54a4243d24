Runs
====

Every run that decided something, in order. The placed figures are setup slack at
the slow corner (SS, 0.63 V, 100 C) in func, with ideal clocks and placement
parasitics, from ``make place-lane`` and ``make place-top``. From the clock tree on
the figures are the flow's own, setup at SS and hold at FF with propagated clocks
(global route on its parasitics, the routed run on its extraction), and the routed
lane's also agree with its first whole sign-off run (lane_routed.rst). A stage
marked stopped is where the run ended, and its figures are from the stage before.
At the top, rows R24 and R25 are the tops of ``make signoff`` run 24 and ``make
final-top`` run 25, and the other numbers are runs and trials of the top's own.
The records beside this file give the causes and fixes.

======  =====  ===========================================  ==========  =======  ==========  =====  ========  ===  ======
level   run    what changed                                 stage       WNS      TNS (ps)    hold   overflow  DRC  cells
                                                                        (ps)
======  =====  ===========================================  ==========  =======  ==========  =====  ========  ===  ======
lane    1      first full RTL, KEY_WIDTH 16                 placed      -66.4    -2,757                            43,147
lane    2      KEY_WIDTH 8 (sizing record)                  placed      -95.6    -2,231                            38,832
lane    3      decoder and trie fetch revised               placed      -79.7    -18,000                           38,363
lane    4      as 3, no SLVT in synthesis                   placed      -113.1   -23,550                           38,753
lane    5      merge decision registered before the fetch   placed      -55.2    -19,048                           39,971
lane    6      long-key chunks read ahead                   placed      -136.6   -6,364                            41,121
lane    7      trie read choices from registers             placed      -123.9   -4,196                            40,818
lane    8      byte-wise compare, bounds from level room    placed      -75.5    -1,857                            40,795
lane    9      deferred list head update                    placed      -89.7    -4,146                            40,468
lane    10     window moves by row equality                 placed      -99.6    -3,039                            39,506
lane    11     compare outcomes selected last (kept)        placed      +0.6     0                                 39,149
lane    12     registered past-end flags (reverted)         placed      -13.8    -482                              39,151
lane    11b    clock tree and global route of run 11        global      -47.9    -29,028                           42,634
                                                            route
                                                            stopped
lane    13     scan_en two cycles, static straps cut        detailed    -3.3     -9.4        +13.8  0                  39,195
               (flow constraints)                           route
                                                            stopped
lane    14     trie flush with the port edge                detailed    +0.2     0           +14.6  0                  39,425
                                                            route
                                                            stopped
lane    15     every macro on the M4 track grid             routed      -9.6     -47.9       -6.0   0         0        43,340
lane    16     repair margins, smaller clock leaf clusters  routed      +5.2     0           +17.2  0         0        49,604
lane    17     no state machine recoding, hold margin 20    routed      +8.5     0           +11.1  0         0        46,392
lane    17     run 17 with the ECO stage (slew, SRAM clock  routed      +11.7    0           +11.2  0         0        46,431
               leaves, port registers), three sessions
lane    22     document store, credit per row (commit       routed      +11.0    0           +11.8  0         0        50,330
               e26fd62), outline 137.4 x 218.9 um
lane    22e    ECO with the two register moves on run 22    routed      +8.5     0           -22.0  0         0        50,336
               (commit 44e1e04), whole sign-off run
lane    23     ECO reads hold again on its own wires and    routed      +9.0     0           +10.9  0         0        50,355
               routes once more (commit 901ebac), whole
               sign-off run: SIGNOFF PASS
lane    24     make signoff on an empty build (commit       routed      +9.0     0           +10.9  0         0        50,355
               05aa458, views at b2dc5df with the pin
               cut-outs): repeats run 23
lane    27     make views-lane on an empty build (commit    routed      +9.0     0           +10.9  0         0        50,355
               e868b6e, the top's mended port RTL),
               whole sign-off run: repeats run 24,
               SIGNOFF PASS
lane    28     make signoff on an empty build of a new      routed      +9.0     0           +10.9  0         0        50,355
               machine (commit 4609776): repeats run 27,
               SIGNOFF PASS
top     1      lane run 3 views, strip region ignored       placed      -3,088   n/a                               30,858
top     2      dispatcher input registers in the strip      placed      -3,076   n/a                               31,943
top     3      static straps cut in the flow constraints    placed      -78.2    n/a                               31,615
top     4      scan ports under their groups' lanes         placed      -63.0    -126.5                            31,377
top     5      trie node registered at the core             placed      -359.2   n/a                               33,101
top     6      APB registers placed in the spine            placed      -107.3   -3,792                            32,907
top     7      FIFO push and injection disarm registered    placed      +24.3    0                                 33,107
top     8      APB outputs registered, test-mode resets     placed      +13.0    0                                 32,716
top     9      scan_en two cycles at the lane, APB on clk   placed      -97.3    -359                              33,211
top     10     scan enable held low by the test strap       placed      +20.7    0                                 33,044
top     12     scan_out held low outside test mode          placed      -17.9    -39                               32,974
               (flow constraints, routed lane views)        clock tree
                                                            stopped
top     13     gate copies on a scripted trunk, pads        global      -421.1   -123,899    -98.0  364,978            42,654
               against the lane's latency (run 16 views)    route;
                                                            detailed
                                                            route
                                                            stopped
top     14     relays and core control placed by script     global      -345.9   -48,950     -87.3  259,456
               (scratch build, run 16 views)                route
top     15     lane crossings buffered at both ends,        global      -840.7   -301,614    -55.1  403,558
               placement's own buffers dropped              route
top     16     crossings spread over 60 um; then CUGR       global      -959.3   -318,703    -64.0  391,777;
               in place of FastRoute                        route                                   74,467
                                                                                                    (CUGR)
top     17     legalized before the crossings, CUGR         global      -5425.6  -332,546    -35.2  73,406
                                                            route                                   (CUGR)
top     18     relays, crossings and CUGR on lane run 17    routed      -4622.0  -432,010    -28.2  71,604             44,095
               views, detailed routing bounded to seven     with                                    (CUGR)
               passes                                       1,857
                                                            router
                                                            violations
top     19     run 18's flow rebuilt from synthesis with    routed      -5354.3  -573,768    -56.2  75,696             45,091
               register arrays kept, own tie cells and      with                                    (CUGR)
               pad supplies, on the lane after the ECO      1,978
                                                            router
                                                            violations
top     20b    ten trials from run 19's floorplan: pins,    global      -5661    -564,296    ..     84,150
        to     crossings, relays, a soft blockage, a        route       to       to                 to
        20k    denser grid, one more row (top_congestion)               -8425    -1,450,197         131,861
                                                                                                    (CUGR)
top     20     run 19's flow with pins as wide as their     routed      -5829.3  -353,977    -33.9  74,985             44,624
               layer's wire, on its own track               with                                    (CUGR)
                                                            579
                                                            router
                                                            violations
top     21     make signoff from a clean checkout (commit   routed      -7489.8  -640,607    -59.7  86,271             44,650
               0f23eb2): lane abstract in the synthesis     with                                    (CUGR)
               key, one more row under the notch            589
                                                            router
                                                            violations
top     21a    lane 5 facing the notch, group 2 and 3       global      -5558    -1,032,808  -37.6  73,783
        to     relays at the hub's corner (top_congestion)  route       to       to          to     to
        21c                                                             -8683    -1,631,782  -535   110,179
                                                                                                    (CUGR)
top     23     floorplan around the inner corner, relays    global      -5260    -912,214    -103   30,544             43,488
               per lane (commit e26fd62; top_floorplan)     route                                   (CUGR)
top     24     APB block and core control in the hub        placed      -1101    -1,129,311                        41,920
top     26     spine lanes' rows merged before they climb,  global      -4304    -515,042    -56.1  11,711             42,884
               collector held above the landings            route                                   (CUGR)
               (commit c3f5e41)
top     28     lane run 22e's views, clock tree of equal    global      -2715    -576,406    -35.9  14,140             42,982
               steps (commit 86054d5 and 83d9015)           route                                   (CUGR)
top     30     trial 28 with a taller collector block (not  global      -28495   -8,843,141  -2164  270,519            43,703
               kept)                                        route                                   (CUGR)
top     31     the present tree under make on lane run      global      -3742    -574,832    -29.7  14,254             43,020
               23's views (commit 3b92263)                  route                                   (CUGR)
top     32     trial 31 with lane 0 flipped (not kept)      global      -3591    -714,887    -36.1  17,184
                                                            route                                   (CUGR)
top     33     trial 31's tree, CUGR given M2 (commit       global      -4472    -756,935    -31.5  348
               b3a5aac)                                     route                                   (CUGR)
top     33a    33 with M2 at a capacity adjustment of 0.5   global      -3796    -761,372    -52.3  555
               (not kept)                                   route                                   (CUGR)
top     33b    33 with 10% critical nets (not kept)         global      -6329    -695,844    -32.0  270
                                                            route                                   (CUGR)
top     34     buffers for the loads of lanes 1, 4 and the  global      -6629    -1,276,149  -30.1  642
               spine lanes at their channels (not kept)     route                                   (CUGR)
top     35     34 without lane 4 (not kept)                 global      -7454    -1,346,234  -32.6  830
                                                            route                                   (CUGR)
top     36     34 with lane 1 only (not kept)               global      -9811    -1,603,377  -28.2  999
                                                            route                                   (CUGR)
top     37     34 with the buffers of lanes 1 and 4 in the  global      -6734    -1,035,988  -36.6  224
               row channel (not kept)                       route                                   (CUGR)
top     38     37 without the spine lanes (not kept)        global      -5356    -999,668    -28.5  493
                                                            route                                   (CUGR)
top     39     33 with the crossings' ends over twelve      global      -3732    -609,406    -39.8  314
               rows (commit 446f12d)                        route                                   (CUGR)
top     40     lane 1's own broadcast buffers along the     global      -9353    -2,420,510  -24.0  1,135
               row channel (not kept)                       route                                   (CUGR)
top     41     40 with trial 39's crossings (not kept)      global      -8941    -1,745,837  -32.4  1,039
                                                            route                                   (CUGR)
top     42     41 with lane 4's buffers instead (not kept)  global      -13175   -1,386,147  -26.4  994
                                                            route                                   (CUGR)
top     43     41 with the crossings' hub ends in the hub   global      -7599    -1,316,408  -25.9  730
               (not kept)                                   route                                   (CUGR)
top     44     39 with lane 1's buffers at the hub's lower  global      -7021    -1,487,647  -26.8  929
               left edge (not kept)                         route                                   (CUGR)
top     45     39 with the hub's stage in two copies, the   global      -5627    -498,927    -35.4  499
               east one over lane 4's channel (RTL,         route                                   (CUGR)
               not kept)
top     R24    make signoff run 24's top (commit 05aa458,   global      -143.4   n/a         -0.1
               views at b2dc5df with the pin cut-outs)      route
                                                            stopped
                                                            (pin
                                                            access)
top     R25    make final-top on commit 4c26f1d (design     global      -3732    -609,406    -39.8  314                43,019
               rule width on the lane's cut layer),         route                                   (CUGR)
               stopped after global route: repeats trial
               39
top     46     run 24's clock tree database, lane master    routed      (not                                  963
               copied to R25's abstract, routed in a        (scratch)   valid)
               scratch build (the lanes untimed, so no
               timing): 14,968 router violations after
               the first pass, 963 after the last, 666 of
               them at the lanes' pin edges
top     48     R25's clock tree with repair after global    global      n/a
               route (scratch, not kept): RSZ-0074 on a     route
               CUGR route short of a pin                    stopped
                                                            (in
                                                            repair)
top     49     the ECO's extract and edit sessions on       ECO edit    (not
               trial 46's routed database (lanes untimed)   (scratch)   valid)
top     R26    make final-top on commit c661f7f: R25's      routed,     -2692                                 851
               global route routed under make (963          ECO         (before
               violations, as trial 46), then the ECO       routed      ECO)
               stage (setup repaired, 2,970 hold buffers,
               851 violations after its route)
top     50     the mended port RTL on run 27's placed lane  placed      -3004    -95,845                           43,062
               (LANE_VIEWS_FROM=abstract, 7 threads,
               stopped at the clock tree): worst paths
               from presetn through the reset
               synchronizer's bypass to PREADY
top     R28    make signoff on an empty build (commit       routed,     -2636.6  -255,941    -38.8            678  51,933
               4609776): the mended port RTL on lane run    ECO
               28's views, detailed route 790 violations,
               then the ECO stage; sign-off run SIGNOFF
               OPEN, 21 checks passed
top     R29    the node-write mend (commit ee8bbd8) on run  routed,     -2833.9  -353,315    -17.0            734  52,949
               28's lane; the ECO stopped on gate cloning   ECO
               at a kept crossing wire, then make
               final-top on 692f940 (cloning skipped):
               detailed route 852 violations, then the
               ECO stage; sign-off run SIGNOFF OPEN,
               21 checks passed
======  =====  ===========================================  ==========  =======  ==========  =====  ========  ===  ======

Records:

- ``lane_key_width.rst``: the lane's size against KEY_WIDTH, and the choice of 8.
- ``lane_placed.rst``: the lane's floorplan, placed runs, worst paths and picture.
- ``lane_flow_check.rst``: the floorplan and scan check that CI runs, and the bad
  inputs that were seen to fail it.
- ``top_placed.rst``: the top's floorplan, placed runs, worst paths and picture.
- ``bench.rst``: the testbench runs, their figures and the faults they found.
- ``lane_routed.rst``: the lane's clock tree, routing, GDS and first whole sign-off
  run.
- ``lane_rtl_compare.rst``: why the lane's registers did not pair with the RTL,
  and the synthesis setting that fixed it.
- ``top_clock_tree.rst``: the top's clock tree, from the first trials to the gate
  copies on a scripted trunk.
- ``top_routed.rst``: the top's routed runs, their whole sign-off runs, run 21,
  ``make signoff`` from a clean checkout, and runs 24 and 25 and trial 46 on the
  rearranged floorplan.
- ``top_congestion.rst``: why the top's channels overflowed, the placement of the
  relays and the lane crossings that followed, and the change to CUGR.
- ``scan_chain_map.rst``: the scan chain map and the chain flush.
- ``ir.rst``: static IR per workload.
- ``top_floorplan.rst``: the top rearranged around the inner corner, its wire
  budget at global route and trials 23 to 45.
