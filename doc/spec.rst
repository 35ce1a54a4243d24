Dublino-BMD decoder cluster: specification
==========================================

The Dublino-BMD cluster decodes key-sorted binary documents. Documents arrive on a
256-bit AXI4-Stream, are spread over eight identical decoder lanes, and for each
document the cluster emits one row of up to 32 requested columns on a second 256-bit
AXI4-Stream, in the order the documents arrived. The columns are chosen by a query,
a small trie of keys that software loads over APB.

The cluster is built in ASAP7 for 850 MHz at the SS corner (0.63 V, 100 C). It has
two levels. The lane partition ``dbmd_lane`` is hardened once and placed
eight times as ``u_lane0`` to ``u_lane7``, and the top ``dbmd_cluster`` holds the
dispatcher, the row collector, the APB registers, the memory BIST controller and the
clock, reset and test control. A chip carries four clusters. The interface document
gives the ports and registers, and this document the behaviour behind them.

Documents
---------

A document is the element list of its root map. Its length is the byte count of its
stream packet, 0 to 8192 bytes. An element is laid out as follows, multi-byte fields
little-endian:

=========  ===========  ===================================================
offset     size         field
=========  ===========  ===================================================
0          1            type code
1          1            key length K (0 to 255)
2          4            value length L, only for types 2, 3, 4 and 5
2 or 6     K            key bytes
then       by type      value
=========  ===========  ===================================================

The header is therefore 2 bytes for fixed-size types and 6 bytes for the others.

====  =========  ===================  ===========================================
code  type       value size           column (see Rows)
====  =========  ===================  ===========================================
1     double     8                    the 8 value bytes
2     string     L                    inline up to 8 bytes, else offset and length
3     map        L                    offset and length, descended by the query
4     array      L                    offset and length, never descended
5     binary     L                    inline up to 8 bytes, else offset and length
6     bool       1                    the value byte
7     null       0                    none, the null bit is set
8     int32      4                    the 4 value bytes, zero-extended
9     int64      8                    the 8 value bytes
====  =========  ===================  ===========================================

A map's value is its own element list of exactly L bytes. Keys in every map are in
ascending order, compared as unsigned byte strings, with a proper prefix ordered
before the longer key. Keys within one map are distinct.

As an example, the 30-byte document below holds an int32 ``id`` and a map ``user``
whose only element is the string ``nm`` of 3 bytes::

    08 02 'i' 'd'  2a 00 00 00                       id = 42
    03 04 0c 00 00 00 'u' 's' 'e' 'r'                user, L = 12
       02 02 03 00 00 00 'n' 'm' 'B' 'o' 'b'         nm = "Bob", 11 bytes
       00                                            one byte left in user

Here the map length 12 is one byte more than its content. Under a query for
``user.nm`` the walker descends into ``user``, finds one byte where a header needs two,
and flags the document malformed. Under a query for ``id`` alone, ``user`` is skipped
by its length, the stray byte is not read, and the row is good.

Malformed documents
~~~~~~~~~~~~~~~~~~~

The walker checks every element that it visits, that is every element of the root
map and of each map that it descends into. Elements inside a skipped value are not
read. A visited element makes the document malformed in these cases:

==============  ====================================================================
flag            visited element
==============  ====================================================================
``bad_type``    its type code is 0 or above 9
``bad_length``  its header, key or value runs past the end of its parent (the
                enclosing map, or the document at the root)
``bad_depth``   descending into it would need a ninth stack level
==============  ====================================================================

A visited element sets only the first flag that applies, in this order: fewer than
two bytes left in its parent (``bad_length``), ``bad_type``, the rest of the header,
key or value past the parent (``bad_length``), an uncorrectable node
(``trie_error``) and ``bad_depth``.

A map's end is its value's end, so a map whose L runs past its parent sets
``bad_length``. The root map is the first of the eight stack levels. A well-formed
query is no deeper than eight levels, so ``bad_depth`` points to a bad query.

A packet of more than 8192 bytes sets the flag ``oversize`` and is not walked. Only
its first 256 beats are stored, and the lane drops the rest up to ``tlast``, so the
packet never writes over a document queued behind it. A 257th beat that is the last
and carries no bytes still ends an 8192-byte document, without the flag. The first
error stops the walk. A malformed or oversized document still gives exactly
one row, in order, with its flags set and every column null.

Queries
-------

A query names up to 32 columns by key paths, such as ``user.nm``. It is held as a
trie of at most 64 nodes, and every lane holds a copy in its trie macro.

