Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, working
concrete cases through it (R1 to R11). A second set of cases, also from reading the
plan, came later (S1 to S4). Revision 2 of the plan was reviewed the same way (R12 to
R16), and L1 to L7 are faults found in the work done before it. Each finding was fixed
in the plan or the specification unless its row says otherwise. The last column names
the bench run (``+test=NAME``), the Murphi model or the flow run that covers it, or
marks the finding open where that run does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - 32 columns with a 3-bit type and a 4-bit inline length need 256 bits before any status
     - high
     - one 5-bit code per column folds type and inline length, so 32 + 160 bits leave 64 for status
     - every bench run compares headers bit for bit, and ``random`` draws every code
   * - R2
     - a 100-byte document after power-up, with the window also reading row 4, which holds random bits and fails ECC
     - high
     - only words holding bytes of the current document are checked, and later words are forced to zero (with the address wrap of R12)
     - ``stale``, and gate-level runs from random and all-ones memory (not yet run)
   * - R3
     - one-beat documents with rows held back, 80 in flight against 64 FIFO entries
     - high
     - dispatch waits for a free FIFO entry as well as room in the lane, and the FIFO is 128 deep
     - the Murphi ordering model and ``backpressure``
   * - R4
     - an 8 KB document among 512-byte ones stalls input to 67 to 77%
     - medium
     - row slots in halves (16 rows of 16 columns or 8 of 32), FIFO 128 deep, then the document store (L1)
     - ``mixed`` asserts 99% of beats
   * - R5
     - 15 of 16 query keys absent, giving 65 element steps and 130 cycles for a 128-cycle slot
     - high
     - a trie step that consumes no element takes one cycle, and siblings sit at consecutive addresses
     - ``absent`` prints its own beat figure
   * - R6
     - 9-byte keys at KEY_WIDTH 8 cost 4 cycles an element, and KEY_WIDTH 20 pushes a value out of the window
     - medium
     - each further chunk costs one cycle, its nodes read ahead from consecutive addresses. KEY_WIDTH 8 is chosen by area and keeps the value in the window.
     - ``random`` (long keys) and the run record Lane size against KEY_WIDTH
   * - R7
     - a reload leaves lanes decoding with the old and new query at once
     - high
     - the load drains the cluster, and the row status carries the epoch
     - ``reload``
   * - R8
     - case analysis makes each root gate's enable constant, and OpenSTA passes no edge
     - high
     - each gate's enable is a flop on the ungated clock, and its test enable is tied low
     - the CI flow check of unclocked registers and ``shift``
   * - R9
     - shift at the full core rate leaves 0 ps for the scan-out latch and 283 um of wire
     - high
     - group gates at the top, whose outputs are the shift clocks at 4.704 ns
     - shift-mode timing at both levels
   * - R10
     - lane port registers 90 ps from the top's mean clock arrival
     - medium
     - the top's tree is balanced to the routed lane's latency, within 25 ps
     - ``make timing-checks`` (port-register spread), open with R16
   * - R11
     - 291 document wires cannot turn down beside the upper group 2 lane
     - high
     - document pins above the upper row, input registers in the strip there
     - placed-top congestion map and input timing
   * - S1
     - a query loaded one node per commit decodes documents with a half-written trie
     - high
     - begin, node writes and commit, with dispatch stopped from begin to commit and the epoch raised once
     - ``reload`` (documents keep arriving during the load)
   * - S2
     - eight 8 KB documents, then 512-byte ones, fill every bank by about cycle 2,270, and input stalls
     - medium
     - the document store (the first answer eased requirement 3, see L1)
     - ``mixed`` asserts 99% and gives 100.00% (run record Testbench runs)
   * - S3
     - after shift, the gate enables still hold the shift pattern, so groups get different capture pulse counts
     - high
     - a test controller samples ``scan_en`` and drives the flops' scan enable. The gates close around each change, then give exactly two capture pulses, then shift from phase 0.
     - ``shift`` (capture pulse counts per group), and ``make scan-capture`` on the netlists (pulses per group and the captured state against the RTL)
   * - S4
     - two long keys sharing a 16-byte first chunk, of which the second returns null, and a 200-byte key that needs 13 levels
     - high
     - chunk nodes are never shared between keys, and the depth limit counts map levels only
     - ``random`` (shared long prefixes, 200-byte keys)
   * - R12
     - an 8 KB document A in rows 0 to 255 and a 512-byte B in 256 to 271, both walked. An 8 KB C runs from row 272 round to row 15, and a stale test against C's last row address zeroes every word from row 272 on, so C decodes empty.
     - high
     - ring rows wrap modulo 512, and a word is checked only when its document offset is below the document's length, never by ring row address
     - ``stale``, with a 100-row document across the end of the store (rows 457 to 44) and short documents after long ones. A window that takes rows below the first ring row as past the end fails it (the run never finishes).
   * - R13
     - a lane holds 256 unwalked rows and takes an 8,224-byte packet. Its 257th row lands on the oldest queued document with valid check bits, so that row is wrong with no flag.
     - high
     - at most 256 rows of a packet are written, the rest dropped up to tlast, and the row flagged oversize. A start reserves 256 rows.
     - ``backpressure``, with packets of 8,224 to 12,000 bytes behind a queued 200-row document in every lane, which an RTL writing past row 255 fails, and the oversize copy of the Murphi model (19,652,016 states, no error, in the model notes Ordering protocol model)
   * - R14
     - a child or sibling link that points back (or node 63 with its list open) makes a map holding only ``z`` step between two nodes without consuming the element, and the lane never finishes
     - high
     - every link points forward and inside the loaded nodes, and node writes and commits that break it are refused with PSLVERR
     - ``reload``, with eight refused writes and commits, among them the query whose list is left open, each followed by a good query
   * - R15
     - a 16-row write burst into the bank that the walker reads blocks its refills for 16 cycles. The absent-key query then takes 134 cycles against 128, about 95% of beats.
     - medium
     - rows interleaved across the two banks, so a burst uses each bank every other cycle. A write wins and the read is retried a cycle later.
     - ``mixed`` and ``absent`` at 100.00% on the document-store RTL (run record Testbench runs)
   * - R16
     - lane clock pins at 120 um to 550 um of wire from the inner corner. Branches padded with buffers to match at SS are about 70 ps apart at FF against the 25 ps port-register spread.
     - high
     - branches of equal wire length and buffer count from a trunk in the channels, the lane's own cell and wire types, the spread held at SS and FF
     - open until the skew and port-spread script (``make timing-checks``) and sign-off's clocks check run at SS and FF on the revised top. Run 21, before the change, gave 192.6 ps at FF. The tree is in the flow (run record Top clock tree, section Equal steps from a delay line). At its stage in trial 31 every lane's spread is 52.4 ps at SS, which is the lane's own span of its port registers, so the lane's port registers must come closer before the 25 ps can be met.
   * - L1
     - eight 8 KB documents among 512-byte ones keep 95.72% of input beats. The specification listed the mixes that keep one beat a cycle, which eased requirement 3, and the run passed.
     - high
     - the restriction is removed, since requirement 3 covers every mix of documents of 512 bytes or more. The document store has a credit per row, and each document goes to the lane with the fewest queued rows.
     - ``mixed`` asserts 99% and gives 100.00% of 9,760 beats, and on the two-bank RTL it fails at 95.72% (run record Testbench runs)
   * - L2
     - a loaded trie whose child or continuation index points outside the loaded nodes leaves a lane walking forever, and the specification gave no outcome
     - high
     - the trie write check (R14), with later chunk nodes written with no links
     - ``reload`` with the refusal cases of R14, which an RTL whose refused command still acts fails
   * - L3
     - the upper row of three lanes reached the hub through the 12 um channel between the rows, about 550 horizontal wires against about 425 tracks. Global route sent 600 to 900 nets on detours, and setup missed by about 7.5 ns through run 21 and thirteen trials.
     - high
     - the top rearranged around the inner corner, with horizontal runs only in the spine, the strip and the hub, and the other lanes' wires crossing lane 4 on M7
     - open. Global route of the revised top is held to each region's wire budget (run record Top floorplan around the inner corner). Trial 31 keeps every cut within its tracks on average, with 14,254 overflow left in the collector's block, the spine under lane 4 and the mouths of the channels of lanes 1 and 4, and setup at -3.7 ns at global route.
   * - L4
     - the top's tree balanced every lane to a mean, and its pads and repeaters scale 0.5 from SS to FF against 0.66 for the lane's tree, so lanes balanced at SS arrive 40 to 90 ps late at FF (trial 9 in the run record Top clock tree). Run 21 has 192.6 ps port-register spread at FF and 228.2 ps skew at SS.
     - high
     - the tree of R16
     - open until ``make timing-checks`` and sign-off's clocks check run on the revised top. Run 21 fails both, and both stand in the pending list.
   * - L5
     - the top's grid fed the relays and crossings in the 12 um row channel through one M6 pair, and run 21 gives 5.049% decode IR at 1.25 times the power against 2.0%
     - high
     - the top's share planned by layer (about 3 mV in M9 and M8, 4 mV in M7, 4 mV below), its cells in the hub, the spine and the strip, with only the row stream in the row channel
     - open until ``make ir-workloads`` and sign-off's IR check run on the revised top
   * - L6
     - the top had no ECO stage, so its routed misses (1,880 pins over the slew limit and 158 over their capacitance at run 21) had no step after routing to be repaired in, as the lane's are in its ECO stage
     - medium
     - not fixed yet. The top needs an ECO stage on the routed database, in the lane's form.
     - open, since no such stage or run exists
   * - L7
     - 23 of 30 top mutants caught against a bar of 26 (top runs 18 to 21). Of the seven survivors two are equivalent, three need a macro fault that no input makes, and two change only latency or macro contents in shift.
     - medium
     - not fixed, because the macro-fault mutants need a fault hook that the design check refuses. The survivors are listed with their reasons.
     - ``signoff run`` mutants on the revised RTL (23 of 30), open in the pending list
