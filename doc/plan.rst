Staffa-CCALF plan
=================

Staffa-CCALF gathers the statistics that the encoder firmware needs to choose cross-component
ALF filters. For every chroma sample the block forms the seven luma differences of the CC-ALF
diamond and the chroma residual (source minus ALF output). It sums their 36 correlation terms
over each 32x32 chroma block, measures the squared error of each candidate filter against
filter-off, and sends one record per block to the statistics DMA. The block is ``ccalf_stats``,
closed flat on ASAP7 at 1.05 GHz (0.952 ns) with ten fakeram_256x64 SRAMs and about 49,000 cells.
Ports, registers, stream framing and the record layout are specified in the Staffa-CCALF
interface, and are not repeated here.

Context and cycle budget
------------------------

The SoC has two instances of the block, one per encoder pipe. Each carries 4K120 10-bit 4:2:0
video, and the pair carries 8K60. The clock follows from the CTU rate of one pipe.

============================================ =============================================
Figure                                       Value
============================================ =============================================
CTUs of 64x64 in a 3840x2160 picture         60 x 34 = 2,040 (the bottom row is 48 rows)
CTUs per second at 120 frames/s              244,800
Cycles per CTU                               4,096
Clock needed                                 244,800 x 4,096 = 1.003 GHz
Clock used                                   1.05 GHz, 4,289 cycles per CTU
Margin for CTU-boundary bubbles              4.5%, or 193 cycles per CTU
============================================ =============================================

A CTU brings two 32x32 chroma blocks (Cb, then Cr), 2,048 chroma samples in 4,096 cycles, so
the datapath takes one chroma sample every two cycles. In the same time the luma side takes
1,024 beats of four samples (one every four cycles on average) and the chroma side 512 beats
(one every eight cycles). The block itself adds no bubble at block or CTU changes, so the whole
margin is left to the streams upstream. At 1.05 GHz a 4K picture takes 8,355,840 cycles, which
is 7.96 ms of the 8.33 ms frame period. The bench's workload run (``+test=workload``) measures
the cycles per CTU with both inputs always valid and the DMA always ready.

Units
-----

================= ================================================================================
Unit              Work
================= ================================================================================
``luma_store``    Eight SRAMs as two halves (ping-pong) of four row-phase banks. Writes luma beats,
                  reads four rows at a time and rotates them into the window register. Holds the
                  two left-edge column registers (``edge_column``).
``chroma_unpack`` Two-beat input buffer (``beat_buffer``). Forms the residuals and hands out one
                  pair of chroma samples at a time.
``ctu_seq``       Counts beats, CTUs and blocks from the picture size, checks the first flags,
                  issues the read addresses and the tap selects for padding, and marks each
                  block's first and last sample.
``diamond_unit``  Selects the diamond columns and rows in the window, forms d0 to d6 and loads
                  the operand register with the residual and the block marks.
``corr_array``    18 ``corr_lane`` units. Each lane owns two of the 36 terms, with a radix-4 Booth
                  multiplier, two 32-bit accumulators and two snapshot registers.
``cand_dist``     ``CAND_FILTERS`` ``cand_lane`` units, one per candidate filter, the error
                  snapshot and the best-index search.
``stats_queue``   Two SRAMs, one for Cb records and one for Cr, with six record slots each. Builds
                  the header, writes the snapshot and serves the DMA port.
``ring_node``     The ring domain. Ring node, staging registers, sticky status bits and the ring
                  side of the commit and status handshakes.
``core_settings`` Pending register, the two active settings sets, the core side of both
                  handshakes, the settings count and the status word.
``sram_256x64``   fakeram_256x64 behind its own clock gate.
``clock_gate``    The kit's ICG, with ``scan_en`` on its test enable.
``sync_2ff``      Two-flop synchronizer for one level signal.
``reset_sync``    Two-flop reset synchronizer, one per clock domain.
================= ================================================================================

Pipeline
--------

============ ================= ===========================================================================
Stage        Unit              Work
============ ================= ===========================================================================
W            ``luma_store``    Luma beat written to bank (row mod 4) of the write half, at address
                               (row/4)*16 + col/4.
U            ``chroma_unpack`` Two-beat buffer, residual r = src - alf, one sample every two cycles.
L0           ``ctu_seq``       Read addresses for the four banks of the read half, one read per bank per
                               chroma pair.
