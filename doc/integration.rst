Dublino-BMD decoder cluster: integration notes
==============================================

The offload chip carries four Dublino-BMD clusters. Each is one hard block,
``dbmd_cluster``, shaped as an L, a rectangle whose upper-right quarter (the
notch) belongs to the chip's host DMA engine. The DMA engine meets the cluster along
the two inner edges of the L. Documents enter on the notch's vertical edge and rows
leave on its horizontal edge, while APB, memory BIST and test pins sit on the bottom
edge. Inside, eight lane partitions and the top's shared logic run on one core
clock, with a separate APB clock for the registers. The cluster routes its signals
up to M7 and takes its supply from bumps on M8 and M9 straps over the whole L.

The interface document defines the ports, registers and modes, and the
specification the behaviour, floorplan and clocking. These notes add what the chip
needs to place and connect the block, and cite the two by section for their figures.

The top is not signed off on the present tree. Its last routed database is run 21
(commit 0f23eb2), built on an older floorplan and RTL with a smaller outline and
other pin positions. The present floorplan has reached global route only, in trials
23 to 44, of which trials 28 to 44 used the lane of the document store. The lane
itself is signed off (run 23). We therefore keep apart the facts that rest on the
scripts of the present floorplan and the figures that come from a run:

==========================================  ==============================================
facts                                       source
==========================================  ==============================================
outline, notch, pin edges, layers and       flow/dbmd_cluster/floorplan.tcl, macros.tcl,
positions, supply straps and bump points    pins.tcl, pdn.tcl and bumps.tcl, worked out for
                                            run 22's lane (137.376 by 218.88 um)
port budgets, drivers and loads             constraints/dbmd_cluster/ports.sdc,
                                            environment.sdc and crossings.sdc, and the
                                            top's locked limits in signoff/
clock insertion delay, power, IR, timing    run 21 and its whole sign-off run
                                            (runs/top_routed.rst, runs/ir.rst)
global route of the present arrangement     trials 26 and 27 (runs/top_floorplan.rst)
scan chain lengths                          run 19's final netlists
                                            (runs/scan_chain_map.rst)
==========================================  ==============================================

No flow run has placed the present outline. The pin positions below come from
running pins.tcl, with run 22's lane width, on a copy of trial 27's floorplan
database set to the present die and tracks. Trial 27 placed the same pattern on its
smaller outline, except the APB pins, which its pins.tcl put under lane 1.

Outline and notch
-----------------

The specification (Floorplan and sizes, Top) derives the outline from the lane and
its port channels. floorplan.tcl then rounds the width up to a whole number of
3.456 um steps, so that the notch's edges fall on the row and site grid. With run
22's lane the outline has these corners, in um from the die's lower left corner:

==========================================  ========  ========
corner                                      x         y
==========================================  ========  ========
lower left                                  0         0
lower right                                 898.56    0
right end of the notch's horizontal edge    898.56    299.43
inner corner                                449.28    299.43
upper end of the notch's vertical edge      449.28    598.86
upper left                                  0         598.86
==========================================  ========  ========

The core is inset by the specification's margin. In the database the die is the
full rectangle, and macros.tcl makes the notch a placement blockage and an
obstruction on each routing layer from M1 to M9 and on Pad, and cuts back the rows
across it. The cluster draws nothing in the notch and has no bump point there.

The pins are centred on the top's tracks, in steps of 0.192 um, which is a whole
number of tracks on M4 to M7, and the die width is a whole number of these steps.
With the platform's tracks on the chip, the cluster should be placed unmirrored
(R0) with its origin at a multiple of 0.192 um from the chip's origin in both
directions, so that its pins land on the chip's tracks. A mirrored cluster puts its
pins off the grid (by half a track on M5 and M7 for a mirror about the vertical
axis), the same kind of offset that macros.tcl corrects for the flipped lane inside.
No mirrored placement has been tried.

Pins
----

The interface (Top ports) lists the ports with their width and direction. Their
places on the outline come from pins.tcl:

=========================================  ==========  ======  ========================
ports                                      edge        layers  position (um)
=========================================  ==========  ======  ========================
``s_axis_doc_tvalid``, ``tready``,         notch,      M4, M6  x = 449.28,
``tlast``, ``tkeep``, ``tdata``            vertical            y = 404.74 to 432.60
``clk``, ``rst_n``                         notch,      M4, M6  x = 449.28,
                                           vertical            y = 319.49 to 319.52
