R5: port paths through SRAM pins
================================

The SRAM macros have typical timing views only, so the block's timing models must not depend on
them: no timed path from an input port or to an output port may pass through an SRAM pin (Ruhr-DET
Integration Notes, section "Hand-off views"). This was checked on R4 with ``report_checks`` through
every SRAM pin and not repeated on R5 or V3. It is now a script of its own,
``scripts/port_sram_paths.tcl``, and R5 passes it.

The check
---------

The script runs in OpenSTA on the finished netlist with the slow-corner libraries, the SS parasitics
of the whole sign-off run and the constraints of the timing models (``constraints/views.sdc``, the
``func`` mode without driving cells). The port budgets are read after the parasitics, with
propagated clocks, as the models are written. The macros are the cells whose library cell is a
memory, and their pins are split into the clock pin, the other inputs and the outputs. The clock
ports are left out of the input ports, since the macros' clock is no data path.

Four searches, each for setup and hold, look for up to 100 paths:

- from an input port to an SRAM input pin,
- from an input port through an SRAM output pin,
- from an SRAM clock pin to an output port,
- through an SRAM input pin to an output port.

The second and the fourth would find a path through a macro with a combinational arc, which the
present views lack. An empty search proves nothing unless the ports and the macros are timed at all,
so the script first needs timed paths from the input ports, to the output ports, to the SRAM input
pins and from the SRAM clock pins. It ends with ``port sram paths: PASS`` and exit 0 only when all
four searches are empty, and with ``port sram paths: FAIL`` and exit 1 on a path found, on a missing
or unreadable input, on a netlist without macros, or when a control finds no path. The report lists
every path found.

Result on R5
------------

R5 was checked on a copy of its development build, with the finished netlist of the ECO variant and
the parasitics of its whole sign-off run. The run took 144 s on 4 threads. The 16 macros have 924
input and 768 output pins, and the netlist has 920 input ports besides the clocks and 735 output
ports.

=====================================  =====  ====
search                                 setup  hold
=====================================  =====  ====
input port to SRAM input pin           none   none
input port through SRAM output pin     none   none
SRAM clock pin to output port          none   none
through SRAM input pin to output port  none   none
=====================================  =====  ====

::

    port sram paths: PASS

The controls found timed paths everywhere. Their slacks are those of the model's constraints at SS
without a driving cell and without derates, not sign-off figures. The worst read path agrees with
the read-path report of R5 (+553.2 ps).

===============  =====  ================  ==================================================
paths at         check  worst slack (ps)  path
===============  =====  ================  ==================================================
input ports      setup  +75.1             ``ahb_hwdata[3]`` to ``ahb_hresp``
input ports      hold   +1.8              ``scan_in[4]`` to a scan input in node 3
output ports     hold   +79.6             ``hresetn`` to ``ahb_hresp``
SRAM input pins  setup  +138.0            register to ``wd_in[35]`` of node 1's Gram bank
SRAM input pins  hold   +78.6             register to ``wd_in[11]`` of node 3's forward bank
SRAM clock pins  setup  +553.2            node 2's vector bank to a scaler register
SRAM clock pins  hold   +150.4            node 1's vector bank to a reader register
===============  =====  ================  ==================================================

A bad input
-----------

In a copy of R5's netlist the write enable of node 0's forward bank was tied to the input port
``gram_valid`` (``sed 's/\.we_in(net6304)/.we_in(gram_valid)/'``). With the same parasitics, which
then no longer match that net, the script failed as it should::

    input port to SRAM input pin           hold      -97.1  gram_valid to g_node[0].u_node.u_banks.u_forward.u_ram/we_in
    input port to SRAM input pin          setup     +475.6  gram_valid to g_node[0].u_node.u_banks.u_forward.u_ram/we_in
    port sram paths: FAIL (2 port paths pass through an SRAM pin)

A run without its inputs failed with ``port sram paths: FAIL (missing input: ...)`` and exit 1.

Command
-------

From the project's root, on the layout of release 1.2 (the metal ECO's netlist and the SS
parasitics of its sign-off run)::

    lib=$FLOW_HOME/platforms/asap7/lib/NLDM
    mkdir -p build/timing_report
    PORT_SRAM_LIBS="$(ls $lib/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT}_SS_nldm_*.lib* \
        $lib/{fakeram_256x64,fakeram7_128x64,fakeram7_256x32}.lib)" \
    PORT_SRAM_NETLIST=build/flow/ruhr_det/revision/final.v \
    PORT_SRAM_SPEF=build/signoff/eco/parasitics/SS.spef \
    PORT_SRAM_SDC=constraints/views.sdc \
    PORT_SRAM_REPORT=build/timing_report/port_sram_paths.txt \
    sta -no_init -no_splash -threads 4 -exit scripts/port_sram_paths.tcl

It needs bash for the braces. For R5 the netlist was
``build/flow/results/asap7/ruhr_det/eco/6_final.v`` and the parasitics
``build/signoff/full/parasitics/SS.spef``. The SS parasitics must be those of the same layout. Only
the exit code 0 together with the last line ``port sram paths: PASS`` counts as a pass.

Not checked
-----------

Only the ``func`` mode of the timing models and the SS corner were searched, not the shift mode and
not the fast corner. Paths without constraints, such as those from ports that ``func`` leaves
untimed (``scan_en`` and the ignored AHB inputs), are not searched. The release run V3 rebuilt R5's
finished DEF with the same checksum, so the result stands for V3. R4 was not checked again with
this script. ``make port-sram-paths`` runs it with these inputs, and ``make signoff`` runs it on the
ECO's layout of release 1.2 (runs V4 and K1, record "V4").
