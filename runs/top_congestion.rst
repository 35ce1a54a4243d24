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
