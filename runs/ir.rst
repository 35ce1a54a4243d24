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
and the shift variant's power and IR run). The top's decode workload was run on
run 19 (commit 43b3792), after its whole sign-off run had left its instance
powers; its shift workload has not, since the top's shift variant
(``make signoff-top-shift``) was not run. The maps are
``runs/ir_<level>_<workload>.png``, VDD on the left and VSS on the right, dark blue
for no drop, red at the level's limit and white above it.

============  ========  ========  ===========  ===========  =====
level         workload  power     VDD x 1.25   VSS x 1.25   limit
============  ========  ========  ===========  ===========  =====
dbmd_lane     decode    20.3 mW   0.976%       0.942%       1.0%
dbmd_lane     shift     10.5 mW   0.246%       0.310%       1.0%
dbmd_cluster  decode    193.2 mW  3.894%       4.521%       2.0%
dbmd_cluster  shift     ..        ..           ..           2.0%
============  ========  ========  ===========  ===========  =====

The powers are the Liberty power of the cells with the memories at their stated
power weighted by their accesses. Signoff's own power check of the same runs
reports 42.8 mW and 16.0 mW, of which 26.4 mW and 7.5 mW are the memories' Liberty
power, and its own static check passes both against the lane's 0.8% (0.780% and
0.248% at the worst rail). The worst node of the decode run, a leaf clock buffer
of the SRAM clock pins at (121.7, 75.3) um, shows the same drop in both analyses
(5.46 mV), although the powers differ by a factor of two; we have not traced why.
Which memory model the IR budget should take is not settled.

The top's worst nodes lie in the row channel between lanes 4 and 5 (333.0, 290.2
um) and along the strip's lower edge, among the lane crossings' launch and land
buffers (``ir_dbmd_cluster_decode.png``); we have not yet looked at the grid there. Sign-off's own check of the same run, from the
bump points, reads 3.75% on VDD and 4.15% on VSS at the workload's power, against
the top's 1.6%.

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

Open
----

- The shift workload cannot give power yet. Signoff ran the bench's shift test
  (``+test=shift +shift_ns=20000``) with the placed lane's netlist in place of
  ``u_lane0``. The continuous random shift ran (17,007 cycles, between the
  figures ``shift_start_ns`` and ``shift_end_ns``), but the bench failed with
  "scan_out[35:32] reads 0 against group 0 pulse 0" and 90,540 errors, since the
  stitched netlist has real chains behind the scan ports where the RTL passes
  scan data straight through. Signoff takes no power from a failing run.
- Every figure through a memory rests on the kit's typical views and the stated
  memory power, so the drops are estimates.
