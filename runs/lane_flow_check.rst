Flow check of the lane
======================

``make ci-flow`` takes the lane through global placement and then runs
flow/check_floorplan.tcl on the globally placed database. The check reads the
committed constraints again on that netlist and holds the database and the flow
settings to the floorplan and scan targets. It exits non-zero on the first run
with any failure.

=============  ==============================================================
check          what fails it
=============  ==============================================================
sdc            a name in the constraints that matches no object
constrained    check_setup: unconstrained endpoint, clock missing, input
               delay missing, multiple clocks, loop
supply         a supply pin left off VDD or VSS by the stored global
               connections, or a grid that misses a macro or a row
macros         a macro outside the core, off the site grid, not locked, or
               overlapping another
halo           a row inside a macro's 1.08 um keep-out
outline        core aspect more than 2% from 1:1.6
utilization    cells and macros over the core more than 5 points from 50%
orientation    data macros not in an MY column and an R0 column with a 25 to
               35 um channel, check macros not behind the right column in MY
pins           a signal pin off the right edge or off M4, or a group between
               or below the row port and the broadcast
layers         routing layers other than M2 to M6, grid shapes above M6
scan           an SE pin off scan_en, a chain that does not end on the lockup
               latch of its scan_out, chains more than one flop apart in
               length, or a scan flop on no chain
=============  ==============================================================

Each check was seen to fail once, on a bad copy of the globally placed lane or
of its constraints kept in the build folder:

=====================================  ======================================================
bad input                              verdict
=====================================  ======================================================
constraints without port budgets       constrained: 305 input ports missing set_input_delay,
                                       5911 unconstrained endpoints
an exception on a port that is absent  sdc: port 'row_datum' not found
trie macro moved onto a check macro    macros: overlap; halo: 182 rows inside the keep-out
ground connection rule removed         supply: 4938 supply pins unconnected
one data macro flipped                 orientation: data macros must be two MY and two R0
one scan flop's SI disconnected        scan: chain 5 ends short (292 flops), 5071 of 5461
                                       chained; constrained: 1 unconstrained endpoint
row_valid moved to the left edge       pins: pin off the right edge
LANE_UTILIZATION = 60                  utilization: 49.6%, target 60%
MAX_ROUTING_LAYER = M7                 layers: routing layers M2 to M7
=====================================  ======================================================

On the good database every check passes. The grid check runs with
``-floorplanning`` because cells are not legalized at this stage, so it covers
macros and rows but not each cell's rails. The run from a clean build folder takes
about 6 minutes on 4 threads: synthesis 1.5, floorplan 1, global placement 2.6
and the check 0.3.
