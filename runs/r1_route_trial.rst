R1: first clock tree and route
==============================

Run R1 took the placement of P6 through the clock tree, timing repair, global and detailed routing and the
GDS merge, to learn what these stages need. It was made in a work folder of its own, with the placement
rerun there from the same netlist and the new ``flow/config.mk``. The floorplan and placement databases
of that rerun have the same checksums as in P6, so the new settings leave ``make place`` unchanged. The
flow was run on a copy of the synthesized netlist as::

    make cts global-route route final FLOW_WORK=$PWD/build/route/work FLOW_NETLIST=$PWD/build/route/synth.v

Clock tree
----------

The first attempt took the SRAM clock pins off their gates before the tree and put them back after it.
Each bank gate drives only its SRAM, so the tree then balanced the gate's clock pin with the registers and
left the gate alone to drive the 25 fF macro pin. The SRAM pins reported were clocked at 500 to 516 ps,
while the tree builder gave the registers 289 to 318 ps, and hold into the SRAMs failed by about 200 ps::

      164.40  464.89 ^ g_node[3].u_node.u_banks.u_vector_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
       35.64  500.53 ^ g_node[3].u_node.u_banks.u_vector.u_ram/clk (fakeram7_256x32)
      -192.15   slack (VIOLATED)

With the pins left on their gates, the tree builder hangs each bank gate on a leaf of the register tree
and buffers its SRAM pin, so the macros get no tree of their own. The SRAM clock pins then stand at 304 to
319 ps, inside the registers' range. Only ``set_wire_rc -clock -layer M5`` remains in the hook before the
tree.

The constraints are read again after the tree (``flow/cts.tcl``), so that the port budgets count from the
mean arrival at the registers. The lines for ``scan_en`` take ``-add_delay``, so the second reading added
the delays with a reference pin beside the delays of the first reading, which count from the clock
source. Hold from ``scan_en`` then failed by up to 176 ps at the scan enable pins. The hook now removes the input delays of ``scan_en`` before the constraints are read again.

=================================  ==========================  ==========================
figure, after repair at the tree   pins taken off, first read  pins on gates, delays reset
=================================  ==========================  ==========================
SRAM clock pins (slow, late)       500 to 516 ps               304 to 319 ps
worst hold slack                   -201.3 ps                   -59.7 ps
total negative hold slack          -1,184,871 ps               -16,359 ps
hold buffers inserted              9,779                       4,462
worst setup slack                  -0.2 ps                     +34.3 ps
=================================  ==========================  ==========================

Global route
------------

With the platform's reserve of 25% on every layer, the global route ended with 172 tracks over the
adjusted capacity on 171 edges, 190 of the first 236 on M6. The pass-through is planned at up to three
quarters of the free M6 tracks, which leaves no room under a 25% reserve. ``flow/route_layers.tcl`` now
keeps 10% on M6 and M7 and 20% on M4, where the node input and gather lanes run, and 25% on M2, M3 and
M5. With 10% on M6 and M7 and 25% on M4, 2 tracks on M4 were left over capacity, and 15% on M6 and M7
gave 103, so the settings below were kept::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M4              894829        299185           33.43%             0 /  0 /  0
    M6              996242        419647           42.12%             0 /  0 /  0
    Total          5538862       1478118           26.69%             0 /  0 /  0

Detailed route
--------------

Global routing ended without overflow and with +28.0 ps of setup slack, so the detailed route was run. It
took 11 min 42 s on 6 threads, and no violation is left on a signal net. The 27,291 that remain are in
the power grid and the macro row::

    violation type: Min Area
        srcs: net:VSS
        bbox = (2.4330, 2.5600) - (2.4870, 2.5920) on Layer M6
    violation type: Metal Spacing
        srcs: inst:g_node\[3\].u_node.u_banks.u_gram.u_ram inst:g_node\[3\].u_node.u_banks.u_vector.u_ram
        bbox = (64.3480, 2.1600) - (64.3680, 44.1600) on Layer M4

