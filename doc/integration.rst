Dublino-BMD decoder cluster: integration notes
==============================================

Each Dublino-BMD cluster on the offload chip is one hard block, ``dbmd_cluster``,
shaped as an L. It is a rectangle less its upper-right quarter (the notch), which
belongs to the chip's host DMA engine, and the DMA engine meets the cluster along the
two inner edges of the L. Documents enter on the notch's vertical edge and rows leave
on its horizontal edge, while APB, memory BIST and test pins sit on the bottom edge.
Inside, the lane partitions and the top's shared logic run on one core clock, with a
separate APB clock for the registers. The cluster takes its supply from bumps over the
whole L.

The behaviour, floorplan and clocking are given in the specification, and the ports,
registers and modes in the interface document. These notes refer to both by section
and add what the chip needs to place, connect and test the block.

The lane is signed off (runs 23 and 24), but the top is not. The present floorplan of
the top has been built under make up to global route (run 25, commit 4c26f1d), and its
placement has been routed only in a scratch build (trial 46). The last top routed
under make, and the last with a whole sign-off run, is run 21 (commit 0f23eb2), built
on an older floorplan and RTL with a smaller outline and other pin positions. The
outline, pins and grid below are therefore run 25's, and the flow scripts have not
changed since. The figures of clock arrival, power, IR and timing are run 21's and
will change once the present top is routed.

Outline and notch
-----------------

The specification (Floorplan and sizes, Top) derives the outline from the lane and its
port channels. The floorplan script then rounds the width up to a whole number of
3.456 um steps, so that the notch's edges fall on the row and site grid. Run 25's
outline, around the lane of run 24, has these corners, in um from the die's lower left
corner:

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

The core is inset by the specification's margin. In the database the die is the full
rectangle. The macro script (``flow/dbmd_cluster/macros.tcl``) makes the notch a
placement blockage and an obstruction on every routing layer from M1 to M9 and on Pad,
and cuts back the rows across it. The cluster draws nothing in the notch and has no
bump there.

The pins are centred on the top's tracks in steps of 0.192 um, which is a whole number
of tracks on M4 to M7, and the die width is a whole number of these steps. With the
platform's tracks on the chip, the cluster is placed unmirrored (R0) with its origin at
a multiple of 0.192 um from the chip's origin in both directions, so that its pins land
on the chip's tracks. A mirrored cluster puts its pins off the grid (by half a track on
M5 and M7 when mirrored about the vertical axis). The macro script corrects the same
kind of offset for the flipped lane inside. No mirrored placement of the cluster has
been tried.

Pins
----

The interface document (Top ports) lists the ports with their width and direction.
Their places on the outline are those of run 25's pin placement:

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
rightwards, alternating between the two layers, two pins to a 0.192 um step. Each pin
is as wide as its layer's wire and 0.24 um deep. ``clk`` (M4) and ``rst_n`` (M6) sit
20 um above the inner corner, next to the group clock gates. Each scan group enters at
the foot of its first lane's port channel and leaves at that of its second. The
document, clock and row pins face into the notch, so the chip reaches them through the
DMA engine's area.

Supplies and bumps
------------------

The cluster has one supply net and one ground net, which the interface document's
port table leaves out. The grid script (``flow/dbmd_cluster/pdn.tcl``) builds the
grid as follows:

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

The two nets' straps alternate, half a bump pitch apart. The M9 straps right of the
inner corner stop at the notch's horizontal edge, and the M8 straps above it stop
short of its vertical edge. The bump script puts a bump at each crossing of a net's M8
and M9 straps outside the notch, and ``make bumps`` writes the bump map
(``signoff/dbmd_cluster_bumps.toml``), 162 bumps a rail on trial 31's floorplan. The
chip's bumps must land on those crossings, because sign-off's IR check feeds the grid
there.

Run 21 drew 193.2 mW at the decode workload and 107.5 mW at the shift workload, with
the memories at the stated power weighted by their accesses (run record Static IR per
workload). Sign-off's own power check takes the PDK's Liberty power for the memories
and gives 373 mW at decode on run 19 and 366 mW at shift on run 21. Which of the
two should size the chip's supply is not settled. Both rest on the PDK's typical-only
SRAM views and are estimates, and the present RTL has had no power run at the top.

