==================================
Ruhr-DET Interface Specification
==================================

The slice has three valid/ready streams on ``clk``, a pass-through bus for the FFT
cluster on ``clk``, an AHB-Lite slave on ``hclk`` and the scan ports. The Gram and
matched-filter streams enter on the east edge, the estimates leave on the west edge,
and the pass-through crosses from west to east. AHB-Lite, clocks, resets and scan are on
the north edge. The arithmetic behind the streams is defined in the Ruhr-DET
Specification, section "Number formats and arithmetic".

Ports
=====

The budget is the external delay allowed outside the block, counted from the mean clock
arrival at the block's registers, with a minimum external delay of zero.

=======================  ===  =====  =============  =====  ================================
port                     dir  width  clock          edge   budget
=======================  ===  =====  =============  =====  ================================
``clk``                  in   1                     north  1.0 GHz
``hclk``                 in   1                     north  500 MHz, asynchronous to ``clk``
``rst_n``                in   1      asynchronous   north  1 ns inside, release synchronized
``hresetn``              in   1      ``hclk``       north  800 ps
``gram_data``            in   128    ``clk``        east   400 ps
``gram_exponent``        in   8      ``clk``        east   400 ps
``gram_last``            in   1      ``clk``        east   400 ps
``gram_valid``           in   1      ``clk``        east   400 ps
``gram_ready``           out  1      ``clk``        east   400 ps
``mf_data``              in   128    ``clk``        east   400 ps
``mf_exponent``          in   8      ``clk``        east   400 ps
``mf_last``              in   1      ``clk``        east   400 ps
``mf_valid``             in   1      ``clk``        east   400 ps
``mf_ready``             out  1      ``clk``        east   400 ps
``estimate_data``        out  128    ``clk``        west   450 ps
``estimate_exponent``    out  8      ``clk``        west   450 ps
``estimate_last``        out  1      ``clk``        west   450 ps
``estimate_valid``       out  1      ``clk``        west   450 ps
``estimate_ready``       in   1      ``clk``        west   450 ps
``pass_in_data``         in   512    ``clk``        west   500 ps
``pass_in_tag``          in   16     ``clk``        west   500 ps
``pass_in_valid``        in   1      ``clk``        west   500 ps
``pass_out_data``        out  512    ``clk``        east   500 ps
``pass_out_tag``         out  16     ``clk``        east   500 ps
``pass_out_valid``       out  1      ``clk``        east   500 ps
``ahb_hsel``             in   1      ``hclk``       north  800 ps
``ahb_haddr``            in   32     ``hclk``       north  800 ps
``ahb_htrans``           in   2      ``hclk``       north  800 ps
``ahb_hwrite``           in   1      ``hclk``       north  800 ps
``ahb_hsize``            in   3      ``hclk``       north  800 ps
``ahb_hburst``           in   3      ``hclk``       north  800 ps
``ahb_hprot``            in   4      ``hclk``       north  800 ps
``ahb_hwdata``           in   32     ``hclk``       north  800 ps
``ahb_hready``           in   1      ``hclk``       north  800 ps
``ahb_hrdata``           out  32     ``hclk``       north  800 ps
``ahb_hreadyout``        out  1      ``hclk``       north  800 ps
``ahb_hresp``            out  1      ``hclk``       north  800 ps
``scan_en``              in   1      both           north  4 ns in shift, 0 in ``func``
``scan_in``              in   32     both           north  4 ns in shift
``scan_out``             out  32     both           north  4 ns in shift
=======================  ===  =====  =============  =====  ================================

The path from ``rst_n`` to its endpoints inside the block, including the stream
handshakes that it forces low, is bounded to one ``clk`` period. The scan budgets are 40%
of the 10 ns shift period. Scan chains 0 to 30 are clocked by ``clk`` and chain 31 by
``hclk``, and both clocks run at 100 MHz in shift mode. The exponents are signed 8-bit
values. ``ahb_hburst`` and ``ahb_hprot`` are accepted and ignored.

Streams
=======

Beat format
-----------

