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
    [FLOW-040] the clock of 1000 ps is missed by 10 ps, by an estimate of the layout

The plan assumed about 5,000 flip-flops and 6,500 um2 of cells. The core holds four times the
flip-flops, because the substitution runs as credit-controlled item streams: each node carries
about 3,900 flip-flops of queues and about 1,300 in its scaler and CMAC pipelines. A synthesis that
kept the node hierarchy gave 20,280 to 22,367 cells a node.

Node count
----------

================  ============  ==========================  =========================
``NODE_COUNT``    cells         block time at K = 16        verdict
================  ============  ==========================  =========================
3                 about 80,000  12,960 cycles (plan)        misses the 11,000 limit
4                 99,633        9,612 cycles (bench)        chosen
5                 about 124,000 8,640 cycles (plan)         no gain in block time
================  ============  ==========================  =========================

Three nodes would come nearest the planned 50,000 cells but miss the block-time limit, and five
nodes gain nothing because one node still owns four indices at K = 16. The count stays at 4. The
size remains an open item: the design is about twice the planned 50,000 cells.

Consequences
------------

- Scan: about 20,600 flip-flops on ``clk`` cannot fit 11 chains of at most 800, so the scan ports
  were widened to 32 (31 chains on ``clk``, one on ``hclk``) before any layout was frozen.
- Outline: at 52% starting utilization the core grows from the plan's 255 x 102 um to about
  330 x 130 um (run P2).