Routing layers
--------------

The flow routes the top's signals on M2 to M7, with M1 for pin access, and leaves M8
and M9 to power (specification, Top). In run 21's routed top no signal
wire lies on M8 or M9. Over the cluster the chip can therefore route on M8 and M9 in
the 23.4 um between neighbouring straps, and above M9 for its bumps. M1 to M7 are taken
over the whole L, the channels between the lanes included. Over the notch every layer
belongs to the chip.

Clocks
------

=====================  ========  ==============  ================================
clock                  pin       modes           source
=====================  ========  ==============  ================================
``clk``                ``clk``   all             the chip's core clock
``pclk``               ``pclk``  func, bist      the chip's APB clock,
                                                 asynchronous to ``clk``
``clk_shift_g0`` to    none      shift           the group clock gates inside,
``clk_shift_g3``                                 from ``clk``
=====================  ========  ==============  ================================

The specification (Clocks) gives the periods and the gating. In capture and shift the
APB flops run on group 0's gate, so ``pclk`` is not used in the test modes and the
tester needs to run ``clk`` only.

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

They come from the old floorplan and a tree that misses its skew target. The present
tree has been judged only at its own stage, where run 25 puts the top's registers and
the lanes' port registers between 881.2 and 1000.8 ps at SS and between 540.4 and
646.8 ps at FF (the flow's figures on placement parasitics, run record Top routing,
first pass, section Runs 24 and 25, and trial 46). The chip should take both as a
first estimate only.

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

Both resets are active low and asserted asynchronously, and the chip may assert either
one alone. The specification (Resets) states what each does to the other domain, to
documents in flight and to pending APB commands. Its minimum lengths already cover the
synchronizers and the relays to the lanes. In capture and shift the synchronizers are
bypassed, and the tester drives both resets directly as synchronous inputs on ``clk``.
After a core reset the query must be loaded again before documents are sent, and
``s_axis_doc_tready`` stays low for a few cycles after the release.

Modes
-----

The interface document (Modes) gives each mode's pin values and when the static pins
may change. The flow leaves ``test_mode`` and ``mbist_mode`` untimed, and ``scan_en``
moves the cluster between shift and capture.

=========  ===========================================  ==================  ===================================
mode       how it is entered                            clocks running      what the chip sees
=========  ===========================================  ==================  ===================================
func       both resets released with the test and BIST  ``clk``, ``pclk``   one row per document, in order
           pins low, then a query loaded over APB
           (specification, Query load)
bist       ``mbist_mode`` raised with ``test_mode``     ``clk``, ``pclk``   document input held off, result on
           low, which starts a run                                          ``mbist_done`` and ``mbist_fail``
capture    ``test_mode`` raised, ``scan_en`` low        ``clk`` at speed    launch and capture pulses in every
                                                                            group after each shift
shift      ``test_mode`` and ``scan_en`` raised         ``clk``             the groups shift in turn
=========  ===========================================  ==================  ===================================

Port budgets
------------

The budgets are those of the top's port constraints
(``constraints/dbmd_cluster/ports.sdc``), with the figures of the top's locked limits.
Each delay is the part of the period used outside the cluster, counted from the mean
clock arrival at the cluster's registers. Every minimum delay is 0.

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
- Each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output is timed with a load
  of 4 fF, so the chip must place a register or buffer beside each pin. Much wire
  between the pin and that cell would break the budget.
