Top congestion
==============

Run 13 (``top_routed.rst``) ended global route with 364,978 overflowed edges,
and its first detailed routing pass with over a million violations. This record
covers the trials that followed, all from the clock tree of ``top_clock_tree.rst``
and, up to trial 17, on lane run 16's views in a scratch build.

Cause
-----

We read the router's guides of run 13 against the floorplan's regions (the strip,
the row channel, the spine, the hub, the 12 um channels and the 3.9 um gap between
lane 5 and the notch). Averaged over their length the channels were within their
track count (about 340 vertical wires against 576 tracks in each 12 um channel,
346 horizontal against 558 in the row channel), but the gap beside the notch was
full (185 of 187), and the overflow lay over the lanes: 180,000 um of horizontal
and 95,000 um of vertical wire on layers that the lanes block. The nets behind it
were the collector's own (it had spilled 845 cells into the channel beside lane
4), the core control's and the dispatcher's (the core control sat in five regions
at once, 383 of its cells in the gap), and the group 3 broadcast, whose relay sat
in the hub and crossed lane 6 to reach its pins.

Fix
---

Wide buses now cross the lanes straight on M7 and run along the strip, the row
channel and the spine, and the narrow channels carry only the last hop to each
lane's pins, which all lie on M4 in the lower 97 um of the lane's port edge.

- ``flow/dbmd_cluster/relays.tcl`` places the relay registers, the trie word
  registers and the core control by script (FIRM through global placement):
  broadcast relays beside their lanes' channels in the strip and the row channel,
  the second stage of group 3 above lanes 6 and 7, the row relays in the hub and
  the spine below it, the trie word registers in the row channel and the core
  control in the spine beside the APB registers.
- ``flow/dbmd_cluster/hops.tcl`` runs before the placement repair. It legalizes,
  moves each held register's output inverter and single-load input gate next to
  it, and then buffers every wire between the strip, the row channel and the spine
  at both ends, so that the wire between the two buffers crosses one lane and
  nothing else (it is kept out of repair, since a buffer over a lane lands in a
  channel). The crossings are spread over 60 um inside the lane's column.
- Timing-driven placement no longer keeps its own repair buffers
  (``GPL_KEEP_OVERFLOW = 0``), since those on the crossing wires had been legalized
  into the channels.
- The clock gates' enable nets are kept as they are through the tree's repair. A
  placement with the gate copies further apart made repair rebuffer one of them,
  which stopped on the gates that the repair may not touch (ODB-0370).
- Global routing uses CUGR (``-use_cugr``) in place of FastRoute, for the reason
  below.

Trials
------

=====  ==================================================  ==========================  ==========  =============
trial  what changed                                        global route overflow       hold        hold buffers
                                                                                       (FF, ps)
=====  ==================================================  ==========================  ==========  =============
13     run 13                                              364,978 (FastRoute)         -98.0       6,790
14     relays and core control placed by script; only      259,456 (FastRoute)         -87.3       4,855
       339 crossings buffered, since placement's own
       buffers sat on the others
15     placement's buffers dropped, 1,374 crossings        403,558 (FastRoute)         -55.1       5,359
       buffered
16     crossings spread over 60 um, M7 kept at 90% of      391,777 (FastRoute)         -64.0       5,425
       its tracks