L1           ``luma_store``    SRAM read, half select and row-phase rotation into the window register.
D1           ``diamond_unit``  Column select, padding, differences d0 to d6, residual aligned, into the
                               operand register.
M1           ``corr_lane``     Phase operand select, Booth recoding and reduction, product register in
                               carry-save form.
A1           ``corr_lane``     3:2 row and 32-bit add into the accumulator, or a load of the product at a
                               block's first sample.
C1 to C5     ``cand_lane``     Shift-and-add to carry-save, add with rounding and clip, error, square,
                               accumulate.
Q            ``stats_queue``   Snapshot words written into the component's SRAM, then read out to the DMA.
============ ================= ===========================================================================

Luma store
~~~~~~~~~~

A 64-bit SRAM word holds four luma samples of one row in bits 39:0. Bits 63:40 are written as
zero and never read. Row ``r`` of a CTU goes to bank ``r mod 4``, so one read of word ``m`` in
each bank returns the four rows 2y-1 to 2y+2 that chroma row ``y`` needs, for chroma columns
``2m`` and ``2m+1``. Because 2y-1 is always 1 or 3 mod 4, the row-phase rotation has only two
settings. The window keeps luma column 4m-1 from the previous word. At m = 0 it takes that
column from the left-edge register instead, or repeats column 0 at the picture's left edge.

Two edge-column registers alternate by CTU. One serves the current CTU, and the other captures
column 63 from the window reads of the Cb pass, where the last pair of each chroma row reads
word 15 of every row. All padding, including the ALF virtual boundary and the clamps at the CTU
top and bottom, is done by selecting in the window and never by a second read. The rules are in
the Staffa-CCALF interface, section Padding.

The write half takes the luma of CTU n+1 while the read half serves the chroma of CTU n. A half
is released when the last pair of its Cr block is issued, or when its CTU is discarded.

Correlation and candidates
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every lane multiplies its fixed operand by one partner in the first cycle of a sample and by
another in the second, which covers the 28 terms di*dj, the seven di*r and r*r on 18
multipliers. Each phase has its own accumulator and snapshot register in the lane, on clocks
gated by phase.

A block's last sample carries an end mark down both pipes. In the slot after its last add each
accumulator is copied into its snapshot register, and the next block's first product is loaded
rather than added, so there is no bubble between blocks. The record is written to the queue at
once, and a stream's last record leaves without any further input. The sequencer issues the last
sample of a block only when no record is still pending in the datapath and the component has a
free slot. Full-size blocks never wait on this. A 4x4 block (32 cycles, in an 8x8 CTU) can wait
a few cycles.

Each candidate lane holds seven coefficients of the current component, each 0 or plus or minus
2^k with k from 0 to 6. Multiplying is then a shift, and the seven shifted differences are
summed by shift-and-add. The lane rounds, clips, adds the result to the ALF output and sums the
squared error against the source. At the block end the errors are compared one per cycle against
the filter-off error (term 35), and the best index goes into the header.

Settings
~~~~~~~~

Firmware writes the staging registers over the ring and commits them once per picture. The core
copies a commit into its pending register, and a picture start moves the pending settings into
the free one of two active sets. A set is free when no stored or draining luma half carries it,
whichever set the previous picture took, so a picture whose only CTU was discarded leaves its set
free. Each luma half carries a descriptor (settings set, CTU
position, width and height, first-CTU and last-CTU flags), and every chroma stage reads geometry
and coefficients through its own sample's half. The luma of picture P+1 and the chroma of
picture P therefore never share settings, and nothing has to switch at one instant.

Sizes and margins
-----------------

========================= =========================================================== ===================
Item                      Derivation                                                  Result
========================= =========================================================== ===================
Luma half                 64x64 samples / 4 per word = 1,024 words = 4 banks x 256    one CTU per half
Edge columns              2 registers x 64 rows x 10 bits                             1,280 flops
Differences, residual     difference of two 10-bit samples, -1023 to 1023             11 bits signed
Products                  1023^2 = 1,046,529 < 2^20                                   21 bits signed
Correlation sums          1,024 x 1023^2 = 1,071,645,696 < 2^31                       32 bits, no overflow
Candidate sum ``s``       7 x 64 x 1023 = 458,304 < 2^19                              20 bits signed
Offset (s + 64) >> 7      -3,580 to 3,581 before the clip                             clipped to 10 bits
Candidate errors          e = src - f lies in -1023 to 1023, as r does                32 bits, no overflow
Record                    1 header + 18 sum words + ceil(2/2) error words              20 words
Record slot               slot x 32 + word, six slots per component                   192 of 256 words
Queue depth               six CTUs x 4,096 cycles = 24,576 cycles                     23.4 us of DMA stall
DMA load                  2 records x 20 words per 4,096 cycles                       about 1% of the port
Signal pins               4 clock and reset, 45 luma, 85 chroma, 67 stats,            250
                          16 ring, 33 scan
