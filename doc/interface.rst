Dublino-BMD decoder cluster: interface
======================================

The cluster ``dbmd_cluster`` takes documents on one 256-bit AXI4-Stream and sends
rows on another. It is configured over APB3 on its own clock, and two static inputs
select memory BIST and scan test. Its eight lane partitions ``dbmd_lane`` talk only to the top,
through registers at their ports. The behaviour behind the ports is given in the
specification.

Top ports
---------

===========================  ====  =====  =========================================
port                         bits  dir    meaning
===========================  ====  =====  =========================================
``clk``                      1     in     core clock, 850 MHz
``rst_n``                    1     in     core reset, active low, asynchronous assert
``pclk``                     1     in     APB clock, 100 MHz, asynchronous to clk
``presetn``                  1     in     APB reset, active low, asynchronous assert
``s_axis_doc_tdata``         256   in     document bytes, byte 0 in bits 7:0
``s_axis_doc_tkeep``         32    in     byte enables, used on the last beat only
``s_axis_doc_tlast``         1     in     last beat of a document
``s_axis_doc_tvalid``        1     in     beat valid
``s_axis_doc_tready``        1     out    beat accepted when valid and ready are high
``m_axis_row_tdata``         256   out    row beat
``m_axis_row_tuser``         1     out    high on a row's header beat
``m_axis_row_tlast``         1     out    last beat of a row
``m_axis_row_tvalid``        1     out    beat valid
``m_axis_row_tready``        1     in     beat taken when valid and ready are high
``apb_paddr``                12    in     APB3 address, byte address of a 32-bit word
``apb_psel``                 1     in     APB3 select
``apb_penable``              1     in     APB3 enable
``apb_pwrite``               1     in     APB3 write
``apb_pwdata``               32    in     APB3 write data
``apb_prdata``               32    out    APB3 read data
``apb_pready``               1     out    APB3 ready
``apb_pslverr``              1     out    APB3 error
``apb_irq``                  1     out    interrupt, level, active high
``mbist_mode``               1     in     memory BIST mode, static
``mbist_done``               1     out    BIST run finished
``mbist_fail``               1     out    some macro failed BIST
``test_mode``                1     in     scan test mode, static
``scan_en``                  1     in     scan shift enable
``scan_in``                  36    in     scan chain inputs
``scan_out``                 36    out    scan chain outputs
===========================  ====  =====  =========================================

Document stream
~~~~~~~~~~~~~~~

A document is one packet. On the last beat the byte count of the beat is the index
of the highest set bit of ``tkeep`` plus one, or 0 when ``tkeep`` is zero. Other
beats carry 32 bytes whatever ``tkeep`` says. Bytes past the count are ignored. A
packet of one beat with ``tkeep`` zero is an empty document, and its row has every
column missing.

Row stream
~~~~~~~~~~

Each document gives one row of 1 + ceil(N/4) beats, N being the committed column
count. ``tvalid`` is never dropped within a row once raised, and the data of a beat
holds while ``tready`` is low. Rows leave in document order.

Latency
~~~~~~~

Latency is otherwise free, but a document decoded alone has a bound, which also
holds the walker to its cost per element. When the cluster is idle and
``m_axis_row_tready`` is high, the header beat of a document's row is taken at most
40 + W + R cycles after the document's last beat. R is the number of 32-byte rows
that the document fills, which allows for window refills. W is the walk time: two
cycles for each element and one more for each further KEY_WIDTH bytes of its key,
plus one cycle for each KEY_WIDTH bytes, or part, of every query key at the root
that the document lacks and that sorts before its last key. The bound covers
documents whose elements all sit at the root with values of at most 8 bytes (no
string, binary, map or array).

For example, 48 elements with 17-byte keys and null values at KEY_WIDTH 8 give
W = 48 x 4 = 192 and fill 912 bytes (R = 29), so their row's header follows within
261 cycles.

Modes
~~~~~

=========  =============  ===========  ==============  ==============================
mode       ``test_mode``  ``scan_en``  ``mbist_mode``  what runs
=========  =============  ===========  ==============  ==============================
func       0              0            0               decoding
bist       0              0            1               memory BIST at the core clock
capture    1              0            0               at-speed capture
shift      1              1            0               staggered shift
=========  =============  ===========  ==============  ==============================

