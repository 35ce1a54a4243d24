Lane register comparison with the RTL
=====================================

Sign-off's ``rtl`` check pairs every register of the final lane netlist with one of
the RTL and proves their next states equal. On run 16 it failed, although the
outputs, the bench, gatesim and the comparison of the synthesized with the final
netlist (``equiv``) all passed:

.. code-block:: text

   fail registers: 1169 of 5101 registers' next states differ from the RTL: u_decoder.cursor[0], ...
   fail macros: 61 of 1203 macro inputs differ from the RTL: u_trie.u_memory.u_macro/addr_in[0], ...
   note: 328 registers of the RTL have no partner: u_decoder.u_window.slot[2][255], ...
   note: 321 registers of the final netlist have no partner: u_bank_write.bank_full[0], ...

Since ``equiv`` passes, the difference comes from synthesis. We ran the lane's
synthesis again with the flow's settings and a verbose Yosys log. The netlist was the
flow's own, line for line apart from source paths.

Cause
-----

Yosys extracts ``u_decoder.held_compare`` (the compare outcome that the walker holds
for RESOLVE) as a state machine and recodes it one-hot. The register has two bits,
four codes and no reset:

.. code-block:: text

   Found FSM state register dbmd_decoder$dbmd_lane.u_decoder.held_compare.
   Recoding FSM `$fsm$\held_compare$16722' from module `\dbmd_decoder$dbmd_lane.u_decoder' using `auto' encoding:
     mapping auto encoding to `one-hot` for this FSM.

After mapping, the netlist holds it in three flops (``held_compare[0]`` to ``[2]``),
which can hold eight patterns against the RTL's four codes. With no reset, nothing
ties the two encodings together at the start, and we take this to be why the check
finds no partner for them. ``held_compare`` sits in the walker's loop: RESOLVE reads it to pop the
trie list, descend and move the cursor, and those decisions feed the trie fetch, the
window, the nesting stack and the extractor, which lead back to the next compare.
Every register in that loop reads an unpaired register somewhere, so none of their
next states can be proved. The trie address and the bank addresses come from the
same loop, hence the macro inputs.

The other registers named in the notes are changed by synthesis in ways the check
accepts, as the run with the fix shows. They only lost their partners through the
loop above.

=====================================  ===================================================
RTL register                           what synthesis made of it
=====================================  ===================================================
``u_decoder.held_compare``             one-hot state machine, three flops (the cause)
``u_window.slot[2][k]``                memory widened by a factor of 4, renamed
                                       ``slot[0][512+k]``
``u_fetch.later_limit[2:0]``           constant 0 (only ever reset, and KEY_WIDTH 8 adds 0
                                       to these bits), removed
``u_fetch.chunk_slot``                 copied into the read address of the ``later``
                                       memory, the copy named ``_7767_`` and ``_7768_``
``u_decoder.held_value_offset[4:0]``   merged with an equal register
``bank_full``, ``bank_release``        kept, named by the submodule that drives them
=====================================  ===================================================

Fix
---

FSM extraction is switched off for the lane, so every register keeps its RTL
encoding. ``SYNTH_ARGS = -nofsm`` is not enough with ``SYNTH_HIERARCHICAL = 1``,
because ORFS gives ``SYNTH_ARGS`` only to its second ``synth`` call, and the first
one has already recoded the register. We therefore mark every wire with
``fsm_encoding = "none"`` in the canonicalize step, which Yosys's FSM detection
honours. The change is one line in the synthesis section of the lane's ``config.mk``::

   export SYNTH_CANONICALIZE_TCL = $(LANE_FLOW)/synth_encoding.tcl

and a one-line script ``flow/dbmd_lane/synth_encoding.tcl``::

   setattr -set fsm_encoding {"none"} w:*

The attribute is written into ``1_2_yosys.v`` on each wire (703 times), which
OpenROAD and sign-off ignore. The script is part of the lane's synthesis key, so
an edit of it starts synthesis again.

Results
-------

Both netlists were synthesized from the same RTL and judged by ``signoff run
--only rtl`` on a copy of the lane's configuration whose files point at the
synthesized netlist and its database (``1_synth.odb``). The check runs from a
synthesized database, and on the current netlist it fails in the same way as on the
routed one. Timing is from OpenSTA on the synthesized netlists at SS with no wire
load, flop to flop.

=====================================  ========================  ========================
figure                                 current synthesis         FSM extraction off
=====================================  ========================  ========================
cells                                  41,425                    40,950
flops                                  5,562                     5,561
area with macros (um2)                 13,523.5                  13,489.5
``rtl`` registers                      924 of 5,105 differ       5,062 of 5,433 proved,
                                                                 the rest by random runs
``rtl`` macro inputs                   7 of 1,203 differ         1,171 of 1,203 proved
RTL registers with no partner          304                       0
random runs (64 of 20,000 cycles)      not reached               0 differences
worst setup slack, no wires            +26.9 ps                  +22.3 ps
worst slack through ``held_compare``   +452.1 ps                 +402.0 ps
check time                             331 s                     200 s
=====================================  ========================  ========================

The one-hot code bought no timing, since the paths through ``held_compare`` keep
400 ps of slack. The worst paths end on ``u_decoder.chunk_select`` in both, and the
4.6 ps between them is within what ABC moves from one netlist to the next. The only
failing item of the run with the fix is the pending row for ``dbmd_lane:rtl``, under
which nothing fails any more. A lane synthesis takes 1 min 36 s (canonicalize,
synthesis and the database).

Two wider settings were also tried, each with FSM extraction off through a copy of
ORFS's synthesis script: ``-nordff`` (no flop merged into a memory read port), and
that plus ``-keepdc`` in every later ``opt``. Both passed the check as well, so
neither is needed. ``-keepdc`` also keeps the never-written word 3 of the ``later``
memory (65 flops) and came to 41,807 cells.

Routed run
----------

Lane run 17 was built from synthesis with this setting (``lane_routed.rst``, Run
17). Its whole sign-off run pairs and proves every register and macro input,
403 of 17,603 compare points by 20,000 random cycles, and the check fails only on
its pending row, which then covered nothing and has been removed. The bench,
gatesim and ``equiv`` pass on it too.

Not checked
-----------

The flow's ``clock_period.txt`` is empty, so ABC maps without a clock period
("Extracting clock period from SDC file" is printed, but no "Setting clock
period"). That is left as it is.
