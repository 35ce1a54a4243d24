Lane size against KEY_WIDTH
===========================

The lane was synthesized at the slow corner (hierarchical, LVT, RVT and SLVT
libraries, no adder map, ``-noabc``) with KEY_WIDTH at both ends of the accepted
range and at the planned 16 bytes, to pick the width that brings the lane nearest
the estimate of 29,000 cells. The count is the synthesized netlist's, with the nine
macros and eight lockup latches, before scan swap and placement.

=========  ======  ========  ==========  ===========  ===========  ============
KEY_WIDTH  cells   flops     key select  trie fetch   key compare  area (um2)
=========  ======  ========  ==========  ===========  ===========  ============
8          40,030  5,231     2,334       2,350        528          13,282
16         43,923  5,551     3,593       3,875        923          13,701
24         46,593  5,871     4,350       5,393        1,409        14,038
=========  ======  ========  ==========  ===========  ===========  ============

The area includes 8,486 um2 of macros. Each byte of compare width costs about 490
cells between 8 and 16 and about 330 between 16 and 24, almost all of it in the key
select, the trie fetch and the compare. The rest of the lane does not depend on
KEY_WIDTH and is already about 33,000 cells. The largest parts are the column
buffer unit (about 10,000 cells, most of them the row header storage in flops)
and the window (5,654 cells).

No width in the accepted range reaches 29,000 cells. The nearest is 8 bytes, which
is 38% over the estimate. A width of 8 keeps the header, one chunk and the value in
the 64-byte window, since it is below 19. Keys of 9 to 16 bytes then take one extra
cycle each, which the workload of 10-byte elements does not meet, but a query with
long keys pays for it.