16     the same, FastRoute's ``-resistance_aware``         391,876 (FastRoute)
16     the same, CUGR                                      74,467 (CUGR's count)
17     legalized before the crossings (1,447), CUGR        73,406 (CUGR's count)       -35.2       5,005
=====  ==================================================  ==========================  ==========  =============

Trials 15 and 16 moved the overflow rather than removing it. FastRoute laid the
crossing wires straight over the lanes, but on M3 and M5, where the lanes leave no
tracks, while M7 above them stayed at 4% use:

.. code-block:: text

   trial 16, FastRoute: crossing wires by layer (um)   M3 208,075   M5 69,682   M7 46,866
   trial 16, CUGR:                                      M3 24,991    M5 15,176   M7 272,804

With CUGR the vertical wire on M3 and M5 over the lanes fell from 205,000 um to
about 11,000 um, and the horizontal wire over them from 132,000 um to 81,000 um.
CUGR counts overflow in its own units, so its figure is not comparable with
FastRoute's edge count; the detailed router's violations are the measure.

Open
----

CUGR sent 79 nets of trial 17 on detours of over 800 um (one crossing wire went
down lane 4, along the spine, up the die's left edge and back along the strip,
1.6 mm for a 220 um hop), and repair after global routing is still skipped, so
setup at global route is -5,425.6 ps at SS (trie word to the dispatcher's document
register, and lane 4 and 5 ports). Hold is -35.2 ps at FF. Those paths need the
detours removed (more M7 room at the crossings' ends) and repair after global
routing, which CUGR's incremental mode may now make affordable. Neither was tried.

Trials after run 19
-------------------

We read run 19's global routes against the row channel. At x = 350 um, between
lanes 4 and 5, 553 horizontal wires crossed it on M2, M4 and M6, against about
250 M4 and 175 M6 tracks. The largest share (247) were the outputs of crossings
that land there: every document bit lands once, halfway between its flop in the
group 2 relay and its flop in the group 3 relay's first stage, and runs 30 um to
each side. The dispatcher's own logic (86 wires) and the buffers on lane 5's row
outputs (81) came next. Of the 44,133 nets, 684 had global routes over 1.5 times
their half perimeter plus 100 um, and 77,264 um of route lay over the lanes on
M3 to M6, where the lanes leave no tracks.

Each trial ran from the floorplan to global route in a scratch build on the same
synthesis and lane views as run 19. Run 19's own flow, repeated, gave its figures
exactly (75,696 and -4,691.7 ps). Setup is the flow's at SS after global route.

=====  ==============================================  =========  =========  ========
trial  what changed from run 19                        overflow   WNS (ps)   TNS (ns)
                                                       (CUGR)
=====  ==============================================  =========  =========  ========
19     none (repeated)                                 75,696     -4,691.7   -446.0
20a    pins as wide as their layer's wire, on its      74,985     -5,847.2   -313.7
       own track (run 20)
20b    20a, and the document pins at twice the pitch   114,600    -8,321.8   -1,154.9
20c    20b, a crossing at its end's own x, lane 5's    116,867    -7,002.7   -1,145.5
       row relay in the spine
20d    20c and a soft placement blockage over the      120,129    -5,660.8   -1,260.8
       row channel
20e    20b, a crossing for each relay of a document    100,382    -6,063.0   -1,039.1
       bit, each at its load's own x
20f    20e and lane 5's row relay in the spine         106,384    -5,979.7   -699.8
20g    20f and a denser grid (M5 and M7 at half        131,861    -6,487.6   -1,450.2
       pitch, two more M6 pairs in the row channel)
20h    as 20f on run 19's pins                         108,734    -6,770.5   -624.2
20i    as 20f on 20a's pins                            109,526    -6,740.9   -592.2
20j    20a and one more row under the notch            84,150     -6,789.9   -614.5
20k    20j synthesized again on the lane's present      86,271     -8,424.8   -564.3
       abstract
=====  ==============================================  =========  =========  ========

The split crossings did what they were for: in trial 20h the crossings' outputs
at x = 350 um fell from 247 to 7. Yet the wires over the lanes on M3 to M6 rose
to 87,377 um and the detours to 902, and 120 crossing wires now ran along the row
channel themselves, since the global router brought them down to M1 elsewhere
than over their landing buffers. Lane 5's row relay in the spine cut the repair
buffers' wires at x = 350 um from 81 to 10 (trial 20d), but its 141 crossings
added to the spine under lane 4. Neither change is kept. The soft blockage left 266 of the dispatcher's
496 cells in the row channel and moved the core control's up to 738, and is not
kept either. The denser grid is in ``ir.rst``.

Placements that differ by one row of sites (trial 20j) or by the pin widths
alone (20a) move the overflow by 10% and TNS by a factor of two, and the lane
master's obstructions 36 nm higher (20k, whose placement is 20j's exactly) move WNS
by 1.6 ns, so a single trial decides little. Run 20 is 20a, kept because its pins are needed in any case and
its TNS is the lowest; it is routed and judged in ``top_routed.rst``.

Trials on run 21's synthesis
----------------------------

Run 21 is the top of ``make signoff`` from a clean checkout (``top_routed.rst``,
Run 21). Its global route gave trial 20k's figures exactly: 86,271 overflow,
-8,424.8 ps and -564.3 ns at SS, hold -90.9 ps at SS and -37.4 ps at FF. Each trial
below ran from the floorplan to global route in a scratch build on run 21's
synthesis and lane views, at four threads, and none is in the flow.

The first asked whether repair after global routing could shorten the detours'
wires. With ``SKIP_INCREMENTAL_REPAIR = 0`` (and ``-allow_congestion`` on the
incremental routes) on run 20's clock tree, repair_design stopped after 5,000 of
46,229 nets:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'wire47529/Y'
   and net 'net47528' at grid (476235, 248235): found route to 9 pins, expected 10

CUGR's routes leave some pins out of the tree that repair reads; the same error
after CUGR is reported against the flow on other designs. Repair after global
routing therefore stays off while CUGR routes the top.

The others moved the broadcast of groups 2 and 3 out of the middle of the row
channel. Lane 5 faces the notch (R0), the right column moves towards the notch so
that lane 5's pins have a channel of their own, and the relay of group 2 and the
first stage of group 3 stand at the hub's upper-left corner, beside the foot of
that channel. Lane 5's row relay moves up beside them.

=====  ===============================================  =========  =========  =========  ========  ==========
trial  what changed from run 21                         crossings  overflow   WNS (ps)   TNS (ns)  hold at FF
                                                                   (CUGR)                          (ps)
=====  ===============================================  =========  =========  =========  ========  ==========
21     none (the clean run)                             1,451      86,271     -8,424.8   -564.3    -37.4
21a    right column against the notch (3.84 um left     688        stopped
       between the columns, 11.88 um at the notch)
21b    right column halfway (7.86 um and 7.88 um), the  676        110,179    -8,682.6   -1,631.8  -534.7
       broadcast down the channel at the notch
21c    21b, and the broadcast to those relays crosses   949        73,783     -5,557.6   -1,032.8  -37.6
       lane 5 on M7 and lands at the row channel's
       east end
=====  ===============================================  =========  =========  =========  ========  ==========

In 21a the taps took most of the 1.62 um rows left between the middle and right
columns, and 17 of the repair buffers placed there on wires along that channel
found no site within the legalizer's reach (DPL-0036). In 21b repair buffered the
broadcast down the 7.88 um channel beside lane 5, which then overflowed along
lane 5's whole port edge; its hold miss was not read further. 21c sent the
broadcast over lane 5 on M7 as a crossing, which left that channel and the
middle of the row channel cooler than in run 21 and gave the lowest overflow and
WNS of any trial, but TNS nearly doubled and the row channel over columns 0 and 1,
which holds group 0's second stage, the launches of lanes 2 and 3's rows and the
trie word registers, stayed as full as before. Its gains are of the size that one
row of placement moves, so it is not taken into the flow on this evidence.
