release-1: clean make signoff of the rebuilt clock tree
========================================================

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit 806c7c4 with an empty build
folder, 8 threads. It is the first run of the tree built from the register groups (Staffa-CCALF
plan, Clock structure) and of the flow that times both modes in every stage.

Synthesis through routing
-------------------------

Synthesis, floorplan, power grid and placement took 9 minutes, the tree stage 22 and routing 55
(39 of them detailed routing, with scratch runs beside it).

Lines from the reports::

    clock gates: 27 gates, 20 clones
    latency balance: 11 delay buffers on the trunk replaced by 68 below the gates
    [INFO RSZ-0048] Inserted 15 buffers in 8 nets.                    (clock wires over 60 um)
    [INFO RSZ-0032] Inserted 1278 hold buffers.                       (tree stage; route-5: 6,590)
    worst slack max 8.95                                              (global route, after repair)
    worst slack min 8.01
    eco routed: setup 14.3 ps, hold -0.9 ps, 0 slew and capacitance violations   (extracted)

The routed layout, extracted, read +14.3 ps of setup and -0.9 ps of hold in the flow's view of
both modes, against -13.3 ps and -12.4 ps for route-5's routed layout. The clock-slew check
passed on it at every corner (worst 55.7 ps at SS, 48.7 at TT, 49.1 at FF, against 96.0, 64.1
and 57.0 on route-5). The trunk rule did not: 30 wires below M5 away from the pins on 32 trunk
nets (M2 5.7 um, M3 40.7 um, M4 96.4 um, against 1,029 um on M5 and M6)::

    net3746: M4 (151.872 55.536) to (173.304 55.560)
    rule trunk: 30 wires below M5 away from the nets' pins

``net3746`` is a buffer that ``repair_clock_nets`` put on a long trunk net. It feeds clock gates,
and the global router treats a net with a register clock pin among its loads as a leaf, so it
gave the net no layer restriction. runs/route-6.rst has the third attempt at the rule.

The first ECO round stopped the run
-----------------------------------

The first ECO round inserted ten hold buffers for the -0.9 ps at FF (the write and chip enables
of a luma SRAM). The incremental detailed route then started from 1,115 violations and stopped on
a flop pin without an access point (DRT-1231) three times, on a new pin each time, which ended
the stage after 75 minutes::

    [ERROR DRT-1231] Pin u_core_settings.set1_coeff\[52\]_reg/SI does not have access point
    Error: eco.tcl, 125 eco: detailed route stopped: DRT-1231
    make: *** [Makefile:64: eco1] Error 1

Commit 726fcc8 changed only flow/eco.tcl. Each round first swaps threshold voltages, which needs
no new wire, and the route may try six times. Every stage up to routing has the same inputs at
both commits, and ``make signoff`` at 726fcc8 in the same build folder found them current::

    build/flow/route.odb is current
    building build/flow/eco1.odb (log in build/flow/eco1.log)

The swaps took the worst hold only from -0.9 to 0.0 ps: the short paths into the SRAM enables
are RVT already, and the SRAM's own clock branch gave about a picosecond. The round then went
on with eight hold buffers and the incremental route.

The ECO, the final stage, the views and sign-off had not finished when this record was written.
Commit 71fc3eb, pulled into the run's checkout while its first ECO round was routing, makes the
second round keep to the swaps; the first round's code is the same at both commits.