``m_axis_row_tvalid``, ``tready``,         notch,      M5, M7  y = 299.43,
``tlast``, ``tuser``, ``tdata``            horizontal          x = 451.39 to 476.19
``scan_in[15:8]``, ``scan_out[15:8]``      bottom      M5, M7  x = 140.54 to 145.18
``scan_in[7:0]``, ``scan_out[7:0]``        bottom      M5, M7  x = 289.92 to 294.37
``pclk``, ``presetn``, ``apb_*``,          bottom      M5, M7  x = 329.66 to 337.94
``mbist_*``
``test_mode``, ``scan_en``,                bottom      M5, M7  x = 348.10 to 348.90
``scan_in[35:32]``, ``scan_out[35:32]``
``scan_in[23:16]``                         bottom      M5, M7  x = 439.10 to 439.71
``scan_out[23:16]``                        bottom      M5, M7  x = 592.32 to 592.93
``scan_in[31:24]``                         bottom      M5, M7  x = 737.66 to 738.27
``scan_out[31:24]``                        bottom      M5, M7  x = 890.88 to 891.49
=========================================  ==========  ======  ========================

Within a row the ports follow the table's order, each bus from bit 0 upwards or
rightwards, alternating between the two layers, two pins to a 0.192 um step. Each
pin is as wide as its layer's wire and 0.24 um deep. ``clk`` (M4) and ``rst_n``
(M6) sit 20 um above the inner corner, next to the group clock gates. Each scan
group enters at the foot of its first lane's port channel and leaves at that of its
second. The document, clock and row pins face into the notch, so the chip reaches
them through the DMA engine's area.

Supplies and bumps
------------------

The cluster has one supply net and one ground net, which the interface's port table
leaves out. pdn.tcl builds the grid:

=====  ===========================  ============================================
net    pins                         grid under the pins
=====  ===========================  ============================================
VDD    M9 straps, 1.6 um wide,      M8 straps, 1.6 um wide, centred at y =
       centred at x = 38.58 um      38.58 um and one bump pitch apart
       and one bump pitch apart
VSS    M9 straps, 1.6 um wide,      M8 straps, 1.6 um wide, centred at y =
       centred at x = 13.58 um      13.58 um and one bump pitch apart
       and one bump pitch apart
both                                M7 straps 0.544 um wide on a 10.8 um pitch over
                                    the whole L, M6 (0.288 um) and M5 (0.12 um) on
                                    10.8 um for the top's own cells, M1 and M2
                                    rails, and the lanes' M6 supply pins joined to M7
=====  ===========================  ============================================

The two nets' straps alternate, half a bump pitch apart. The M9 straps right of
the inner corner stop at the notch's horizontal edge, and the M8 straps above it
stop short of its vertical edge. bumps.tcl puts a bump point at each crossing of a
net's M8 and M9 straps outside the notch. The chip's bumps must land on those
crossings, because sign-off's IR check feeds the grid at those points.

Run 21 drew 193.2 mW at the decode workload and 107.5 mW at the shift workload, with
the memories at the stated power weighted by their accesses (runs/ir.rst). Sign-off's
own power check of the same run gives 373 mW and 366 mW, since it takes the kit's
Liberty power for the memories. Which of the two the chip's supply should be sized
for is not settled. Both rest on the kit's typical-only SRAM views and are estimates.
The present RTL has not had a power run at the top.

Routing layers
--------------

The flow routes the top's signals on M2 to M7, with M1 for pin access, and the lanes
route M1 to M6. M8 and M9 carry only the supply straps, and in run 21's routed
top no signal wire lies on M8 or M9. Over the cluster the chip can therefore route on
M8 and M9 in the 23.4 um between neighbouring straps, and above M9 for its bumps.
M1 to M7 are taken over the whole L, the channels between the lanes included. Over
the notch all layers are the chip's.

Clocks
------

=====================  ========  ==============  ================================
clock                  pin       modes           notes
=====================  ========  ==============  ================================
``clk``                ``clk``   all             core clock, from the chip
``pclk``               ``pclk``  func, bist      APB clock from the chip,
                                                 asynchronous to ``clk``
