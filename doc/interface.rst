Staffa-CCALF interface
======================

This document describes what the block does as seen at its ports and registers.
It is meant to be complete enough to write a testbench from. The internal structure is in the
Staffa-CCALF plan.

The block receives one CTU's SAO-output luma, then the CTU's Cb block and Cr block of chroma
source and ALF-output samples. For every chroma sample it forms the seven luma differences of the
CC-ALF diamond and the chroma residual, and for every chroma block it sends one record with the 36
correlation sums, the distortion of each candidate filter and the index of the best one.

Ports
-----

All core ports are sampled on the rising edge of ``clk``. Ring ports are sampled on the rising
edge of ``ring_clk``. Every output is driven straight from a flop.

================== ===== ===== ========== =====================================================
Port               Dir   Width Clock      Use
================== ===== ===== ========== =====================================================
``clk``            in    1                core clock, 1.05 GHz
``rst_n``          in    1                core reset, active low, asynchronous at the pin
``ring_clk``       in    1                register ring clock, 100 MHz
``ring_rst_n``     in    1                ring reset, active low, asynchronous at the pin
``luma_data``      in    40    clk        four luma samples of one row, leftmost in bits 9:0
``luma_first``     in    1     clk        first beat of a picture
``luma_picture``   in    2     clk        picture number, read on a beat with ``luma_first``
``luma_valid``     in    1     clk        handshake
``luma_ready``     out   1     clk        handshake
``chroma_data``    in    80    clk        four source samples in 39:0, the four ALF-output
                                          samples of the same positions in 79:40
``chroma_first``   in    1     clk        first beat of a picture
``chroma_picture`` in    2     clk        picture number, read on a beat with ``chroma_first``
``chroma_valid``   in    1     clk        handshake
``chroma_ready``   out   1     clk        handshake
``stats_data``     out   64    clk        record word
``stats_last``     out   1     clk        last word of a record
``stats_valid``    out   1     clk        handshake
``stats_ready``    in    1     clk        handshake
``ring_in``        in    8     ring_clk   register ring, from the previous node or the master
``ring_out``       out   8     ring_clk   register ring, to the next node or the master
``scan_en``        in    1                scan shift enable, held low in functional operation
``scan_in``        in    16               scan chain inputs
``scan_out``       out   16               scan chain outputs, undefined outside scan shift
================== ===== ===== ========== =====================================================

A transfer takes place in a cycle where both valid and ready are high. Sample ``i`` (0 to 3) of a
beat is at bits ``10*i+9:10*i`` (luma and chroma source) and ``40+10*i+9:40+10*i`` (ALF output).
Samples are unsigned 10-bit values.

Input timing budgets are 380 ps on the luma interface, 480 ps on the chroma interface, 430 ps on
the statistics interface and 4 ns on the ring, for inputs and outputs alike.

Pictures and streams
--------------------

A picture is ``W`` by ``H`` luma samples, both multiples of 8 from 8 to 8192. It is cut into CTUs
of 64 by 64 luma samples in raster order, so the last CTU column and the last CTU row can be
narrower or shorter. CTU ``(cx, cy)`` is ``w = min(64, W - 64*cx)`` samples wide and
``h = min(64, H - 64*cy)`` rows high.

Luma arrives CTU by CTU. Within a CTU the rows come from top to bottom, each as ``w/4`` beats from
left to right, so a full CTU is 1,024 beats. The first beat of a picture carries ``luma_first`` and
the picture number on ``luma_picture``.

Chroma arrives CTU by CTU in the same order. For each CTU the Cb block comes first and then the Cr
block. Each block is ``w/2`` by ``h/2`` samples, sent row by row as ``w/8`` beats a row, so a full
block is 256 beats. The first beat of a picture carries ``chroma_first`` and the picture number on
``chroma_picture``. The two streams of one picture carry the same picture number. Upstream numbers
pictures modulo 4.

The luma of a CTU must be complete before the block processes its chroma. Up to two chroma beats
can be accepted earlier and wait in the input buffer. The block holds the luma of two CTUs, so the luma of CTU n+1 can arrive while the chroma of CTU n is processed. The two
streams must not depend on each other upstream.

