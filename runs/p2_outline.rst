P2 to P4: the outline at 2.5 : 1
================================

The die was widened to 2.5 : 1 at the same 2.16 um margin. The first attempt (P2) used a core of
331.83 x 130.14 um and stopped in the station script::

    Error: macro_place.tcl, 8 integer value too large to represent

The factor banks are placed flush with the top of the core, but their origin is snapped to the
0.144 um grid of their pins. With a core top at 132.30 um the banks stood 36 nm above the core, the
script found no macro flush with the top edge, and the free band between the macro rows came out
with zero height, so the station column width divided by zero. The core height must therefore be a
multiple of both the 0.27 um row and the 0.144 um pin grid, which is 2.16 um.

The outline was set to a die of 334.8 x 133.92 um (exactly 2.5 : 1) and a core of 330.48 x 129.6 um.

=====  ===================  ========  ============  ============
run    RTL                  WNS (ps)  utilization   cells placed
=====  ===================  ========  ============  ============
P1     core of 15:40        +12.9     53%           -
P3     core of 16:05        +37.2     54.5%         113,884
P4     0b13c9e              +42.0     55%           112,539
=====  ===================  ========  ============  ============

In P4 the worst setup path is 42 ps inside the period, with no negative slack. Hold was not yet
repaired: with ideal clocks the worst hold slack is -9.3 ps on input paths from ``gram_data`` to the
Gram skid buffer, which the hold repair after the clock tree is expected to clear. The floorplan
check and the early sign-off passed on this placement.
