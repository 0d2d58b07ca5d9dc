F3: mutant 112 and the vector input queues
===========================================

Each node writes its lane of the matched-filter beats into the vector bank through a two-entry item
queue, ``u_vector_input`` in ``rtl/node.sv``. An item pushed into the empty queue goes straight into
the head register, and only an item that arrives while the head still waits goes into the one-entry
ring of ``g_ring``. Mutant 112 of the mutant check of release 1.1 inverts the reset value of
``g_ring.ring_write`` in node 3's instance (``rtl/item_fifo.sv:66``). The pointer then starts at 1,
so the first item that goes to the ring after a reset is never stored, and the head later takes the
unwritten entry. Review finding F3 holds that no bench run shows this. The trace below shows that no
bench run ever writes the ring of any node's vector input queue.

Per-run figures
---------------

The eleven bench runs were simulated on the RTL of release 1.1 (``c5cbd37``, unchanged at
``bfbb4e4``) with two bind modules added to the testbench. Head writes are the items that went
straight into the head. The wait is counted in ``clk`` cycles from the edge that writes an item into
the head to the edge that pops it. Every run has the reset at start-up, and the core resets are
those that follow it.

============  ===========  ===================  ============  ============  ================
run           core resets  head writes, node    ring writes   most entries  longest wait,
                           0 and nodes 1 to 3   (every node)  (every node)  nodes 0 to 3
============  ===========  ===================  ============  ============  ================
workload      0            2,880 and 2,880      0             1             3, 4, 3, 3
sizes         0            1,095 and 950        0             1             3, 3, 3, 3
stalls        0            192 and 192          0             1             2, 2, 2, 2
core_reset    1            192 and 192          0             1             1, 1, 1, 1
fabric_reset  0            192 and 192          0             1             2, 2, 2, 2
idle_reset    1            192 and 192          0             1             1, 1, 1, 1
framing       0            256 and 256          0             1             1, 1, 1, 1
pivot         0            128 and 128          0             1             1, 1, 1, 1
registers     0            0 and 0              0             0             none
exponents     0            512 and 512          0             1             2, 2, 2, 2
descriptors   0            1,248 and 1,248      0             1             3, 3, 3, 3
============  ===========  ===================  ============  ============  ================

Every run passed, and run workload gave ``bench_rb_cycles`` 9,612 and 50,435 cycles as before. In
sizes, nodes 1 to 3 get no item in the blocks of one layer. Run registers sends no beat. No ring
write follows any of the 12 reset releases of the ten runs with items, in any node, and the shortest
interval between two pushes is 4 cycles in each of these runs. The ring of node 3's vector input
queue is therefore never written in the bench, and neither are those of nodes 0 to 2.

Cause
-----

The input unit takes a vector beat at most once every four cycles (``VECTOR_SPACING``), and the bus
stations delay every lane alike, so a node gets at most one item every four cycles. An item waits
only while the scaler holds the vector bank, which it does for the read of y one cycle after a
forward own item issues and for the write of x seven cycles after a back own item issues. While the
queue holds an item, neither own candidate issues, following the rule of the Ruhr-DET Specification,
section "Flow control", that a pending flexible access holds back new fixed accesses to its bank.
An item therefore waits only behind work issued up to the cycle of its arrival. The next item goes
into the ring only if the head waits five cycles or more, which needs four taken cycles in a row and
so back own items issued in at least three consecutive cycles.

Nodes 0 to 2 receive their back own items on two credits, and a credit comes back only after its
item has left the queue, so at most two back own items issue in consecutive cycles. Their waits stay
at four cycles or less, and their rings can never be written. Run workload reaches that limit in
node 1, where four items waited four cycles, one cycle short of a ring write. Node 3 takes its back
own items from its own round generator without credits. Only the three entries of its x queue
(``SCALED_DEPTH``) bound them, and because an entry stays allocated for at least seven cycles, at
most three back own items issue in any seven cycles. Three such issues in a row, followed by a
forward own issue in the cycle of a beat's arrival, make that beat wait five cycles and put the next
beat into the ring. No arrival in node 3 can wait behind more than four taken cycles, so its queue
never holds more than two items. In the bench, the longest run of back own issues is two cycles in
every node. In runs workload, sizes, exponents and descriptors, node 3 issued two back own items in
a row 47 times, and each time the third was held by a full x queue or by an upper result that was
not yet done.

Neither the depth nor the bench is wrong. Two entries are exactly what node 3 can need, and nodes 0
to 2 would manage with one. In every run with items, items reach each queue as close as four cycles
apart, the shortest interval that the input unit allows, so the bench lacks no input rate. Whether
any stimulus at the ports can line up three back own issues of node 3 with a beat is not known, and
the testbench is locked. Mutant 112 is therefore caught only by the unit bench of the item queues.
The specification gives no depth for the input queues, and this derivation would belong beside the
fold queues in its section "Flow control".

Mutant 112 in the bench
-----------------------

Copies of ``rtl/item_fifo.sv`` and ``rtl/node.sv``, with the reset value of ``ring_write`` taken
from a new parameter that is set only in node 3's ``u_vector_input``, reproduce the mutant. With
them, node 3 leaves each of its resets with ``ring_write`` at 1, and all eleven runs pass. Their
logs match those of the RTL line for line, apart from that value. With the change in every instance,
the unit bench ``tests/units/item_fifo_tb.sv`` fails at seeds 1 and 2 (38,120 errors at each seed,
one of them at depth 2)::

    TEST FAIL depth 2: head xxx, model a2b at 7000

Commands
--------

The runs used a copy of the tree (``git archive bfbb4e4 rtl tb tests design.json``) in a work folder
outside the repository, and the simulator's command of ``make bench`` (``tools/tools.mk``, with
``tb/bench.f``, ``+test=RUN`` and ``+period_ns=1.0``) for each of the eleven runs of
``design.json``, with the two bind modules added after the bench files. One module is bound to the
four ``u_vector_input`` instances and reads ``g_ring.ring_loads_push``, ``g_ring.head_loads_push``,
``g_ring.ring_write`` and the queue's ports. A second is bound to the four nodes and follows the
accesses of the scaler to the vector bank and the runs of back own issues. A third module, bound to
node 3 alone in runs workload, sizes, exponents and descriptors, recorded what held a third back own
issue after two. The eleven runs were repeated on the mutant copies with the first two modules. The
item queue part of ``make unit-tests`` ran on the RTL and on a copy of ``rtl/item_fifo.sv`` with the
change in every instance.

Not run
-------

The simulations ran in the four-state simulator only. The bench was not run in Verilator, which the
mutant check of the sign-off command uses, and the mutant check itself was not repeated. The hold
on node 3's third back own issue was counted in four runs only. Whether node 3 can ever issue three
back own items in a row, followed by a forward own issue in the cycle of a beat's arrival, was not
settled by simulation or by a proof. Two entries cover it either way.