Keys at one map level form a sibling list. Its nodes sit at consecutive trie
addresses, in ascending key order, and the last one is marked. A key longer than
KEY_WIDTH bytes is held as a chain of chunk nodes. The first chunk node stands in the
sibling list and carries the key length. Its ``cont`` index points to the node with
the next KEY_WIDTH bytes, and any further chunk nodes of the key follow that one at
consecutive addresses, so the walker can read them ahead like siblings. The later
chunk nodes hold only their key bytes, with ``last`` = 1 and klen, child, cont, kids,
leaf and col zero, and software writes them that way. Chunk nodes are not shared
between keys, so two keys with a long common prefix each have their own chain. The
key length says where the chain ends, at node cont + ceil(klen / KEY_WIDTH) - 2.

A node is one 247-bit word:

=========  =====  ==============================================================
bits       name   meaning
=========  =====  ==============================================================
191:0      chunk  key bytes of this chunk, byte 0 in bits 7:0, with bytes at and
                  above KEY_WIDTH, and past the key's end, zero
199:192    klen   key length in bytes, 0 to 255 (first chunk node only)
205:200    child  index of the first node of the child list
211:206    cont   index of the next chunk node of this key
212        last   last node of its sibling list
213        leaf   the key is a requested column
214        kids   the key has a child list (it is a requested map path)
219:215    col    column number, for a leaf
246:220    zero
=========  =====  ==============================================================

The root list starts at node 0. Trie depth, counted in map levels, is at most 8. The
column count N (0 to 32) is set with the query, and columns N to 31 are not written.
With N = 0 the walker uses no trie node and descends into no map, and each row is a
header alone. The KEY_WIDTH of the built design is read from the HWCFG register, and
software splits keys by it.

Every link of a node must point forward and stay inside the loaded nodes: the child
list, the key chain and the step to the next sibling (node i + 1 while ``last`` is
0). The merge only follows links, so such a trie cannot make a walker loop. The APB
block checks each node as it is written, and each commit against the nodes written
since the begin, and refuses a write or commit that breaks the rule. The interface
document gives the exact conditions (section Trie write check). For example, take a
query of keys ``a`` and ``b`` in nodes 0 and 1 whose node 1 leaves its list open. It
links to node 2, and with only nodes 0 and 1 written since the begin the commit is
refused, because node 2 may still hold a node of the query before.

Matching
~~~~~~~~

The walker merges each visited map's elements against the sibling list of the
current trie node, one pass, both in ascending order. At each level it keeps one list
position, which starts at the list's first node. For each element in order:

1. If the list is exhausted, the element is skipped.
2. The element key is compared with the node key.
3. If the element key is smaller, the element is skipped.
4. If it is greater, the position moves to the next node of the list, or marks the
   list exhausted after the last node, and step 1 is repeated for the same element.
5. If they are equal, a leaf node's column takes the element's value. If the node has
   a child list and the element is a map, the walker descends into the map with the
   child list, and returns to this level at the map's end. Otherwise the element is
   skipped. The position then moves to the next node, as in step 4, and the walk goes
   on with the next element.

A column that no element fills is null. If a query names one column at two leaves,
the later match wins. A document whose keys are out of order is outside the format,
and its row is whatever this merge gives.

Rows
----

A row is a header beat and then ceil(N/4) column beats, four 64-bit columns a beat,
column 4b+i in bits 64i+63:64i of column beat b. The header beat carries
``m_axis_row_tuser`` high and the last beat carries ``m_axis_row_tlast``.

=========  =============  =====================================================
bits       field          meaning
=========  =============  =====================================================
31:0       null           bit c set when column c is null (missing or type null)
191:32     code           5-bit code of column c in bits 32+5c+4:32+5c
223:192    sequence       arrival index of the document since the core reset
231:224    epoch          query epoch, raised by each query commit
239:232    flags          bad_type, bad_length, bad_depth, oversize,
                          bank_uncorrectable, trie_error, corrected, 0 (bit 232 first)
253:240    bytes          document length in bytes, 8192 for an oversized packet
255:254    zero
=========  =============  =====================================================

Columns at and above N have null bit 0, code 0 and zero data.