``mbist_mode`` and ``test_mode`` change only while the cluster is idle or in reset.
In test mode the resets reach the logic directly, bypassing their synchronizers.
``s_axis_doc_tready`` and ``m_axis_row_tvalid`` then fall with their registers a
cycle after ``rst_n``, and PREADY a cycle after ``presetn``, rather than with the
reset itself, so that no path runs from a reset port to an output.

Registers
---------

Registers are 32 bits on word addresses. A read of an address not listed returns 0
with PSLVERR, and a write there is ignored with PSLVERR. Unused bits read 0. A write
to an RO register, or to ECC_CLEAR or BIST_CTRL without bit 0, is ignored without
PSLVERR, and a WO register reads 0 without PSLVERR.

Every APB transfer completes in its second cycle, except one that starts within
three pclk cycles of ``presetn`` rising, which PREADY holds until the block's reset
synchronizer has released. PREADY is low while ``presetn`` is low, from the moment
it falls, because the synchronizer clears at once. A transfer held across
``presetn`` is answered in the same way once the synchronizer has released, and a
held write then takes effect. PRDATA and PSLVERR are registers. They are loaded in
the cycle before the last cycle of the transfer (the setup cycle, or a waited access
cycle), so a read returns the state of that cycle and a refused write is decided
there too. No path therefore runs from an APB input to an APB output. Both are 0
outside the access phase.

=======  ============  ====  =======================================================
address  name          type  fields
=======  ============  ====  =======================================================
0x000    ID            RO    0xDB3D0001
0x004    HWCFG         RO    7:0 KEY_WIDTH, 11:8 lanes (8), 19:12 trie nodes (64),
                             25:20 columns (32)
0x008    STATUS        RO    0 idle, 1 loading, 2 busy, 3 cmd_error, 4 core_reset,
                             5 bist_busy, 6 bist_done, 7 bist_fail, 8 trie_error,
                             23:16 epoch, 29:24 ncols (committed)
0x00C    QUERY_CFG     RW    5:0 ncols, 0 to 32, taken at commit
0x010    NODE_ADDR     RW    5:0 node index for the next write command
0x020    NODE_DATA0-7  RW    node word bits 32w+31:32w at 0x020 + 4w, with word 7
         (to 0x03C)          ignored. Every bit of the eight words reads back as
                             written.
0x040    QUERY_CMD     WO    0 begin, 1 write, 2 commit, reads 0. A write with none
                             of bits 2:0 set has no effect, and is refused only
                             while busy or with the core in reset. One with more
                             than one of them set is refused with PSLVERR.
0x044    ECC_CORR      RO    15:0 corrected errors since the last clear, saturating
0x048    ECC_UNCORR    RO    15:0 uncorrectable errors since the last clear, saturating
0x04C    ECC_CLEAR     WO    0 clears both counters
0x050    INJECT        RW    0 bank single, 1 bank double, 2 trie single, 3 trie double,
                             each bit cleared when applied. With both bits of a
                             pair set, the double error is applied and both bits
                             clear.
0x060    BIST_CTRL     WO    0 start (bist mode only, else PSLVERR)
0x064    BIST_FAIL0    RO    fail bits 31:0
0x068    BIST_FAIL1    RO    fail bits 63:32
0x06C    BIST_FAIL2    RO    fail bits 71:64
0x070    IRQ_STATUS    RW1C  0 uncorrectable error, 1 BIST done, 2 command done
0x074    IRQ_ENABLE    RW    same bits (``apb_irq`` is the OR of status and enable)
=======  ============  ====  =======================================================

BIST fail bit 9l+m belongs to lane l and macro m, so lane 0 has bits 0 to 8 and
lane 7 bits 63 to 71.

=====  ==================================
m      macro
=====  ==================================
0      bank 0, low data
1      bank 0, high data
2      bank 1, low data
3      bank 1, high data
4      bank 0, check
5      bank 1, check
6      trie
7      even column buffer
8      odd column buffer
=====  ==================================

