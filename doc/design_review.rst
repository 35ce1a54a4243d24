Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, working
concrete cases through it. A second set of cases, also from reading the plan, came
later (S1 to S4). Each finding below was fixed in the plan or the specification, and
each serious one is covered by a bench run (``+test=NAME``) or a flow run.

======  ========================================  ========  ===========================================  ==========================
id      failing case                              severity  fix                                          covered by
======  ========================================  ========  ===========================================  ==========================
R1      32 columns with a 3-bit type and a 4-bit  high      one 5-bit code per column folds type and     every bench run compares
        inline length need 256 bits before any              inline length; 32 + 160 bits leave 64 for    headers bit for bit;
        status                                              status                                       ``random`` draws every code
R2      a 100-byte document after power-up; the   high      only words holding bytes of the current      ``stale``; gate-level runs
        window also reads row 4, which holds               document are checked, later words are        from random and all-ones
        random bits and fails ECC                           forced to zero; no address wrap              memory
R3      one-beat documents with rows held back:   high      dispatch waits for a free FIFO entry as      Murphi ordering model;
        80 in flight against 64 FIFO entries                well as a free bank; FIFO 128 deep           ``backpressure``
R4      an 8 KB document among 512-byte ones      medium    row slots in halves (16 rows of 16 columns   ``mixed`` prints its own
        stalls input to 67 to 77%                           or 8 of 32), FIFO 128 deep; the mixes that   beat figure
                                                            hold one beat a cycle are stated
R5      15 of 16 query keys absent: 65 element    high      a trie step that consumes no element takes   ``absent`` prints its own
        steps, 130 cycles for a 128-cycle slot              one cycle; siblings at consecutive addresses beat figure
R6      9-byte keys at KEY_WIDTH 8 cost 4 cycles  medium    each further chunk costs one cycle;          ``random`` (long keys);
        an element; KEY_WIDTH 20 pushes a value             KEY_WIDTH is chosen by area, cycle budget    the sizing record in runs/
        out of the window                                   and window span together
R7      a reload leaves lanes decoding with the   high      the load drains the cluster, the row status  ``reload``
        old and new query at once                           carries the epoch
R8      case analysis makes each root gate's      high      each gate's enable is a flop on the          CI flow check of unclocked
        enable constant, and OpenSTA passes no              ungated clock; test enable tied low          registers; ``shift``
        edge
R9      shift at the full core rate leaves 0 ps   high      group gates at the top; their outputs are    shift-mode timing at both
        for the scan-out latch and 283 um of                the shift clocks at 4.704 ns                 levels
        wire
R10     lane port registers 90 ps from the top's  medium    the top's tree is balanced to the routed     flat timing and skew
        mean clock arrival                                  lane's latency, within 25 ps                 scripts (not yet built)
R11     291 document wires cannot turn down       high      document pins above the upper row, input     placed-top congestion map
        beside the upper group 2 lane                       registers in the strip there                 and input timing
S1      a query loaded one node per commit        high      begin, node writes and commit: dispatch      ``reload`` (documents keep
        decodes documents with a half-written               stays stopped from begin to commit, and the  arriving during the load)
        trie                                                epoch rises once
S2      eight 8 KB documents, then 512-byte ones: medium    not fixed: the specification states the     ``mixed`` prints its
        every bank fills by about cycle 2,270               mixes that hold one beat a cycle; the mixed  figure; listed in
        and input stalls                                    stream's figure is reported, not bound       signoff/pending
S3      after shift, the gate enables still hold  high      a test controller samples ``scan_en`` and    ``shift`` (capture pulse
        the shift pattern, so groups get                    drives the flops' scan enable; gates close   counts per group)
        different capture pulse counts                      around each change, then exactly two
                                                            capture pulses, then shift from phase 0
S4      two long keys sharing a 16-byte first     high      chunk nodes are never shared between keys;   ``random`` (shared long
        chunk: the second returns null; a                   the depth limit counts map levels only       prefixes, 200-byte keys)
        200-byte key needs 13 levels
======  ========================================  ========  ===========================================  ==========================