========================= =========================================================== ===================

The correlation sums stay below 2^30, so the 32-bit accumulators have a bit to spare. The queue
absorbs a DMA stall of up to 23.4 us. Beyond that the next block's last sample waits for a slot,
chroma stalls and then luma, and no record is dropped.

``CAND_FILTERS`` was planned at 4, and the requirements accept 2 to 4 once trial synthesis gives
the size. The first synthesis of the full design (run synth-cand in runs/) gave 57,018 cells with
four candidates, 53,257 with three and 49,669 with two, so a lane costs about 3,700 cells with its
buffers. Two candidates come nearest to the requirements' 49,000, and the design uses
``CAND_FILTERS = 2``. Throughput is the same at any value.

Timing plan
-----------

The core period is 952 ps. Less 30 ps of setup uncertainty and with 5% OCV on the data path,
about 922 / 1.05 = 878 ps is left for clock-to-Q, logic, wire and setup. At SS with LVT cells
(the base Vt, with SLVT held to 32% of cells) a flop's clock-to-Q is about 65 ps, and we
budget 80 ps for each loaded full-adder level.

=========================== ===== ================================================== ============== ==============
Path                        Stage Makeup                                             Budget         Left of 878 ps
=========================== ===== ================================================== ============== ==============
Luma read                   L1    SRAM clock-to-data 218 ps plus 10% derate, half    480 ps         400 ps
                                  select, row-phase rotation, about 70 um of wire    (estimate)     (estimate)
Multiply                    M1    operand fan-out to eight lanes, operand select,    600 ps         280 ps
                                  Booth recoding, three 3:2 levels to carry-save
Accumulate with block clear A1    3:2 row, 32-bit prefix add, load select            450 ps         430 ps
Candidate shift-and-add     C1    coefficient shift, four 3:2 levels to carry-save   500 ps         380 ps
=========================== ===== ================================================== ============== ==============

The SRAM has only a typical view, so the luma read figures are estimates. The constraints give
the SRAM twice the cell derate (10%) to cover it. All four figures include clock-to-Q and setup.

The accumulator selects are registered once in the correlation array and feed the base
multiplexer of all 18 lanes (614 loads each), which spread over the east half of the core. Left as
one register each, their buffer trees took 118 to 147 ps of the A1 stage. Placement therefore
copies each select register once per region of a 4 by 4 grid that holds at least 8 of its loads,
beside those loads and ahead of the scan stitch, so the two selects become eight registers each.

The luma read and the accumulate are one cycle by architecture. If placed timing misses either,
the RTL is changed, never the constraints. Every port is registered and every ready comes from a
flop. The tightest port is the chroma input, whose 480 ps budget leaves 442 ps from the west
edge to the first flop.

Clocks, resets and crossings
----------------------------

============ ================== ================== ================== =====================
Clock        Pin                ``func``           ``shift``          Uncertainty
============ ================== ================== ================== =====================
``clk``      south edge, centre 0.952 ns           5.0 ns             30 ps setup, 8 ps hold
``ring_clk`` north edge         10.0 ns, unrelated 5.0 ns, same       300 ps setup, 8 ps hold
                                to ``clk``         source as ``clk``
============ ================== ================== ================== =====================

Resets
~~~~~~

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pin. Each feeds a
``reset_sync`` in its own domain, and every other flop has a synchronous reset or none. The
synchronizer flops have no asynchronous reset either, since the kit's scan flops have none. A
reset must stay low for at least 4 cycles of its own clock with the clocks running, which the
synchronizer turns into at least three cycles of internal reset. One cycle is enough for every
flop with a reset, including the handshake synchronizers. A domain leaves reset 2 or 3 cycles
after its pin rises, and its readies fall 2 or 3 cycles after the pin falls. The ring master
sends a node no frame within 5 ``ring_clk`` cycles after ``ring_rst_n`` rises.

