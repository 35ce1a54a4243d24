Static IR per workload
======================

The drop is judged per level against the shares of the specification ("Power and
IR"), scaled to 1.25 times the workload's power: 1.0% of the supply inside the lane
and 2.0% in the top's grid, on each of VDD and VSS. Static drop is linear in
current, so psm runs at the workload's power and ``ir_report.py`` multiplies its
drop by 1.25. ``make ir-workloads`` runs both levels for both workloads (decode and
shift) and writes its reports, voltage files and maps to ``build/checks/physical``.

How the drop is computed
------------------------

The instance powers come from signoff's power check of that level and workload,
so the activity is the bench's on the final netlist. Signoff leaves them in
``build/signoff/NAME/power/instances.tsv`` (instance, cell, internal, switching,
leakage and total power in watts, names without the database's escapes) and the
activity it used in ``build/signoff/NAME/activity/activity.tcl`` (toggle rate and
share of time high for every pin). The file holds Liberty power only, and the kit's
memory views know nothing of the stated memory power, so ``ir_power.py`` replaces
each memory with the stated figure weighted by its accesses per cycle:

``P = P_access * (rate + 0.1 * (1 - rate))``

The rate is the share of time that ``ce_in`` is high, or for the two-port
``fakeregfile_128x64`` the sum of ``wen_in`` and ``ren_in``, which can reach two
accesses a cycle. In the lane's decode run a bank macro is accessed in about 11%
of the cycles and the trie in 13.5%, so a ``fakeram_256x128`` draws about 0.59 mW.
At the top, each lane draws the whole power of the lane's own run of the same
workload, spread by psm over the lane's M6 supply pins.

The lane is fed over its M6 strap pins. The top is fed from the bumps of the
project's bump map (``signoff/dbmd_cluster_bumps.toml``, which signoff's own IR
check reads too): each rail's bumps sit where its M9 straps cross its M8 straps,
on a 50 um pitch, so the two rails alternate, with none over the notch. The
trials below used the earlier map, with bumps 10.3 um along M9 from the
crossings.
psm takes each bump as a point on its strap. Giving the bumps a 16 um pad changed
nothing in a trial on the placed top.

Layer resistances are the platform's (``setRC.tcl``), with 8.4e-3 and 8.9e-3 for
M8 and M9, which the platform leaves empty. The supply is 0.7 V, that of
signoff's power corner (typical). Cells that repair added after the grid was built
are joined to VDD and VSS by the database's own rules before the analysis, and
the report fails when any instance with power reaches no node of a rail.

Results
-------

Both workloads of the lane have been run on the database that passed its whole
sign-off run after the ECO (``make ir-workloads`` at commit 050a13a, after that run
and the shift variant's power and IR run). Both of the top's workloads were run
on run 20 (the flow of commit c431f49), after its whole sign-off run and its shift
variant's power and IR run had left their instance powers. The maps are
``runs/ir_<level>_<workload>.png``, VDD on the left and VSS on the right, dark blue
for no drop, red at the level's limit and white above it.

============  ========  ========  ===========  ===========  =====
level         workload  power     VDD x 1.25   VSS x 1.25   limit
============  ========  ========  ===========  ===========  =====
dbmd_lane     decode    20.3 mW   0.976%       0.942%       1.0%
dbmd_lane     shift     10.5 mW   0.246%       0.310%       1.0%
dbmd_cluster  decode    192.6 mW  3.802%       4.244%       2.0%
dbmd_cluster  shift     106.4 mW  4.127%       3.973%       2.0%
============  ========  ========  ===========  ===========  =====

The powers are the Liberty power of the cells with the memories at their stated
power weighted by their accesses. Signoff's own power check of the same runs
reports 42.8 mW and 16.0 mW, of which 26.4 mW and 7.5 mW are the memories' Liberty
power, and its own static check passes both against the lane's 0.8% (0.780% and
0.248% at the worst rail). The worst node of the decode run, a leaf clock buffer
of the SRAM clock pins at (121.7, 75.3) um, shows the same drop in both analyses
(5.46 mV), although the powers differ by a factor of two; we have not traced why.
Which memory model the IR budget should take is not settled.

The top's decode run is worst in the row channel above lane 4 (321.8, 281.9 um),
among the lane crossings' launch buffers (``ir_dbmd_cluster_decode.png``), and its
shift run at the hub's edge beside lane 6 (584.9, 159.0 um,
``ir_dbmd_cluster_shift.png``). Run 19's decode run read 3.894% and 4.521%.
Sign-off's own check of run 20, from the bump points, reads 3.67% on VDD and 4.11%
on VSS at the decode workload's power and 3.33% and 3.21% at the shift workload's,
against the top's 1.6%; it counts each lane at its decode power in both. The grid
is taken apart in the section on the top's grid below.