``clk_shift_g0`` to    none      shift           made inside by the four group
``clk_shift_g3``                                 clock gates from ``clk``
=====================  ========  ==============  ================================

The periods and the gating are given in the specification (Clocks). In capture and
shift the test clock mux moves the APB flops onto group 0's gate, so ``pclk`` is not
used in the test modes and the tester needs to run ``clk`` only.

The port budgets below count from the mean clock arrival at the cluster's registers.
The chip's clock tree must treat the ``clk`` pin as a sink with that insertion delay,
so that the chip's registers facing the cluster are clocked in step with the
cluster's. Run 21's whole sign-off run gives these mean arrivals after the pin:

======  ==============  ==============
corner  ``clk`` (ns)    ``pclk`` (ns)
======  ==============  ==============
SS      0.743           0.152
TT      0.547           0.109
FF      0.434           0.085
======  ==============  ==============

These come from the old floorplan and a tree that misses its skew target, and the
tree that the specification plans is not built yet, so the chip should take them
as a first estimate only.

Resets
------

===========  ==========  ======  ============================  =========================
reset        pin         domain  release                       minimum length
===========  ==========  ======  ============================  =========================
``rst_n``    notch,      core    two-flop synchronizer on      specification, Resets
             vertical            ``clk``
             edge
``presetn``  bottom      APB     two-flop synchronizer on      specification, Resets
             edge                ``pclk``
===========  ==========  ======  ============================  =========================

Both resets are active low and asserted asynchronously. The chip may assert either
reset alone, and the specification (Resets) states what each does to the other
domain, to documents in flight and to pending APB commands. The minimum lengths
already cover the synchronizers and the relays to the lanes. In capture and shift
the synchronizers are bypassed and the tester drives both resets directly, as
synchronous inputs on ``clk``. The constraints bound each reset to one core period
from its pin and check no hold on it. After a core reset the query must be loaded
again before documents are sent, and ``s_axis_doc_tready`` stays low for a few
cycles after the release (specification, Resets).

Modes
-----

The interface (Modes) gives each mode's strap values. ``test_mode`` and
``mbist_mode`` may change only while the cluster is idle or in reset, and the flow
leaves them untimed, while ``scan_en`` moves the cluster between shift and capture.

=========  ===========================================  ==================  ===================================
mode       how it is entered                            clocks running      what the chip sees
=========  ===========================================  ==================  ===================================
func       straps low, both resets released, query      ``clk``, ``pclk``   one row per document, in order
           loaded over APB
bist       ``mbist_mode`` raised, ``test_mode`` low     ``clk``, ``pclk``   document input held off, result on
                                                                            ``mbist_done`` and ``mbist_fail``
capture    ``test_mode`` raised, ``scan_en`` low        ``clk`` at speed    launch and capture pulses in every
                                                                            group after each shift
shift      ``test_mode`` and ``scan_en`` raised         ``clk``             four groups shift in turn
=========  ===========================================  ==================  ===================================

Test access
-----------

Scan is mux-D with a test controller on the ungated clock. Each shift group's chains
run through its two lanes, lane chain for lane chain, the top's own chains belong to
group 0, and no chain crosses a group (specification, Scan shift and capture).

The stagger works as follows. While ``scan_en`` is high, each group's gate passes one
pulse of ``clk`` in four core cycles, each group on a different cycle. When the
test controller sees ``scan_en`` rise, it closes every gate for one cycle, restarts
its phase counter and lets group 0 shift first. The chain flush testbench drives
``scan_en`` that way and expects group (c - 2) mod 4 to shift on core cycle c,
counted from the clock edge at which the controller first samples ``scan_en`` high
(runs/scan_chain_map.rst). The tester should launch a group's ``scan_in`` bits and
strobe its ``scan_out`` against that group's pulses. The shift constraints give each
scan port half a group period against its group's clock.

Every lane chain ends on a lockup latch that is open while the clock is low, and the
top's own chains end on four lockup latches at the top. The link from one lane of a
group to the next therefore has half a core cycle of hold margin, and each
``scan_out`` changes when its group's pulse falls and holds until that group's next
pulse. Outside the test modes ``scan_out`` is held low. A chip that joins cluster
chains to other chains should join only chains that shift on the same core cycle,
or add a lockup latch in the link. Four clusters shift in phase only if ``scan_en``
reaches all of them in the same core cycle.

