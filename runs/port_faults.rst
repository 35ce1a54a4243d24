Reset, BIST entry and query load at the ports
=============================================

Four faults at the ports of ``dbmd_cluster`` and one timing exception wider than
its reason were found on the RTL and constraints of commit e0e1238. Each fault
came from input that the interface and specification allow. The RTL and the
constraints were mended in commit 952f016 and the documents in commit c9e7caf, and
the bench got a test for each fault that fails on the RTL of e0e1238 and passes on
the mended RTL. The lane's RTL is unchanged.

Faults and causes
-----------------

======================================  ==============================================
fault                                   cause and mend
======================================  ==============================================
PREADY high at the edge that ends an    ``ready`` is a pclk register of the released
access cycle in which ``presetn`` fell  APB reset, so it fell only at the first edge
(a read answered in reset, a write      after ``presetn``. PREADY is now also gated by
reported done and lost)                 the reset synchronizer's output, as
                                        ``s_axis_doc_tready`` and
                                        ``m_axis_row_tvalid`` already were, and in test
                                        mode by its register alone.
beats taken in the three cycles after   ``mbist_mode`` reaches the dispatcher's tready
``mbist_mode`` rises, and the document  register through two synchronizer flops and the
then decoded from the March background  BIST controller's level register. The pin now
                                        closes tready itself.
QUERY_CMD judged on a stale or cleared  The command check read the APB block's copy of
status copy in the first pclk cycles    the core state, which a core reset did not
after either reset                      clear and ``presetn`` did. The copy now follows
                                        the core: a core reset clears it, ``presetn``
                                        keeps it, and STATUS.core_reset stays high
                                        (commands refused) until the first copy taken
                                        after the core reset. A command in flight at
                                        ``presetn`` keeps busy until a copy taken after
                                        a whole status round, since the core may still
                                        complete it.
commit after ``presetn`` in a           ``presetn`` cleared the record of written nodes
half-written load accepted, so the      while the core stayed in ``loading``. A core
tries held nodes of both queries        reset and an accepted begin now clear it, and
                                        ``presetn`` keeps it.
two-cycle exception on the scan_en      ``-from`` the sample alone also relaxed the
sample covering the test controller's   controller's own paths to ``state``, ``phase``
own one-cycle paths                     and ``gate_enable``. The scan-enable gate is now
                                        a named cell, and the capture and flow SDC give
                                        two cycles only ``-through`` its output.
======================================  ==============================================

Tests
-----

The cases went into the bench's ``resets`` and ``bist`` runs. Their messages on the
RTL of e0e1238 (``signoff run --only bench`` on an archive of that commit with the
new bench):

==========================  =====================================================
case                        message on e0e1238
==========================  =====================================================
PREADY across ``presetn``   ``read of ID across presetn: PREADY high as presetn
                            fell``, the same for the write of QUERY_CFG and with no
                            transfer under way
beats at BIST entry         ``8 KB document offered as mbist_mode rose: 4 beats
                            taken in bist mode`` (the bench's first beat is offered
                            in the cycle in which the pin rises), and the per-cycle
                            check ``s_axis_doc_tready high in bist mode``
write after ``rst_n``       ``QUERY_CMD.write 1 pclk cycles after rst_n (phase 0)
                            accepted, expected refused`` in 8 of 54 tries and 3
                            commits, with the release swept over nine pclk phases
commands after ``presetn``  ``QUERY_CMD.begin 0 pclk cycles after presetn in a load
                            accepted, expected refused`` and the write refused, at
                            offsets 0 to 2
commit after ``presetn``    ``presetn in a load: commit of nodes 0 to 5 accepted,
                            expected refused``, and the rows after it decoded by the
                            mix of both queries
==========================  =====================================================

On the mended RTL every bench run passes (``signoff run --only design,bench``, 12
runs). The ``resets`` run now simulates 42 us (13.7 us before) and ``bist`` 18 us
(10.4 us). The bench's per-cycle check of tready in bist mode allowed four cycles
after the pin rose and is now exact, and its model keeps the record of written
nodes across ``presetn``.

The exception's scope has a check of its own, ``make exception-scope`` (in ``make
ci``). It reads the capture SDC and the flow SDC on the top's early netlist with
ideal clocks and takes the capture edge of the worst setup path from the sample to
each of the controller's registers and to each load behind the scan-enable gate. On
the capture SDC of e0e1238 (with the present netlist) it fails:

