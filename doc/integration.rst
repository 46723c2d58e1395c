Staffa-CCALF integration notes
==============================

``ccalf_stats`` is handed to the SoC as one hard block, closed flat on ASAP7 with its ten SRAMs
inside. It routes on M1 to M7 and leaves M8 and M9 to the top. The SoC carries two instances,
one per encoder pipe, which share the register ring. The ports and registers are specified in the
Staffa-CCALF interface and the internals in the Staffa-CCALF plan.

Figures below name the run that produced them. The hand-off layout is release 1.3, the flow's
final database with its clock trunk rerouted by a metal-only ECO, built and signed off by run
release-6. Figures that name route-5 describe an earlier layout with the same outline and pins
and are marked so.

Hand-off views
--------------

``make eco1-views`` builds the flow's final layout and the ECO, and then writes the views
below under ``build/eco1/flow/``, each corner and mode in a tool run of its own. The small text
views are also committed in ``views/`` at the repository root.

============ ============================================== ========= ==========================================
View         Path under ``build/eco1/flow/``                Committed Contents
============ ============================================== ========= ==========================================
GDS          ``final.gds``                                  no        layout, with each SRAM as an empty cell
                                                                      ``fakeram_256x64`` (the kit has no layout)
LEF abstract ``views/ccalf_stats.lef``                      yes       outline, pins, obstructions on M1 to M7
Liberty      ``views/ccalf_stats_SS.lib``, ``_TT.lib``,     yes       timing model of one corner each
             ``_FF.lib``
SDC          ``views/ccalf_stats_func.sdc``,                yes       the block's constraints of each mode, as
             ``ccalf_stats_shift.sdc``                                read on the final layout
Netlist      ``views/ccalf_stats.v``                        no        final netlist without taps and fillers
SPEF         ``views/ccalf_stats_SS.spef``, ``_TT.spef``,   no        parasitics of the final layout
             ``_FF.spef``
============ ============================================== ========= ==========================================

The GDS is written by the ECO's GDS stage, which ``make eco1-views`` runs first, so it sits
beside the final database rather than under ``views/``. It has no metal fill, because the kit's flow defines
none for ASAP7. The three SPEF files hold the same RC, because ASAP7 has one set of extraction
rules. Each Liberty model is written in a run of its own, since with several corners loaded
each model would get the slow clock-to-output and hide hold at the top. The models come from the
functional SDC without its driving cell, so the top counts its own driver once. Their arcs are
referred to the block's clock pins, so they already contain the clock tree.

The SDC views keep the block's port budgets against one register's clock pin
(``-reference_pin`` on an internal clock pin), the first by name whose arrival lies within 1 ps of
the mean (Staffa-CCALF plan, Modes). They therefore apply to the block's own netlist and SPEF,
for example in a flat timing run of the top, and not to the Liberty models.

Committed views
~~~~~~~~~~~~~~~

``views/`` holds the LEF abstract, the three Liberty models and the two SDC files. Each starts
with a header that names its generator (``flow/abstract.tcl`` for the LEF, ``flow/views.tcl`` for
the others) and carries no date or path, so a rebuild from the same layout gives the same file.
The LEF and SDC headers are ``#`` comments, and the Liberty header is the library's ``comment``
attribute. The files are never edited by hand. They are renewed with ``make publish-views``,
which runs::

    BUILD_DIR=build/eco1 scripts/publish_views.sh
    python3 scripts/pin_table.py views/ccalf_stats.lef --out doc/pins.rst

The script checks every view before it copies any. It stops, and copies nothing, when a view is
missing or empty, has no stamp of a finished stage beside it, or lacks its generator header.
``BUILD_DIR`` selects another build folder and ``PUBLISH_DIR`` another destination. Sign-off
compares each committed view with the one just built. The LEF and SDC must be equal and the
Liberty figures must agree within 1%, so a layout change that is not published fails sign-off.

Outline and pins
----------------

The die is 199.476 x 154.440 um with its origin at the lower-left corner, and the core lies
2.16 um inside it on each side (195.156 x 150.120 um). The outline is frozen. All 250 signal
pins sit on the die edge.

====== ============================================================= ===== ===== ===========================================
Side   Ports                                                         Pins  Layer Place
====== ============================================================= ===== ===== ===========================================
West   ``luma_*``, ``chroma_*``                                      130   M4    band between the two luma SRAM rows
East   ``stats_*``                                                   67    M4    between the two queue SRAMs
North  ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_out``       18    M5    middle fifth of the edge
South  ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``    35    M5    clock and resets at the centre, each scan
                                                                                 chain's pair at the middle of its strip