When the controller sees ``scan_en`` fall, it closes every gate for one cycle, then
opens all four together for the launch and capture pulses, and keeps them closed
until ``scan_en`` rises again (specification, Scan shift and capture). All groups
thus get the same pulses, however long the tester runs ``clk``.

The chain map (runs/scan_chain_map.rst and ``scan_chain_map.csv``) gives each
chain's group, lanes, length, polarity and first and last flop. ASAP7's scan flop
has only an inverted output, so a chain with an odd number of inversions returns its
data inverted. The map in the repository was made on run 19's netlists. The document
store has lengthened the chains since. Run 22's lane stitch gives 751 and 752 flops a
chain, and trial 27's placement gave the top's own chains about 2,620 flops each, so
these are the longest and set the shift length. ``make scan-map``
must make the map again on the final netlists before any test pattern is written.

Memory BIST
-----------

The BIST controller runs March C- on all macros of the eight lanes in parallel,
with ECC bypassed (specification, Memory BIST). From the chip, BIST is entered by
raising ``mbist_mode`` with ``test_mode`` low, and the run starts on that rise.
``mbist_done`` rises at the end of the run and ``mbist_fail`` shows whether any
macro failed. Over APB, ``BIST_CTRL`` starts another run and ``BIST_FAIL0`` to
``BIST_FAIL2`` give the fail bit of each macro (interface, Registers). A chip
controller can run all four clusters at once and read the two pins of each. The
document store and the tries lose their contents, so the query must be loaded again
before the cluster returns to func.

Port budgets
------------

The budgets come from constraints/dbmd_cluster/ports.sdc, with the figures of the
top's locked limits. Each delay is the part of the period used outside the cluster,
counted from the mean clock arrival at the cluster's registers. All minimum delays
are 0.

===========================================  ============  ==========  ===============
ports                                        modes         clock       outside delay
===========================================  ============  ==========  ===============
``s_axis_doc_tdata``, ``tkeep``,             func, bist,   ``clk``     470 ps in
``tlast``, ``tvalid``                        capture
``m_axis_row_tdata``, ``tuser``,             func, bist,   ``clk``     590 ps out
``tlast``, ``tvalid``                        capture
``s_axis_doc_tready``,                       func, bist,   ``clk``     half the period
``m_axis_row_tready``                        capture
``apb_*``                                    func, bist    ``pclk``    4.5 ns in,
                                                                       4.0 ns out
``apb_*``                                    capture       ``clk``     half the period
``mbist_*``, ``test_mode``, ``scan_en``,     func, bist,   ``clk``     half the period
``scan_in``                                  capture
``scan_in``, ``scan_out`` of group g         shift         group g's   half its period
                                                           clock
every other port                             shift         group 0's   half its period
                                                           clock
``rst_n``, ``presetn``                       all           none        one core period,
                                                                       no hold check
===========================================  ============  ==========  ===============

These budgets assume the following at the chip level:

- The chip's registers that talk to the cluster are clocked at the cluster's mean
  register arrival (Clocks). Any skew between the two trees comes out of the chip's
  share.
- Each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output is timed with a
  load of 4 fF, so the chip must place a register or buffer beside each pin. Much
  wire between the pin and that cell would break the budget.
- The timing is derated by 5% early and late on cells and nets, and 35 ps of setup
  and 8 ps of hold uncertainty are added at all corners (clocks.sdc).
- Hold is checked with minimum delays of 0. The cluster thus assumes that no input
  changes before the clock edge at its mean arrival, and the chip's registers must
  meet hold on outputs that change right after that edge.
- Outside shift, ``scan_out`` is not timed, since the tester strobes it only in
  shift.

IR drop
-------

The specification (Power and IR) shares the cluster's IR limit between the lane
and the top's grid, because their drops add, and the two shares use all of it. Both
are counted from the bump points, each taken as an ideal source at the supply of
sign-off's power corner (runs/ir.rst). The chip must therefore leave the whole limit
to the cluster below its bumps, and budget the drop in the chip's bumps, package and
redistribution layer outside it. Run 21's shift workload came close to its decode
workload in drop on VDD (runs/ir.rst), so the chip should not count on the stagger
for a lower shift current.

