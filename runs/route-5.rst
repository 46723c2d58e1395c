route-5: second ECO round, SIGNOFF PASS
========================================

The ECO stage of commit 4816605 on the routed database of route-2, then ``make signoff`` with
``SIGNOFF_FLAGS=--record``. Round 1 is route-4's ECO (earlier phase selects, the lockup latch's
buffer). Round 2 extracts round 1's result afresh and repairs hold to a 10 ps margin. Both rounds
ran in a scratch build folder with the committed scripts and 8 threads, and their results were
installed under the ECO stage's content hash with scripts/stage.sh, so that ``make`` went on from
the final stage. A checkout rebuilds them with ``make``.

Lines from the reports::

    eco round 1: setup 6.2 ps, hold -5.6 ps, 0 slew and capacitance violations   (round 1's result, extracted)
    [INFO RSZ-0032] Inserted 670 hold buffers.
    eco: 1670 cells added or changed, 2847 nets rewired
    [INFO DRT-0267] cpu time = 02:25:58, elapsed time = 00:19:52                  (incremental route)
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  faults       7 of 7 items passed
    SIGNOFF PASS ccalf_stats: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    rules: FAIL 30 violations in build/flow/final.odb
    clock slew func TT: 8338 pins on 629 clock nets, worst 64.1 ps, 2 over 60 ps
    make signoff: passed, pending: check_rules clock_slew

The signoff command passed every check. Round 1's result, extracted afresh, read the same -5.6 ps
of hold as sign-off had read on route-4, and after round 2 the worst hold is +5.7 ps at FF, on a
luma input. Why the repair left the input paths short of its 10 ps margin was not looked into.
Setup is +6.7 ps at SS, on a candidate pipeline path into a correlation lane.

Two of the project's own checks still fail, and signoff/pending lists them. The others passed:
the scan flush through all 16 chains (6,938 flops), the four-state run, SLVT at 11.86% of cells,
and utilization at 50.92% of the frozen core. The trunk rule finds
30 wires below M5 away from the nets' pins (M2 9.5 um, M3 19.6 um, M4 57.2 um, against
1,355 um on M5 and M6), on the nets between the tree builder's latency-balancing delay buffers,
which sit a few microns apart, and on one upper net of the ``clk`` tree. The clock-slew check
reads every pin of the trees, clock gates and tree buffers included, where the signoff command
reads the register and SRAM clock pins. The correlation array's ICGx1 gates drive a long wire to
the first buffer of their trees, so the accumulator gate's output and that buffer's input slew at
up to 96.0 ps at SS (20 pins over 60 ps) and 64.1 ps at TT (2 pins), while FF passes (57.0 ps).
Route-3 showed that ICGx4 gates fix the slew but break the port skew.

================================ ============ ============ ============
Figure                           route-2      route-4      route-5
================================ ============ ============ ============
Setup, SS, ``func``              -19.0 ps     +6.2 ps      +6.7 ps
Setup, TT / FF                   +148.8 / +200.9 ps        +148.6 / +200.9 ps
Hold, worst (FF)                 +0.2 ps      -5.6 ps      +5.7 ps
Setup, ``shift``, SS             +407.6 ps    +407.6 ps    +407.6 ps
Port skew, ``func``, SS          46.8 ps      46.9 ps      46.9 ps
Clock-pin slew at TT (signoff)   67.4 ps      41.1 ps      41.1 ps
Clock latency (mean, SS)                                   387 ps
Placed cells                     58,208       58,209       58,880
Cell area                        7,846 um2    7,846 um2    7,895 um2
Utilization                      51.1%        51.1%        51.3%
Power (TT, workload)             49.6 mW      49.6 mW      49.6 mW
Static IR drop                   0.70%        0.70%        0.70%
Wire length                      331,559 um   331,580 um   332,208 um
================================ ============ ============ ============

Power, IR drop and the timing of paths through the SRAMs rest on the SRAMs' typical-only view
and are estimates.
