Lane placement
==============

The lane is placed on its designed floorplan: an upright 1:1.6 core sized at 50%
utilization from the synthesized area (plain flops counted at the size of their
scan twins), pins on the right edge with the row port and broadcast at the bottom
end, the four data macros in two columns with a 30 um channel, the check macros
behind the right column, the trie at the top of the logic region and the column
buffers beside the row pins. Timing is read at the slow corner in func on the
detailed placement, with ideal clocks and placement parasitics (``make
place-lane``, report in the build folder under reports/asap7/dbmd_lane/base/placed).

Runs
----

=====  =================================  ======  =============  ======  ====  ======  ========  =====
run    RTL and flow                       synth   outline (um)   placed  util  WNS     TNS       SLVT
                                          cells                  cells         (ps)    (ps)
=====  =================================  ======  =============  ======  ====  ======  ========  =====
1      first full RTL, KEY_WIDTH 16       43,431  136.1 x 216.6  43,147  49.6  -66.4   -2,757    30.7%
2      KEY_WIDTH 8                        39,871  133.9 x 213.1  38,832  49.4  -95.6   -2,231    31.5%
3      decoder and trie fetch revised     39,561  133.9 x 213.1  38,363  49.4  -79.7   -18,000   35.1%
4      as 3, no SLVT in synthesis         39,575  133.9 x 213.1  38,753  49.5  -113.1  -23,550   0.2%
5      decoder and fetch pipelined        40,977  134.8 x 214.5  39,971  49.6  -55.2   -19,048   32.4%
6      long-key chunks read ahead         41,744  135.2 x 215.2  41,121  49.6  -136.6  -6,364    31.1%
7      decoder revised again              41,291  135.2 x 215.2  40,818  49.6  -123.9  -4,196    31.7%
8      byte-wise key compare, bounds      ..      135.2 x 215.2  40,795  ..    -75.5   -1,857    ..
       from the level's room, key select
       offset register
9      8 plus deferred list head update   ..      135.2 x 215.2  40,468  ..    -89.7   -4,146    ..
10     9 plus window moves by row         ..      135.2 x 215.2  39,506  ..    -99.6   -3,039    ..
       equality
11     10 plus compare outcomes applied   ..      135.2 x 215.2  39,149  ..    +0.6    0.0       ..
       after the state case (kept)
12     11 plus registered past-end flags  ..      135.2 x 215.2  39,151  ..    -13.8   -482      ..
       in the window (reverted)
=====  =================================  ======  =============  ======  ====  ======  ========  =====

Run 7 was placed twice, the second time after changes to comments and unused code
in the flow scripts only, and gave the same cell count, WNS and TNS, so placement repeats
exactly with NUM_CORES pinned at 4.

The utilization counts cells and macros over the core. Global placement took
about 2.6 minutes on 4 threads and reported 5.6% of its routing tiles over
capacity in its routability estimate. Where they lie was not mapped, and no
global route was run.

Worst paths
-----------

Runs 1 to 3 had the same worst path class, and it lay in the RTL: the cursor
register of the decoder through the header select, the key compare and the merge
decision into the next trie address (``u_decoder/cursor[4]`` to
``u_decoder/u_fetch/head_address[5]``). In run 3 it was 38 cells deep, 6 of them
buffers, and only about 60 ps of its 1,213 ps was wire, so placement could not
recover it. The arrival was 455 ps after the header select and 860 ps after the
compare, and the fetch added another 350 ps::

  Startpoint: u_decoder/cursor[4]$_SDFFE_PP0P_
  Endpoint: u_decoder/u_fetch/head_address[5]$_SDFFE_PN0P_
                            1213.5   data arrival time
                      -23.2 1117.8   library setup time
                             -79.7   slack (VIOLATED)

For run 5 the trie fetch was pipelined further, so that the merge decision now
lands in a register of the fetch's second stage (``u_fetch/stage2_drop``) instead
of the next trie address, and the lane meets the placed target of -60 ps. Its
worst path still starts at the cursor and runs through the key select and the
short compare into that register, 30 cells and 1,168 ps::

  Startpoint: u_decoder/cursor[4]$_SDFFE_PP0P_
  Endpoint: u_decoder/u_fetch/stage2_drop$_DFF_P_
                            1167.7   data arrival time
                      -28.4 1112.6   library setup time
                             -55.2   slack (VIOLATED)