A reset of one domain alone leaves the other consistent. The core reset clears the stored luma,
the queue, the settings and the counts. The ring reset clears the staging registers, the sticky
bits and the busy bit. The ring's forwarding register has no reset, and every node decrements
the hop field of a header byte even in reset, so a node in reset still counts as a position and
the other instance stays reachable. The outcome of each reset is given in the Staffa-CCALF
interface, section Resets.

Crossings
~~~~~~~~~

Two four-phase handshakes cross between the domains, each built from a pair of ``sync_2ff``.

================================ ================ ========================================================
Signal                           Direction        Scheme
================================ ================ ========================================================
``rst_n``, ``ring_rst_n``        pin to domain    reset synchronizer
Commit request and acknowledge   both ways        two-flop synchronizers
Staging registers                ring to core     qualified by the synchronized commit request
Status request and acknowledge   both ways        two-flop synchronizers
Status word                      core to ring     qualified by the synchronized status request
================================ ================ ========================================================

For a commit the ring raises the request with the staging registers already held, since the ring
node refuses staging writes while busy. The core copies the staging registers into its pending
register when it sees the request and the pending register is empty, then raises the
acknowledge. A second commit therefore stays busy until a picture has taken the first. The status
word goes the other way and is held from its request until it is acknowledged. Every crossing
path is bounded to one core period, the specification's limit for crossings, with no hold check
between the unrelated clocks.

After its own reset a receiver takes a request that it finds high, because the data has been
held since the request rose. Only a requester waits for a low acknowledge before it starts.
This avoids a deadlock when one side leaves reset with a request already up.

Clock gating
~~~~~~~~~~~~

Clock gates are ``clock_gate`` wrappers. There is one for each SRAM, the accumulators and the
snapshots of each phase, each candidate lane, the error snapshot, the operand and coefficient
registers, each edge-column register, the pending register, each settings set and the staging
registers. ``scan_en`` drives the test enable of every gate, so all clocks run in shift. The
clock trunks, from the clock pin through the last gating level, route on M5 and M6 only, and the
leaves below the gates route freely.

Clock structure
~~~~~~~~~~~~~~~

The tree is built from the register groups, so that the gated and the free branches come out
alike and the trunk holds only long nets.

* The core is divided into a grid of four columns by two rows. The ungated registers of each
  region hang behind one branch buffer at their centre.
* Each register gate is moved to the centre of the registers that it clocks. Where they spread
  over several regions, the gate is cloned, one copy a region, so that every gated branch spans
  one region like a free branch. Regions with fewer than 24 registers join the nearest group.
  The correlation array's four gates become four copies each, and the two edge-column gates
  three and four.
* Each SRAM gate stays by its enable logic between the SRAM rows, with a buffer beside it that
  drives the 25 fF pin. Moved to the pin, it took the trunk out to the die's corners.
* After the tree is built, each gate gets the smallest size whose output slews at most 40 ps at
  SS.
* The tree builder pads the shallow branches (SRAM gates and small gates) with chains of delay
  buffers on the trunk. These are taken out, and each gate or branch buffer that a chain fed gets
  the same number of buffers on its own output. The trunk then has no net short enough to route
  locally, and the padding only runs while its gate is open.
* A register more than 40 um from the buffer that drives it gets a BUFx4 of its own beside it,
  fed from that buffer's input net, so that it keeps the tree's depth without the long wire.
  These are four of the luma store's write-enable registers, which stand at the north and south
  edges beside the west SRAMs' write-enable pins, where no clock buffer stands.
* A clock sink more than 75 um from its driver gets a buffer halfway. This is the scan lockup
  latch, which sits where chain 8 turns to the ring domain.
* A trunk net whose loads slew over 50 ps at SS on the placement estimate is split: its loads
  are halved by place along the net's longer side, and each half gets a BUFx12 at its centre, so
  both keep one depth. Without it the trunk nets to the east half's gates slewed at up to 69.2 ps
  at SS on a routed layout of release 1.3's netlist (run release-4).

No useful skew is planned. The phase selects of the correlation array were clocked early by an
ECO on route-5, because the gated trees then arrived about 100 ps before the free branches at
SS. On the rebuilt tree the worst path at SS after the tree is the luma read, and setup is met
without moving any clock pin.

