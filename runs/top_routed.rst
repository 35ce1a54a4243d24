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