The 27,277 Min Area faults are the M6 pads of the supply stacks between the M5 and M7 straps, 54 x 32 nm
each. The 14 Metal Spacing faults lie between the obstructions of abutting SRAMs on M1 to M4, where the
origins snapped to the site grid leave gaps of 10 to 20 nm. The router also reported 1,143 nets that left
the layers of the bus plan in places, and two wires on M5 near the north edge at the scan pins.

Results
-------

Setup is taken at the slow corner and hold at both corners, with propagated clocks and the constraints
read after the tree. Placement and global-route figures use estimated wires, and the routed figures use
the flow's extraction, with the parasitics read for each corner. Latencies are those of the register
clock pins, clock gates and SRAMs left out, as the late (slow) and early (fast) arrivals with derates.

==============================  ==============  ===============  ===============  =================
figure                          P6, placed      R1, tree         R1, global       R1, routed
==============================  ==============  ===============  ===============  =================
setup WNS, slow                 +29.5 ps        +34.3 ps         +28.0 ps         +33.9 ps
setup TNS, slow                 0               0                0                0
hold WNS, fast                  -9.3 ps [1]_    -39.9 ps         -40.2 ps         -34.9 ps
hold TNS, fast                  -               -13,502 ps       -13,220 ps       -11,756 ps
hold WNS, slow                  -               -59.7 ps         -58.6 ps         -55.8 ps
hold TNS, slow                  -               -16,359 ps       -15,302 ps       -13,900 ps
hold endpoints, fast and slow   883 [1]_        911 and 389      961 and 403      858 and 376
``clk`` latency, slow           ideal           290 to 319 ps    296 to 345 ps    274 to 322 ps
``clk`` skew, slow and fast     -               29.1 and 22.0    49.8 and 32.2    47.9 and 24.8
``hclk`` latency, slow          ideal           72.2 to 73.1 ps  71.3 to 73.3 ps  67.7 to 69.0 ps
``hclk`` skew, slow and fast    -               0.9 and 0.8      2.0 and 1.8      1.3 and 1.2
overflow (tracks)               -               -                0                -
DRC violations                  -               -                -                27,291, 0 signal
cell and macro area             21,613 um2      22,188 um2       22,198 um2       22,198 um2
run time                        -               89 s             39 s             702 s
==============================  ==============  ===============  ===============  =================

.. [1] With ideal clocks, over both corners.

The tree builder reported 1,514 buffers on ``clk`` at depths of 8 to 10, 276 to 304 ps of latency, 27.7
ps of skew and 39.8 ps of slew at the registers, and 5 buffers on ``hclk`` with 0.8 ps of skew. The
tree starts at the ``clk`` pin in the middle of the north edge, and no trunk was built by hand. Fill took
2 s, the final report 13 s and the GDS merge 22 s.

What failed or was not checked
------------------------------

Hold is not met. At the fast corner after routing 858 endpoints fail, and they fall into three groups:

- 258 skid registers of ``gram_data`` and ``mf_data`` and 51 registers of the west pass-through station,
  each driven straight from its port, by up to 40 ps. The input delay of 0 counts from the early arrival
  at the reference pin and the hold check takes the late arrival at the register, and the two paths get
  no pessimism removal. At the fast corner one register of the west station saw 152.5 ps against
  176.0 ps, before the 8 ps uncertainty and its 6.4 ps hold time.
- 532 ``SI`` pins, the worst of them (up to -32.6 ps) on the first flip-flop of a chain behind its
  ``scan_in`` port, the others on chain links. 424 miss by more than 1 ps.
- 17 other registers in the input unit, the control plane, the nodes and the output unit.