=======  ============================  ==========================================
code     column value                  column data
=======  ============================  ==========================================
0        missing                       zero, null bit set
1        null element                  zero, null bit set
2        bool                          value byte in bits 7:0
3        int32                         value in bits 31:0
4        int64                         value
5        double                        value bytes as stored
6        map                           offset in bits 31:0, L in bits 63:32
7        array                         offset and L, as for a map
8        string over 8 bytes           offset and L
9        binary over 8 bytes           offset and L
10+n     binary of n bytes (0 to 8)    bytes in order from bits 7:0, zero padded
19..22   not used
23+n     string of n bytes (0 to 8)    bytes in order from bits 7:0, zero padded
=======  ============================  ==========================================

The offset is the byte offset of the value's first byte from the start of the
document. When any of the flags bad_type, bad_length, bad_depth, oversize,
bank_uncorrectable or trie_error is set, every column of the row is missing (null
bit set, code 0, zero data) whatever was matched before the error. The flag
``corrected`` is for information only, and its row is good.

Throughput and ordering
-----------------------

Rows leave in document order. The dispatcher sends each document whole to one lane
and records the lane in a 128-entry order FIFO. Within a document, and from the last
beat of one document to the first of the next, it takes a beat every cycle. The
collector pops the FIFO, waits for that lane's oldest row, and sends it. The
collector also buffers rows, so with the row stream stalled the cluster may take
somewhat more than 128 documents.

For each lane the dispatcher keeps ``free_rows`` (0 to 512, 512 after reset) and
``docs_held`` (0 to 32, 0 after reset). A document may go to a lane that has at least
256 free rows, the longest document, and fewer than 32 documents held, and only while
the order FIFO has a free entry. Among those lanes it takes the one with the fewest
queued rows (512 less ``free_rows``), ties going to the first in rotation from the
lane after the one used last. When no lane can take the document it holds
``s_axis_doc_tready`` low. Which lane takes a document is not seen at the ports.

The counts follow this rule:

- A document's first beat takes 256 rows from its lane's ``free_rows``, and in the
  cycle after its last beat the rows that it did not write come back. The lane
  writes at most 256 rows of a document, so the count never lends a row that a
  later beat may take.
- Each ``doc_credit`` pulse from the lane gives back one row. The lane frees every
  row that it wrote exactly once, so the credits of a document equal its rows
  written.
- ``docs_held`` rises with a document's first beat and falls with each ``row_done``
  pulse from the lane.

A credit or ``row_done`` that arrives late through its relay only keeps the lane's
count low for longer, so the relays need no sizing beyond the counters' width. To
avoid a bubble at a document boundary, the choice for the next document is made two
cycles ahead from registered counters. A lane started since those counters were read
sits that choice out, because its count does not yet show the rows its start took.
Credits, returned rows and ``row_done`` only raise a count, and the FIFO only drains,
so a choice made ahead is still good when it is used.

The lane number is written into the order FIFO one cycle after the document's first
beat is taken, from a register, so that ``s_axis_doc_tvalid`` reaches nothing beyond
the dispatcher in its cycle. The dispatcher counts that write as already made when it
decides whether the FIFO has room, so the FIFO cannot overflow. An armed error
injection is disarmed in the same delayed cycle, and a document started in that cycle
gets no injection.

Each lane walks one element every two cycles while keys fit KEY_WIDTH. A trie step
that consumes no element (step 4 of the merge) takes one cycle, and each further key
chunk one more. Every element of a visited map is checked, so the walker goes on to
the map's end even once the level's list is exhausted.

A 512-byte document is 16 beats, so with eight lanes each lane receives one document
every 128 cycles. With 10-byte elements it holds 51 elements, which take 102 cycles,
plus at most 16 trie steps for 16 columns, leaving 10 cycles for the window refills
and the row's completion. The collector needs 2 + ceil(N/4) x 2 lane transfers for a
row (10 for 16 columns) against 16 input cycles, so it keeps up.

Rows leave in order, so a long document holds back the rows of the short ones
behind it, and an 8 KB document of 10-byte elements holds its lane's walker for
about 1,650 cycles while about 100 documents of 512 bytes arrive. The lane goes on
taking documents meanwhile, since it needs only 256 free rows, and each short
document goes to the lane with the fewest queued rows. For eight 8 KB documents
followed by 512-byte ones, each busy lane takes a short document for every 16 rows
that its walker frees. The eight walkers free rows faster than the input fills them
(40 bytes a cycle at 10 bytes every two cycles each, against 32), so the input
does not wait, and at most about 104 documents are in flight against the order FIFO's
128 entries. The mixed-size run of the testbench is held to 99%, as the sustained
run is. The measured figures are in the run record Testbench runs.

Ordering model
~~~~~~~~~~~~~~