Run 21, ``make signoff`` from a clean checkout of commit 0f23eb2, gave the lane's
figures again and, at the top, 4.627% on VDD and 5.049% on VSS at decode (193.2 mW,
worst at the group 2 relay in the row channel, 342.1, 290.5 um) and 4.404% on VDD and 3.910% on VSS at
shift (107.5 mW); sign-off's own check read 4.22% and 4.66% at decode and 3.53% and
3.16% at shift. The maps above are still run 20's.

Lane run 23, the lane of the document store, ``make ir-workloads`` in the main build
after its whole sign-off run and the shift variant's power and IR run (commit
eb6d426). The lane maps ``ir_dbmd_lane_decode.png`` and ``ir_dbmd_lane_shift.png``
are now run 23's. The top's part of the target failed for want of a routed top and
its sign-off power.

============  ========  ========  ===========  ===========  =====
level         workload  power     VDD x 1.25   VSS x 1.25   limit
============  ========  ========  ===========  ===========  =====
dbmd_lane     decode    21.6 mW   0.645%       0.552%       1.0%
dbmd_lane     shift     11.3 mW   0.261%       0.331%       1.0%
============  ========  ========  ===========  ===========  =====

Both rails of both workloads are worst at the lane's right edge (135.8, 68.8 um at
decode, 136.1, 96.4 um at shift).
Sign-off's own check of run 23 reads 0.52% on VDD and 0.44% on VSS at decode (44.1
mW in its own power model) and 0.21% and 0.26% at shift (16.8 mW), against 0.8%.

Trial on the placed databases
-----------------------------

The scripts were run on the placed lane and top with made-up powers, since
signoff's power check needs a routed database ("extraction found no routed
net"). Every standard cell drew 1 uW and the memories were set from the lane's
decode run's measured access rates, which gives 43.1 mW for the lane. The top was
run with each lane at that power and once at 57 mW. The first top runs fed the
grid at the crossings of each net's M8 and M9 straps, before the bump map
existed; the last one used the bump map.

=============  ======  ============  =====  =========  ======  ==========  ========
level          power   feed          net    worst      x 1.25  lane pins   run time
               (mW)                         (mV)               (mV)
=============  ======  ============  =====  =========  ======  ==========  ========
dbmd_lane      43.1    M6 pins       VDD    2.78       0.50%               35 s
dbmd_lane      43.1    M6 pins       VSS    2.49       0.45%               35 s
dbmd_cluster   489     crossings     VDD    29.9       5.3%    24 to 30    8.5 min
dbmd_cluster   377     crossings     VDD    29.6       5.3%    19 to 22    8.5 min
dbmd_cluster   377     bump map      VDD    45.6       8.1%    33 to 38    6.7 min
dbmd_cluster   all                   VSS    not run
=============  ======  ============  =====  =========  ======  ==========  ========

The lane's worst node is in the lower right, near the port edge. On the top the
worst nodes are the output buffers and the collector at the inner corner of the
L, where the M8 and M9 straps stop at the notch. The lanes' supply pins follow:
at 43 mW a lane they sit 19 to 38 mV below VDD, 3.4 to 6.8% at 1.25 times the
power against the top's 2.0%.