====== ============================================================= ===== ===== ===========================================

The side, layer and centre of every pin are in the pin table, which ``scripts/pin_table.py``
writes from the LEF abstract into ``doc/pins.rst``. Note that the pin placer does not keep bus
order. In route-5's abstract the 130 west pins have their centres 0.096 um apart from
y = 71.004 to 83.388 um, with the luma and chroma bits interleaved, and the east and north pins
are mixed in the same way. The top must therefore connect each bit where the table puts it.

The views and the power sources assume the block in R0. Its origin should fall on a multiple of
0.192 um in x and of 0.048 um in y on the top's grid. The M4 and M5 pins then lie on the top's
tracks, and the block's reserved M7 tracks on the top's M7 grid.

Power
-----

The block's own grid ends in minimum-width M7 straps, and these are its only power pins. One pair
stands on every 28th group of three M7 tracks, with VSS on the first free track of the group and
VDD on the second. Each strap runs the height of the core, from y = 2.151 to 152.289 um.

===== ===== ============ ============================ =====
Pin   Layer Width        Centre lines                 Count
===== ===== ============ ============================ =====
VSS   M7    0.032 um     x = 2.384 + 5.376n um        37
VDD   M7    0.032 um     x = 2.448 + 5.376n um        37
===== ===== ============ ============================ =====

Reserved M7 tracks
~~~~~~~~~~~~~~~~~~

The reserved track of each group, at x = 0.016 + 0.192k um, carries no wire of the block and
belongs to the top, for signal and power alike, across the whole block. The abstract blocks M7
only over the free tracks of groups without a strap, from 0.048 um beside each reserved track.
A top wire on a reserved track must therefore have the minimum width of 0.032 um, or it breaks the
M7 spacing to the block's wires beside it. M8 and M9 belong to the top, and the abstract blocks
neither. The project's rule check found no block wire on a reserved track in release-6 (0 of
2,278 M7 shapes).

M8 straps of the top
~~~~~~~~~~~~~~~~~~~~

The block assumes that the top runs horizontal M8 straps over it, VDD and VSS alternating every
5.4 um, so that each rail repeats every 10.8 um. In the block's coordinates the VDD straps have
their centre lines at y = 2.7 + 10.8k um and the VSS straps at y = 8.1 + 10.8k um. Each strap
must cross all M7 pins of its own rail and join them with V7 vias. The straps for k = 0 to 13
fall on the pins, so each pin is fed at 14 points and each rail at 518. We chose 5.4 um because it
matches the block's own M5 and M6 strap pitch and 20 cell rows, which suits an ASAP7 top grid.
This pitch and phase are the block's assumption, and the top must keep to them.

Signoff's IR check feeds each rail at these crossings and at no other point.
``scripts/power_sources.tcl`` reads the final database, puts one point on the centre line of each
M7 pin at each crossing, and writes them to ``signoff/ccalf_stats.power.toml``. It stops with an
error when a rail has no M7 pin or a point misses its pin. The specification's 2% static drop per
rail covers the block's grid from the M7 pins down, and the top's drop down to its M8 straps adds
to it. On release-6 the drop was 0.70% on VDD and 0.50% on VSS at 49.7 mW (TT, workload run),
both estimates because they rest on the SRAMs' power. A top with another M8 pitch or phase must run the
IR check again on its own crossings, because the block's result holds only for the grid above.

Clocks
------

============ ================== ======================= ============================ ===================
Clock        Pin                ``func``                ``shift``                    Uncertainty
============ ================== ======================= ============================ ===================
``clk``      south edge, centre 0.952 ns (1.05 GHz)     5.0 ns                       30 ps setup, 8 ps hold
``ring_clk`` north edge         10 ns, unrelated to     5.0 ns, from the same tester 300 ps setup,
                                ``clk``                 source as ``clk``            8 ps hold
============ ================== ======================= ============================ ===================

Each clock is buffered at its pin and distributed by the block's own tree, so the top delivers
an edge at the pin and builds nothing inside the block. The insertion delay below is the mean
arrival of the clock at its registers (the SRAM clock pins left out), measured from the pin.
Every figure of this section depends on the clock tree, which differs between layouts.

Figures of release-6 (release 1.3), from the signoff command's clocks and slack checks in
``func``.

