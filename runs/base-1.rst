base-1 and base-2: first builds of the release 2.0 base
=======================================================

Base-1 is the first build of the release 2.0 base (``make signoff-r2``, 8 threads) in an empty
``build/r2``, started at commit c514046. It stopped twice after routing, and the scripts were
mended between its stages: the swap round of release 1.0 stopped on an endpoint name with
brackets, so the base got its own (``flow/r2/eco.tcl``, 0fb5671), and the trunk passes stopped on
a dont_touch spare (880800e). Every stage up to routing ran once at c514046. Base-2 is a second
build of the same base in another checkout and folder, with the hold margin at global route
raised from 8 to 12 ps; its record is below.

Stage times of base-1: synthesis to placement 6 min, clock tree 12 min, routing 64 min (pin
access, global route and both repair rounds on one thread, 31 min), swap round and recovery
8 min, trunk passes 33 min (two passes; pass 1 left 5 new markers, pass 2 none), GDS and views
10 min, sign-off 30 min and the own checks 10 min.

Results
-------

``signoff run signoff/ccalf_stats_r2.toml``: **SIGNOFF FAIL**, 27 passed; failed slack, faults
and record; not applicable frozen, antenna, rebuilt and levels.

::

  fail hold/func/FF: -0.000359 ns (at least 0), u_luma_store.write_enable[1][0]_reg/QN to
    u_luma_store.u_bank_h1_p0.u_ram/we_in; 1 of 14285 endpoints miss
  error slvt_swap: ... [ERROR ODB-0368] Attempt to change master of dont_touch instance spare_41_nand2
  error rule_breaks_trunk, clock_buffer_shrink_SS/TT/FF: the command fails without the fault
  error run: runs/signoff.csv has no row for ccalf_stats_r2

The own checks: scan flush, four-state, SLVT (7.62%), utilization (49.47%) and spares (56
clusters, 504 cells, 51.4 um2) pass; the track and padding rules pass; the trunk rule and clock
slew fail.

::

  rule trunk: 29 trunk nets to 47 gate pins, wire per layer in um: M2 2.7, M3 12.9, M4 14.3, M5 527.3, M6 622.2
  rule trunk: 4 wires below M5 away from the nets' pins
  clock slew func SS: 8889 pins on 789 clock nets, worst 84.7 ps, 14 over 60 ps

========================================= ================== ==================
Figure                                    Release 1.2        Base-1
========================================= ================== ==================
Hold cells                                5,079 (BUFx2)      669 (668 HB4xp67)
Hold-cell area                            370.26 um2         68.25 um2
Hold cells needed on the layout           1,989              278
Cell area, spares included                7,717.81 um2       7,469.70 um2
Placed cells                              55,959             52,095
Power at TT on the workload (estimate)    49.548 mW          49.480 mW
SLVT share                                12.04%             7.62%
Setup at SS, ``func``                     +14.3 ps           +5.3 ps
Hold, worst                               +2.4 ps            -0.36 ps (FF)
Port skew, ``clk``, SS                    19.8 ps            21.1 ps
Clock-pin slew at TT                      39.1 ps            37.1 ps
Clock slew at every tree pin, SS          55.8 ps            84.7 ps
Wire                                      n/a                341,875 um
Trunk wires below M5 away from the pins   0                  4
========================================= ================== ==================

Power by group (mW, ``scripts/power_split.py``): SRAMs 34.337, clock 3.268, registers 4.547,
logic 7.241, hold cells 0.017, spares 0.069. Against release 1.2 the logic fell by 0.148 and the
hold cells by 0.070; the spare flops, clocked every cycle, add 0.069, and the clock and registers
0.077. Leakage of the standard cells is 0.083 mW (release 1.2: 0.117).

The hold census on the signed-off parasitics (``scripts/hold_census.sh`` with
``CENSUS_STAGES="cts route swaps eco"``): all 669 cells come from the routing stage; 322 reach
scan inputs, 309 logic, 30 SRAM pins and 8 both scan inputs and logic. 278 are needed, 272 of
them at FF; 391 are surplus.

Causes and fixes
----------------

- Hold at the SRAM write enable. Global route left it at +4.4 ps or more; the extracted route
  read -7.0 ps, and swaps took it to -1.7 ps in the flow's view (-0.36 ps in sign-off's). The
  repair margin at global route is the measured change, so it goes from 8 to 12 ps (base-2).