The dispatcher, the lanes' document stores and row slots, the relays, the order FIFO,
the collector and the query reload are model-checked in Murphi (``make model``). The
model has two lanes with rings of four rows, documents of one or two rows, two
documents held a lane, one row slot and an order FIFO of two entries, so the FIFO,
the free rows and the descriptors all bind. It finds no row lost, repeated or out of
order, no beat written over an unwalked ring row, no ``free_rows`` beyond the ring
and no deadlock. Writing it settled these rules:

- The count that the lane choice reads must hold every row that a started document
  may still take. An earlier form took each beat off as it was counted and allowed
  only for the document being written. Its last beat could then reach the counter
  after the document had ended, and the model found a document chosen into a lane
  with one free row too few. The reservation of 256 rows at the first beat, and the
  started lane sitting out a choice made from older counters, close that.
- A row must be taken off ``free_rows`` no later than the cycle in which its beat is
  sent, or its credit can come back first and take the count past 512.
- Rows are freed in ring order, so the free rows always follow the write pointer,
  and a lane with 256 free rows can take the longest document without touching an
  unwalked row.
- When the drain of a query load is complete (Query load), no document is held, no
  row is left in any lane and every lane has sent its last row credit. A lane
  reports idle while its backlog of credits still leaves one a cycle, so the drain
  waits for a cycle in which no lane sends a credit.
- ``cfg_ncols`` and the trie writes pass through the same relay stages as the
  document beats, so the first document after a commit cannot overtake them.

The model leaves out cycle timing, the window and its stale-word test, oversize
packets (checked once in a copy of the model) and the collector's overlapped row
requests, whose order rests on every lane having the same round trip (Relays).

Document store and ECC
----------------------

Each lane has two banks of 8 KB, 256 rows of 256 bits, used together as one
document store of 512 rows in a ring. Ring row r lies in bank r[0] at macro row
r[8:1], so even rows are in bank 0 and odd rows in bank 1. Each beat selected for the
lane (``doc_valid`` and ``doc_sel``) writes the next ring row. A document starts at
the row after the previous document's last row (row 0 after reset) and wraps modulo
512, so the store holds several documents at once. The lane keeps a descriptor for
each document held (rows written, byte length, oversize), at most 32, and the
dispatcher keeps it from receiving a 33rd.

The walker takes the documents in arrival order and starts one only once its last
beat is written. Row k of a document is ring row (start + k) mod 512. For example,
with an 8 KB document A in rows 0 to 255 and a 512-byte document B in rows 256 to
271, both walked, an 8 KB document C starts at row 272 and ends at row 15, and its
row 250 is ring row 10.

A bank has one port. When a write and a window read meet on one bank in a cycle, the
write wins and the read is retried in a later cycle. A document's rows alternate
between the banks, so the window's two rows always come from different banks, a
burst of writes uses each bank every other cycle, and a read waits at most one cycle
for each conflict.

A row is freed once the walker's cursor has left it, and when the document's row is
finished every row of it not yet freed is freed. The cursor is used rather than the
window base, because the window can read ahead into a later row for a key chunk and
come back to the cursor's row. The cursor never goes back, so rows are freed in ring
order and each exactly once. Freed rows wait in a backlog that sends one
``doc_credit`` pulse a cycle.

A bank row is two 128-bit words, each under a (137,128) odd-weight-column SEC-DED
code (Hsiao and Bossen, *Orthogonal Latin Square Configuration for LSI Memory Yield
and Reliability Enhancement*, Section II). Its 9 check bits per word use bits 8:0
(low word) and 17:9 (high word) of the check macro. Bits 33:18 are written with
zero and not read in function, but BIST still tests them.

The parity-check matrix has the identity for the check bits. Data bit j has as its
column the j-th entry of the list of 9-bit values of odd weight 3 or more, ordered
by weight and then by value (84 of weight 3, 126 of weight 5, 36 of weight 7, and
0x1FF). The bank code uses entries 0 to 127. Check bit i is the XOR of the data bits
whose column has bit i set.

A 128-bit word is checked and corrected only when its document offset is below the
document's length. A word at or past the length is forced to zero and its syndrome
ignored, because the ring row that holds it belongs to another document or holds
stale or power-up contents. The test is made on the document offset, not on ring
row addresses, since a document can wrap past row 511 (C above ends at ring row 15,
below its first row). A single-bit error is corrected and counted, and sets the
row's ``corrected`` flag. A double-bit error is counted, sets ``bank_uncorrectable``
and ends the walk at once, so no walk flag follows it. An error is counted each time
its word is read, so a count depends on how often the window reads that row, and is
at least one. The walk reads every row that holds part of a visited element,
together with rows read ahead, so a word that lies wholly inside a skipped value may
go unread and unflagged.

