S1: first synthesis and the node count
======================================

The first synthesis of the whole RTL at ``NODE_COUNT`` = 4 ran at the slow corner in LVT, with
registers kept as written. The summary read::

    cells 99633
    logic_cells 99328
    flip_flops 20260
    macros 16
    clock_gates 20
    standard_cell_area_um2 14219
    macro_area_um2 6880

The synthesis estimate of the layout missed the 1,000 ps clock by 10 ps.

The first estimate of about 50,000 cells assumed about 5,000 flip-flops and 6,500 um2 of cells.
The core holds four times as many flip-flops, because the substitution runs as credit-controlled
item streams and every node keeps queues for them. In S1 each node carried about 3,900 flip-flops
of queues and about 1,300 in its scaler and CMAC pipelines, and a synthesis that kept the node
hierarchy gave 20,280 to 22,367 cells a node.

The planned size was therefore corrected to about 80,000 cells at four nodes, and the locked
limits of the sign-off configuration carry it (``cells = 80000``). The size check allows at most
1.5 times the plan, counted after synthesis with macros, buffers and ties aside. Clock-gate
inference (run S2) later brought the block to 79,937 standard cells, which meets the corrected plan.

Node count
----------

The node count was measured on commit 98e9e93, whose RTL is that of the freeze (0b13c9e), with
the node-count pass-through added to the synthesis recipe and the same script and settings at
every count:

- ``make synth BUILD=build/node_count/4``
- ``make synth-nodes NODES=3``
- ``make synth-nodes NODES=5``

Cells are the standard cells of the synthesis summary without the macros, the figure that the
sign-off size check records for the synthesized netlist. Flip-flops include the two of the reset
synchronizer. The flip-flops of a node are those under its own instance (``g_node[k].u_node``),
and the stations between the nodes are counted with the rest of the block. Setup is the synthesis
estimate of the layout at 1,000 ps, and the path report with ideal clocks and no wires is shown
beside it.

==============  ======  ==========  =================  ======  ===================  ===========  ====================  =======================
``NODE_COUNT``  cells   flip-flops  flip-flops a node  macros  setup, estimate      path report  block time at K = 16  verdict
==============  ======  ==========  =================  ======  ===================  ===========  ====================  =======================
3               62,438  15,742      3,736 to 4,275     12      met, 11 ps to spare  -57.9 ps     12,960 cycles (plan)  misses the 11,000 limit
4               79,937  20,394      3,736 to 4,275     16      met, 5 ps to spare   -155.6 ps    9,612 cycles (bench)  chosen
5               97,764  24,919      3,704 to 4,275     20      missed by 3 ps       -125.6 ps    8,640 cycles (plan)   no gain in block time
==============  ======  ==========  =================  ======  ===================  ===========  ====================  =======================

Each node adds about 17,500 cells (17,499 from three to four nodes, 17,827 from four to five) and
about 4,600 flip-flops (4,652 and 4,525). The netlist at four nodes is the same, byte for byte,
as that of the signed-off layout R4. At the frozen RTL a middle node holds 4,275 flip-flops, of which 1,310 are in
its forward and back item queues, 749 in the CMAC and 608 in the scaler.

The RTL is written for four nodes at the stream ports, so the netlists at three and five nodes
are good for sizing only. At three nodes synthesis reported that the fourth lane of the estimate
gather (``output_lane_valid[3]`` and ``output_lane_data[127:96]``) has no driver. At five nodes it
reported reads past the end of the four-lane input beat (``bus_write[4]`` in the input unit, and
``bus_data`` above bit 127 on the node input bus). Neither netlist was simulated, laid out or
proved equal to its RTL.

Three nodes would save about 17,500 cells but miss the block-time limit, and five nodes cost about
17,800 more and gain nothing, because one node still owns four indices at K = 16. The size check
would pass at every count, so the block time decides. The count stays at 4.

Consequences
------------

- Scan: about 20,600 flip-flops on ``clk`` cannot fit 11 chains of at most 800, so the scan ports
  were widened to 32 (31 chains on ``clk``, one on ``hclk``) before any layout was frozen.
- Outline: at 52% starting utilization the core grows from the plan's 255 x 102 um to about
  330 x 130 um (run P2).