The bump map puts each bump 10.3 um along its M9 strap from the nearest M8 strap
of its net (VDD bumps at y = 25 + 50k, VDD M8 straps at y = 14.66 + 50k), so its
current first runs through that length of 1.6 um wide M9, about 2.2 ohm. That
alone costs 14 mV at the lanes' pins. Moving the bumps onto the M8 crossings, or
the M8 straps under the bumps, takes that back, but the top stays over its share
by about a factor of two even then, so the M7 to M9 straps need widening or
doubling once signoff gives the real power.

psm stops on the top's VSS with PSM-0069. The grid has no rail along the notch's
horizontal edge right of the inner corner, so the VSS pins at the top edge of the
highest row under the notch touch nothing::

  [WARNING PSM-0038] Unconnected shape on net VSS at (436.914um, 289.431um) - (437.238um, 289.449um), layer: M1.
  [ERROR PSM-0069] Check connectivity failed on VSS.

The check reports this as a failure that cannot run. The floorplan now cuts that
row back like the rows across the notch; the top has not been analysed since.

The top's grid after run 19
---------------------------

We ran the flow's own drop analysis (``analyze_power_grid``) on a copy of run 19's
routed database, with sign-off's instance powers (373 mW), its bump points and the
kit's sheet resistances. It gives sign-off's VDD figure exactly (26.27 mV, 3.75%);
VSS is sign-off's own 29.04 mV. The worst nodes are the M1 rails of the row
channel's lowest and highest rows, among the crossings' buffers and the group 2
relay at x = 330 to 360 um. The row channel draws 12.1 mW of the top cells' 30.8.
Along the worst VDD path the drop splits as follows:

========================================================  =======
step                                                      drop
========================================================  =======
bump, M9 and M8 to the M7 strap                           3 mV
M7, 5 um from the M8 strap to the channel's one M6 pair   3.8 mV
M6 to the M5 stub, and its two-cut M5-M6 via              7.4 mV
M5 stub and the V2 to V4 stack onto the rail              4.7 mV
M1 and M2 rail, 5.6 um to the midpoint between stubs      7.2 mV
========================================================  =======

So 15 of the 26 mV lie below M6, where the rails are tapped only every 10.8 um.
VSS adds about 8 mV on M7, because the row channel lies halfway between two VSS
M8 straps, 50 um apart.

Grid variants, each rebuilt on the same copy and analysed the same way:

==============================================  ========  ========  ===========  ==========
variant                                         VDD (mV)  VSS (mV)  M7 over the  M6 in the
                                                                    lanes        row channel
==============================================  ========  ========  ===========  ==========
run 19's grid                                   26.27     29.04     13.4%        7.8%
M5 and M7 at half pitch, two more M6 pairs in   18.35     15.36     26.4%        22.4%
the row channel, M8 and M9 2.0 um wide
M5 at half pitch, M8 and M9 2.0 um wide (V1)    21.61     22.11     13.4%        7.8%
V1 and an M8 strap of each net halfway between  17.05     19.31     13.4%        7.8%
the present ones (V2)
V2 with M5 0.216 um wide (V4)                   17.03     17.33     13.4%        7.8%
==============================================  ========  ========  ===========  ==========

The percentages are the share of the layer's tracks that lie within the wide-metal
spacing of a strap. The first variant took global route from 106,384 to 131,861 of
CUGR's overflow (trial 20g in ``top_congestion.rst``), since M7 is the only layer
that crosses the lanes and M6 is full in the row channel. V2 and V4 leave both as
they are: V2 adds only M8 straps, which carry no signals, and V4 takes M5 from 4.0%
to 12.0% of its tracks. None meets the 11.2 mV share (1.6%). In V2 the worst VDD
node moves to lane 3's supply pins, so the rest lies on M7 to M9 above the lanes.
The extra M8 straps also need the bump map to keep only the bumps on the 50 um
pitch. No variant is in the flow yet, and none has been routed.

Open
----

- The top fails at both workloads. Signoff's shift run counts each lane at its
  decode power, the project's check at the lane's shift run.
- The top's grid misses its share at every variant tried (above); the next grid
  is not yet chosen.
- Every figure through a memory rests on the kit's typical views and the stated
  memory power, so the drops are estimates.