Modes
-----

========= ============ ========================= ==================================================
Mode      ``scan_en``  Clocks                    Port budgets
========= ============ ========================= ==================================================
``func``  held at 0    ``clk`` 0.952 ns,         luma 380 ps, chroma 480 ps, stats 430 ps, ring 4 ns,
                       ``ring_clk`` 10 ns        scan ports 476 ps
``shift`` free         both 5.0 ns from one      1.0 ns on every port
                       tester source
========= ============ ========================= ==================================================

In ``shift`` both clocks are timed together, so the lockup hop from the core chains into the ring
domain's tail is timed. Because ``scan_en`` is free, shift, capture and the scan-enable tree are
all timed at 200 MHz. The chain that ends in the ring domain has its ``scan_out`` timed on
``ring_clk``.

Both SDCs count the port budgets from the mean clock arrival at the registers. When read on a
built tree, the sign-off helper turns that into a ``-reference_pin`` on the register nearest the
mean. That register is not a property of the design: two registers whose arrivals differ by a
fraction of a picosecond can trade places between two builds, and the SDC views written from the
final layout then differ in every port line. The views therefore name their own reference. It is
the first register by name whose arrival lies within 1 ps of the mean at the corner of the view,
or, for a clock with no register that close (the ring clock), the register nearest the mean.
Within the band the choice follows the names alone, so it changes only when a register crosses
the band's edge, and the views stage prints how far the nearest such register is from it. The
budgets of the views thus stand up to 1 ps from the signed-off ones, well inside the 8 ps of hold
uncertainty. Release 1.3's views name ``u_cand_dist.g_lane[1].u_lane.error[0]_reg/CLK`` for
``clk``: 0.17 ps from the mean and 0.83 ps inside the band on run release-6, 0.28 and 0.72 ps on a
second clean build, where the helper named
``u_corr_array.g_lane[3].u_lane.accumulator_zero[9]_reg/CLK`` on the one and
``u_corr_array.g_lane[10].u_lane.sum_zero[15]_reg/CLK`` on the other (runs/release-6.rst).

Floorplan
---------

The core is a 1.3:1 rectangle at 46% starting utilization, counting standard cells and SRAMs.

=============================== ======================================== ===============
Item                            Derivation                               Result
=============================== ======================================== ===============
Standard cells                  49,000 x about 0.15 um2                  7,350 um2
SRAMs                           10 x 16.72 x 42 um                       7,022 um2
Core area at 46%                14,372 / 0.46                            31,240 um2
Core at 1.3:1                   sqrt(31,240 / 1.3) = 155 um high         202 x 155 um
Band between the SRAM rows      155 - 2 x 42 um                          71 um
Luma SRAM row                   4 x 16.72 + 2 x 20 um channels           107 um
=============================== ======================================== ===============

The unit estimates add up to about 41,500 cells and 8,500 flops, so sizing on 49,000 leaves room.
The floorplan stage sets the outline from the synthesized netlist, as its cell area after scan
replacement plus the ten SRAMs at 46% and 1.3:1. With two candidates (run place-2) that is
6,477 um2 of cells and 7,022 um2 of SRAM in a core of 195.156 x 150.120 um (29,297 um2), with
2.16 um from core to die on each side. The outline is frozen at RTL freeze.

::

   north:  ring_in ring_out ring_clk ring_rst_n
   +--------------------------------------------------------------+
   |[P0h0 P0h1] [P1h0 P1h1]     ring node, staging     [queue Cb] |
   |                                                              |
   | luma_*   write buffer     corr_array        cand_dist        |
   | chroma_* edges, window    18 lanes around   lanes beside     |-> stats_*
   |          diamond_unit     the operand bus   the operands     |
   |                                                              |
   |[P2h0 P2h1] [P3h0 P3h1]     ctu_seq                [queue Cr] |
   +--------------------------------------------------------------+
   south:  clk rst_n scan_en scan_in scan_out

``Pkh0`` and ``Pkh1`` are row phase ``k`` of halves 0 and 1. Data enters on the west and leaves
on the east.

SRAM placement
~~~~~~~~~~~~~~

An unflipped fakeram_256x64 has all its pins on the west edge in M4. The read data (``rd_out``)
takes the lower 18 um, and the address, write enable and clock sit in the top 4 um.