The trie word uses the same code lengthened to (256,247), with 247 data bits in bits
246:0 and 9 check bits in bits 255:247, and all 247 entries of the list as its data
columns. The top encodes a node once and writes the code word into all eight tries.
A single-bit error in a node that the merge uses is corrected and counted, and
leaves the row's flags alone. A double-bit error in a node that the merge uses is
counted and stops the lane. The row being decoded and every row that the lane
produces after it have ``trie_error`` set, until the next node write. A node that is read
ahead but not used by the merge raises nothing.

Error injection (register INJECT) flips data bit 0, or bits 0 and 1, of the low word
of the first bank row of the next document dispatched, after encoding. For the trie
it flips bit 0, or bits 0 and 1, of the next node written.

Query load
----------

A query is loaded in three steps, with documents still arriving:

1. ``QUERY_CMD.begin`` stops dispatch at the next document boundary. The cluster
   finishes every document it holds and sends every row, then reports
   ``STATUS.loading``. The drain is complete when the order FIFO is empty, no row
   request is outstanding, every lane is idle with its last row credit sent and the
   last beat of the last row has been taken on ``m_axis_row``, because the collector
   stamps the epoch as a row leaves.
2. For each node, software writes NODE_DATA and NODE_ADDR, then ``QUERY_CMD.write``,
   which writes the staged node into all eight tries unless the node breaks the link
   rule (Queries).
3. ``QUERY_CMD.commit`` takes QUERY_CFG.ncols, raises the epoch by one and resumes
   dispatch. A commit that would load a trie breaking the link rule is refused, and
   the cluster stays in ``loading``. A commit with no node written keeps the previous
   trie.

Every row is therefore decoded wholly by the old query or wholly by the new one, and
its epoch tells which. A command out of this order, or one issued while the previous
command is still in progress, is refused with PSLVERR and has no effect. The
interface document lists each case (section Requests that meet).

Memory BIST
-----------

In ``bist`` mode (``mbist_mode`` high, ``test_mode`` low) the input stream is held
off from the cycle in which ``mbist_mode`` rises, because the pin closes
``s_axis_doc_tready`` directly. A document offered in bist mode waits until
``mbist_mode`` falls. The BIST controller runs March C- on every macro of every lane
in parallel, with ECC bypassed. Its six march elements are up (w0), up (r0, w1),
up (r1, w0), down (r0, w1), down (r1, w0) and up (r0). The controller steps
addresses 0 to 255, and a macro ignores addresses at and above its depth. Each macro
has a sticky fail bit. The run starts when ``mbist_mode`` rises, or when the core
leaves reset with ``mbist_mode`` high, and again on BIST_CTRL.start.
``mbist_done`` rises at its end, and ``mbist_fail`` is the OR of the 72 fail bits.
The results stay until the next run or reset. Leaving bist mode ends a run in
progress at once, with ``mbist_done`` and ``mbist_fail`` low. Document contents and the trie are lost,
so the query is loaded again after BIST.

Clocks
------

=====================  ===============  =========  ======================================
clock                  source           period     use
=====================  ===============  =========  ======================================
``clk``                port ``clk``     1.176 ns   core, every mode
``pclk``               port ``pclk``    10 ns      APB registers in func and bist
``clk_shift_g0`` to    group gate       4.704 ns   group g's clock in shift, one pulse on
``clk_shift_g3``       outputs (top)               core cycles equal to g modulo 4
``clk_shift``          lane ``clk``     4.704 ns   the lane's view of its group clock
=====================  ===============  =========  ======================================

``pclk`` is asynchronous to ``clk``. Every crossing is a handshake with held data, or
a two-flop synchronizer on a level, and is bounded to one core period.

The core clock reaches the registers through four group clock gates at the hub. Gate
g drives lanes 2g and 2g+1, and gate 0 also drives the top's own core flops. Each
gate's enable comes from a flop on the ungated clock, and its test enable is tied
low. In ``func`` and ``bist`` every enable is 1. In ``capture`` and ``shift`` the
test controller sets them (Scan shift and capture). In test mode the APB flops are
moved onto gate 0's clock by the test clock mux, so every flop shifts.