``STATUS.idle`` is high when no document is held, every row has left and every lane
has sent its last row credit. The last credit can follow the last row by about 300
core cycles, because the 256 credits of an 8 KB or oversized document leave one a
cycle. ``STATUS.busy`` is high from a QUERY_CMD write until the core has finished
it. For a begin, busy stays high until the drain is complete and ``loading`` is set.
``STATUS.cmd_error`` is set when a command is abandoned by a core reset and cleared by
the next accepted command.

The STATUS fields other than busy, cmd_error and core_reset, ECC_CORR, ECC_UNCORR
and BIST_FAIL0-2 are core registers, copied into the APB block by a handshake, so a
read shows them up to 20 pclk cycles late. In the few pclk cycles before the APB
block sees a core reset they may still show values from before it.
``STATUS.core_reset`` is high while the APB block sees the core in reset through its
synchronizer, and stays high until the first copy taken after the core left reset
has arrived. While it is set the copied fields read 0, and QUERY_CMD writes and
BIST_CTRL.start are refused with PSLVERR. The copy is kept across ``presetn``, so
after an APB reset commands are judged on the core's state at once.

Trie write check
~~~~~~~~~~~~~~~~

Node fields are those of the specification (Queries), with child in bits 205:200,
cont in 211:206, last in 212, kids in 214 and klen in 199:192. Let i be NODE_ADDR
and KW the built KEY_WIDTH. ``QUERY_CMD.write`` is refused with PSLVERR, and has no
effect, when the staged node has any of these:

- kids = 1 and child <= i
- klen > KW, and cont <= i or cont + ceil(klen / KW) - 2 > 63 (the chain's last
  node)
- last = 0 and i = 63

Later chunk nodes of a key, the ones reached through cont, carry last = 1 and no
links (specification, Queries), so they add no link. The APB block records which
nodes were written and the highest link of each write. A write enters the record
when the core acknowledges it, at the end of its crossing. An accepted begin and a
core reset clear the record, and ``presetn`` keeps it, so a commit after an APB
reset is judged on every write since the begin that the core acknowledged. A write
that ``presetn`` cuts off before that acknowledge counts as not written, whether or
not it reached the core, so the node must be written again before a commit.
The links of a write are child when kids = 1, the chain's last node when klen > KW,
and i + 1 when last = 0.
A node written again with a lower link leaves the higher one in the record. With N
the highest index written plus one, ``QUERY_CMD.commit`` is refused with PSLVERR,
and has no effect (the cluster stays in ``loading`` and the epoch does not move),
when some node was written since the begin and either a node below N was not written
or the highest link is N or more. A commit with no node written since the begin
keeps the previous trie and is accepted.

Requests that meet
~~~~~~~~~~~~~~~~~~

========================================  =============================================
case                                      outcome
========================================  =============================================
QUERY_CMD write while ``busy``            refused with PSLVERR, no effect
write or commit outside ``loading``       refused with PSLVERR, no effect
begin while ``loading``                   refused with PSLVERR, no effect
node write that breaks a link rule        refused with PSLVERR, no effect, and the
                                          node stays as before and is not recorded
                                          as written
commit after writes that leave a gap      refused with PSLVERR, no effect, and the
below N or a link at N or above           cluster stays in ``loading`` with the
                                          epoch unchanged
commit with no node written since begin   accepted, and the previous trie stays
a node written twice since the begin      the later write is in the tries, and the
                                          higher of the two writes' links stays
                                          in the record for the commit
APB write of NODE_DATA during a write     takes effect, but the command in progress
command                                   uses the data staged when it was issued
QUERY_CFG written before begin            only the value at commit counts
documents arriving during a begin         the document in progress is accepted
                                          whole, and the next waits with ``tready``
                                          low until the commit
a real bank error on the injected word    the word decodes as the sum of both, so a
                                          single plus a single in other bits is
                                          uncorrectable
INJECT bank and trie bits together        each applies at its own next event
ECC_CLEAR and an error in one cycle       the clear wins and that error is not
                                          counted
IRQ_STATUS clear and a new event in one   the new event sets the bit
cycle
BIST_CTRL.start during a run              ignored (no error)
``m_axis_row_tready`` low at reset        ``tvalid`` is low from reset, and no beat
                                          is lost since none is held