====================== ===================== ============ =====================================
SRAMs                  Place                 Orientation  Pins
====================== ===================== ============ =====================================
Half 0, phases 0 and 1 north row             MY           east edge, read data toward the band
Half 1, phases 0 and 1 north row             R0           west edge, read data toward the band
Half 0, phases 2 and 3 south row             R180         east edge, read data toward the band
Half 1, phases 2 and 3 south row             MX           west edge, read data toward the band
Cb queue               north-east corner     R0           west edge, toward the core
Cr queue               south-east corner     R0           west edge, toward the core
====================== ===================== ============ =====================================

The luma SRAMs sit in two rows flush with the north and south edges, starting at the west edge.
Each row phase is a pair whose pin edges face a 20 um channel, where its half select sits, and
the pairs stand back to back. The south row is flipped in y so that in both rows the read-data
pins face the band and the address and clock pins face the die edge. The window and the diamond
unit lie in the band, within about 70 um of the read pins of every bank. Every SRAM has a 2 um
keep-out halo.

Pins
~~~~

======= ============================================================= ====== =======================================
Side    Ports                                                         Layer  Place
======= ============================================================= ====== =======================================
West    ``luma_*``, ``chroma_*`` (130)                                M4     within the band between the SRAM rows
East    ``stats_*`` (67)                                              M4     between the queue SRAMs
North   ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_out`` (18)  M5     middle fifth of the edge, over the
                                                                             ring node
South   ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``    M5     clock and resets at the centre, each
        (35)                                                                 chain's pair at the middle of its strip
======= ============================================================= ====== =======================================

Manufacturability rules
-----------------------

The product's three rules only tighten the kit. The flow's kit set-up step applies them at build
time to a run-time copy of the kit's track, routing-layer and padding set-up under the build
folder. The kit is not changed, and none of its files enter the repository.

================================= ======================================================================
Rule                              How the flow applies it
================================= ======================================================================
One M7 track in three reserved    The kit's M7 grid (offset 0.016 um, pitch 0.064 um) is replaced by
                                  the two free tracks of each group of three, at a 0.192 um pitch.
                                  Tracks at x = 0.016 + 0.192k um from the die origin stay with the
                                  top, for signal and power wires alike.
Clock trunk on M5 and M6          The global router's clock layers are M5 and M6. It applies them to
                                  clock nets with no register clock pin among their loads, which
                                  leaves out the nets that end at a gate (see below). Metal-only
                                  ECO 1 then reroutes the trunk on M5 and M6 with M1 to M4 blocked
                                  away from its pins, in groups of nets whose pins lie apart.
Padding of one site               Flops, clock gates and every cell with four or more signal inputs,
                                  found from the cell LEFs, get one site (0.054 um) on each side.
================================= ======================================================================

Losing a third of M7 matters most over the correlation array, where the wide difference and
residual buses fan out to the lanes. Padding adds about 0.03 um2 to each padded cell, which for
the 8,500 estimated flops alone is 0.8% of the core. The project's own scripts report all three
rules on the final layout. On run release-1 they show no block wire on a reserved M7 track and
every padded cell placed legally with its padding, but the clock trunk still has short wires
below M5, and that rule is open. The global router keeps a clock net on the clock layers only
when none of its loads is a register clock pin, and a clock gate's CLK pin counts as one, so the
last trunk net in front of each gate routes partly on M3 and M4. The detailed router also leaves
short M3 and M4 jogs beside the via stacks of nets that it routes on M5 and M6. A buffer in front
of every gate moved the first cause but not the second (runs/route-6.rst). The hand-off level
therefore reroutes the trunk by a metal-only ECO on the flow's final database: guides on M5 and M6
alone away from the pins, M1 to M4 blocked there for the trunk's route except in a window around
each pin, every other net held as it is. The trunk nets are routed in groups, so that no net
routed in a run has a pin within 0.9 um of another's, and each run opens windows at its own
group's pins only: a wire below M5 then stays within the rule's reach of its own pins. Release
1.1 routed all trunk nets in one run and kept four stubs that ran into the window of another
trunk net's pin; since release 1.2 they are routed in groups and meet the rule, with 0 trunk
wires below M5 away from the pins on runs release-3 and release-6 (runs/eco1.rst).

