Testbench runs
==============

The testbench of the top (tb/dbmd_tb.sv) compares every row beat with the
reference model (tb/dbmd_model_pkg.sv) and checks the stream handshakes, APB,
interrupt, BIST and scan ports in every cycle. The model also decides every node
write and commit of a query load, so each PSLVERR on QUERY_CMD is checked against
it. The figures below are from ``signoff run signoff/dbmd_cluster.toml --only
design,bench`` on the RTL of the shared document store (512 rows a lane, a credit
per row, the trie write check), which was not yet committed when it ran. The
design check passes with 12 runs, and every run ends in BENCH PASS. The twelve
runs took 15.3 s and 17.8 s together in the last two such runs (13.6 s before),
most of it in ``reset_min`` (6.6 to 7.1 s).

================================  ============================================  ==================================
run                               what it checks                                figure
================================  ============================================  ==================================
``+test=workload``                1,250 documents of 512 bytes and 10-byte      input_beat_pct 100.00 (20,000
                                  elements under 16 columns, one beat a cycle   beats)
``+test=mixed``                   8 KB documents among 512-byte ones, at        mixed_beat_pct 100.00 (9,760
                                  least 99% of beats                            beats)
``+test=absent``                  a query whose keys are mostly absent          absent_beat_pct 100.00
``+test=random +seed=1``          random queries and documents, malformed and   410 rows, every column code and
                                  oversized ones, keys out of order, maps       malformed flag
                                  ending at or before byte 8192, long key
                                  chains, values in rows still being read,
                                  wide rows, N = 0, a nine-level trie
``+test=stale``                   documents placed at known ring rows: one      176 rows
                                  that wraps the store, short ones after long
                                  ones and in freed rows, a stale row with a
                                  double-bit error, then short documents after
                                  long ones at random
``+test=ecc``                     bank and trie injection, counters, clear,
                                  interrupt, errors in unused nodes
``+test=backpressure``            rows held until the order FIFO and the row    133 documents held at 8 columns,
                                  slots are full, oversize packets behind       131 at 16, 130 at 20; 1,014 rows
                                  queued documents, documents waiting for
                                  room in full stores, and sixteen rounds of
                                  rows requested back to back with one lane
                                  asked twice in a row
``+test=reload``                  query reload with documents in flight,        304 rows, epoch 14, 8 refusal
                                  refused commands, address map, a column       cases
                                  count over 32, refused node writes and
                                  commits
``+test=resets``                  each reset alone in mid-traffic, an access    54 tries after rst_n, 12 after
                                  in the first cycle after each, commands       presetn
                                  across both resets, a read and a write held
                                  across presetn and PREADY low from its fall,
                                  a write and a commit 0 to 5 pclk cycles
                                  after rst_n in a load, a write or a begin 0
                                  to 5 pclk cycles after presetn in a load, a
                                  commit after presetn in a half-written load
``+test=reset_min``               both resets at their minimum length, alone    64 offsets of each of three reset
                                  and together, from a random state and in      kinds
                                  each cycle of a begin's crossing
``+test=bist``                    March C- in bist mode, a rerun, start         2,596 cycles a run from the rise
                                  refused outside bist mode, documents held     of ``mbist_mode``; left 49 cycles
                                  off, bist mode left in up (w0) and a commit   after the rise, trie written below
                                  with no node written, an 8 KB document        address 46 to 49
                                  offered as mbist_mode rises and held until
                                  the query is loaded again
``+test=shift``                   chain lengths measured three times, shift     36 chains, 55,119 cycles on the
                                  data, capture out of reset, stagger, three    lane's final netlist
                                  capture sequences, pulse counts, captured
                                  data unloaded
================================  ============================================  ==================================

The bist run also checks what BIST writes into the trie, from the ports. It loads
one root list of 64 leaves (node i a leaf of column i mod 32, only node 63 last),
enters bist mode and leaves it part-way through up (w0), at a cycle chosen from the
measured run length (one step a cycle) and from the time ``mbist_done`` takes to
fall, so that BIST has zeroed the trie below some address between 46 and 49. A
commit with no node written keeps that trie. A zero word is a valid code word
whose node has an empty key and an open list, so the root list runs through the
zeroed nodes into the loaded ones, and a document with the keys of nodes 32 to 35
and 60 to 63 must give null columns 0 to 3 and filled columns 28 to 31. A trie
macro that took BIST operations only at addresses 0 to 31 passed every run before
this test. The top's sign-off configuration plants it as a fault
(signoff/faults/bist_trie_half.patch), and ``signoff run --only faults`` on commit
7384695 found it caught by the bist run (columns 0 to 3 filled), as does the CI
run on that commit.

