Top clock tree
==============

The top's tree runs from ``clk`` through the four group gates to the lanes' clock
pins and the top's own registers, all of which sit behind gate 0 (``core_clk``),
together with the APB registers behind the test clock mux and nine functional
clock gates in the collector. The flow's ``make cts-top`` builds it with the same
hooks as the lane (BUFx12, M5 wire estimate, constraints read again after the tree)
and then repairs both corners. None of the trials below passed, so the top has no
clock tree, routing or GDS yet. The figures come from single sessions on the placed
top (run 12), reported before any repair, at SS with placement parasitics.

=====  ==============================  ===========  ============  ===============
trial  lane views and settings         delay        register      outcome
                                       buffers      latency (ns)
=====  ==============================  ===========  ============  ===============
1      placed lane, stock settings     956          2.4 to 5.6    setup -5.0 ns
2      as 1, -delay_buffer_derate 0    956          2.4 to 5.6    no change
3      as 1, -no_insertion_delay       none         0.27 to 5.4   lane 5 at 5.4 ns
4      routed lane, stock settings     67           0.56 to 1.08  hold -146.6 ps
                                                                  after 11,277
                                                                  hold buffers,
                                                                  RSZ-0060
5      as 4, 100 um between buffers,   64           0.52 to 1.03  hold -216 ps,
       balanced levels                                            setup -981 ps
6      as 4, 80 um between buffers,    64           0.74 to 1.52  hold -661 ps,
       50 um clusters, no repair of                               setup -1,006 ps
       the clock nets
=====  ==============================  ===========  ============  ===============

Trials 1 to 3 read the lane's views written from its placed database, where the
lane's clock pin still drove 5,400 flops without a tree, so the net of lane 5's
clock pin carried 2.8 pF. The gate that drove it ran at 10.7 ns of slew, and the tree builder's
latency balancing put chains of up to 300 delay buffers ahead of gate 0 to match.
Views of a lane without its clock tree must not feed the top's tree; the flow now
builds the top's tree only on the routed lane's views.

Trials 4 and 5 read the routed lane's views (latency 239 ps). The tree builder
cloned group gate 2, so lanes 4 and 5 each have a gate of their own; the shift
constraints now give every copy of a group's gate a clock of the group's waveform.
The top's own registers then arrive between 0.56 and 1.08 ns. Gate 0 drives 4,387 of
them spread over the whole L, from the strip at the notch to the spine and the
relays in the channels, and the long leaf wires that the tree's repair buffers
afterwards add up to 200 ps to some branches only. The registers that take the
document stream (``u_dispatcher/doc_last``, 1.04 ns) then lie 230 ps after the
register that the port budgets count from (0.81 ns), and hold repair at the ports
and between relay stages ran out of buffers.

Trunk and gate copies
---------------------

The flow now builds the top's tree in three steps (flow/backend/top_clock_trunk.tcl
and top_clock_balance.tcl), and the tree builder only builds leaf trees:

1. Every group gate is copied next to its loads. Each lane's clock pin gets a copy
   of its group's gate, and gate 0's registers are split into groups of at most 120
   registers within 90 um (half perimeter), each behind a copy of gate 0 at the
   register nearest the group's centre. The collector's clock gates and the test
   clock mux each get a copy too. All copies share their group's enable, which
   repair then buffers. The original gates serve as the first copies.
2. An ungated trunk runs from ``clk`` to every copy along the shortest path through
   the free cells of the core (a 4 um grid outside the lanes, their halos and the
   notch). Repeaters (BUFx16f) are placed from the leaves up, so that no repeater
   drives more than 130 um of wire, and a branch that leaves the path to the
   farthest copy gets a repeater of its own.
3. After the tree builder, the mean clock arrival of each unit's registers is
   measured at SS, a lane counting its clock pin plus the middle of its clock
   tree range (239 ps). Chains of BUFx2 pads go in front of the trunk's nodes,
   as far up the trunk as every unit below still needs them, in three rounds short
   of the need and a last one after legalization. The tree is then fixed in place,
   so that repair's legalization cannot move it.

The copies keep the lanes and the relays beside them on one trunk until close to
both, which the single gates at the hub could not, since every branch there split
at the gates. The shift constraints find each lane's gate by walking back from its
clock pin, so each lane's copy gets its group's generated clock. The top's own
registers behind other copies of gate 0 are timed on ``clk`` in shift, which is
stricter than their group clock.

=====  ===============================  =====  ======  ===========  ===========
trial  settings                         pads   unit    setup after  hold after
                                               spread  repair (ps)  repair (ps)
=====  ===============================  =====  ======  ===========  ===========
7      taps behind the hub's gates,     705    39.8    -264.0       -69.7,
       BUFx12 every 80 um                                           9,613 hold
                                                                    buffers
8      gate copies, BUFx16f, 130 um,    1,013  68.0    stopped      stopped
       enables unbuffered                              (ODB-0370)