The lane clock pins lie between about 120 um and 550 um of routed wire from the inner
corner. A branch padded with buffers to match a longer wire keeps its balance at SS
but loses about 70 ps of it at FF, because buffers and wire scale differently between
the corners. The top's tree therefore reaches every lane clock pin through branches
of equal wire length and equal buffer count from a trunk in the channels, matches the
lane's insertion delay with the same kinds of cell and wire as the lane's own tree,
and balances each lane's clock pin against the hub registers that its ports talk to.
The lanes' and the hub's port registers must sit within 25 ps of each other at SS
and at FF.

Scan shift and capture
~~~~~~~~~~~~~~~~~~~~~~

Scan is mux-D with a test controller on the ungated clock. The controller samples
``scan_en`` every core cycle and drives the scan enable of every flop from that
sample, so the internal enable changes only at a clock edge of the controller. The
sample is gated with ``test_mode``, so the scan enables are held low in the
functional modes, and since every gate is closed for a cycle around each change,
the sample has two core cycles to reach the farthest scan enable. Outside test mode
``scan_out`` is held low, because the chain ends carry unreset flop data through
their lockup latches.

- In shift, a 2-bit phase counter opens gate g on core cycles equal to g modulo 4,
  so each group shifts at a quarter of the core rate and no two groups switch on the
  same edge.
- At the edge where the controller sees ``scan_en`` low, every gate is closed for one
  cycle, then all four gates are opened for exactly two cycles (launch and capture),
  then closed until ``scan_en`` rises again, however long ``clk`` runs.
- At the edge where the controller sees ``scan_en`` high, every gate is closed for one
  cycle, the phase counter restarts at 0, and shift resumes with group 0.

