Staffa-CCALF integration notes
==============================

``ccalf_stats`` is handed to the SoC as one hard block, closed flat on ASAP7 with its ten SRAMs
inside. It routes on M1 to M7 and leaves M8 and M9 to the top. The SoC carries two instances,
one per encoder pipe, which share the register ring. The ports and registers are specified in the
Staffa-CCALF interface and the internals in the Staffa-CCALF plan.

Hand-off views
--------------

``make views`` builds the final layout and then writes the views below, one corner or mode per
tool session. Paths are relative to the repository root.

============ ============================================ ==============================================
View         Path                                         Contents
============ ============================================ ==============================================
GDS          ``build/flow/final.gds``                     layout, with each SRAM as an empty cell
                                                          ``fakeram_256x64`` (the kit has no layout)
LEF abstract ``build/flow/views/ccalf_stats.lef``         outline, pins, obstructions on M1 to M7
Liberty      ``build/flow/views/ccalf_stats_SS.lib``,     timing model of one corner each
             ``_TT.lib``, ``_FF.lib``
Netlist      ``build/flow/views/ccalf_stats.v``           final netlist without taps and fillers
SPEF         ``build/flow/views/ccalf_stats_SS.spef``,    parasitics of the final layout
             ``_TT.spef``, ``_FF.spef``
SDC          ``build/flow/views/ccalf_stats_func.sdc``,   the block's constraints of each mode
             ``ccalf_stats_shift.sdc``
============ ============================================ ==============================================

The GDS is written by the final stage, which ``make views`` runs first, so it sits beside the
final database rather than under ``views/``. The three SPEF files hold the same RC, because ASAP7
has one set of extraction rules. Each Liberty model is written in a session of its own, since with
several corners loaded each model would get the slow clock-to-output and hide hold at the top.
The models come from the functional SDC without its driving cell, so the top counts its own
driver once.

Outline and pins
----------------

The die is 199.476 x 154.440 um with its origin at the lower-left corner, and the core lies
2.16 um inside it on each side (195.156 x 150.120 um). The outline is frozen. All 250 signal
pins sit on the die edge, and the abstract gives the exact place of each.

====== ============================================================= ===== ===== ===========================================
Side   Ports                                                         Pins  Layer Place
====== ============================================================= ===== ===== ===========================================
West   ``luma_*``, ``chroma_*``                                      130   M4    band between the two luma SRAM rows
East   ``stats_*``                                                   67    M4    between the two queue SRAMs
North  ``ring_clk``, ``ring_rst_n``, ``ring_in``, ``ring_out``       18    M5    middle fifth of the edge
South  ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``    35    M5    clock and resets at the centre, each scan
                                                                                 chain's pair at the middle of its strip
====== ============================================================= ===== ===== ===========================================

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

The reserved track of each group, at x = 0.016 + 0.192k um, carries no wire of the block and
belongs to the top, for signal and power alike, across the whole block. The abstract blocks M7
only over the free tracks of groups without a strap, from 0.048 um beside each reserved track.
A top wire on a reserved track must therefore have the minimum width of 0.032 um, or it breaks the
M7 spacing to the block's wires beside it. M8 and M9 belong to the top, and the abstract blocks
neither.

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
to it. A top with another M8 pitch or phase must run the IR check again on its own crossings,
because the block's result holds only for the grid above.

Clocks and resets
-----------------

============ ================== ======================= ============================ ===================
Clock        Pin                ``func``                ``shift``                    Uncertainty
============ ================== ======================= ============================ ===================
``clk``      south edge, centre 0.952 ns (1.05 GHz)     5.0 ns                       30 ps setup, 8 ps hold
``ring_clk`` north edge         10 ns, unrelated to     5.0 ns, from the same tester 300 ps setup,
                                ``clk``                 source as ``clk``            8 ps hold
============ ================== ======================= ============================ ===================

``rst_n`` and ``ring_rst_n`` are active low and may be asserted at any time. Each enters a
two-flop synchronizer in its own domain, so the top need not release them on a clock edge. Each
must stay low for at least 4 cycles of its own clock with that clock running. After ``ring_rst_n``
rises, the ring master keeps a quiet time of 5 ``ring_clk`` cycles before it sends the node a
frame. The outcome of each reset is given in the Staffa-CCALF interface, section Resets.

Port timing
-----------

A budget is the share of the period that lies outside the block. For an input it runs from the
clock edge to the pin, and for an output from the pin to the next capturing edge. Both count from
the mean arrival of the clock at the block's registers, so the block's clock insertion delay is
already allowed for. The block is constrained to close its side of each port path in the rest
of the period, and the Liberty models describe that side. A top that keeps its own side within
the budget therefore meets the port paths.

The mean clock arrivals at the registers on port paths, from the clock pin, were these on the
final layout of run route-5:

============ ======= ======= =======
Clock        SS      TT      FF
============ ======= ======= =======
``clk``      365 ps  269 ps  215 ps
``ring_clk`` 387 ps  286 ps  226 ps
============ ======= ======= =======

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

Scan
----

Each flop is a scan flop on one of 16 chains, balanced to one flop (433 or 434 flops each in run
place-2). Chain ``i`` enters at ``scan_in[i]`` and leaves at ``scan_out[i]``, and the two pins
stand side by side at the middle of the chain's strip on the south edge, chain 0 in the west.
``scan_en`` drives the scan enable of the flops and the test enable of all clock gates, so all
clocks run while it is high. It must be low in functional operation, and ``scan_out`` is
undefined outside scan shift.

Shift runs at 200 MHz, with ``clk`` and ``ring_clk`` both at 5.0 ns from one tester source.
Chain 8 ends in the ring domain, behind a lockup latch on the core clock that holds the last core
bit for half a cycle across the two clock trees. Its output ``scan_out[8]`` is therefore timed on
``ring_clk``, and ``ring_clk`` must run in phase with ``clk`` during shift.

Two instances on the ring
-------------------------

The ring master and the two instances form one byte-wide loop. The master's output drives
``ring_in`` of the first instance, whose ``ring_out`` drives ``ring_in`` of the second, and the
second instance's ``ring_out`` returns to the master. Each node adds one ``ring_clk`` cycle. A
node is addressed by its position through the hop field of a frame's header, so the two instances
are identical and need no strap or identity pin. Hop 0 reaches the first instance after the
master and hop 1 the second. A node in reset still forwards each byte and decrements the hop
field, so a ring reset of one instance leaves the other reachable. All nodes run on one
``ring_clk``, and the top times the wires between them with the Liberty models. The frame format
is given in the Staffa-CCALF interface, section Register ring.