The held counts are now set by the order FIFO, since a lane holds up to 32
documents besides its finished rows. The bench asks for at least 128 and no more.
The collector already holds the first rows of the order (two to five more
documents), and the specification gives no figure for that, so no upper bound is
checked. The 20-column case held 81 documents on the two-bank store.

Trie builder
------------

A key longer than KEY_WIDTH is a chain. Its first node carries the key length,
its flags and ``cont``, and the later chunk nodes carry only their key bytes and
``last`` = 1, with klen, child, cont, kids, leaf and col zero. The model reads the
second chunk at ``cont`` and the rest at the addresses after it. The self-test
checks the fields of the later nodes of two 20-byte keys at KEY_WIDTH 8.

Document store cases
--------------------

Which lane takes a document is not seen at the ports, so the stale run makes it
not matter. Each step waits until every row has left and every credit is back,
and then sends eight documents of one row count. Every lane is then idle with 512
free rows, rotation gives each lane one document, and all eight lanes see the
same ring rows. A debug copy of the bench that printed each lane's ring row at a
document's first beat confirmed the positions below on this RTL.

====================================  ==========  ===========================================
documents (eight of each)             rows seen   case
====================================  ==========  ===========================================
one row, the first with a double-bit  0           the bad row stays behind as stale data
error injected in its first row
73 rows, seven times                  1 to 511    the last one ends at row 511, next to the
                                                  bad row 0, and must raise nothing
200 rows                              0 to 199    starts in rows freed by the 73-row ones
1 to 4 rows                           200 on      a short document right after a long one
8 KB                                  201 to 456  the longest document
100 rows                              457 to 44   wraps the store (R12)
1 to 3 rows                           45 on       starts in rows the 200-row one freed
====================================  ==========  ===========================================

The first document expects ``bank_uncorrectable``. The revised window never
reads a row past the document's end, so the bad row 0 is not read on this RTL,
and that case guards a design that reads on. The random part of the run (16 long
documents, then 20 short ones, twice) follows as before.

The backpressure run then fills the eight row slots of every lane (20 columns),
eight one-row documents at a time once the credits are back, so that rotation
gives each lane eight. Each lane then takes a 200-row document, which its walker
cannot start, and an oversize packet, which takes 256 of the 312 rows left. The
packets are 8,224 to 12,000 bytes, so from beat 313 on a beat that was not
dropped would land on the queued document (R13). Eight more documents of 150
rows are then offered, which must wait until rows are freed. Once rows are
released, the queued documents must decode as the model says and each packet
must give an oversize row of 8192 bytes. The collector may hold the first rows in
order, which frees a slot in the first lanes, so those lanes walk their queued
document early and that lane's case is weaker.

Trie write check
----------------

Each case starts a load with eight documents waiting at the input, which must not
be taken while the cluster is loading. It makes the write or commit that must be
refused, and the model must give a reason for the refusal. A good query is then
committed and the eight documents must decode by it. The query has keys ``a``,
a 20-byte key of ``l`` (a chain of three nodes) and ``m`` with ``x`` and a 10-byte
``y`` key (a chain of two).

===============================================  =================================================
case                                             refused by the model as
===============================================  =================================================
child of ``m`` set to itself, then to node 1     child 2 of node 2 points backward (and child 1)
cont of the ``y`` key set to itself, then back   cont 6 of node 6 points backward (and cont 5)
cont of the ``l`` key set to 63                  key chain of node 1 ends at node 64
node 0's word written at node 63                 node 63 does not end its list
commit with a later chunk node left out          node 4 below node 7 was not written
commit with nodes 0 to 4 only                    a link reaches node 5, past node 4
commit with nodes 0 to 6 only                    a link reaches node 7, past node 6
query a, b with b's list left open (R14)         a link reaches node 2, past node 1
===============================================  =================================================

In the last case node 2 still holds a node of the query before. Node 1 is written
again with its list ended and node 2 with an empty node, and the query is then
committed. Half of its documents hold only ``z``, the document of review finding
R14. The refused writes are made after the good node at the same address, so a
refused write that took effect shows in the rows, or as a refused commit where
the model expects none.