- Clock slew. One BUFx12 of the top tree drives 14 loads (ten gates, two free-branch buffers and
  two dummy loads) over the correlation array, and the placement estimate already read 86 ps at
  SS at its loads. The wire-length repair keeps every branch under 60 um and does not see it;
  on release 1.2 two length buffers happened to split the same net. The tree stage now splits
  every trunk net whose loads slew over 50 ps at SS on the estimate, both halves behind a buffer
  at their centre; on base-1's placement this split six nets, the heavy one among them, and
  has not yet been built through to a routed layout.
- Setup. The extracted route read -17.7 ps on a 57-load net of the statistics queue, 27 ps below
  global route; the swap round took it to +5.2 ps with 7 cells to a faster threshold.
- Trunk rule. The trunk passes accept a pass when the router's check finds no new marker, and do
  not apply the rule. Three stubs of ``net3741`` and one of ``net3746`` stay on M3 and M4, up to
  0.73 um, away from their own pins; ``net3746`` was routed again in pass 2 with the held net of
  its marker. The passes now read the rule's report after a pass without new markers and block
  each stub in its net's run of the next pass, as they block a marker that comes back. The
  reading was tried on base-1's pass 2 (all 4 stubs read); a pass with the stubs blocked has not
  been run.
- Faults. The SLVT fault swapped every second cell in five and stopped on a dont_touch spare; it
  now leaves dont_touch cells alone. The trunk and clock-slew faults can only be judged once the
  clean layout passes.
- SDC views. The ``clk`` reference came out as ``spare_13_flop/CLK`` (1.44 ps from the mean, in
  a band of 2.0 ps). A spare flop is now never the reference, since an ECO may take it.

Repeat
------

Base-2 was built in another checkout and folder. Its ``synth.v``, ``place.odb`` and ``cts.odb``
are byte-equal to base-1's (``cmp``), the spare cells' file differing only by a guard line that
stops the stage when no grid point is clear of the SRAMs.

base-2
------

Base-2 is base-1's flow at 880800e with the hold margin at global route at 12 ps, the guard
line and the SDC views' spare exclusion, built in another checkout and folder with 8 threads.
The repair rounds inserted 850 and 71 hold buffers (base-1: 498 and 57), and global route ended
at +9.8 ps of setup and +7.5 ps of hold. On the extracted route hold was +0.0 ps before any swap;
setup was -20.9 ps, and the swap round's session then read -1,021 ps after its setup swaps, where
a fresh read of the same database gave +3.0 ps. The swap round now also refuses a swap that
lowers the design's worst setup. The trunk passes took one pass (no new marker).

``signoff run signoff/ccalf_stats_r2.toml``: **SIGNOFF FAIL**, 27 passed; failed faults and
record only. Slack passes: setup +2.6 ps at SS, hold +4.1 ps worst.

::

  error slvt_swap: ... [ERROR ODB-0368] Attempt to change master of dont_touch instance spare_4...
  error clock_buffer_shrink_SS: the command fails without the fault: clock slew: FAIL 14 clock-tree pins over 60.0 ps in func at SS
  error rule_breaks_trunk: the command fails without the fault: own checks: FAIL ( check_rules )
  rule trunk: 3 wires below M5 away from the nets' pins

========================================= ================== ==================
Figure                                    Base-1             Base-2
========================================= ================== ==================
Hold cells                                669                1,044 (1,043 HB4xp67)
Hold-cell area                            68.2 um2           106.5 um2
Cell area, spares included                7,469.70 um2       7,507.4 um2
Power at TT on the workload (estimate)    49.480 mW          49.478 mW
SLVT share                                7.62%              7.33%
Setup at SS / hold, worst                 +5.3 / -0.36 ps    +2.6 / +4.1 ps
Trunk wires below M5 away from the pins   4                  3
Clock slew at every tree pin, SS          84.7 ps            over 60 ps at 14 pins
========================================= ================== ==================

The SLVT fault and the clock-slew and trunk faults fail as on base-1; base-2's checkout has the
fault script as it was before the fix. The clock-tree split was made after base-2's tree stage.

base-3, started
---------------

Base-3 is a fresh clone of cc636a6 with an empty build folder (the tree stage's split of heavy
trunk nets, hold margin 12 ps, the swap round's worst-setup guard), 8 threads. Its
``place.odb`` is byte-equal to base-1's, and its ``cts.odb`` to a scratch run of the same tree
stage on base-1's placement with 4 threads. The tree stage split six trunk nets, and the placement
estimate's worst clock slew at SS fell from 86.6 to 47.8 ps; setup after the tree was +7.9 ps
(base-1: +7.1). Global route ended at +4.5 ps of setup and +12.0 ps of hold with 793 and 79 hold
buffers. Its detailed route was still running when this record was written; nothing after global
route has been judged.