The repair inserts no hold cells on these paths. It reported that it found no room for more hold cells
and took its fixes back because setup repair could not win the slack back, although the rows around these
registers are only 29 to 60% full and the input paths keep about 500 ps of setup slack. Two BUFx2 inserted
by hand before one skid register placed legally and moved its hold slack at the fast corner from -39.1 to
-19.9 ps. With ``buffer_ports -inputs`` after the tree (a trial, not kept) 395 inputs got a buffer and 497,
among them the pass-through, got none, and the worst hold slack went from -59.7 to -37.2 ps.

In the tree before repair, a skid register of ``mf_data`` was clocked at 303.7 ps (late) against 241.0 ps
(early) at the reference pin at the slow corner, while the sign-off clock check allows port registers 5% of the period or 30 ps from the
mean. No sign-off check was run on this layout, so the port skew, the clock slew at the typical corner and the 692 outputs without a slew limit (the slowest,
``scan_out[25]``, at 321 ps) are unchecked. The drop figures of the final report (0.96% on VDD and 1.39%
on VSS) take the supply from every top strap and are not the sign-off figure. The SRAMs have no GDS, so
the merged GDS holds only their outlines. Equivalence, the scan-shift simulation and the pass-through
proof were not run on the routed netlist.

Sign-off run on R1
------------------

The whole sign-off run was started on the layout of R1 (``make final`` writes it where the sign-off
configuration reads it). The lines below are from its report, in the order the checks finished::

    PASS  size         2 of 2 items passed
    OPEN  structure    4 of 6 items passed
            fail constant_output: 11 constant outputs not listed under [[allow]]: ahb_hrdata[16] ...
            fail unread_input: 28 unread inputs not listed under [[allow]]: ahb_haddr[12] ...
    PASS  design, bench, coverage, mutants
    OPEN  electrical   10 of 13 items passed
            fail slew/func/SS: 1 pins over; worst rebuffer1941/A 0.3316 ns (at most 0.32)
            fail port_buffers: 407 ports meet logic with no buffer or pad between
    OPEN  slack        36 of 42 items passed
            fail hold/func/FF: -0.035744 ns, gram_data[31] to u_input_unit.u_gram_skid.port_data[31]; 908 of 42317 endpoints miss
            fail hold/func/SS: -0.056384 ns, scan_in[11] to g_node[2].u_node.update_a[32]/SI; 383 of 42317 endpoints miss
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 4.1433 % (at most 3), 26.1 mV at (10.071, 2.43)
            fail drop/VSS: 5.2978 % (at most 3), 33.4 mV at (10.044, 3.24)

Antenna, placement, grid, macros, crossings, equiv, parasitics, corners, lvs, gatesim, power, drc,
routing and rtl had no failing item; each was marked failed only because the pending list then still
held a row for it, which has since been removed. The DRC deck found none of the router's 27,277 M6
stack faults. Setup slack was met in every mode and corner, at worst +43.9 ps in ``func`` at SS.

=====================  ==============  ==============  ==============
mode and corner        SS              TT              FF
=====================  ==============  ==============  ==============
``func`` setup         +43.9 ps        +169.4 ps       +211.9 ps
``func`` hold          -56.4 ps        -41.4 ps        -35.7 ps
``shift`` setup        +348.0 ps       +408.0 ps       +443.8 ps
``shift`` hold         -56.4 ps        -41.4 ps        -35.7 ps
=====================  ==============  ==============  ==============

The constant and unread ports are those the interface specification leaves unused, and they are now
listed under ``[[allow]]`` with their reasons, after which a run of the structure check alone on R1
passed. The timing audit took 72 minutes on one thread a mode, after
which clocks, sdc, constrained, exceptions and goals had no failing item either. The run ended::

    figures: bench_rb_cycles=9612 synth_cells=79937 die_area_um2=41990 core_area_um2=40050
             cell_area_um2=14963 power_mw=113.39 setup_slack_ns=0.043893 hold_slack_ns=-0.056384
    SIGNOFF FAIL ruhr_det (not signed off)

The record check has no recorded figures to compare, because this trial was run without ``--record``.