==================================================== ========== ========== ==========
Figure                                               SS         TT         FF
==================================================== ========== ========== ==========
``clk`` insertion delay                              321 ps     239 ps     193 ps
``ring_clk`` insertion delay                         348 ps     257 ps     204 ps
``clk`` port registers, furthest from the mean       27.9 ps    23.7 ps    21.7 ps
``ring_clk`` port registers, furthest from the mean  11.3 ps    7.8 ps     5.9 ps
Worst hold slack                                     14.2 ps    9.0 ps     1.8 ps
==================================================== ========== ========== ==========

The specification's limit for the port registers is 5% of the period from the mean, which in
``func`` is 47.6 ps for ``clk`` and 0.5 ns for ``ring_clk``.
At TT and FF the worst hold path runs from ``scan_in[7]`` into a scan input of the chroma input
buffer, with the minimum input budget of 0 ps (see Port timing). At SS it is a scan hop between
two flops of the correlation array.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are active low and may
be asserted at any time. Each enters a two-flop synchronizer in its own domain, so the top need
not release them on a clock edge, and the two may be released in either order.

===================================================== ============================================
Rule                                                  Value
===================================================== ============================================
Minimum low time, with the domain's clock running     4 cycles of ``clk`` or of ``ring_clk``
Readies low after the pin falls                       2 or 3 cycles of the domain's clock
Domain out of reset after the pin rises               2 or 3 cycles of the domain's clock
Outputs defined at power-up                           once the first reset has been low 4 cycles
Ring master's quiet time after ``ring_rst_n`` rises   5 ``ring_clk`` cycles before the first frame
===================================================== ============================================

At power-up both clocks are started, both resets are held low for at least 4 cycles of their
own clocks, and the neighbours count no handshake before the first 4 cycles of reset have passed.
After the ring's quiet time, firmware writes the picture size and coefficients and commits them.
The luma input accepts up to two beats of a picture and then waits until a commit is pending, so
the streams may start before the commit. A reset of one domain alone leaves the other consistent.
Its outcome is given in the Staffa-CCALF interface, section Resets.

Port timing
-----------

A budget is the share of the period that lies outside the block. For an input it runs from the
clock edge to the pin, and for an output from the pin to the next capturing edge. Both count from
the mean arrival of the clock at the block's registers, so the block's clock insertion delay is
already allowed for. The block is constrained to close its side of each port path in the rest
of the period, and the Liberty models describe that side. A top that keeps its own side within
the budget therefore meets the port paths.

=================================================== ============ ============= ============
Ports                                               Clock        ``func``, max ``shift``
=================================================== ============ ============= ============
``luma_*``                                          ``clk``      380 ps        1.0 ns
``chroma_*``                                        ``clk``      480 ps        1.0 ns
``stats_*``                                         ``clk``      430 ps        1.0 ns
``scan_en``, ``scan_in``, other ``scan_out``        ``clk``      476 ps        1.0 ns
``scan_out[8]``                                     ``ring_clk`` 476 ps        1.0 ns
``ring_in``, ``ring_out``                           ``ring_clk`` 4 ns          1.0 ns
=================================================== ============ ============= ============

The minimum budget is 0 ps on all ports, so the top must hold each input until the clock's mean
arrival at the block's registers. Inputs are taken as driven by a ``BUFx2_ASAP7_75t_L``, and
outputs as loaded with 10 fF. The two reset pins and the paths between the clocks are bounded
to one core period (0.952 ns) with no hold check. In ``func`` the SDC holds ``scan_en`` at 0.

Each input reaches the flops below, and each output is driven straight from one flop. The
registers were traced by a timing run on route-5's final database (``func`` at SS, and
``shift`` for the scan ports).

======================================== ==========================================================
Ports                                    Registers
======================================== ==========================================================
``luma_data``, ``luma_first``,           two-beat input buffer of the luma store
``luma_picture``                         (``u_luma_store.u_buffer.entry``)
``luma_valid``                           the same buffer, its count, write pointer and ready flop
``luma_ready``                           ``u_luma_store.u_buffer.in_ready_reg``
``chroma_data``, ``chroma_first``,       two-beat input buffer of the chroma input
``chroma_picture``                       (``u_chroma_unpack.u_buffer.entry``)
``chroma_valid``                         the same buffer, its count, write pointer and ready flop
``chroma_ready``                         ``u_chroma_unpack.u_buffer.in_ready_reg``
``stats_data``, ``stats_last``,          output buffer of the statistics queue
``stats_valid``                          (``u_stats_queue.out_data``, ``out_last``, ``out_valid``)
``stats_ready``                          every flop of that output buffer
``ring_in``                              the node's forwarding register (``u_ring_node.ring_out``)
                                         and its received byte (``u_ring_node.ring_byte``)
