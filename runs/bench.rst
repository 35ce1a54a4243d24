Testbench runs
==============

The testbench of the top (tb/dbmd_tb.sv) compares every row beat with the
reference model (tb/dbmd_model_pkg.sv) and checks the stream handshakes, APB,
interrupt, BIST and scan ports in every cycle. Its twelve runs take about 10 s
together on Verilator. The figures below are from ``signoff run --only bench`` and
from the same runs built by hand, on the RTL of the commit named in the README.

============================  ======  ========================================
run                           result  figure
============================  ======  ========================================
``+test=workload``            pass    input_beat_pct 100.00 (20,000 beats)
``+test=mixed``               pass    mixed_beat_pct 95.72
``+test=absent``              pass    absent_beat_pct 100.00
``+test=random +seed=1``      pass    every column code reached
``+test=stale``               pass
``+test=ecc``                 pass
``+test=backpressure``        pass    131 documents held at 8 columns, 81 at 20
``+test=reload``              pass
``+test=resets``              pass
``+test=reset_min``           pass    64 offsets of each of three reset kinds
``+test=bist``                pass    2,552 cycles a March C- run
``+test=shift``               pass
============================  ======  ========================================

Faults found
------------

The bench found four faults in the RTL and two in itself on its way to passing. One
more weakness, seen outside the bench, is still open.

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
rows of a malformed trie never finished (seen by    open: the specification does not define a
a scratch test of the top with junk child and       malformed trie, and a lane can then wait forever;
continuation pointers)                              listed in signoff/pending
no APB access ever completed (bench)                writes of DUT inputs from class tasks do not wake
                                                    Verilator's logic; a module process copies them
transfers with a PREADY wait ended one edge early   named events waited on from class tasks stayed
(bench)                                             triggered in Verilator; clock counters replace them
==================================================  ==================================================

Not exercised: ECC_CLEAR and an error in the same cycle, an IRQ clear with a new
event in the same cycle, a real bank error on top of an injected one, and a failing
macro in BIST (no port can break a macro). The shift run assumes the RTL's empty
chains and will need the chain map once the netlist is stitched.