The rerouted trunk moves clock arrivals by a few picoseconds, and the crossings of the commit
acknowledge and status request into the ring node's synchronizers, timed in ``shift``, lost
their hold margin. The ECO cannot add a cell, so it gives each of these two data nets an open
branch of wire of about 14 um, whose capacitance slows the gate that drives it. Neither net is
timed in ``func``. On release-6 the crossing is not the worst hold path; the worst is +1.8 ps
at FF, from ``scan_in[7]`` into a scan input of the chroma input buffer.

Power grid and IR drop
----------------------

===== =========================================================== ===========================
Layer Use                                                         Width and pitch
===== =========================================================== ===========================
M1    rails along the rows                                        follow pins
M2    rails over the M1 rails                                     follow pins
M5    vertical straps, also across the SRAMs' M4 supply pins      0.12 um every 5.4 um
M6    horizontal straps                                           0.288 um every 5.4 um
M7    VDD and VSS straps, the block's power pins                  0.032 um every 5.376 um
===== =========================================================== ===========================

The M7 straps have minimum width and take the two free tracks of one group of three, VSS on the
first and VDD on the second, every 28 groups. The reserved tracks on either side stay clear. The
top's M8 straps cross the M7 straps, and the IR analysis feeds each rail at those crossings, at
the pitch given in the integration notes.

The limit is 2% static drop on each of VDD and VSS at the power of the workload run, with each
SRAM taken as 3 mW when active (30 mW for the ten). The block's 2% covers its own grid from the
M7 pins down, and the top's drop adds to it.

Scan
----

Every flop becomes a scan flop of the kit, on 16 chains balanced to one flop and shifted at
200 MHz. The flow swaps the flops for scan flops after synthesis and stitches the chains by
location after global placement. With the estimated 8,500 flops a chain is about 530 flops long,
so a full load takes about 2.7 us. The scan ports are declared in the RTL with the outputs tied
low, and the stitched chains take them over.

The ring domain's flops form the tail of one chain, behind a lockup latch that holds the last
core bit for half a cycle across the two clock trees. No chain ends on a synchronizer's first
stage, so a first stage never drives a port.

Release 2.0 base
----------------

Release 2.0 rebuilds the base layers from the frozen RTL, with the same floorplan, outline, pins
and power grid, to give back hold cells, area and power, and to meet the trunk rule and hold
within the flow. Its flow is ``flow/r2/``, built in ``build/r2`` by ``make signoff-r2`` and signed
off on the level ``ccalf_stats_r2``. The choices below follow from the figures of release 1.2's
layout in runs/power-1.rst.

Scan order by clock net
~~~~~~~~~~~~~~~~~~~~~~~

On release 1.2 no hop between two flops on one clock net needed a hold cell, while 4,982 hops
across nets took 4,144. The chains are still stitched by location after global placement, and
the placed-design checks trace them there. Once the tree is built, ``flow/scan_reorder.tcl``
groups the flops of each chain by the net that clocks them. The groups follow one another in the
order of their mean place in the stitched chain, the first flop's group first and the last's
last. Each chain keeps its flops, its two ends and, for chain 8, the last core flop, the lockup
latch and the ring tail, so chain lengths and ports do not change. The re-order runs after the
tree builder's delay chains have moved below the gates and before the distant-sink buffers,
since the lockup latch is clocked from the net of the flop ahead of it, and before any hold
repair. On the first build of the base it cut the hops across nets from 4,984 to 1,029.

Heavy trunk nets
~~~~~~~~~~~~~~~~

The wire-length repair of the tree keeps every clock branch under 60 um but does not look at a
net's load. On the first build of the base one BUFx12 of the top tree drove ten gates, two
free-branch buffers and two dummy loads over the correlation array, and its loads slewed at
86 ps at SS on the placement estimate (85 ps routed). The tree stage therefore splits every
trunk net whose loads slew over 50 ps at SS on the estimate: the loads are halved by place
along the net's longer side, and each half gets a BUFx12 at its centre, so both keep one depth.

Hold repair
~~~~~~~~~~~

Hold is repaired at global route only, in the routing stage's two repair rounds. The clock tree
stage, whose placement estimate gave release 1.2 4,987 hold cells, of which more than half were
not needed on the extracted layout, repairs setup and electrical limits alone. The kit's delay
cells HB1xp67 to HB4xp67 are freed around ``repair_timing -hold`` only, and the resizer then
takes HB4xp67, about 34 ps at FF for 0.102 um2. After the detailed route, the base's own swap
round on the extracted layout (``flow/r2/eco.tcl``) mends what is left by threshold swaps,
which keep every footprint and wire: setup misses first, to a faster threshold, then hold misses,
by the capturing cell's own clock branch or a slower data cell.