``rst_n`` during an APB command           the command is abandoned with cmd_error.
                                          It may or may not have taken effect in the
                                          core, which is reset anyway.
``presetn`` during an APB command         a command that has reached the core
                                          completes, and one that has not is lost.
                                          STATUS.busy stays high after the release
                                          until a status copy taken after a whole
                                          status round has arrived, so commands
                                          until then are refused as while busy.
                                          The command's end raises no command-done
                                          interrupt.
a beat's write and a window read on one   the write wins and the read is retried a
bank in one cycle                         cycle later, which changes only latency
rows of a lane freed faster than one a    the credits wait in the lane's backlog and
cycle                                     leave one a cycle, and none is lost
a credit, a start and the rows given      all are counted in that cycle
back after a last beat, for one lane
``row_done`` and a start for one lane in  both are counted in that cycle
one cycle
========================================  =============================================

Lane ports
----------

Every lane input is registered at the port, and every output comes from a register
at the port. Relays between hub and lane add latency only.

=====================  ====  =====  =================================================
port                   bits  dir    meaning
=====================  ====  =====  =================================================
``clk``                1     in     core clock (``clk_shift`` in shift)
``rst_n``              1     in     synchronous reset, active low
``doc_valid``          1     in     broadcast beat valid
``doc_sel``            1     in     the beat is for this lane
``doc_data``           256   in     beat data, or the code word in a trie write
``doc_last``           1     in     last beat of the document
``doc_bytes``          6     in     bytes in the last beat, 0 to 32
``doc_inject``         2     in     with the first beat, flips bits of the low word
                                    after encoding (bit 1 flips bits 0 and 1, bit 0
                                    alone flips bit 0)
``doc_credit``         1     out    one-cycle pulse for each ring row freed, at most one
                                    a cycle
``cfg_trie_we``        1     in     write ``doc_data`` into the trie at ``cfg_trie_addr``
``cfg_trie_addr``      6     in     trie address
``cfg_ncols``          6     in     committed column count, static while documents
                                    are held
``row_done``           1     out    one-cycle pulse when a row is finished and stored,
                                    which also ends a document held
``row_req``            1     in     one-cycle pulse that asks for the oldest finished
                                    row
``row_valid``          1     out    row transfer valid, never stalled
``row_data``           128   out    row transfer
``row_last``           1     out    last transfer of the row
``stat_idle``          1     out    no document held, no beat being written, no row
                                    held and none being sent
``stat_ecc_corr``      1     out    one-cycle pulse for each corrected error
``stat_ecc_uncorr``    1     out    one-cycle pulse for each uncorrectable error
``stat_trie_err``      1     out    the lane is stopped by a trie error
``bist_mode``          1     in     macros under BIST control
``bist_valid``         1     in     a BIST operation this cycle
``bist_we``            1     in     write (else read and compare)
``bist_addr``          8     in     address (macros ignore addresses past their depth)
``bist_data``          1     in     background bit, written to or expected in every bit
``bist_clear``         1     in     clears the fail bits, at the start of a run
``bist_fail``          9     out    sticky fail bit per macro
``test_mode``          1     in     scan test mode
``scan_en``            1     in     scan shift enable, from the top's test controller
``scan_in``            8     in     chain inputs
``scan_out``           8     out    chain outputs, each from a lockup latch
=====================  ====  =====  =================================================

A row goes out as 2 + 2 x ceil(N/4) transfers on consecutive cycles from the lane's
register after it sees ``row_req``. The low and high halves of the header come
first, then the columns in pairs, the low column in bits 63:0. The lane leaves the
header's sequence and epoch bits (231:192) zero, and the collector fills them. A lane holds up to 16 finished
rows of up to 16 columns, or 8 of up to 32, and stops walking when it has no free
row slot. Its document store starts with 512 free rows, and the lane sends one
``doc_credit`` for every row that it wrote, once the walker has left the row or the
document's row is finished. It holds at most 32 documents that the walker has not
finished, and the dispatcher never sends it a 33rd. A document writes at most 256
rows, and the lane drops its beats past the 256th.