.. code-block:: text

   FAIL u_test_control.gate_enable[0]$_SDFF_PN1_: setup capture edge at 2352.00, expected one period (1176.000000)
   exception-scope: 10 controller registers, 16 scan-enable loads, 10 failed

With the mended SDC all 10 registers are timed at one period and the 16 loads (the
collector's clock gates, the only ones in the early netlist) at two, with hold at
zero.

The reset's bypass in the flow
------------------------------

Trial 50 placed the top of the mended RTL (``make grt-top LANE_VIEWS_FROM=abstract
TOP_CORES=7`` on commit e4a6254, on run 27's placed lane; it stopped at the clock
tree, which needs the lane's port arrivals that only the views stage writes) and read setup -3004.3 ps at WC after placement. The two worst
paths ran from ``presetn`` through the test-mode arm of the APB reset
synchronizer's bypass mux (``u_apb_reset_sync``) and the mended PREADY gate to
``apb_pready`` and ``apb_pslverr``, against the one-core-period bound on the
resets and the 4,000 ps output delay of the APB outputs. The flow's SDC leaves
``test_mode`` free, so it joins the bypass, which carries ``presetn`` only with
``test_mode`` at 1, to the PREADY gate's other input, which holds PREADY to its
register with ``test_mode`` at 1. No mode has that combination: in function mode
the synchronizer's output falls with its asynchronous clear, which is not a timed
arc, and each sign-off mode fixes ``test_mode`` by case analysis. The flow's SDC now
cuts ``presetn`` to those two ports (commit 0aec9ed).

``make reset-to-ready`` (in ``make ci``) is the proof that the cut path belongs to
no mode. It reads the top's early netlist with no constraints but a bound of its own
from ``presetn``, and finds no timed path from ``presetn`` to PREADY or PSLVERR with
``test_mode`` at 0 or at 1, while with ``test_mode`` at 1 ``presetn`` does reach the
APB block's registers through the bypass (so the search sees the gates). It passes
on the early netlist and on the flow's synthesized netlist of trial 50. On a copy
of the early netlist in which PREADY's gate takes the synchronizer's output itself
(a PREADY gate with no ``test_mode`` term, made by editing one gate's input) it
fails:

.. code-block:: text

   PASS test_mode at 0: no timed path from presetn to PREADY or PSLVERR
   FAIL test_mode at 1: 2 timed paths from presetn to PREADY or PSLVERR
   PASS test_mode at 1: presetn reaches registers through the bypass (10 paths seen)
   reset-to-ready: 1 failed

Layout
------

Only the top's RTL and constraints changed, so the lane comes out as run 24's from
the same inputs, and the top is laid out again from synthesis (run 27). The machine
that held run 26's build was replaced, so run 27 starts from an empty build at both
levels.

A node write lost to ``presetn``
--------------------------------

On the RTL of commit 50e132d the APB block entered a ``QUERY_CMD.write`` in its
record of written nodes when it accepted the transfer. The command then waits a
pclk cycle in its sender before the request rises, and ``presetn`` in that cycle
resets the sender, so the core never wrote the node while the record, which
``presetn`` keeps, still counted it. A commit with no further write was accepted,
and the tries held the new query's nodes 0 to 8 and the old query's node 9. Since
commit ee8bbd8 a write enters the record at the end of its handshake, with its
highest link held from the start of the transfer. A write that ``presetn`` cuts off
before the acknowledge counts as not written, even when it reached the core.

The bench's ``resets`` run got the case (``node_write_across_presetn``): query
``a00`` to ``a09`` committed, nodes 0 to 8 of ``b00`` to ``b09`` written, node 9's
write answered without PSLVERR, then ``presetn`` for 5 pclk cycles from 14
positions between the cycle after the access cycle (n+2) and n+12, a commit, and a
document holding only ``b09``. With the bench of commit e3314a5, built by hand with
Verilator on each RTL:

==========  ==========================================================================
RTL         result of ``+test=resets``
==========  ==========================================================================
50e132d     BENCH FAIL, 9 errors: ``node write lost to presetn in cycle n+2 (0.1 ns
            in): commit accepted, expected refused``, the same at 5.0 and 9.8 ns, and
            for each the row of ``b09`` with its column null. The commit was accepted
            at all 14 positions.
ee8bbd8     BENCH PASS, 368 rows, 0 errors, 112.0 us simulated (41.9 us before). The
            commit is refused from n+2 to n+7 and accepted from n+8, where the
            rows come from ``b00`` to ``b09`` whole.
==========  ==========================================================================

Only the top's RTL changed, so run 29 keeps run 28's lane and lays out the top
again from synthesis.