Hand-off views
--------------

``make final-top`` writes the routed top's GDS, with the lane's GDS merged in, its
netlist, SPEF, SDC and DEF. The kit's SRAM macros have no layout, so their cells are
empty in the GDS, as in any stock ASAP7 block. Each mode has its SDC under
constraints/dbmd_cluster. No abstract or timing view of the top has been written
from a routed database of the present floorplan.

The abstracts are written by OpenROAD's write_abstract_lef with one obstruction
over the whole outline on each layer that the block uses. That obstruction would
also cover the block's own pins, so the flow cuts each signal pin, grown by one
track pitch of its layer on every side, out of the obstructions on the pin's layer
(flow/backend/lef_cutout.tcl), and the views stage fails if any signal pin is still
covered. The lane's pins are on M4 at its edge, so the cut-outs reach the edge and
a router at the next level comes in on M4 from outside. The obstructions on a
layer with cut-outs carry the layer's minimum width as their design rule width
(``DESIGNRULEWIDTH 0.024`` on M4), since a router that takes them for wide shapes
keeps 72 nm from them and finds no access point on the pins. ``make pin-cutouts``
reads the routed lane and fails if a shape of any other net, a special wire or an
instance lies open in a cut-out, or if a shape wider than the minimum width lies
within 72 nm of a cut-out or of the outline.

Known limits and open items
---------------------------

The open items stand in signoff/pending with their figures. Those that matter to the
chip follow.

- The top is not signed off. The last routed top is run 21 (commit 0f23eb2, old
  floorplan and RTL), and its whole sign-off run ended SIGNOFF FAIL with 19 checks
  passed.
- The present floorplan has reached global route only. Trial 39, on the lane of the
  document store, with the clock tree of equal steps and with M2 given back to the
  global router, leaves 314 overflow and setup at -3.73 ns at SS at global route,
  on the broadcast nets that the router sends round the die (runs/top_floorplan.rst).
- Run 21 misses setup by 7.490 ns at SS in func and hold by 59.7 ps at FF. Its
  router left 582 violations, its DRC passed 3 of 9 rules, its LVS found 21 shorts,
  and 1,880 pins exceed the slew limit.
- Run 21's clock tree gives 228.2 ps of core-domain skew across the hierarchy
  against 100 ps, 192.6 ps of port-register spread at FF against the specification's
  limit (Clocks), and 62.4 ps of port skew at FF in sign-off's clocks check. The
  tree of equal steps is now in the flow but has not been judged after routing, so
  the insertion delays given above will change. The port-register spread cannot
  meet its limit until the lane's own port registers come closer, since they span
  52.4 ps at SS in run 23.
- Sign-off's IR check of run 21 reads 4.22% on VDD and 4.66% on VSS at the decode
  workload and 3.53% and 3.16% at the shift workload, against the top's share. The
  grid planned by layer is not built, and until it is the chip cannot count on the
  cluster staying within its share.
- The top has no ECO stage after routing. The lane's ECO stage ends with a second
  hold repair on its own routed wires, and the lane after it (run 23) passes its
  whole sign-off run.
- The chain flush, BIST and four-state runs passed on run 21's final netlists (old
  RTL) only, and the chain map is that of run 19.
- The bump list (signoff/dbmd_cluster_bumps.toml) is written from the present
  floorplan, 162 bumps a rail, and no IR run has used it yet.
- The die in the database is the full rectangle, with the notch blocked on all
  layers. An abstract written from it would cover the notch, so the chip would need
  an abstract with the L's outline, or must let the DMA engine overlap the
  cluster's box. Neither has been tried.
- BIST makes one access a cycle on every 256-row macro during its march, which at
  the stated macro figures is about 130 mW of memory power a cluster, several times
  that of the decode workload. No IR analysis covers it, since only the decode and
  shift workloads are analysed.
- Each figure through a memory rests on the kit's typical-only views, derated, and
  on the stated memory power, so these timing, power and IR figures are estimates.
- Verification items that do not change the ports (the top's mutants, 23 of 30
  against a bar of 26, and a check of the collector's request order) are listed in
  signoff/pending and the README.