Run 6 reads the chunks of long keys ahead, and that opens a new worst path in
the RTL: from a window slot through the header select, the short compare and the
merge decision into the fetch's chunk index (``u_decoder/u_window/slot[0][210]``
to ``u_decoder/u_fetch/chunk_index[4]``), 34 cells and 1,255 ps, of which the
compare ends at 826 ps. The chunk index needs its own register stage after
the compare, as the merge decision got in run 5::

  Startpoint: u_decoder/u_window/slot[0][210]$_DFFE_PP_
  Endpoint: u_decoder/u_fetch/chunk_index[4]$_SDFFE_PP0P_
                            1255.3   data arrival time
                      -22.3 1118.7   library setup time
                            -136.6   slack (VIOLATED)

In run 7 the worst path is back on the next trie address, now through the long
compare: the cursor, the header select (442 ps), ``u_compare_long`` (870 ps),
the merge decision (1,071 ps) and five cells of the fetch into
``u_decoder/u_fetch/head_address[4]``, 32 cells and 1,241 ps for -123.9 ps. As in
run 5, the fix is a register between the merge decision and the address, for the
long compare as well as the short one.

Runs 8 to 12 worked on that path in the RTL. The compare now works byte by byte,
with the key length only choosing per byte between the byte compare and a zero test,
so the length decode runs beside the compare. A pop from the compare only sets a
flag, and for one cycle the list head is read as the next or the current head while
its registers catch up. Bounds are checked against the room left in the level,
which comes from registers. The key select has its own offset register. In run 11
the state case computes only early outcomes, and the compare results select among
them at the end, which closed timing. Its worst path is the chunk compare into the
chunk position (``key_offset[5]`` through ``u_compare_long`` to
``chunk_select[13]``), at +0.6 ps, with the scan enable port at +5.1 ps and the
window slot enables at +19.9 ps. Run 12 changed only the window and came out 14 ps
worse on the scan enable tree, so runs vary by about 15 ps, and it was reverted.
The margin left for the clock tree and routing is thin. Cells marked ``..`` were
not recorded for these runs.

The second class (-53 to -57 ps from run 3 to run 5) runs from the trie fetch through the
refill decision into the write enables of the window slot flops. Its last stage is
a buffer tree of 32 loads a branch spread over the central channel and the logic
region, so both the RTL (the enable is decoded late) and the placement (the slots
are not held in the channel) contribute. TNS grew from run 3 on because several
hundred slot flops share that enable.

Modes
-----

``make modes-lane`` reads run 11's placed database once for each sign-off mode,
with that mode's own constraints (case analysis on the mode pins), at the slow
corner with placement parasitics and ideal clocks:

=======  ========  ========
mode     WNS (ps)  TNS (ps)
=======  ========  ========
func     +0.6      0.0
bist     +0.6      0.0
capture  +0.6      0.0
shift    +349.2    0.0
=======  ========  ========

Hold is not judged until the clock tree is built.

SLVT
----

Run 3 moved SLVT to 35.1% of the cells, just over the specification's 35%.
Synthesis maps with all three flavours and uses SLVT wherever it is faster. Run 4
kept SLVT out of synthesis only (it stayed allowed for the floorplan's timing
repair), which left 0.2% SLVT and cost 33 ps of WNS. The flow keeps run 3's
setting. Run 5 is at 32.4% and run 11 at 33.6%, and timing repair after the clock tree will add more,
so the share has to be watched there and cells with slack swapped back.

Picture
-------

dbmd_lane_placed.png shows run 11, with the cells coloured by unit:

===============  ==============
colour           unit
===============  ==============
green            window
yellow           rest of the decoder
cyan             column buffers
magenta          bank read (SEC-DED correction)
red              bank write
dark green       trie store
purple           row reader
blue             everything else
===============  ==============

The window and the bank read fill the central channel as planned, the decoder
sits between the check macros and the port edge under the trie, and the column
buffer logic fills the lower right beside the row pins. The strip under the macro
columns at the bottom left stays almost empty, so the columns could move down
by about 40 um if the channel or the logic region needs more room later.