Throughput
~~~~~~~~~~

With both inputs always valid and ``stats_ready`` always high, a full CTU takes 4,096 cycles in
steady state: one chroma sample every two cycles, with no gap at block or CTU changes. Short
blocks (a 4 by 4 block lasts 32 cycles) may wait a few cycles for the previous record to leave
the snapshot registers.

Settings
--------

Firmware writes the picture size and the candidate coefficients into staging registers over the
ring and then commits them. One commit is made for every picture. The core copies a commit into a
pending register when that register is empty, and a picture start takes the pending settings into
one of two active settings sets. Each stored luma CTU remembers the set of its picture, so the
luma of one picture and the chroma of the previous one never share settings.

At a picture start the luma input waits until a commit is pending. The luma input holds at most two
beats in its buffer, so ``luma_ready`` can accept up to two beats of a new picture before it falls
and stays low until the settings arrive. The pending settings are taken when the picture's first
beat leaves the buffer, which can be up to two beats after that beat was accepted.

Coefficient code
~~~~~~~~~~~~~~~~

Each coefficient is a 4-bit code. ``0000`` and ``1000`` mean 0. Otherwise bit 3 is the sign (1 for
negative) and bits 2:0 hold ``m`` from 1 to 7, for a magnitude of ``2^(m-1)``. The values are 0,
+-1, +-2, +-4, +-8, +-16, +-32 and +-64.

Statistics
----------

Differences
~~~~~~~~~~~

Chroma sample ``(x, y)`` of a block is collocated with luma sample ``(2x, 2y)`` of the CTU. Let
``Y(o, c)`` be the luma sample at row ``2y + o`` and column ``2x + c`` after padding, and
``Y0 = Y(0, 0)``. The seven differences are

====== ===================
``d0`` ``Y(-1, 0) - Y0``
``d1`` ``Y(0, -1) - Y0``
``d2`` ``Y(0, +1) - Y0``
``d3`` ``Y(+1, -1) - Y0``
``d4`` ``Y(+1, 0) - Y0``
``d5`` ``Y(+1, +1) - Y0``
``d6`` ``Y(+2, 0) - Y0``
====== ===================

and the residual is ``r = source - ALF output`` of the chroma sample. All eight lie in -1023 to
1023.

Padding
~~~~~~~

Rows and columns are taken from the CTU's own luma, with these substitutions.

* Rows outside the CTU are clamped to its first and last row. This covers the picture's top and
  bottom edges, and also row -1 of chroma row 0 and row 64 of chroma row 31, for which the block
  holds no luma of the CTU rows above and below. That is a departure from the decoder on 64 of each
  full block's 1,024 samples.
