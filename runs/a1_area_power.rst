A1: where the area and energy of release 1.0 go
================================================

Release 1.0 holds 79,937 standard cells after synthesis and 101,273 in the finished layout, and the
workload run takes 5,768 nJ. Before any change for release 1.1, ``make area-report`` was run on the
inputs of the release run V2 (commit 8851cf6, layout R4): the synthesized netlist, the finished
netlist and the instance power table of the sign-off power check. The whole output, written by
``scripts/area_report.py``, is `a1_v2_area_report.rst <a1_v2_area_report.rst>`_. Registers and
macros count in the unit that their names give. Every other cell counts whole in the unit whose
registers, macro pins and ports its forward cone reaches most often. Only 778 cells of the
synthesized netlist (46.6 um2) reach more than one unit.

Units
-----

=================  =========  ===========  =============  =============  ==========
unit               cells      flip-flops   area after     area of the    power (mW)
                   (synth.)                synthesis      finished
                                           (um2)          layout (um2)
=================  =========  ===========  =============  =============  ==========
nodes 0 to 3       65,451     16,023       10,121.9       12,361.2       46.44
head               6,269      922          890.0          1,024.7        0.81
input unit         2,205      924          388.6          593.7          0.78
output unit        2,530      867          380.6          503.1          0.53
control plane      401        115          57.9           76.7           0.12
stations           933        485          177.9          236.0          0.35
pass-through       2,116      1,058        360.9          809.8          9.30
scan ports, ties   32         0            2.3            38.3           0.03
total              79,937     20,394       12,380.2       15,643.6       58.36
=================  =========  ===========  =============  =============  ==========

The power column is the instance table of the sign-off check at SS: 38.87 mW in the standard
cells and 19.49 mW that the SRAMs' Liberty gives. The configuration adds 56.0 mW for the 16
macros (``power.macro_mw``), which makes the 114.4 mW of the run. Inside the nodes the CMACs take
25.1% of the synthesized area and 13.17 mW, the item queues 20.6% and 5.76 mW, the scalers
17.7% and 1.80 mW, and the bank pipelines 13.0% (without the SRAMs' power).

Power by class, without the SRAMs: clock tree and clock gates 6.67 mW, registers 14.54 mW,
logic 17.66 mW.

Lines that the changes of release 1.1 name
------------------------------------------

A1.1 Hold buffers.
   The layout adds 11,725 hold cells (947.3 um2, 6.1% of the finished area), all of them BUFx2
   and BUFx4 but the 48 delay cells of the hold ECO. Chains of them end at 5,890 scan inputs
   (458.6 um2), and 5,810 of these start at the previous flip-flop of the same scan chain. The
   chains are stitched by place alone, so a link often joins flip-flops behind different clock
   gates, whose branches of the tree can differ by 20 ps. Another 2,826 end at data pins behind
   input ports (``pass_in_data`` 1,920, ``mf_data`` 423, ``gram_data`` 393).

A1.2 Item queues.
   The forward and back item queues take 11,840 cells and 3,930 flip-flops. Each is a shift
   register of eight 66-bit entries, whose head sits in the first register, so every pop moves
   every entry behind it. Each entry but the last has a 66-bit multiplexer (2,330 AO32 cells
   drive their data pins), and a pop clocks all occupied entries.

A1.3 Reciprocal registers.
   The eight 20-bit reciprocal words of each node take 2,097 cells and 640 flip-flops with no
   clock gate, because each word has its own enable and clock gates are inferred from 24 bits
   up. 635 AO32 multiplexers hold their values. The same limit leaves 2,099 bits of small sets
   with multiplexers in the whole block.

A1.4 Ties that drive nothing.
   783 tie cells (34.2 um2) are left without a load. Synthesis ties the test enable of each
   inferred clock gate low, and the scan swap moves the pin to ``scan_en`` without removing the
   tie.

A1.5 Inverters on flip-flop outputs.
   13,044 inverters (587.1 um2) take their input from a flip-flop output, and 8,853 of them are the
   only load there. The kit's scan flip-flop has only QN, and synthesis keeps every register's
   polarity as written, so most registers are read through an inverter.

A1.6 Pass-through.
   The two stations take 9.30 mW, 24% of the standard cells' power in the workload run, 6.73 mW
   of it in logic: 2,046 hold buffers, 1,829 repair buffers behind the station inverters on the
   300 um between the stations, the port buffers and the inverters of A1.5.

A1.7 Scan enable.
   ``scan_en`` drives 21,195 pins through 929 buffers (127.8 um2).

A1.8 Products between pipeline stages.
   Between the two stages of its products, each CMAC registers five partial sums of 24 bits for
   each component of its result (``partial_re_1``, ``partial_im_1``), 240 flip-flops in each CMAC
   and 960 in the four nodes. Each reciprocal multiplier registers three partial products of 32
   bits for each component, 192 flip-flops in each of the five. The CMACs hold 25.1% of the
   synthesized area and the scalers' multipliers 13.5%.

The report was run on one workload run, without glitch power, and the SRAM figures rest on their
typical-only views and ``power.macro_mw``. It was shown to fail on a netlist with an unknown cell
master, an unparsable line, a register outside every unit and a power table with another header.