A beat carries four 32-bit lanes. Lane k occupies data bits [32k+31:32k] and holds one
complex entry as {im[15:0], re[15:0]}, with re in the low half. Gram entries and
matched-filter entries are 16-bit with 15 fraction bits. Estimates are 16-bit with 15
fraction bits relative to ``estimate_exponent`` (x\ :sub:`true` = value × 2\ :sup:`-15`
× 2\ :sup:`estimate_exponent`).

Each matrix row and each vector starts on a new beat and takes ⌈K/4⌉ beats. Lane k of
beat b within a row or vector carries index 4b + k. Lanes beyond index K-1 are padding.
The slice ignores padding on its inputs and drives zero on the estimate stream.

=================  ==================================  =====================================
stream             block contents                      beats per block
=================  ==================================  =====================================
Gram               the full Hermitian K × K matrix,    K × ⌈K/4⌉
                   row by row, rows 0 to K-1
matched-filter     B vectors y, in order               B × ⌈K/4⌉
estimate           B vectors x, in the order of y      B × ⌈K/4⌉
=================  ==================================  =====================================

The slice uses the lower triangle of the Gram matrix (column index at most the row index)
and the real part of the diagonal. Upper-triangle entries and diagonal imaginary parts
are ignored.

======  ====================  ======  ==================  =====================
K       beats per row         Gram    matched-filter or   matched-filter or
        or vector             beats   estimate, B = 3     estimate, B = 144
======  ====================  ======  ==================  =====================
1       1                     1       3                   144
5       2                     10      6                   288
13      4                     52      12                  576
16      4                     64      12                  576
======  ====================  ======  ==================  =====================

Worked example at K = 5, B = 3
------------------------------

The Gram block takes 10 beats, two for each row. Entries marked (u) lie above the
diagonal and are ignored, and "pad" marks a padding lane.

====  ===  ==========  ==========  ==========  ==========  ==========
beat  row  lane 0      lane 1      lane 2      lane 3      gram_last
====  ===  ==========  ==========  ==========  ==========  ==========
0     0    A(0,0)      A(0,1) (u)  A(0,2) (u)  A(0,3) (u)  0
1     0    A(0,4) (u)  pad         pad         pad         0
2     1    A(1,0)      A(1,1)      A(1,2) (u)  A(1,3) (u)  0
3     1    A(1,4) (u)  pad         pad         pad         0
4     2    A(2,0)      A(2,1)      A(2,2)      A(2,3) (u)  0
5     2    A(2,4) (u)  pad         pad         pad         0
6     3    A(3,0)      A(3,1)      A(3,2)      A(3,3)      0
7     3    A(3,4) (u)  pad         pad         pad         0
8     4    A(4,0)      A(4,1)      A(4,2)      A(4,3)      0
9     4    A(4,4)      pad         pad         pad         1
====  ===  ==========  ==========  ==========  ==========  ==========

The matched-filter block takes 6 beats. Beat 2v carries y(0) to y(3) of vector v, and
beat 2v + 1 carries y(4) in lane 0. ``mf_last`` is high on beat 5 only. The estimate
block has the same layout with x in place of y, zero in lanes 1 to 3 of the odd beats,
and ``estimate_last`` high on beat 5 only.

Framing
-------