The commit rule speaks of the highest link of the written nodes. The model keeps
the highest link of every write since the begin, and the cases never rewrite a
node with a lower link without also loading the nodes it pointed to, so the run
holds for either reading.

Directed documents of the random run
------------------------------------

At KEY_WIDTH 8 the random queries rarely hold keys of three chunks or more, so
the random run adds a query built for the trie read-ahead. Three keys share
their first two chunks and part in the third, so the merge steps from one key to
the next in the middle of a chain. A key of six chunks is preceded in some
documents by a key that differs from it only in its last byte, so the chain of
the same node is walked twice in a row. A key of 99 bytes puts its value more
than two window rows past the element. Each pattern goes into eight documents
in a row, one for each lane, because most mutants sit in a single lane. The
huge value lengths, the 8192-byte documents with a map in the middle (so that
the root's end of 8192 comes back from the nesting stack) and the documents
below are spread over the lanes in the same way.

The specification leaves the row of a document whose keys are out of order to
the merge itself, so the bench checks it against the model's merge. A tenth of
the clean random documents have two neighbouring root elements swapped, and
eight documents hold ``mz`` before ``m`` under a query for ``a`` and ``m``, where
``mz`` exhausts the list and ``m`` must be skipped.

One more set puts a wanted inline value in a row that is still being read. An
element that ends two rows on moves the window by two rows, which leaves the new
high row unread, and the next element starts near the end of its row with its
value past byte 24. The walker must then wait in VALUE for that row.

Rows requested back to back
---------------------------

The collector asks a lane for its next row only once that lane's previous row has
arrived, and it tells the rows of lanes 3, 5, 6 and 7 apart on their merged spine
port by the order of its requests. A copy of the collector without the first rule
passed all twelve runs. The lane counts its requests and sends a further row three
cycles after the last transfer of the one before, so an early request only moves a
row when the same lane is asked twice within T + 3 cycles (T transfers a row) and a
row of another lane is asked for right behind. The rotation of the lane choice never
put two finished rows of one lane next to each other in any run. A debug copy of the
RTL counted 1 to 17 early requests in each of nine runs and never two lanes sending
in the same cycle.

The backpressure run now ends with sixteen rounds, eight at 4 columns and eight at
none. In each round the output is held, sixteen one-row documents fill the beat
buffer, seven slow documents (1 KB of 4-byte null elements) take seven lanes, and
the eighth lane, which has no queued row, takes the next two documents. The one
behind goes to the first slow lane. Once released, the collector asks for the ten
rows back to back. The debug copy confirmed that the eighth lane was 4, 5, 6, 7, 0,
1, 2, 3 in each half, that up to four spine requests were outstanding at once (the
depth of the collector's spine order queue), and orders such as 5, 6, 7, 3 and
7, 3, 5. The rows are checked against the model as usual. In addition, the eight
rows of eight lanes in a round must leave within 7 x (6 + T) cycles, or they cannot
have been requested while others were on their way. They took 28 cycles at
4 columns and 14 at none.

=========================================  ======================================================
collector                                  first error
=========================================  ======================================================
as designed                                none, BENCH PASS
a lane asked again before its row arrived  header of round 0 at 4 columns, second of two in the
                                           eighth lane: code of column 19 expected 0 got 28
the same for spine lanes only, spine-      the same in round 1 (eighth lane 5)
merge assertion taken out
a merged row taken as the reply of the     header of round 7 at no columns, second of two in the
lowest-numbered spine lane in flight       eighth lane: bytes expected 0 got 20
a merged row taken as the reply of the     release after 8 columns: 128 rows missing (this run
newest spine request                       failed before this change too)
one request outstanding at a time          eight rows of eight lanes took 105 cycles (70 or more)
=========================================  ======================================================

Apart from the newest-request copy, each failing copy passed all twelve runs of the
bench before this change. The first two rows of the table were run through
``signoff run --only bench``, the others in quick Verilator builds of the same bench.
With the assertion in place, the spine-only copy stops on the spine-merge assertion
first, but the port check does not depend on it. Which lane takes a document is not
seen at the ports, so the lane pattern of a round rests on the lane choice as
specified. A change of the rotation that lost the repeated lane would weaken the case
without failing it. The backpressure run now simulates 81.2 us (35.1 us before) in
2.7 s, and the twelve runs took 17.8 s together (``signoff run --only design,bench``,
14 of 14 and 16 of 16).

Checks seen to fail
-------------------

Every new check was run once on an input that must fail it. The RTL copies are
in the build folder, and none of them is part of the project.

===============================================  ==============  ==============================================
input                                            runs            first error
===============================================  ==============  ==============================================
the bench on the RTL of commit b7605f0           mixed           mixed_beat_pct 95.72, "expected 99% or more"
(two banks a lane, no trie check)                backpressure    "81 documents held with 20 columns, expected
                                                                 at least the order FIFO's 128"
                                                 reload          "write of 00000002 to 040 gives PSLVERR 0,
                                                                 expected 1" at the first refused write
RTL with beats past row 255 written              backpressure    queued 200-row document 1: flags 01 and every
                                                                 column null, expected code 3 in column 0
RTL whose window takes rows below the            stale           the documents across the end of the store
document's first ring row as past its end                        never finish ("8 rows missing")
RTL whose refused QUERY_CMD still acts           reload          trie check 0: column 2 (``m.x``) expected
                                                                 code 24, got 0
the stale run without bank_uncorrectable         stale           one-row document 0: flags 10 seen, 00
expected on the first document                                   expected
mutant 10 of the draw below                      backpressure    queued 200-row document 7 decodes as a
                                                                 malformed document
===============================================  ==============  ==============================================

On the RTL of commit b7605f0 the stale run passes, because that store never
wraps.

Mutants
-------

The figures come from ``signoff run signoff/dbmd_cluster.toml --only mutants -j 4``
with the default draw. The two-bank RTL is commit 95a8faf with the bench before
the document store. The first run on the revised RTL lacked the documents that
wait for room, and the run at commit 7ce4814 had the whole bench. A run at commit
41001f3 gave the same figures and survivors. The last column is the bench with the
idle latency case below, run on the RTL of commit 41001f3, which is unchanged in
the commit that adds the case.
The mutants run of ``make ci`` on commit d3ffbd5 (``-j 5``, the mended port RTL
and the port-fault cases) gave 23 of 30 over all modules and 20 of 20 in control,
with the same survivors: 0, 2, 8, 9, 13, 16 and 27.

===========================  ============  ============  ==========  ============  =====
draw                         two-bank RTL  revised RTL,  commit      idle latency  bar
                                           first run     7ce4814     case
===========================  ============  ============  ==========  ============  =====
all modules, of 30           23            22            23          23            26
control, of 20               19            19            19          20            14
===========================  ============  ============  ==========  ============  =====

Mutant 102 (``dbmd_match_fetch.sv:370``, ``chunk_walk`` stuck at 1 in
``chunk_walking`` of lane 7) restarts the later-chunk stream once more after each
chunk walk, so every key of three chunks or more costs one cycle over the walker's
rate. The cluster stays input-bound with it, so no throughput run sees it. We
decided that the walker's rate should be visible at the ports, and the interface
notes now give a latency bound for a flat document decoded alone (section Latency). The absent
run checks it after its throughput part, on eight documents of each of four shapes,
one to each lane. Shape 2 (48 keys of 17 bytes) catches 102:

.. code-block:: text

   absent: idle latency of shape 3, 512 bytes: 149 to 154 cycles, limit 173
   absent: idle latency of shape 2, 912 bytes: 222 to 227 cycles, limit 261
   absent: idle latency of shape 1, 576 bytes: 175 to 180 cycles, limit 202
   absent: idle latency of shape 0, 336 bytes: 128 to 133 cycles, limit 147
   BENCH FAIL: idle latency shape 2, document 3: header beat 272 cycles after the last beat, limit 261

The first four lines are the passing run, and the last is mutant 102's absent run
in the mutants run above (its ``runs/102.log``), which lists it as caught by
``test=absent``. Without the mutant, shape 2 gives 222 to 227 cycles over the
eight lanes. The case adds about 1.2 s to the absent run, and the twelve runs
took 32.6 s together in ``signoff run signoff/dbmd_cluster.toml --only
design,bench -j 4`` on a loaded machine (both checks pass). These survivors are
left:

=====  ================================================  ==================================================
no.    place                                             why it survives
=====  ================================================  ==================================================
0      dbmd_decoder.sv:399, ``room_short[14]`` stuck at  equivalent: ``header_fits`` for a 2-byte header
       0 in ``header_fits``                              only counts when ``pair_fits`` holds, and then
                                                         ``room_short`` is never negative
2      dbmd_window.sv:140, ``land_distance == 2``        a row landing two rows ahead during a one-row
       inverted (lane 3)                                 step is dropped and read again. Only string
                                                         elements of about a row show it, and those
                                                         documents are input-bound at any walker rate.
8      dbmd_secded_decode.sv:33, ``flip[94]`` stuck at   needs a single-bit error at bit 94 of lane 5's
       0 in ``single_error``                             low bank word, which no input makes (below)
9      dbmd_match_fetch.sv:358, bit 1 of                 equivalent: the slot compare with 1 then also
       ``stage2_slot`` stuck at 0                        matches slot 3, which a later chunk read never
                                                         uses
13     dbmd_mem_column.sv:30, ``shift`` stuck at 0 in    changes no output in use: test_mode changes
       ``macro_write`` (lane 7)                          only while the cluster is idle, when no column
                                                         write is pending, and rows are written again
                                                         before they are read
16     dbmd_bist_compare.sv:29, ``|read_data`` stuck at  needs a BIST read of 0 that returns a 1, which
       0 in ``mismatch``                                 only a macro fault gives (below)
27     dbmd_bist_controller.sv:125, ``bist_we`` stuck    every read of March C- becomes a write of the
       at 1                                              value it expects, which a fault-free macro
                                                         already holds, so only a macro fault shows it
=====  ================================================  ==================================================

We measured mutant 2 with a debug copy of the bench that sent one document at a
time. For 24 string elements of exactly 32 bytes, lane 3's header came 93 cycles
after the last beat against 82 without the mutant, and no other lane changed.
Catching it would take a bound of exactly two cycles an element for such
documents, but the RTL itself takes 2.1 to 2.4 cycles an element for string elements
of 30 to 38 bytes, because of window refills. A bound that tight would fix the window's
refill timing to the cycle, which no user needs, because eight lanes at 2.5 cycles
an element still take about 100 bytes a cycle against the input's 32.

For 16 and 27 we looked for a BIST read that sees other data than it expects,
using the ports alone, and found none. Every run, whether started by
``mbist_mode`` rising, by BIST_CTRL.start, after a core reset or after
``mbist_mode`` fell in mid-run, begins with element 0 writing 0 to every address of
every macro before its first read. While a lane's registered ``bist_mode`` is high
its wrappers give the macro pins to BIST operations alone, and ``bist_mode`` rises
two cycles ahead of the first ``bist_valid`` through the same relays, so no
functional write lands between. The only port that blocks macro writes is the scan
shift inhibit (``test_mode`` and ``scan_en``). Raising it in a run is outside the
modes of the interface, and it holds the macros in exactly the cycles in which the
flops shift, so on a netlist the controller's own state is replaced by chain data
and no outcome can be predicted. A force on a macro output is refused by the
design check (``fail bench/inside``), and the mutants run simulates a macro as an
array such as ``\u_lane0.g_bank[0].u_store.u_check.u_macro.mem`` with no pin to
force. The bench therefore checks BIST only on fault-free macros, as before:
``mbist_done``, ``mbist_fail`` low, STATUS bits 5 to 7, BIST_FAIL0 to BIST_FAIL2
zero and the interrupt after each run.

Mutant 8 has no route either. Every bank row is written whole in one cycle, with
its check bits encoded from the same beat, and injection flips bits 0 and 1 of the
low word only. An interrupted BIST run leaves words of all ones, whose syndrome is
the column of bit 58, not 94, but the window reads only rows that the current
document wrote and masks the words past its end. Without the two equivalent
mutants, the three that need a fault, mutant 2 and mutant 13, at most 23 of the 30
can be caught on this draw, which is the present figure, under the bar of 26.

Coverage
--------

Coverage is measured with ``signoff run CONFIG --only coverage -j 2`` over the
twelve runs, on the top and on the lane tested in place as ``dut.u_lane0``, on
the RTL of commit 2bfbdfe before and of commit 95a8faf after. It was not run
again on the revised RTL. The exclusions
are in signoff/coverage_cluster.toml and signoff/coverage_lane.toml.

================  ===========  ==============  ==========  =============
configuration     lines        lines after     branches    branches
                  before                                   after
================  ===========  ==============  ==========  =============
dbmd_cluster      99.27%       99.71%          98.31%      99.23%
dbmd_lane         99.06%       99.53%          98.50%      99.25%
================  ===========  ==============  ==========  =============

New stimulus covers the VALUE wait for a row still being read, the clamp of a
committed column count over 32, the test controller's free state in
capture out of reset, and a command waiting for the acknowledge of one that an
APB reset cut off. Two points are excluded because no input reaches them: the
window move in ELEMENT (every cursor move in RESOLVE takes the window along) and
the saturation of the lane's uncorrectable-event backlog (at most two such
events are ever pending). These stay uncovered:

=========================================  ============================================
point                                      reason
=========================================  ============================================
dbmd_bist_compare.sv:34, fail bit set      needs a macro fault
dbmd_decoder.sv:785, default arm of the    no input reaches it, but an exclusion by its
state case                                 text would also take out the reachable
                                           default arm of the compare case
dbmd_lane.sv:389, corrected backlog over   needs more than seven cycles with a bank and
7                                          a trie correction at once
dbmd_core_control.sv:217 and 218,          needs 65,536 counted errors
counter saturation
=========================================  ============================================

Scan shift on stitched chains
-----------------------------

On the RTL every chain is empty: scan_in reaches scan_out through the lockup
latches (and, at the top, the AND with test_mode). In a netlist a lane chain holds
about 676 scan flops, and the ASAP7 scan flop inverts. Lengths change between
builds, so the shift run measures each chain from the ports instead of reading
the chain map. The bench never reads a netlist and never looks inside the design.

We measure in windows of four core cycles. Each chain of an untracked group gets a
new random bit at the end of every window and holds it for the next four cycles.
In steady shift a group takes exactly one pulse in every window, whatever its
phase, so the bits it takes are known without knowing which cycle it pulses in.
A length n with polarity p predicts that the output after window w equals the bit
of window w - n + 1, inverted by p. Every length is tried from 0 upwards, and the
shortest one that has matched 48 windows in a row, after all shorter ones have
failed, is taken. On the RTL this gives 0 flops in every chain. On the lane's
final netlist (every lane is the netlist at that level) it gives the following.

==========================  =================  ==========================
chains                      flops              polarity
==========================  =================  ==========================
0, 8, 16, 24                1,350 (2 x 675)    not inverting
other lane chains           1,352 (2 x 676)    not inverting
32 to 35 (top, RTL)         0                  not inverting
==========================  =================  ==========================

The first measured chain of each group (its marker) then shifts alternating bits
for one more chain length, so that every pulse of the group turns its output
over. The marker is measured on random bits like the others, because alternating
bits also fit a length two flops shorter. From then on the group is tracked cycle
by cycle. The bench decides whether each group pulsed from its empty chains (held
or following while the clock is high) and its marker, and then checks every
output of the group against the bits it shifted in the measured number of pulses
earlier. A chain must hold its output while its clock is high, and must not move
in a cycle in which its group did not pulse. A capture, or an edge where the
sampled scan_en changes, drops the group back to measuring.

The chains are measured three times in the run: after the first reset, after the
capture out of reset and after the last capture sequence. A length or polarity
that differs from the first measurement fails. The steady shift after each
measurement checks the stagger and the data.

A group whose chains all hold flops shows no capture pulse at the ports, because
a capture loads functional data into its chains, and it shows no shift pulse
until that data has left. Such a group is therefore predicted rather than
watched. From the edge where the controller sees scan_en change, the bench
follows the specification's schedule for it: the run-out pulse, one closed
cycle, two capture pulses, closed until scan_en rises, one closed cycle, then
group g on every fourth edge from the second edge on. Every output of the group
must hold in every cycle in which the schedule gives no pulse, and every bit
that is known must read as expected. The bench keeps driving fresh random bits
at the scheduled pulses, with alternating bits on the marker chain, so once the
group has shifted a whole chain length its own data comes out. A pulse that is
missing, extra, or on another group's edge anywhere since the capture then
shows as wrong data, and from there the group is tracked cycle by cycle again.

Two more checks stand in for the capture pulses that cannot be seen. The data
that a group unloads after a capture must differ from its contents before the
capture moved by -1 to 3 shift pulses, which is what closed gates or shift
pulses in place of the capture would have left. And between captures scan_en
now stays high for more pulses than the longest chain holds (4m + 1 cycles with
m = longest chain + 5 + round), so that each group's captured data has left
before the next capture and the pulse count is proved by the data. On the RTL
every chain is empty and m is 5 to 7 as before. Groups with an empty chain (all
of them on the RTL, group 0 at lane level through chains 32 to 35) are still
judged from their empty chains as before, with the same capture, closed-cycle
and pulse-count checks. The capture out of reset is followed by a rise of
scan_en and an unload too, so its free-running capture is held to the same
snapshot check.

What stays unseen on a netlist is the exact number of capture pulses. One or
three capture pulses replace the contents just as two do, and only the chains'
data could tell them apart, which needs a model of the netlist's logic.

Runs on the lane's final netlist (``build/flow/results/asap7/dbmd_lane/base/6_final.v``):

=========================================  ==============================  ===========================================
input                                      result                          first error
=========================================  ==============================  ===========================================
the bench before this change               BENCH FAIL from every start     scan_out of group 0 reads 7e, neither 00
                                                                           nor ff
final netlist, four starts                 BENCH PASS, 8.3 to 9.3 s each   none
netlist with the first scan flop of lane   BENCH FAIL                      first shift: chain 3 shows no length within
chain 3 given a scan enable tied low                                       4400 windows
RTL with lane 1 clocked by group 1's gate  BENCH FAIL                      scan_out[32] reads 0 while group 0's clock
                                                                           is high, against a pulse seen on other
                                                                           chains of the group
=========================================  ==============================  ===========================================

The two failing inputs are copies in the build folder. The tied scan enable drops
the bit from scan_in, so the chain's output never matches a length. In the second,
chains 0 to 7 of group 0 move on group 1's phase while chains 32 to 35 do not.
A chain that is shorter or longer by a constant number of flops in every pass
cannot be told from a correct one at the ports, and is left to the chain flush
against the chain map (``make scan-flush``).

On the RTL the shift run now simulates 1,770 ns (914 ns before) and takes well
under a second. On the lane's netlist it simulated 39.9 us. With the unloads
after each capture for groups 1 to 3 it now simulates 65.4 us, 13.9 to 14.7 s a
start in ``signoff run signoff/dbmd_lane.toml --only gatesim``, which passes all
24 items (12 captures replaced their contents in each start).

Shift run on a top netlist
--------------------------

No final top netlist exists yet, so we wrote one for simulation from the placed
top (``3_place.odb``, OpenROAD ``write_verilog``) and ran it with the lane's final
netlist in all eight places, the cell models that ``sim/cells.py`` writes from
the Liberty functions and the project's macro models, built with Verilator as
``sim/sim.mk`` does. Every group's chains then hold flops, and no group can show
its clock at the ports.

==========================  =================  ==========================
chains                      flops              polarity
==========================  =================  ==========================
0, 8, 16, 24                1,350 (2 x 675)    not inverting
other lane chains           1,352 (2 x 676)    not inverting
32                          1,959              inverting
33 to 35                    1,948              not inverting
==========================  =================  ==========================

These agree with the placed top's chain report (``scan_chains.txt``).

=========================================  ==============================  ===========================================
input                                      result                          first scan error
=========================================  ==============================  ===========================================
placed top with the lane's final netlist   BENCH PASS, 85.3 us simulated   none; 16 captures replaced the contents
                                           in 190 s
the same with scan_en of lanes 2 and 3     BENCH FAIL                      capture: group 1 unloads its contents from
tied high                                                                  before the capture, moved by 2 pulses
=========================================  ==============================  ===========================================

The bench before this change was not run on the top netlist. It would stop at
its first capture with "no group's clock can be seen at the ports", as the
previous version of this record expected.

In the failing copy lanes 2 and 3 shift where they should capture. The data
check passes, since the pulses still come on the schedule, but the data that
group 1 unloads after each of the three capture sequences is its earlier
contents moved by two pulses. The same copy also fails at power-up with rows
that no document asked for, because the lanes shift in the functional mode too,
so the scan errors come later in its log. The capture out of reset is not caught
there, since 36 shift pulses move the contents further than the check looks. A
lane with an inverted scan_out, or a chain that loses the same bit in every pass,
still cannot be told from a correct chain at the ports (see above).

The shift run now takes 72,111 checked cycles on the top netlist, most of them
in the three measurements and the three unloads after captures of chains up to
1,959 flops. That is 190 s of simulation for each start, which the top's
gatesim will have to allow for.

Shift workload for static IR
----------------------------

``+test=shift +shift_ns=20000`` runs the shift run and then shifts random data
through every group for 20,000 ns of core time (17,007 cycles at 1.176 ns),
checking the stagger and every scan_out bit in every cycle, and ends with BENCH
PASS. The chains are tracked when it starts, so it runs on netlists too. It prints
``FIGURE shift_start_ns`` and ``FIGURE shift_end_ns`` around the continuous part.
It is not one of the twelve runs.

``+test=workload-shift`` is the same run with 20,000 ns unless ``+shift_ns`` says
otherwise. It and ``+test=workload`` print ``FIGURE power_start_ns`` and
``FIGURE power_end_ns``, the window that the power check counts: the continuous
part for shift, and the whole run for decode, so that the decode figure is the
one counted before the window was added. Both configurations select the shift
workload with ``-D workload=-shift -D workload_mode=shift``, which runs
``+test=workload-shift``, names the run ``dbmd_lane-shift`` or
``dbmd_cluster-shift`` and takes the shift mode's constraints for power, since
the lane's clock pin runs at 4.704 ns in that run. The power check refuses the
func mode for it (``the workload +test=workload-shift runs clk at 4.704 ns, and
the mode func signs it off at 1.176 ns``). A single variable cannot select
both, because the decode run's name must stay without a suffix while its mode
must be named.

The lane's power from ``signoff run signoff/dbmd_lane.toml --only power`` on its
final netlist, the decode figure from its last whole run:

===================  ==========  ============  ==========  ===========
workload             window      total (mW)    macros      clock
===================  ==========  ============  ==========  ===========
decode               27,487 ns   42.31         26.38       5.16
shift                20,000 ns   16.01         7.45        1.29
===================  ==========  ============  ==========  ===========

The shift run's static IR was not run yet. Macro power is an estimate, as the
kit states only typical Liberty for the macros.

Faults found
------------

The bench found four faults in the RTL and three in itself on its way to passing.
The malformed trie, seen outside the bench, is now refused at loading. The revised
RTL passed every new case at the first full run, so this change found no fault in
it.

==================================================  ==================================================
symptom                                             cause and fix
==================================================  ==================================================
rows of more than 16 columns under row              the collector's check that a row fits its beat
back-pressure carried other rows' columns           buffer summed in four bits and wrapped; it now
(random, 30 columns, 50% ready)                     compares against the room left
an APB write right after presetn rose was lost      PREADY was tied high while the reset synchronizer
(resets)                                            released; PREADY now follows the synchronized
                                                    reset through a register
with shift selected through reset, every group      the test controller only started the stagger on a
clock pulsed every cycle (shift)                    rise of scan_en; shift held through reset now
                                                    counts as one
every run failed on the RTL as Yosys reads it       Yosys's reader got the variable index 5*column of
(mutation testing's first step), with the codes     the extractor's code register wrong; constant
of most columns lost                                part-selects read the same in both tools
rows of a malformed trie never finished (seen by    node writes and commits whose links point
a scratch test of the top with junk child and       backward or past the loaded nodes are now refused
continuation pointers)                              with PSLVERR (reload run, eight cases)
no APB access ever completed (bench)                writes of DUT inputs from class tasks do not wake
                                                    Verilator's logic; a module process copies them
transfers with a PREADY wait ended one edge early   named events waited on from class tasks stayed
(bench)                                             triggered in Verilator; clock counters replace them
the map ``s`` of the long-key documents had an      Verilator 5.046 passes an empty queue when a
empty key, so ``s.*`` was never matched (bench,     function result is given straight to new(); the
seen while writing the trie check documents)        key now goes through a variable
==================================================  ==================================================

Not exercised: ECC_CLEAR and an error in the same cycle, an IRQ clear with a new
event in the same cycle, a real bank error on top of an injected one, and a failing
macro in BIST (no port can break a macro). No run brings a lane to its bound of 32
documents, since the order FIFO fills first unless the other lanes are full. A
stale row with bad check bits next to a document only comes from injection, as the
memories start at zero in the RTL runs. On a netlist, a group whose chains all
hold flops has its capture pulses judged by its schedule and by the data it
unloads, not counted at the ports (see above).
