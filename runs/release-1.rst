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
nets (M2 5.7 um, M3 40.7 um, M4 96.4 um, against 828.6 um on M5 and M6)::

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

The second run of the first ECO round stopped on the same pins in the same order, so it was
stopped after two tries, and commit 8191ff3 made both rounds keep to the swaps unless
``ECO_ROUTE=1``. ``make signoff`` went on in the same folder at that commit::

    eco: 6 cells swapped for hold
    eco round 1, swaps only: setup 14.3 ps, hold 0.0 ps, 0 slew and capacitance violations
    eco round 2, swaps only: setup 14.3 ps, hold 0.0 ps, 0 slew and capacitance violations

The ECO, final stage and views took seven minutes, the signoff command 15, the own checks 7.

Sign-off
--------

Lines from the reports::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  faults       10 of 10 items passed
    SIGNOFF PASS ccalf_stats: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    rule tracks: 2274 M7 shapes (signal 54, supply 2146, pin 74), reserved tracks every 0.192 um from 0.016 um, 0 on a reserved track
    rule trunk: 32 trunk nets to 47 gate pins, wire per layer in um: M2 5.7, M3 40.7, M4 96.4, M5 523.3, M6 505.3, M7 0.2
    rule trunk: 30 wires below M5 away from the nets' pins
    rule padding: 13392 padded cells, 0 not legally placed, 0 neighbours within one site

Sign-off read +3.5 ps of hold where the flow read 0.0 ps, and the luma inputs, worst on route-5,
are no longer among the worst paths: the flow now picks its port budgets' reference register on
the parasitics, as sign-off does. The worst hold is the commit handshake's crossing into the ring
domain in ``shift`` at FF, and the worst setup a candidate lane's record register at SS.

The project's own checks on the final layout::

    rules: FAIL 30 violations in build/flow/final.odb
    chains: 6938 of 6938 scan flops
    scan flush: PASS
    four-state: 438 samples of 6 control outputs after reset, 0 unknown
    slvt: 55959 cells in build/flow/final.odb, LVT 11930, RVT 37294, SLVT 6735 (12.04%, limit 32%)
    utilization: 50.31% of a 29296.8 um2 core (55959 cells 7717.8 um2, 10 SRAMs 7022.4 um2), allowed 45.5% to 52.0%
    clock slew func SS: 8812 pins on 786 clock nets, worst 55.7 ps, 0 over 60 ps
    clock slew func TT: 8812 pins on 786 clock nets, worst 48.7 ps, 0 over 60 ps
    clock slew func FF: 8812 pins on 786 clock nets, worst 49.1 ps, 0 over 60 ps
    make signoff: passed, pending: check_rules

Every own check passed except the trunk rule, which signoff/pending lists.

Before and after
----------------

The clock figures at SS, TT and FF are from scripts/clock_report.tcl on each final layout and its
SPEF view (func mode), the rest from the signoff command and the rule report.

=================================================== ====================== ======================
Figure                                              route-5                release-1
=================================================== ====================== ======================
Mean insertion delay of ``clk``, SS / FF            364.7 / 214.7 ps       305.3 / 183.1 ps
Latest register, SS / FF                            413.2 / 248.9 ps       352.8 / 205.0 ps
Port registers around the mean, SS                  -6.8 to +37.9 ps       +1.4 to +18.6 ps
Port skew (signoff, worst corner)                   46.9 ps                18.6 ps
Hold buffers in the final netlist                   8,056                  5,079
Cells driving clock nets                            600                    737
Clock power (signoff, TT, workload)                 3.15 mW                3.34 mW
Worst tree-pin slew, SS / TT / FF                   96.0 / 64.1 / 57.0 ps  55.7 / 48.7 / 49.1 ps
Trunk wire below M5                                 86 um, 30 wires        142.8 um, 30 wires
Setup at SS / worst hold (signoff)                  +6.7 / +5.7 ps         +14.3 / +3.5 ps
Placed cells                                        58,880                 55,959
=================================================== ====================== ======================

The rebuilt tree arrives 60 ps earlier at SS and 32 ps at FF, and the port registers sit within
a third of the limit. The trunk rule is as far from passing as before: taking the delay chains
off the trunk removed the short nets between them, but the nets that end at the gates and the
detailed router's jogs remain (runs/route-6.rst). Clock power rose by 0.2 mW with the gate
copies and the buffers below the gates.

Release run
-----------

After the views were committed and named under ``[[rebuilt]]`` (commit 91a4ed2), the release bars
were run on the same build::

    signoff run signoff/ccalf_stats.toml --release --out build/signoff/release -j 12
    PASS  rebuilt      6 of 6 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS ccalf_stats: 30 passed; not applicable: lock, frozen, antenna, levels

The release bars do not read the project's own checks, so the trunk rule stays open beside this
verdict (signoff/pending).