Each group thus receives the same number of shift and capture pulses. The phase
counter, the enable flops and the controller are left out of the chains. Each lane
has 8 chains, each ending on a lockup latch that is open while the clock is low. At
the top, chain 8g+k runs through lane 2g chain k and then lane 2g+1 chain k, and
chains 32 to 35 hold the top's own flops. No chain crosses a group, and none ends on
a synchronizer's first stage. The chain map records each chain's group, lanes,
length and polarity (ASAP7's scan flop has only an inverted output), and the run
record Scan chain map and flush holds the present map.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB block. Both are active low, asserted
asynchronously and released through a two-flop synchronizer in their own clock
domain. Past the synchronizer the core reset is synchronous and is relayed to every
lane's ``rst_n``. In test modes the synchronizers are bypassed, so the tester controls
reset directly.

=============  ==================  ======================================================
reset          minimum length      effect
=============  ==================  ======================================================
``rst_n``      50 ns (43 core      Clears every core register. Documents and rows in
               cycles, 5 pclk)     flight are dropped, the order FIFO, credits,
                                   counters, epoch and column count clear, and the query
                                   must be loaded again. The APB block shows
                                   STATUS.core_reset, with the copied core fields at 0,
                                   until the first status copy taken after the reset
                                   arrives. Meanwhile it refuses commands and BIST
                                   starts with PSLVERR, and it abandons a command in
                                   flight with STATUS.cmd_error.
``presetn``    50 ns (5 pclk,      Clears the APB registers (QUERY_CFG, staged node,
               43 core cycles)     INJECT, IRQ_ENABLE and IRQ_STATUS), but keeps the
                                   copy of the core state and the record of written
                                   nodes, so commands are judged on the core's state at
                                   once. The core goes on decoding with its committed
                                   query. A command that the core has already taken
                                   completes without a command-done interrupt
                                   (interface, Requests that meet). An injection that
                                   has already reached the core still applies to the
                                   next document.
=============  ==================  ======================================================

The lengths cover the two-flop synchronizer and the sampling of the other domain's
reset state through its own synchronizer (two periods of the slower clock and one
more of margin), and the relay pipeline to the lanes. No port accepts a transfer
while the logic behind it is in reset. ``s_axis_doc_tready`` stays low while the core
or any lane is in reset and for 8 cycles after. ``m_axis_row_tvalid`` is low in
reset, and APB transfers are not answered while ``presetn`` is low.

Floorplan and sizes
-------------------

Lane
~~~~

At the estimate of 29,000 cells (about 4,800 um2 with scan flops) and 8,486 um2 of
macros, 50% utilization needs 26,600 um2 of core, which at 1:1.6 is 129 um by 206 um.
The first synthesis of the lane gave these counts (run record Lane size against
KEY_WIDTH):

=========  =================
KEY_WIDTH  synthesized cells
=========  =================
8          40,030
16         43,923
24         46,593
=========  =================

No width reaches the estimate, so KEY_WIDTH is 8, the smallest accepted. It also
keeps the header, a chunk and an 8-byte value inside the window. The planned size is
then about 41,000 cells a lane (about 5,600 um2 with scan flops), which with the same
macros gives a core of 135.2 um by 215.2 um. The lane stands upright with every port
on its right long edge.

========================  ========  ===============  ==========
macro                     per lane  size (um)        area (um2)
========================  ========  ===============  ==========
``fakeram_256x128``       4         16.72 x 84.00    5,618
``fakeram7_256x34``       2         8.93 x 42.00     750
``fakeram7_64x256``       1         33.25 x 46.80    1,556
``fakeregfile_128x64``    2         8.36 x 33.60     562
========================  ========  ===============  ==========

The four data macros stand in two columns of two (bank 0 above bank 1). The left
column is mirrored so that both columns' pins face a central channel about 30 um
wide, which holds the SEC-DED decoders, the window and the selectors. The check
macros stand behind the right column. The trie macro, matcher, extractor, column
buffers and port registers fill the region between the macro columns and the port
edge, with the column buffers next to the row pins.

Top
~~~

The top is a 3:2 rectangle less its upper-right quarter. Lanes route M1 to M6 and
the top routes up to M7, while M8 and M9 carry only power (Power and IR). Over a lane
the top therefore has only M7, which is vertical. Every horizontal run of a top-level
bus lies in a region that the top owns on every layer (the spine, the strip and the
hub). The channels between lanes are 12 um wide, and each carries only the vertical
last hop to the one lane that faces it.

- The long arm (the lower half, full width) holds six upright lanes in one row, each
  with its port channel on its right. From the left they are lanes 3, 1, 4, 5,
  6 and 7, the last at the die's right edge. The spine, about 68 um tall, runs under
  them along the bottom edge and holds the APB registers and the core control beside
  their pins, the BIST and test logic, and the spine stages of the relays.
- The upper-left quarter holds lane 2 (the outer lane, flipped so that its pins lie
  at its upper end), lane 0, a gap of one channel width and the hub, about 149 um
  wide and the full height of the quarter. The hub holds the dispatcher, the
  collector, the order FIFO, the row landings and the group clock gates. Its right
  edge is the notch's vertical edge, where the document pins sit, and its lower right
  corner is the inner corner, where the row pins start on the notch's horizontal
  edge. A strip about 80 um tall along the top edge carries lane 2's wires to the
  hub.
- Lane 4, under the hub, is fed straight down its port channel, and lane 1 down the
  channel under the gap beside the hub. Lanes 3, 5, 6 and 7 are reached through the
  spine, and their wires cross lane 4 on M7 between the hub and the spine. Their row
  transfers are merged in the spine under lane 4 before they climb.
- A channel of the same width separates the two rows. Only the row stream from the
  collector to its pins runs there, right of the inner corner.

The APB registers stay beside their pins because in capture mode they run on the
core clock and their inputs have half its period, and the core control stays beside
them because the handshakes' held command and status are bounded to one core
period. The trie word then climbs to the dispatcher as a register-to-register hop.

The top synthesized to 27,660 cells (top run 18, in the run record Top routing,
first pass), so its planned size is about 28,000 cells against the estimate of 16,000.
With the document store, the relays set per lane and the collector's deeper beat
buffer it synthesizes to 36,744 cells (trial 28, in the run record Top floorplan
around the inner corner).

The width is six lanes and six channels plus a 1.08 um margin at each side, and the
height two thirds of it, rounded up to two rows. With the planned lane (the lane
views of top run 21) that is 888.2 um by 590.2 um, and with the lane of the document
store (137.4 um by 218.9 um, lane run 22) 898.6 um by 598.9 um, or 538,100 um2. Each
shift group is a stacked or side-by-side pair of lanes, group g holding lanes 2g and
2g+1 (group 0 is lanes 0 and 1, group 3 lanes 6 and 7).

The wire budget below counts, from the synthesized netlist, the wires that must cross
each cut, and the tracks that the layers crossing it offer after the power straps. The
global-route stage writes the router's own count for each cut
(``flow/backend/top_budget.tcl``), and the last column gives that count on trial 33,
the first whose router also routes M2 (run record Top floorplan around the inner
corner).

=========================================  ================  ==========================  ==========
cut                                        wires (netlist)   tracks after straps         global
                                                                                         route
=========================================  ================  ==========================  ==========
a lane's port channel, at its mouth        459 vertical      740 (M3 330, M5 242,        365 to 459
                                                             M7 168)
