P1: first placement of the real netlist
=======================================

The layout flow ran floorplan, global and detailed placement on the netlist of 15:40 (98,729
cells) with the outline reset from S1: core 329.4 x 131.76 um in a die of 333.72 x 136.08 um.

========================================  ================================
item                                      result
========================================  ================================
utilization after detailed placement      53%
worst setup slack, SS, ideal clocks       +12.9 ps
total negative slack                      0
worst path                                inside the CMAC of node 2
scan chains                               32, 82 to 633 flip-flops each
pass-through on M6 over its stations      70% of the free tracks
========================================  ================================

The core was 2.5 : 1, but the die was only 2.45 : 1, and the outline requirement applies to the
block's outline, which is the die. Run P2 corrected it.