A block ends at its counted final beat on both input streams. The count comes from the
K and B that the block received when its first Gram beat was accepted (see "Changing K
and B").
``gram_last`` and ``mf_last`` are only checked. A last flag on any other beat, or a
missing one on the counted final beat, sets ERRORS.GRAM_FRAMING or ERRORS.MF_FRAMING.
The block's data are used as received and its estimates are still produced, and the next
block starts on the following beat.

``gram_exponent`` is captured with the first Gram beat of a block and ``mf_exponent``
with the first matched-filter beat. Both must be held constant over the block. Values on
later beats are ignored. ``estimate_exponent`` is constant over an estimate block and is
computed from the two captured exponents as the Ruhr-DET Specification defines in section
"Output".

Matched-filter block n belongs to Gram block n, counted from the core reset. The slice
pairs them by order only.

Valid and ready
---------------

A beat transfers on a rising ``clk`` edge at which valid and ready are both high. The
following rules apply.

- A source may leave gaps between beats, and the slice does not require a source to keep
  valid high until the beat is taken.
- ``gram_ready``, ``mf_ready`` and ``estimate_valid`` do not depend combinationally on any
  stream input. They depend combinationally on ``rst_n`` only.
- Once ``estimate_valid`` is high it stays high, with data, exponent and last unchanged,
  until the beat transfers. A core reset is the only exception.
- ``estimate_ready`` may stay low for any time. Back-pressure does not change any result.

``gram_ready`` is low while the core is in reset, until the first configuration after
the reset has arrived, while its skid buffer is full, and at the first beat of a block
until a descriptor is free. The skid buffer fills while the load of a block waits for
its Gram bank half or for a running Cholesky. ``mf_ready`` is low in reset, until the
first configuration, while its skid buffer or the vector ring is full, and at the first
beat of a block until the Gram block of the same number has started. A Gram source must
therefore never wait for the matched-filter stream.

Pass-through
============

In ``func`` mode ``pass_out_data``, ``pass_out_tag`` and ``pass_out_valid`` equal
``pass_in_data``, ``pass_in_tag`` and ``pass_in_valid`` of exactly two ``clk`` cycles
earlier. The two stations hold no reset, no enable and no logic. Neither reset affects
them, and the outputs are unknown during the first two cycles after ``clk`` starts. In
``shift`` mode the stations are part of the scan chains and the outputs follow the
shifted data.

Registers
=========

The register file is an AHB-Lite slave on ``hclk`` with 32-bit data. ``ahb_haddr[11:0]``
is decoded and the upper address bits are ignored.

======  ==========  ======  ==============  ===============================================
offset  name        access  reset value     fields
======  ==========  ======  ==============  ===============================================
0x00    LAYERS      RW      0x0000_0010     [4:0] staged layer count K, 1 to 16
0x04    BLOCK_SIZE  RW      0x0000_0090     [7:0] staged block size B, 1 to 144
0x08    COMMIT      W       reads 0         [0] write 1 to send LAYERS and BLOCK_SIZE to
                                            the core
0x0C    STATUS      R       see below       [0] CORE_RESET, [1] COMMIT_PENDING
0x10    ERRORS      R/W1C   0x0000_0000     [0] GRAM_FRAMING, [1] MF_FRAMING, [2] PIVOT
0x14    ACTIVE      R       0x0000_9010     [4:0] K, [15:8] B last acknowledged by the core
0x18    ID          R       0x5244_4554     constant
0x1C    REVISION    R       0x0000_0102     [15:8] major, [7:0] minor release number,
                                            added in release 1.2 by metal ECO
======  ==========  ======  ==============  ===============================================

Bits not listed read as 0. STATUS.CORE_RESET is 1 while the core domain is in reset. It
changes at most two ``hclk`` cycles after the core enters or leaves reset.
STATUS.COMMIT_PENDING is 1 from a COMMIT write or an automatic commit until the core's
acknowledge has returned. After a fabric reset it reads 1 from the first cycle after the
release, because the automatic commit starts then, so a COMMIT write at that time gets
ERROR. The ERRORS bits are sticky and are cleared by writing 1.
The error events of a block occur before its last estimate beat, and its bits are set in
ERRORS no later than 32 ``hclk`` cycles after that beat. In the control plane's unit
testbench an event showed in ERRORS within 6 ``hclk`` cycles of its pulse.

REVISION was added in release 1.2 by a metal-only ECO, which changed only the address
decode and the read data of the register file. In releases 1.0 and 1.1 offset 0x1C is
unmapped and every transfer to it gets ERROR. ID is unchanged, and the offsets from 0x20
up are unmapped.

Transfers
---------

An address phase is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high.
IDLE and BUSY transfers get OKAY and change nothing. Bursts are handled as single
transfers. OKAY responses have no wait state. A read that directly follows a write to
the same register returns the written value. ``ahb_hrdata`` is defined only in the data
phase of a read that gets OKAY.

An ERROR response takes two cycles, ``ahb_hreadyout`` low with ``ahb_hresp`` high and then
both high, and the transfer changes nothing. The write data decide the response in the
first cycle of the data phase, and ``hresetn`` forces an OKAY, so ``ahb_hwdata`` and
``hresetn`` reach ``ahb_hreadyout`` and ``ahb_hresp`` through about 240 ps of logic. With
the input and output budgets of 800 ps each this path fits into the ``hclk`` period.

=====================================================  ===========================
transfer                                               response
=====================================================  ===========================
``ahb_hsize`` other than 2 (32 bits), read or write    ERROR
``ahb_haddr[1:0]`` not zero                            ERROR
``ahb_haddr[11:0]`` above 0x1C                         ERROR
write to STATUS, ACTIVE or ID                          ERROR
write to REVISION (added in release 1.2, metal ECO)    ERROR
read of REVISION (added in release 1.2, metal ECO)     OKAY
write to LAYERS of a value outside 1 to 16             ERROR, old value kept
write to BLOCK_SIZE of a value outside 1 to 144        ERROR, old value kept
write to COMMIT with bit 0 set while COMMIT_PENDING    ERROR, nothing sent
write to COMMIT with bit 0 clear                       OKAY, nothing sent
read of COMMIT                                         OKAY, reads 0
=====================================================  ===========================

Every other transfer gets OKAY. Outside an ERROR response ``ahb_hreadyout`` is high and
``ahb_hresp`` low.

The range checks of LAYERS and BLOCK_SIZE apply to the whole 32-bit write value.

Changing K and B
----------------

1. Write LAYERS and BLOCK_SIZE. They are staged and do not reach the core yet.
2. Write COMMIT with bit 0 set. Both values are copied into the configuration crossing
   together and COMMIT_PENDING is set.
3. Read STATUS until COMMIT_PENDING is 0. ACTIVE then shows the new pair. No bound is
   specified for this wait. While neither domain is in reset, COMMIT_PENDING clears about
   six ``clk`` cycles and five ``hclk`` cycles after the data phase of the COMMIT, because
   the request leaves on the next ``hclk`` edge, passes two ``clk`` stages before the core
   captures the pair and raises its acknowledge, and the acknowledge returns through two
   ``hclk`` stages.

Every Gram matrix whose first beat is accepted after COMMIT_PENDING has cleared uses the
new pair. A matrix that starts while it is set gets either the old or the new pair, and
never K from one and B from the other. A COMMIT sends the values written by all earlier
transfers, including a write in the directly preceding transfer.

Resets
======

No port accepts a transfer while the logic behind it is in reset.

==========================  ============================================================
event                       behaviour at the ports
==========================  ============================================================
``rst_n`` falls             ``gram_ready``, ``mf_ready`` and ``estimate_valid`` fall in
                            the same cycle (combinationally) and stay low. Blocks in
                            flight are dropped without further estimate beats.
                            ``rst_n`` must stay low for at least one ``clk`` period.
``rst_n`` low               AHB-Lite works normally. Registers keep their values, and
                            STATUS.CORE_RESET reads 1 after the synchronizer delay.
``rst_n`` rises             The core leaves reset two ``clk`` edges later. The readies
                            stay low until a configuration has arrived, either from the
                            automatic commit or from a COMMIT written during the reset.
                            The first beats then start new blocks on both input
                            streams.
``hresetn`` low             ``ahb_hreadyout`` stays high and ``ahb_hresp`` low. Registers
                            return to their reset values. The streams continue. At
                            power-up ``hresetn`` must stay low until three ``hclk``
                            cycles after the first ``clk`` edge at which ``rst_n`` is
                            low. A later fabric reset needs one ``hclk`` cycle.
``hresetn`` rises           An AHB-Lite transfer in the first cycle is taken normally. The
                            automatic commit sends K = 16 and B = 144 to the core.
==========================  ============================================================

The delay from the end of the core reset to the readies rising depends on the
synchronizers, the phase of the two clocks and the ``hclk`` period, and no bound is
specified. While
``hresetn`` is low no configuration can be sent, and a core that has left reset keeps
its readies low until the fabric is out of reset.

The ``clk`` period must be below 6/5 of the ``hclk`` period. Either clock may run below its
rated frequency while this ratio holds. A request cut by a fabric reset can still be captured
by the core, which acknowledges it about three ``clk`` cycles after its last sample of the
request, and the acknowledge needs two more ``hclk`` edges to reach the fabric. After the
release of ``hresetn`` the configuration crossing starts no request for three ``hclk``
cycles, which outlasts that acknowledge while the ``clk`` period is below the ``hclk``
period. With a slower ``clk`` the stale acknowledge can meet the automatic commit and end its
request after one ``hclk`` cycle, and the core can miss a request that short once four ``clk``
periods exceed five ``hclk`` periods. The automatic commit can then be lost from a ratio of
5/4 upward, and 6/5 keeps a margin for the synchronizers.

The pass-through is not affected by either reset.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - The schedule, the input unit and the output unit want the same bank port in one
       cycle.
     - The schedule has priority. The input unit or the output unit waits, which shows
       as ready low or a gap in ``estimate_valid``. Between the input and the output unit
       the order is free. Data and their order are unaffected.
   * - A LAYERS or BLOCK_SIZE write completes while a Gram matrix is arriving.
     - The write only changes the staged value. The pair reaches the core at the next
       COMMIT and applies to matrices that start after COMMIT_PENDING clears. A matrix
       starting while it is set gets the old or the new pair, never a mix.
   * - LAYERS or BLOCK_SIZE is written while COMMIT_PENDING is set.
     - OKAY. The pair in flight is unchanged, and the new value goes with the next COMMIT.
   * - COMMIT is written while COMMIT_PENDING is set.
     - ERROR, and nothing is sent.
   * - An automatic commit starts in the same cycle as a COMMIT write.
     - The order is free. The write gets OKAY or ERROR, and the core receives the staged
       pair in both cases.
   * - A core reset ends while LAYERS or BLOCK_SIZE holds a staged value not yet committed.
     - The automatic commit sends the values staged when COMMIT_PENDING rises, which then
       apply, unless a commit is still pending then.
   * - COMMIT is written while the core is in reset.
     - The pair is held and sent once the core is out of reset, and it applies from the
       first block. No automatic commit follows. A COMMIT counts as written in reset once
       STATUS.CORE_RESET reads 1, and a fabric reset's automatic commit that is still
       pending then is held the same way. An earlier COMMIT may be acknowledged without
       reaching the core, and the automatic commit after the release then sends the staged
       values.
   * - A write of 1 to an ERRORS bit meets a new error event of that kind in the same
       cycle.
     - The new event wins and the bit stays set.
   * - A read of ERRORS meets a new error event in the same cycle.
     - The order is free. The event shows in that read or in the next one.
   * - Several error kinds occur in one block or one cycle.
     - Each bit is set. Repeated events of one kind merge into its sticky bit.
   * - A stream is back-pressured or has gaps in mid-block.
     - No effect on results, exponents or framing.
   * - ``gram_last`` or ``mf_last`` is early, late or missing.
     - The block ends at its counted beat, the stream's framing bit is set, and the next
       block is paired correctly.
   * - The first matched-filter beat of a block arrives before the first Gram beat of the
       same block.
     - ``mf_ready`` stays low until the Gram block has started.
   * - A Gram block starts while four blocks are inside the slice.
     - ``gram_ready`` stays low at its first beat until the oldest block has sent its
       last estimate beat.
   * - ``hresetn`` falls during a configuration transfer.
     - The core receives the complete pair that was in flight or nothing. The holding
       register has no reset and loads only while the handshake is idle, so no corrupt
       pair can reach the core. The automatic commit after the release then sends the
       defaults.
   * - ``hresetn`` falls during an AHB-Lite transfer.
     - The transfer is dropped and ``ahb_hreadyout`` stays high. A write in its data
       phase has no effect.
   * - An error event occurs while ``hresetn`` is low or just before it falls.
     - The bit is set after the release or the event is lost.
   * - ``rst_n`` falls during traffic on all streams.
     - The blocks in flight are dropped and their descriptors freed. Beats offered while
       ``rst_n`` is low are not taken. Error events in flight may be lost. The sources
       and the demapper are reset by the same ``rst_n`` and restart at a block boundary.