M7 over lane 4, between hub and spine      906 vertical      1,887 (M7)                  731
spine, right of lane 4's channel           about 720         3,982 (M2 1,614, M4 1,393,  780
                                           horizontal        M6 975)
strip, over lane 0                         459 horizontal    4,703 (M2 1,901, M4 1,641,  436
                                                             M6 1,161)
row channel, right of the inner corner     260 horizontal    714 (M2 290, M4 248,        128
                                                             M6 176)
=========================================  ================  ==========================  ==========

A lane's 459 wires are its broadcast copy (281), its row port and credit (132),
status and BIST (26), reset, row request and test (4), and scan (16). The 906 wires
over lane 4 are those that the flow buffers at both ends of the crossing: the
broadcast and the reset and BIST control to the spine stages, the spine lanes' merged
row transfers (130) and their status (60), their requests, and the core control's
trie word, command and status to and from the hub. The spine right of lane 4 carries
the broadcast to lanes 5, 6 and 7 and their row transfers and status. Cells take
about half of M2 and M4 in the spine, the hub and the strip, which the router's
counts above leave out.

Relays
~~~~~~

The farthest lane, lane 7, is about 1 mm of wire from the hub. A buffered ASAP7 wire
at SS costs about 0.1 ns per 100 um, so a hop of 350 um uses about 0.35 ns plus a
register's clock-to-output and setup, and each lane port gets as many relay stages
as its own distance needs. Every lane interface is latency-insensitive (a credit or a
request per row and document), so a relay stage changes only latency. The broadcast
(document beat, lane selects, trie write and column count) runs down a trunk of one
stage in the hub, one in the spine under lane 4 and one in the spine under lane 6,
and each lane takes it from one of them through a tail of its own. The trie write and
column count go through the same stages as the document beats, so a lane does not see
a document ahead of the configuration that was committed before it. Requests are
padded so that the request and the row together take six stages for every lane,
which lets the collector space its requests by row length alone. Reset and BIST
control reach every lane with the latency of the deepest broadcast. The stage counts
are one table in the top RTL:

====  ===========  ==========  ==================  ==========  ============
lane  trunk        tail        broadcast stages    row stages  request
                                                               stages
====  ===========  ==========  ==================  ==========  ============
0     hub          0           1                   1           5
1     hub          0           1                   1           5
2     hub          1           2                   2           4
3     spine        0           2                   2           4
4     hub          0           1                   1           5
5     spine        0           2                   2           4
6     far spine    0           3                   3           3
7     far spine    1           4                   3           3
====  ===========  ==========  ==================  ==========  ============

Each lane's inputs and outputs are registered at its port. Its port budget is 0.70
ns of the period outside the lane, which leaves 0.48 ns inside for the
pin-to-register wire and the uncertainty.

SRAM read pipeline
~~~~~~~~~~~~~~~~~~

A bank read takes one cycle from the registered address to the corrected window row.
The period is spent as follows at SS:

=====================================================  ==========================
step                                                   time (ns)
=====================================================  ==========================
macro clock-to-output, typical-only view derated 10%   0.218, an estimate
syndrome, its decode and the correcting XOR            about 0.25
wire in the central channel                            about 0.15
left of the period                                     about 0.45
=====================================================  ==========================

The trie read uses the same pipeline. A read that loses its bank to a write is
retried (Document store and ECC).

Power and IR
~~~~~~~~~~~~

The limit of 3% of the supply per rail at 1.25 times each workload's power is 2.4%
at the workload's power. It is shared as 0.8% inside a lane and 1.6% in the top's
grid, because the drops of the two levels add. The top's 1.6% is 11.2 mV at 0.7 V
from a bump to every lane supply pin and every top cell, planned as about 3 mV in M9
and M8, 4 mV in M7 and 4 mV below it. The top's own cells sit in the hub, the spine
and the strip, whose rails are tapped often enough for the share below M7. Each lane
carries its grid to M6 straps, which are its supply pins. The top puts M7 straps over
everything, and M8 and M9 carry power from bumps on a 50 um pitch over the whole
outline, VDD and VSS alternating. Macro power
follows 3.0, 1.0, 2.5 and 1.5 mW at one access per cycle for the 256x128, 256x34,
64x256 and 128x64 macros, and a tenth of that when idle, weighted by the access
rates of the workload run.