``ring_out``                             ``u_ring_node.ring_out``
``rst_n``, ``ring_rst_n``                first stage of each reset synchronizer
                                         (``u_core_reset.meta_reg``,
                                         ``u_ring_node.u_ring_reset.meta_reg``)
``scan_en``                              scan enable of every flop, test enable of every clock gate
``scan_in[i]``, ``scan_out[i]``          first and last flop of chain ``i`` (see Scan)
======================================== ==========================================================

Scan
----

Every flop is a scan flop on one of 16 chains, balanced to one flop. In release-6 the chains
hold 6,951 flops, 435 on chains 0 to 6 and 434 on chains 7 to 15. Chain ``i`` enters at
``scan_in[i]`` and leaves at ``scan_out[i]``, and the two pins stand side by side at the middle of
the chain's strip on the south edge, chain 0 in the west. Each chain runs up the west half of its
strip and down the east half. The kit's scan flop has only an inverted output, and each flop's
scan input takes the previous flop's ``QN``, so a bit is inverted once at every flop it passes.
It leaves a chain of 434 flops true and a chain of 435 flops inverted.

``scan_en`` drives the scan enable of the flops and the test enable of all clock gates, so all
clocks run while it is high. It must be low in functional operation, and ``scan_out`` is
undefined outside scan shift. Shift runs at 200 MHz, with ``clk`` and ``ring_clk`` both at 5.0 ns
from one tester source. In ``shift`` the SDC leaves ``scan_en`` free, so shift, capture and the
scan-enable tree are all timed at 5.0 ns, with 1.0 ns of budget outside the block against the
mean arrival of ``clk``. Capture at the functional period is not timed, because ``func`` holds
``scan_en`` at 0.

Chain 8 ends in the ring domain. Its ring-domain tail follows a lockup latch
(``scan_lockup_ring``, a ``DLLx1_ASAP7_75t_L``) on the core clock, which holds the last core bit
for half a cycle across the two clock trees. Its output ``scan_out[8]`` is therefore timed on
``ring_clk``, and ``ring_clk`` must run in phase with ``clk`` during shift. The latch is placed at
the first ring-domain flop and clocked from the tree of the core flop ahead of it, so how it is
reached depends on the clock tree of the release layout.

Two instances on the ring
-------------------------

Each instance carries one encoder pipe of 4K120 10-bit 4:2:0 video, and the pair carries 8K60.
The ring master and the two instances form one byte-wide loop. The master's output drives
``ring_in`` of the first instance, whose ``ring_out`` drives ``ring_in`` of the second, and the
second instance's ``ring_out`` returns to the master. Each node adds one ``ring_clk`` cycle. A
node is addressed by its position through the hop field of a frame's header, so the two instances
are identical and need no strap or identity pin. Hop 0 reaches the first instance after the
master and hop 1 the second. A node in reset still forwards each byte and decrements the hop
field, so a ring reset of one instance leaves the other reachable. All nodes run on one
``ring_clk``, and the top times the wires between them with the Liberty models. The frame format
is given in the Staffa-CCALF interface, section Register ring.

Each instance has its own ``clk``, ``rst_n`` and ``ring_rst_n`` pins and its own settings, so
firmware commits each instance's settings through its own hop. The ring master's quiet time of
5 ``ring_clk`` cycles applies to each instance after its own ring reset.

SRAM views
----------

The kit's ``fakeram_256x64`` has a typical Liberty view only, which the flow loads at every
corner, and no layout. The SDC gives it twice the cell derate (10%) to cover the missing corners.
Figures that rest on it are estimates: the timing of paths through the SRAMs, the power (49.7 mW
at TT on the workload run of release-6, 34.3 mW of it in the SRAMs) and the static IR drop. The
Liberty models and the clock figures do not rest on it, since every port path starts and ends at
flops outside the SRAMs and the insertion delay leaves the SRAM clock pins out.

Open items
----------

The sign-off items that are still open are listed, each with its figure, in ``signoff/pending``.
The hand-off layout has none: it meets the signoff command's checks and the project's own,
the three manufacturability rules included. The one row lists the clock trunk rule on the flow's
layout before the ECO, which is not handed off. The hold margin of +1.8 ps at FF on ``scan_in[7]``
is thin, so the top must keep the 0 ps minimum budget of the scan inputs.