The repair margin over the specification's 8 ps is the change measured from global route to the
extracted route. The first build repaired to 8 ps and lost up to 11.4 ps on one SRAM's write
enable, so the margin is 12 ps.

Threshold-voltage recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~

In this kit's tables a logic cell's internal energy falls as its threshold rises, and the SLVT
cells leak ten times what the LVT cells do. After the swap round, ``flow/r2/recover.tcl`` moves
every logic cell whose worst setup slack is at least 40 ps to RVT, and an SLVT cell with at least
20 ps to LVT, all at once. Round by round, the cells on paths that then fall under 5 ps of setup
go back. Registers keep LVT, since the scan flop's clock pin draws more at RVT, and the clock
network, hold cells and spares stay as built. On the first build this took SLVT from 12.7% to
7.7% of the cells.

Clock trunk
~~~~~~~~~~~

The routing stage ends with the trunk passes of metal-only ECO 1 (``eco/trunk_eco.sh``) on the
swapped routed database: guides on M5 and M6, M1 to M4 blocked over the trunk except at its
pins, every other net held, and the whole layout checked after each pass. The detailed router
reroutes every regular net it reads, so routing the trunk first and the rest around it would not
hold it there. The base meets hold with cells, so the hold branches of release 1.2 are left out.

Spare cells
~~~~~~~~~~~

The placement stage inserts spare cells after the scan swap and the stitch (``flow/spare_cells.tcl``),
in 56 clusters on a grid of 18.73 um over the core, 10 by 8 points with the 24 over the SRAMs and
their halos left out. A cluster holds a BUFx2, an INVx1, a NAND2x1, a NOR2x1, an AOI21x1, an
OAI21x1, an HB1xp67 and a DFFHQNx1, all RVT, beside a TIELOx1 whose net ties every input; the
outputs are open. The cells are named ``spare_<cluster>_<kind>``, 504 in all with the ties, 51.4
um2, about 1% of the logic cells, and every figure counts them.

* Every combinational spare is dont_touch, so that repair neither resizes nor removes it.
  ``eliminate_dead_logic`` would remove every spare that drives nothing, so no stage runs it.
* The flop stays free, since the tree builder stops on a dont_touch flop (ODB-0370). Its clock
  is on ``clk`` from placement, so the tree gives it a leaf like any register, and its D is tied
  low. It is a plain flop, so no chain takes it, and it has no observable output.
* ``scripts/check_spares.tcl`` counts the cells of each cluster and fails where a cell is
  missing, moved off its master, untied, loaded or unclocked, or where fewer clusters stand than
  the share gives, less 10% for the logic cells that repair adds.

A metal-only ECO takes the cluster nearest the change: it clears the cell's dont_touch, moves
its inputs from the tie net to the patched nets, and routes only the nets whose pins changed.
A spare flop keeps its clock leaf. The ECO's level then names the cells it used, since the spare
check reports a used cell as untied.

Repeatable routing
~~~~~~~~~~~~~~~~~~

Pin access, global routing and the repair rounds run on one thread, and only the detailed router
on the stage's thread count. On 8 threads the database ahead of the detailed route differed from
build to build, and on one thread two runs wrote equal databases (runs/repro-3.rst).

Reference register of the SDC views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views of the base choose their reference register with a guard of 0.5 ps. The band starts
at 1 ps and widens in steps of 0.5 ps up to 5 ps until, walking the registers by name, the first
one whose offset from the mean lies within the band lies at least 0.5 ps inside its edge, and
every register before it lies at least 0.5 ps outside. A change of choice then needs a register
to move by 0.5 ps, where the flow's band keeps no fixed guard (0.83 ps on run release-6).

RTL freeze
----------

The RTL is frozen at commit 5821819, the first to place at the period with two candidate filters.
The frozen outline is a die of 199.476 x 154.440 um (30,807 um2) with the core 2.16 um inside it
on every side (195.156 x 150.120 um). From here on an RTL change needs a reason from a report, a
review or a failing test, and coverage runs in CI. It has changed once since, at commit 1f6b896,
where a picture start came to take whichever settings set is free.

