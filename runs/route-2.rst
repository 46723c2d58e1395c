route-2: first final layout and first whole sign-off run
=========================================================

The back end of commit 48449cd, from synthesis to GDS with ``make final`` and then ``make signoff``
with 8 threads for the flow and 12 cores for the signoff command. Against route-1 the clock tree
puts a BUFx8 between each SRAM's clock gate and its clock pin and a BUFx6f at the ``clk`` pin, the
global-route repair runs twice, and the ECO routes again after a pin without an access point. The
bench no longer counts handshakes before the power-up reset takes hold (commit a05ea97).

Lines from the reports::

    [INFO RSZ-0032] Inserted 6590 hold buffers.                      (clock tree stage)
    worst slack max -16.83                                           (global route, after two repair rounds)
    [INFO DRT-0199]   Number of violations = 0.                      (detailed route, 29 min)
    eco routed: setup -13.3 ps, hold -12.4 ps, 0 slew and capacitance violations
    eco: 271 cells added or changed, 480 nets rewired
    eco repaired: setup 2.7 ps, hold 3.0 ps, 0 slew and capacitance violations
    OPEN  slack  fail setup/func/SS: -0.018984 ns, u_corr_array.select_one_reg/QN to
                 u_corr_array.g_lane[16].u_lane.accumulator_zero[31]_reg/D; 22 of 14408 endpoints miss
    FAIL  clocks fail slew/func/TT: 67.392 ps (at most 60), scan_lockup_ring/CLK; 1 of 6939 pins over
    SIGNOFF FAIL ccalf_stats (not signed off): 25 passed; failed: clocks, electrical, faults; open: slack

Everything but timing passed on the first final layout: placement, macros, grid, routing (0 router
violations), DRC (0 violations beyond the stock block's marker classes), LVS, equivalence, the RTL
match, gate-level runs from random starts, crossings, power and IR. ``electrical`` failed only on a
pending row that no longer failed, and ``faults`` because two own checks fail on the clean layout.

Setup missed by 19 ps at SS on the correlation array's phase selects. Their flop sits on a free
branch of the tree whose leaves arrive at 0.413 ns, while the accumulator gates' trees that
capture the paths arrive at 0.305 ns, and the select fans out through five buffer levels to
every lane. The flow's own view after the ECO read +2.7 ps, because it timed the new buffers on
estimated wires. The tree's only clock-pin slew over 60 ps at TT is the scan lockup latch's, which
sits 86 um from the buffer that drives it. The own clock-slew check, which also reads the clock
gates and tree buffers, found the correlation array's ICGx1 gates at up to 100.8 ps at SS (21 pins
over 60 ps at SS, 3 at TT, 1 at FF). The trunk rule found 31 wires below M5 away from the nets'
pins (M2 9.9 um, M3 20.4 um, M4 57.5 um against 1,356 um on M5 and M6), on the nets between the
tree builder's delay buffers and one upper tree net.

========================= ============ ===========================================
Figure                    route-2      Note
========================= ============ ===========================================
Setup, SS, ``func``       -19.0 ps     22 endpoints, all behind the phase selects
Setup, TT / FF            +148.8 / +200.9 ps
Hold, worst (FF)          +0.2 ps
Setup, ``shift``, SS      +407.6 ps
Clock-pin slew at TT      67.4 ps      scan lockup latch
Port skew, ``func``, SS   46.8 ps      limit 47.6 ps (5% of the period)
Placed cells              58,208       45,487 logic cells, 6,590 hold buffers from the tree stage
Utilization               51.1%        cells, taps and SRAMs over the core
Power                     49.6 mW      34.3 mW of it in the SRAMs (estimate)
Static IR drop            0.70%        4.9 mV, 518 feed points on each rail
Wire length               331,559 um   580,734 vias
========================= ============ ===========================================

Timing figures touch the SRAMs' typical-only view and are estimates for paths through them.