* The ALF virtual boundary lies between luma rows 59 and 60 of a CTU that is 64 rows high. (A CTU
  of 56 rows or fewer is in the picture's last CTU row, and there is no boundary.) Chroma row 29
  takes its ``+2`` row from luma row 59. Chroma row 30 takes its ``-1``, ``+1`` and ``+2`` rows
  from luma row 60.
* Column -1 is column 63 of the CTU to the left, or column 0 at the picture's left edge. Column
  ``2x + 1`` never leaves the CTU. If the chroma side discarded the CTU to the left after a framing
  error, column -1 is undefined, and so are the sums of the CTU's records.

For example, in a CTU 64 rows high, chroma sample (5, 30) uses luma row 60 for all four diamond
rows, so ``d0 = d4 = d6 = 0`` and ``d3 = Y(0, -1) - Y0``, ``d5 = Y(0, +1) - Y0``.

Correlation sums
~~~~~~~~~~~~~~~~

There are 36 terms. Terms 0 to 27 are ``di*dj`` for ``0 <= i <= j <= 6`` in the order (0,0),
(0,1), ... (0,6), (1,1), (1,2), ... (6,6). Terms 28 to 34 are ``di*r`` for ``i`` = 0 to 6, and term
35 is ``r*r``. Each sum is the 32-bit two's-complement total over the block's samples. It cannot
overflow, since 1,024 x 1023^2 is below 2^31.

Candidate errors
~~~~~~~~~~~~~~~~

For each candidate ``k`` with coefficients ``c0`` to ``c6`` of the block's component, and for each
sample:

* ``s = c0*d0 + c1*d1 + ... + c6*d6``
* ``o = (s + 64) >> 7``, an arithmetic shift, then clipped to -512 to 511
* ``f = ALF output + o``, clipped to 0 to 1023
* ``e = source - f``

The candidate's error is the sum of ``e*e`` over the block, as a 32-bit unsigned number. The
filter-off error is the sum of ``r*r`` (term 35). The best index is 0 when the filter-off error is
less than or equal to every candidate's error. Otherwise it is ``1 + k`` for the candidate with the
smallest error, taking the lowest ``k`` on a tie.

Records
-------

Each processed chroma block gives one record on the statistics port. Records leave in the order in
which the blocks were processed: Cb then Cr of each CTU, CTU by CTU. Word 0 goes first, and
``stats_last`` is high with the last word. ``stats_valid`` never falls within a record while the
core is out of reset, and the record's words stay stable while ``stats_ready`` is low.

With ``N`` = ``CAND_FILTERS`` candidates (2 in this design, from 2 to 4 by parameter) a record has
``19 + ceil(N/2)`` words, 20 for two candidates.

======== ==========================================================================
Word     Contents
======== ==========================================================================
0        header, below
1 to 18  word ``1+k`` holds sum ``2k`` in bits 31:0 and sum ``2k+1`` in bits 63:32
19 on    word ``19+k`` holds the error of candidate ``2k`` in bits 31:0 and of
         candidate ``2k+1`` in bits 63:32 (zero where there is no such candidate)
======== ==========================================================================

========= ====================================================================================
Bits      Header field
========= ====================================================================================
63:48     marker, ``0xCCA5``
47:40     word count of the record, including the header
39:32     settings count: the number of the commit whose settings the block used, counted
          from 1 after the core reset, modulo 256
31:30     picture number, as it came with ``luma_first``
29:23     CTU column ``cx``
22:16     CTU row ``cy``
15        component, 0 for Cb and 1 for Cr
14:12     best index
11        first CTU of the picture
10        last CTU of the picture
9         zero
8         chroma framing error inside this CTU (see Framing)
7:0       zero
========= ====================================================================================

The block starts a chroma block's last sample only when the record has a free slot. Each component
has six record slots, so a stalled DMA fills them, then stalls chroma, and then luma, and nothing
is dropped.

Queue write against DMA read
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A record is written into its component's SRAM while the DMA may be reading an earlier record of
the same component from the same SRAM. Once the DMA has started a record, its reads go first as
long as the output buffer has room, so ``stats_valid`` stays high to the record's end. Between
records, and whenever the output buffer is full, the write goes first. A write can so wait up to
the length of one record. The DMA sees no difference other than timing, and only a complete
record is ever offered to it.

Register ring
-------------

The ring is a byte-wide loop from the ring master through each instance's node and back. Each
node passes every byte on with one ``ring_clk`` cycle of delay. A byte with bit 7 set is a frame
header. A byte with bit 7 clear is idle outside a frame, or the body of a frame.

A frame is five bytes in consecutive cycles:

====== =======================================================================
Byte   Contents
====== =======================================================================
0      bit 7 = 1, bit 6 = write (1) or read (0), bits 5:3 = hop, bits 2:0 = 0
1      bit 7 = 0, bits 6:0 = register address
2      bit 7 = 0, bits 6:0 = data bits 6:0
3      bit 7 = 0, bits 6:0 = data bits 13:7
4      bit 7 = 0, bit 6 = done, bits 5:2 = 0, bits 1:0 = data bits 15:14
====== =======================================================================

Every node passes a header on with its hop field decremented by one, modulo 8, whether or not the
node is in reset. A node executes a frame whose header reaches it with hop 0, so the master
addresses the ``k``-th node after itself with hop ``k``. The two instances on the SoC need no
strap, and a node in reset still counts as a position.

For a write, the node takes the data when byte 4 passes and sets the done bit in byte 4 if the
write took effect. For a read, the node replaces the data bits of bytes 2 to 4 with the register's
value as it was when byte 1 passed, and sets the done bit. A header that arrives before byte 4 of
the current frame abandons that frame, and the new frame starts. A frame whose done bit comes back
clear was not executed and can be sent again.

Registers
~~~~~~~~~

Registers are 16 bits wide. Bits outside a register's fields read as 0 and ignore writes.
Unlisted addresses read as 0 and ignore writes, with done set.

========================= ========= ===============================================================
Address                   Name      Contents
========================= ========= ===============================================================
0x00                      STATUS    bit 0 configured: the core has taken a commit since its reset.
                                    bit 1 pending: a commit waits in the core for its picture.
                                    bit 2 busy: a commit handshake is under way.
                                    bit 3 refused: a write was refused while busy (sticky).
                                    bit 4 luma framing error (sticky).
                                    bit 5 chroma framing error (sticky).
                                    Bits 4 and 5 are set at each framing event of
                                    section Framing, and not again by the beats that
                                    the event drops.
                                    bits 15:8 CTU count: CTUs whose Cr record has entered the
                                    queue since the core reset, modulo 256.
                                    Writing a 1 to bit 3, 4 or 5 clears it.
0x01                      COMMIT    writing bit 0 as 1 commits the staging registers; writing
                                    bit 0 as 0 has no effect, with done set; reads 0
0x02                      WIDTH     bits 13:0, picture width in luma samples
0x03                      HEIGHT    bits 13:0, picture height in luma samples
0x10 + 8*c + 2*k + 0      COEF_LO   candidate ``k`` of component ``c`` (0 Cb, 1 Cr): codes of
                                    ``c0`` to ``c3`` in bits 3:0, 7:4, 11:8 and 15:12
0x10 + 8*c + 2*k + 1      COEF_HI   codes of ``c4`` to ``c6`` in bits 3:0, 7:4 and 11:8
========================= ========= ===============================================================

Staging registers reset to 0. Coefficient registers of candidates ``k >= CAND_FILTERS`` read as 0
and ignore writes, with done set. While busy is set they are refused like the others. Bits 0, 1
and 15:8 of STATUS come from the core through a handshake that repeats every few ring cycles, so a
read shows them as the core held them at most 13 ring cycles before byte 1 passed. A sticky bit
that is set in the same cycle as a write clears it stays set.

Commit
~~~~~~

Writing COMMIT raises the busy bit. While busy is set, a write to COMMIT, WIDTH, HEIGHT or a
coefficient register is refused. It does not take effect, its done bit stays clear and the refused
bit is set. The core copies the staging registers only when its pending register is empty, and
busy falls at most 8 ring cycles after byte 4 of the COMMIT write or after the pending register
empties, whichever is later. A second commit made before the first one's
picture has started therefore stays busy until that picture starts, and firmware simply repeats a
refused frame. Firmware need not poll the pending bit.

Framing
-------

Luma
~~~~

The luma side counts beats and CTUs from the picture size of the settings set that it took at the
picture start. A beat with ``luma_first`` always starts a picture. Normally it follows the last beat
of the picture's last CTU.

* A ``luma_first`` inside a picture is early. The luma framing bit is set, the CTU being received
  is discarded, and the beat starts the new picture.
* A beat without ``luma_first`` where a picture must start is dropped, and so is every beat after
  it up to the next ``luma_first``. The luma framing bit is set.
* After a core reset the luma side drops beats up to the next ``luma_first`` without setting the
  framing bit.

Chroma
~~~~~~

The chroma side takes one stored luma CTU at a time, oldest first, and consumes its Cb and Cr
blocks. A stored CTU carries its picture number, its position and whether it is its picture's first
or last CTU. Every mismatch below sets the chroma framing bit.

* A beat with ``chroma_first`` at a CTU start is matched against the oldest stored CTU. If that CTU
  is the first of its picture and has the same picture number, the picture starts. If it is not a
  first CTU, it is discarded, and the beat waits for the next stored CTU. If it is a first CTU whose
  picture number is one ahead of the chroma picture (modulo 4), the chroma is older: the beat is
  dropped, and chroma beats are dropped up to the next ``chroma_first``. If it is two or three
  ahead (one or two behind), the luma is older: the stored CTU is discarded and the beat waits for
  the next one.
* A beat without ``chroma_first`` at a CTU start continues the picture when the oldest stored CTU is
  not a first CTU and the previous CTU was not the picture's last. Otherwise the beat is dropped,
  and chroma beats are dropped up to the next ``chroma_first``.
* A ``chroma_first`` on any other beat is taken as an ordinary beat of the current block. The CTU is
  finished as counted, bit 8 of the header is set in its records from that block on, and then chroma
  beats are dropped up to the next ``chroma_first``.
* After a core reset the chroma side drops beats up to the next ``chroma_first`` without setting
  the framing bit.

A discarded CTU gives no record. For example, if the chroma source restarts with ``chroma_first``
while the block holds CTUs 5 and 6 of picture P, both are discarded, luma continues, and the chroma
waits until the first CTU of its own picture arrives, or drops its own picture if the luma of that
picture has already passed.

Resets
------

Each reset is asserted at its pin at any time and released on its clock. The core reset
``rst_n`` must stay low for at least 4 cycles of ``clk``, and the ring reset ``ring_rst_n`` for at
least 4 cycles of ``ring_clk``, with the clocks running. Each domain leaves reset 2 or 3 cycles of
its own clock after its pin rises. No port accepts a transfer while its domain is in reset, and the
readies are low from 2 or 3 cycles after the pin falls. At power-up the outputs are undefined until
the first reset has been low for 4 cycles, so the neighbours must not count a handshake before then.

A core reset alone clears the stored luma, the records in the queue and in flight, the settings
sets, the pending settings, the settings count and the CTU count, and the configured bit reads 0
after the next status transfer. A record that the DMA was reading is cut short. The DMA recognizes
the next record by its marker and word count. Both inputs then drop beats up to their next first
flag, and no picture starts before a new commit. A commit whose busy bit is still set when the core
leaves reset is taken then, since the staging registers have been held since it began. The
exception is a commit that the core had already acknowledged before the reset: it is lost, and the
configured bit shows that a new commit is needed.

A ring reset alone clears the staging registers, the sticky status bits and the busy bit, and
bits 0, 1 and 15:8 of STATUS read 0 until the next status transfer. The core keeps its settings
and goes on processing. A commit that is still busy when the ring reset falls is either taken,
with the values staged for it, or lost. The node's forwarding register has no reset, so
bytes pass a node in reset and the hop count still decrements. Counting the rising edges of
``ring_clk`` after ``ring_rst_n`` rises, a header that reaches the node at edge 1 is not executed,
one at edge 3 or later is, and one at edge 2 may be either. So the ring master keeps a quiet time of 5 ``ring_clk`` cycles for
the node before its first frame. After its own reset, a side that requests (the ring for a commit,
the core for a status transfer) waits for the other side's acknowledge to fall before it raises a
new request. A side that receives takes a request that it finds high after its own reset, since the
data behind it have been held since the request rose.

When requests meet
------------------

============================================ ================================================================
Case                                         Outcome
============================================ ================================================================
Queue SRAM write and DMA read, same SRAM     The read of a started record goes first (Records).
Luma write and chroma read of stored luma    Never the same CTU store: a store is either filled or read.
Staging write during a commit                Refused, done clear, refused bit set (Commit above).
Commit while the pending register is full    Held busy until a picture takes the pending settings.
Status update and a STATUS read              The read returns the register as it was when byte 1 passed.
Sticky bit set and cleared in one cycle      The bit stays set.
Early, late or missing first flags           As in Framing above.
============================================ ================================================================