9      as 8, enables buffered, lanes    1,354  76.1    stopped      stopped,
       120 ps early at SS                                           RSZ-0060
10     lanes 40 ps early, hold margin   1,128  58.1    -343.7       -98.4,
       0 at the top                                                 6,790 hold
                                                                    buffers
=====  ===============================  =====  ======  ===========  ===========

The unit spread is the flow's own figure at SS with placement parasitics and
clock wires at M5's resistance (set_wire_rc -clock -layer M5). Trial 10 is the
flow's tree (commit 90e25ea), with units between 844 and 902 ps at SS.

Trial 7 balanced every unit at SS, but the flow's repair then legalized 9,613
hold buffers among the tree and moved it, which is why the tree is now fixed in
place. In trial 8 every gate copy had its group's enable on one unbuffered net, and
repair could not buffer it under dont_touch (ODB-0370). Trial 9 showed the corner
problem: the lane's clock tree scales less from SS to FF (0.66) than pads and
repeaters do here (0.5), so lanes that are balanced at SS arrive 40 to 90 ps late
at FF, and the paths into them need hold buffers at FF. Aiming the lanes 120 ps
early at SS moved the misses to the lanes' outputs at SS instead (-135 ps from
``u_lane5/row_data`` into its row relay), and hold repair ran out of buffers. Trial
10 aims the lanes 40 ps early and repairs hold to zero margin, which still takes
6,790 hold buffers.

The remaining setup misses after trial 10 are paths that only the flow's
constraints have: the scan ports into the lanes and the lane-to-lane scan links at
half the core period (sign-off times them on the group clock's 4.704 ns in shift),
and the APB address against ``clk``'s budget. The hold figure is the scan input
``scan_in[32]`` into an APB register, whose port budget counts from the mean clock
arrival.

Open: a balance that holds at both corners, for example by pads that scale like
the lane's tree, or by balancing at FF as well, which would cut the hold buffers at
the lane interfaces, and the long latency itself (about 0.87 ns at SS), of which
the derates take 5% on each side of every path that splits early on the trunk.

Equal steps from a delay line
-----------------------------

Review finding R16 asks for branches of equal wire length and buffer count, built
from the lane's own kind of cell and wire, so that the balance holds at SS and FF.
The pads of trial 10 scale by 0.5 from SS to FF and the lane's tree by 0.66, which
is why no single setting of trial 10 balanced both corners. The tree is now built
as follows (flow/backend/top_clock_trunk.tcl, top_clock_balance.tcl and the clock
section of flow/dbmd_cluster/backend.mk):

1. A delay line of BUFx12_L stages, 30 um apart, stands at the root (511.1, 292.0
   um, the inner corner). Each kind of branch (lane pins, register taps, group
   gates, the test clock mux) starts from a stage of its own.
2. Every lane clock pin and every register tap is reached over nine BUFx12_L steps,
   six of 73.6 um along the row channel to a split point and three of 62.4 um up or
   down its leg, with no pads. Register taps group at most 150 sinks within 70 um.
3. After the tree builder, the top's registers are aligned to the lanes' port
   registers at both corners: each kind of branch moves by whole delay stages, the
   spare stages past the last branch are dropped, and the last repeater of each
   register branch is sized from the lane's buffer family. The lanes' port
   registers are taken to arrive at a fixed time after the lane's clock pin
   (``CLOCK_LANE_PORT_LATENCY``), read from the routed lane's own timing.

The first trial was made in a scratch build only, on trial 23's placed netlist and
run 21's lane views, at four threads. Figures are the flow's own at the clock tree
stage (placement parasitics, clock wires at M5) and after global routing:

==========================================  ===============  ===============
figure                                      SS               FF
==========================================  ===============  ===============
port register spread by lane, after the     55.1 to 72.9 ps  50.8 to 64.5 ps
tree builder
port register spread by lane, trimmed       18.2 to 22.6 ps  13.3 to 18.0 ps
top registers against lane port registers   38.2 ps          27.4 ps
(skew)
top register units from the lanes' port     -12.7 to +4.7    -17.6 to +6.8
registers, trimmed                          ps               ps
setup and hold after the tree and repair    -323.6 ps,       
                                            hold -0.1 ps
global route, setup WNS                     -4,401.7 ps      -4,150.8 ps
global route, hold WNS                      -49.4 ps         -62.2 ps
hold buffers, share of cell area            3.07%
==========================================  ===============  ===============

The trimmed spread and skew meet the targets at the clock tree stage (25 ps and 100
ps), and the hold buffers fell from 7.69% (trial 10's arrangement on trial 23) to
3.07%. After global routing the balance drifts to 23 to 52 ps at SS, since the clock
wires detour through the congested channels like every other net, and hold misses
by 60.7 ps at FF, with shift hold at -39 ps at the scan inputs of lanes 4 and 6.
The tree has not been run under make, nor on the lane of the document store, whose
port register latency must be read again before ``CLOCK_LANE_PORT_LATENCY`` is
valid for it.