- Cells and nets are derated by 5% early and late, and 35 ps of setup and 8 ps of hold
  uncertainty are added at every corner (the top's clock constraints).
- Hold is checked with minimum delays of 0. The cluster thus assumes that no input
  changes before the clock edge at its mean arrival, and the chip's registers must
  meet hold on outputs that change right after that edge.
- Outside shift, ``scan_out`` is not timed, since the tester strobes it only in shift.

IR drop
-------

The specification (Power and IR) shares the cluster's IR limit between the lane and
the top's grid, because their drops add, and the two shares use all of it. Both are
counted from the bumps, each taken as an ideal source at the supply of sign-off's power
corner (run record Static IR per workload). The chip must therefore leave the whole
limit to the cluster below its bumps, and budget the drop in its own bumps, package and
redistribution layer outside it. In run 21 the shift workload came close to the decode
workload in drop on VDD, so the chip should not count on the stagger for a lower shift
current.

Test access
-----------

Scan is mux-D with a test controller on the ungated clock. Each shift group's chains
run through its two lanes, lane chain for lane chain, the top's own chains belong to
group 0, and no chain crosses a group (specification, Scan shift and capture).

In shift the groups take ``clk`` pulses in turn, and a rise of ``scan_en`` restarts
the sequence with group 0 (specification, Scan shift and capture). Counted from the
clock edge at which the test controller first samples ``scan_en`` high, group
(c - 2) mod 4 shifts on core cycle c. The chain flush testbench drives and checks
exactly that (run record Scan chain map and flush). The tester launches a group's
``scan_in`` bits and strobes its ``scan_out`` against that group's pulses, and the
shift constraints give each scan port half a group period against its group's clock.

Each lane chain and each of the top's own chains ends on a lockup latch that is open
while the clock is low (specification, Scan shift and capture, and run record Scan
chain map and flush). The link from one lane of a group to the next therefore has
half a core cycle of hold margin, and each ``scan_out`` changes when its group's pulse
falls and holds until that group's next pulse. Outside the test modes ``scan_out`` is
held low. A chip that joins cluster chains to other chains must join only chains that
shift on the same core cycle, or put a lockup latch in the link. The clusters shift in
phase only if ``scan_en`` reaches all of them in the same core cycle.

When the controller sees ``scan_en`` fall, every group gets the same launch and
capture pulses, however long the tester runs ``clk`` (specification, Scan shift and
capture). ``make scan-capture`` checked this on lane run 24's final netlist and run
24's top netlist after its clock tree. It counted the specified pulses in every group
and the unload starting from group 0, and the unloaded bits matched the RTL (run record
Scan chain map and flush, section Scan capture).

The chain map (run record Scan chain map and flush, with ``runs/scan_chain_map.csv``)
gives each chain's group, lanes, length, polarity and first and last flop. A chain with
an odd number of inversions returns its data inverted. The present map was made from
lane run 23's final netlist and trial 31's top netlist after its clock tree. Its lane
chains hold 751 and 752 flops and its top chains 1,502 to 2,490, the longest being the
top's own, which set the shift length. The stitch does not change after placement, but
``make scan-map`` must make the map again on the final netlists before any test
pattern is written.

Memory BIST
-----------

From the chip, BIST is entered by raising ``mbist_mode`` with ``test_mode`` low, and
the run starts on that rise (specification, Memory BIST). ``mbist_done`` rises at the
end of the run and ``mbist_fail`` shows whether any macro failed. Over APB,
``BIST_CTRL`` starts another run and ``BIST_FAIL0`` to ``BIST_FAIL2`` give the fail bit
of each macro (interface document, Registers). A chip controller can run every cluster
at once and read the two pins of each. On lane run 23's final netlist with trial 31's
top after its clock tree, ``mbist_done`` rose 2,596 cycles after reset with
``mbist_fail`` low (run record Scan chain map and flush). The document store and the
tries lose their contents, so the query must be loaded again before the cluster
returns to func.

BIST makes one access a cycle on every 256-row macro during its march. At the stated
macro power that is about 130 mW of memory power a cluster, several times that of the
decode workload, and no IR analysis covers it.

Hand-off views
--------------

``make handoff`` writes the GDS, LEF, Liberty at SS, TT and FF (one corner a session,
clock ports undriven), netlist, SPEF and the flat SDC of each mode for both levels,
with a manifest that marks every view resting on the typical-only SRAM models as an
estimate. It has been tried on run 22e's lane and run 21's top only, and no view of
the top has been written from a routed database of the present floorplan. The PDK's
SRAM macros have no layout, so their cells are empty in the GDS, as in any stock ASAP7
block.

The PDK's LEF has no OVERLAP layer, so the top's abstract gives the L by its
obstructions alone. The views script cuts every obstruction that covers the whole box
back to the two arms, which leaves the notch free on every layer, and the chip's
placer must accept the DMA engine inside the cluster's box.

OpenROAD's ``write_abstract_lef`` puts one obstruction over the whole outline on each
layer that a block uses, and that obstruction would also cover the block's own pins.
The views stage therefore cuts each signal pin, grown by one track pitch of its layer
on every side, out of the obstructions on the pin's layer
(``flow/backend/lef_cutout.tcl``), and fails if any signal pin is still covered. The
lane's pins are on M4 at its edge, so the cut-outs reach the edge, and a router at the
next level comes in on M4 from outside. The obstructions on a layer with cut-outs carry
the layer's minimum width as their design rule width (``DESIGNRULEWIDTH 0.024`` on M4).
A router that takes them for wide shapes keeps 72 nm from them and finds no access
point on the pins, as run 24's top did. ``make pin-cutouts`` reads the routed lane and
fails if a shape of any other net, a special wire or an instance lies open in a
cut-out, or if a shape wider than the minimum width lies within 72 nm of a cut-out or
of the outline.

Known limits and open items
---------------------------

The open items stand in the pending list (``signoff/pending``) with their figures.
Those that matter to the chip are below. Every figure through a memory rests on the
PDK's typical-only views, derated, and on the stated memory power, so the timing,
power and IR figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - item
     - state
     - run
   * - top sign-off
     - not signed off. The last whole sign-off run ended SIGNOFF FAIL with 19 checks
       passed.
     - run 21 (old floorplan and RTL)
   * - global route of the present floorplan
     - overflow 314 and setup -3.73 ns at SS, on broadcast nets that the router sends
       round the die (run record Top floorplan around the inner corner)
     - run 25, repeating trial 39
   * - detailed route of the present floorplan
     - 963 violations after the router's last pass, 666 at the lanes' pin edges and 297
       over the lanes, nearly all shorts of top wires with the lanes' obstructions. A
       cut-out of the minimum spacing across each pin is the next to try and has not
       been routed.
     - trial 46 (scratch build of run 25's placement)
   * - timing of the last routed top
     - setup -7.490 ns at SS in func, hold -59.7 ps at FF, 582 violations in the routing
       check,
       DRC 3 of 9 rules, 21 LVS shorts, and 1,880 pins over the slew limit
     - run 21
   * - clock tree
     - core-domain skew 228.2 ps across the hierarchy against 100 ps, port-register
       spread 192.6 ps at FF against the specification's limit (Clocks), and port skew
       62.4 ps at FF in sign-off's clocks check. The tree of equal steps is in the flow
       but not yet judged after routing, so the insertion delays above will change. The
       spread cannot meet its limit until the lane's own port registers come closer,
       since they span 52.4 ps at SS.
     - run 21, and run 23's views for the lane's span
   * - IR drop
     - sign-off's check reads 4.22% on VDD and 4.66% on VSS at the decode workload and
       3.53% and 3.16% at the shift workload, against the top's share. The grid
       planned by layer is not built, and until it is the chip cannot count on the
       cluster staying within its share.
     - run 21
   * - bump map
     - written from the present floorplan, 162 bumps a rail, and no IR run has used it
     - trial 31's floorplan
   * - ECO stage
     - the top has none after routing. The lane's ECO stage ends with a second hold
       repair on its own routed wires, and the lane after it passes its whole sign-off
       run.
     - lane runs 23 and 24
   * - netlist checks
     - chain flush, BIST, four-state and scan capture pass on the top's netlist after
       its clock tree, and none has run on a final top netlist
     - lane run 23 with trial 31, lane run 24 with run 24's top
   * - BIST power
     - about 130 mW of memory power a cluster at the stated macro figures, with no IR
       analysis
     - none
   * - top mutants
     - 23 of 30 caught against a bar of 26, a verification item that does not change
       the ports
     - ``signoff run`` mutants on the document-store RTL (run record Testbench runs)
