Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, working
concrete cases through it. A second set of cases, also from reading the plan, came
later (S1 to S4). Each finding below was fixed in the plan or the specification, and
each serious one is covered by a bench run (``+test=NAME``) or a flow run.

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
     - one 5-bit code per column folds type and inline length; 32 + 160 bits leave 64 for status
     - every bench run compares headers bit for bit; ``random`` draws every code
   * - R2
     - a 100-byte document after power-up; the window also reads row 4, which holds random bits and fails ECC
     - high
     - only words holding bytes of the current document are checked, later words are forced to zero; no address wrap
     - ``stale``; gate-level runs from random and all-ones memory (not yet run)
   * - R3
     - one-beat documents with rows held back: 80 in flight against 64 FIFO entries
     - high
     - dispatch waits for a free FIFO entry as well as a free bank; FIFO 128 deep
     - Murphi ordering model; ``backpressure``
   * - R4
     - an 8 KB document among 512-byte ones stalls input to 67 to 77%
     - medium
     - row slots in halves (16 rows of 16 columns or 8 of 32), FIFO 128 deep; the mixes that hold one beat a cycle are stated
     - ``mixed`` prints its own beat figure
   * - R5
     - 15 of 16 query keys absent: 65 element steps, 130 cycles for a 128-cycle slot
     - high
     - a trie step that consumes no element takes one cycle; siblings at consecutive addresses
     - ``absent`` prints its own beat figure
   * - R6
     - 9-byte keys at KEY_WIDTH 8 cost 4 cycles an element; KEY_WIDTH 20 pushes a value out of the window
     - medium
     - each further chunk costs one cycle, its nodes read ahead from consecutive addresses; KEY_WIDTH 8 was chosen by area, and keeps the value in the window
     - ``random`` (long keys); the sizing record in runs/
   * - R7
     - a reload leaves lanes decoding with the old and new query at once
     - high
     - the load drains the cluster, the row status carries the epoch
     - ``reload``
   * - R8
     - case analysis makes each root gate's enable constant, and OpenSTA passes no edge
     - high
     - each gate's enable is a flop on the ungated clock; test enable tied low
     - CI flow check of unclocked registers; ``shift``
   * - R9
     - shift at the full core rate leaves 0 ps for the scan-out latch and 283 um of wire
     - high
     - group gates at the top; their outputs are the shift clocks at 4.704 ns
     - shift-mode timing at both levels
   * - R10
     - lane port registers 90 ps from the top's mean clock arrival
     - medium
     - the top's tree is balanced to the routed lane's latency, within 25 ps
     - flat timing and skew scripts (not yet built)
   * - R11
     - 291 document wires cannot turn down beside the upper group 2 lane
     - high
     - document pins above the upper row, input registers in the strip there
     - placed-top congestion map and input timing
   * - S1
     - a query loaded one node per commit decodes documents with a half-written trie
     - high
     - begin, node writes and commit: dispatch stays stopped from begin to commit, and the epoch rises once
     - ``reload`` (documents keep arriving during the load)
   * - S2
     - eight 8 KB documents, then 512-byte ones: every bank fills by about cycle 2,270 and input stalls
     - medium
     - not fixed: the specification states the     ` mixes that hold one beat a cycle; the mixed stream's figure is reported, not bound
     - `mixed`` prints its figure (95.72%); listed in signoff/pending
   * - S3
     - after shift, the gate enables still hold the shift pattern, so groups get different capture pulse counts
     - high
     - a test controller samples ``scan_en`` and drives the flops' scan enable; gates close around each change, then exactly two capture pulses, then shift from phase 0
     - ``shift`` (capture pulse counts per group)
   * - S4
     - two long keys sharing a 16-byte first chunk: the second returns null; a 200-byte key needs 13 levels
     - high
     - chunk nodes are never shared between keys; the depth limit counts map levels only
     - ``random`` (shared long prefixes, 200-byte keys)
