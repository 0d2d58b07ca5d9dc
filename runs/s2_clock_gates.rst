S2, P5 and P6: clock-gate inference
===================================

In S1 most registers of the nodes hold their value through a multiplexer on their enable. Synthesis was
asked to turn enables shared by at least 24 register bits into clock gates (``ICGx1_ASAP7_75t_L``), beside
the 20 gates that the RTL instantiates on the nodes and banks. Trials on the same RTL compared the bit
limit:

=====================  =======  ===========  ==========  =================================
setting                cells    clock gates  cell area   synthesis estimate at 1,000 ps
=====================  =======  ===========  ==========  =================================
no inference (S1 RTL)  98,947   20           14,190 um2  missed by 10 ps
every enable           79,280   2,763        12,659 um2  met, 3 ps to spare
at least 8 bits        79,742   2,376        12,640 um2  met, 11 ps to spare
at least 24 bits (S2)  79,953   803          12,380 um2  met, 5 ps to spare
=====================  =======  ===========  ==========  =================================

The limit of 24 bits keeps almost all of the saving with a third of the gates that the clock tree would
have to balance. The inferred gates come with their test enable tied low, which would stop the clock of
their registers in ``shift`` mode. The scan swap now joins every gate's test enable to ``scan_en``::

    scan swap: 783 clock gates given scan_en as test enable
    scan swap: 20392 flip-flops replaced, 2 left out of scan

P5 placed the gated netlist in the outline of P4: 51% utilization and +36.6 ps. The core was then sized
again for 52% (P6): die 324.0 x 129.6 um, core 319.68 x 125.28 um, 52.4% at the floorplan.

==================================  ==========  ==========
figure                              P4          P6
==================================  ==========  ==========
synthesized cells                   98,947      79,953
placed instances (with taps)        112,539     93,369
cell and macro area after placement 23,430 um2  21,613 um2
worst setup slack, ideal clocks     +42.0 ps    +29.5 ps
total negative slack                0           0
==================================  ==========  ==========

On P6 the floorplan check, the scan-shift simulation (32 chains, 1,600 cycles at 10 ns), the reset-X
simulation of the netlist, the pass-through proof and the equivalence of the placed netlist with the RTL
all passed. The clock tree that now has to balance 803 gated branches has not been built yet.
