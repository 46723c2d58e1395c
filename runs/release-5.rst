release-5: release 1.3 at the frozen outline and pins
=====================================================

Release 1.3 is the RTL of 1f6b896 (a picture start takes the settings set that no stored or
draining CTU holds; run release-4 tells the fault and the bench run ``freeset`` that catches it)
laid out by release 1.2's flow and ECO 1, with three changes of the flow since release 1.2: the
accumulator select copies at placement (94ef6c2, run release-4), the frozen die and signal pins
from release 1.2's abstract (6085175), and the split of heavy trunk nets in the tree stage
(976dc7d, below).

The tree stage's trunk-net split
--------------------------------

On release-4's layout the own clock-slew check failed at SS on 13 pins, worst 69.2 ps, all on
trunk nets that drive the east half's clock gates and two free-branch buffers. The release 2.0
base's tree stage splits such nets (``flow/r2/cts.tcl``); 976dc7d puts the same step into
``flow/cts.tcl``: after the wire-length repair, a trunk net (all loads gates or buffers) whose
loads slew over 50 ps at SS on the placement estimate has its loads halved by place along the
net's longer side, each half behind a BUFx12 at its centre, in up to three rounds.

A trial in a scratch folder ran the new tree stage on the placement of the frozen-outline trial
of 6085175, which is byte-equal to this build's ``place.odb``. The clock slew at every tree pin
was measured with a scratch copy of ``scripts/check_clock_slew.tcl`` that reads placement
parasitics (the kit's layer RC, clock wires as M5) in place of the SPEF; it is not part of the
repository:

=========================================== ====================== ======================
Tree stage on the same placement            without the split      with the split
=========================================== ====================== ======================
Trunk nets split                            none                   9 (6 to 16 loads each)
Worst clock slew at SS, estimate            73.6 ps, 13 pins > 60  49.8 ps, 0 pins > 60
Setup / hold after the tree's repair        +2.74 / -1.94 ps       +8.24 / +5.44 ps
Hold buffers of the tree stage              5,292                  4,731
=========================================== ====================== ======================

The 13 pins over 60 ps on the estimate without the split are the same pins that release-4's
routed layout had over 60 ps.

The build
---------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 976dc7d with an empty build folder,
8 threads, from 11:35. CI (``.ci/run`` in another fresh clone, empty HOME, five cores) ran beside
it from 12:07 to 12:39 and passed. The ECO stage stopped once, on a script fault that no earlier
build had reached; the clone was moved to the commit that mended it (3f55a7c) and ``make`` went on
in the same folder, where every earlier stage was current by its content hash:

========================================== ========== ===================================================
Stage                                      Ended      Note
========================================== ========== ===================================================
synthesis to placement                     11:44      49,966 cells; placement -1.56 ps setup, 14 register copies
clock tree                                 12:01      9 trunk nets split; +8.24 ps setup, +5.44 ps hold; 4,731 hold buffers
routing                                    13:05      global route +9.95 / +8.03 ps after repair (137 hold buffers); 0 violations
swap rounds of release 1.0's ECO           13:09      setup +12.0 ps, hold -0.5 to +1.6 ps (flow's view)
ECO 1, passes 1 to 3                       14:07      stopped after pass 3's check (see below)
ECO 1 again, at 3f55a7c, from pass 3's check 14:44     pass 4 clean, 0 trunk stubs; two hold branches
ECO 1's GDS and views (``make eco1-views``) 14:48
sign-off and own checks                    15:13      at d1ffd7e, which only adds the views published from this build
========================================== ========== ===================================================

Pass 3 of the trunk reroute added no design-rule marker, and the trunk rule's check on it found
one wire below M5 away from the pins (``clknet_2_3_0_net4053``, 0.12 um on M4). The pass was to
block that wire in the next pass, but the check ends with status 1 when it finds a wire, and the
script's ``set -e`` ended the stage; no earlier build had a pass with a trunk stub and no new
marker. 3f55a7c accepts status 1 when the check's own verdict line names the same count, and
fails on any other ending; ``ECO_RESUME_PASS=3`` went on at pass 3's check with the files of
passes 1 to 3 kept, since the routes of those passes depend only on their inputs, which had not
changed.

Lines of the ECO stage's logs (the first run's log was kept before the stage went on)::

    drc: 561 markers in build/flow/final.odb
    drc: 13 new markers on 9 nets                                 (pass 1)
    drc: 5 new markers on 1 nets                                  (pass 2)
    drc: 0 new markers on 0 nets                                  (pass 3)
    trunk_eco: pass 3 keeps 1 trunk wires below M5 away from their pins
    drc: 0 new markers on 0 nets                                  (pass 4)
    trunk_eco: pass 4 keeps 0 trunk wires below M5 away from their pins
    trunk_eco: pass 4 accepted in 8 groups, 10 marker lines routed again
    branch: _09883_ wire 0.18 um before, 16.12 um after
    branch: _09881_ wire 0.49 um before, 15.97 um after
    drc: 561 markers in build/eco1/flow/branch.odb

The trunk has 37 nets in 8 groups, against 32 in 7 on release 1.2, since the split adds nets.

Sign-off
--------

The views were published from this build (``make publish-views``) and committed (d1ffd7e); the
LEF abstract and the pin table came out equal to release 1.2's, and the Liberty and SDC views
differ. The clone was moved to that commit, which changes no input of the flow, and ``make
signoff SIGNOFF_FLAGS=--record`` went on in the same folder (every stage current)::

    FAIL  clocks       15 of 16 items passed
            fail port_skew/func/SS/clk: 0.057833 ns (at most 0.0476), u_luma_store.write_enable[0][2]_reg/CLK at 0.3786, mean 0.3207; 1 of 480 port registers over
    PASS  faults       11 of 11 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL ccalf_stats_eco1 (not signed off): 29 passed; failed: clocks; not applicable: lock, antenna, levels, record
    rules: PASS (tracks trunk padding)
    rule trunk: 0 wires below M5 away from the nets' pins
    chains: 6951 of 6951 scan flops
    four-state: 438 samples of 6 control outputs after reset, 0 unknown
    slvt: 56423 cells in build/eco1/flow/final.odb, LVT 11862, RVT 39074, SLVT 5487 (9.72%, limit 32%)
    utilization: 50.49% of a 29296.8 um2 core (56423 cells 7769.7 um2, 10 SRAMs 7022.4 um2), allowed 45.5% to 52.0%
    clock slew func SS: 8750 pins on 766 clock nets, worst 57.0 ps, 0 over 60 ps
    clock slew func TT: 8750 pins on 766 clock nets, worst 46.1 ps, 0 over 60 ps
    clock slew func FF: 8750 pins on 766 clock nets, worst 42.6 ps, 0 over 60 ps

A first try to run the record and the release bars in one run was refused by the signoff command
("CI and releases compare figures with the record; write it in a run of your own") and stopped.
Since the layout is not signed off, neither the recorded figures (runs/signoff.csv) nor the views
were kept: the views went back to release 1.2's, and signoff/pending lists the port skew and the
rebuilt check. No release-bar run was made.

=========================================== ========================= =========================
Figure                                      release 1.2 (release-3)   release 1.3 (release-5)
=========================================== ========================= =========================
Setup at SS / TT / FF, ``func``             +14.3 / +130.1 / +188.3   +11.4 / +134.5 / +189.8 ps
Hold, worst                                 +2.4 ps (FF, SRAM pin)    +2.3 ps (FF, ``scan_in[7]``)
Setup at SS, ``shift``                      +483.4 ps                 +465.5 ps
Port skew of ``clk``, SS / TT / FF          19.8 / 16.9 / 15.4 ps     57.8 / 46.0 / 40.0 ps
``clk`` insertion delay, SS / TT / FF       306 / 228 / 184 ps        321 / 239 / 192 ps
``ring_clk`` insertion delay, SS / TT / FF  326 / 240 / 191 ps        348 / 257 / 204 ps
Clock slew at every tree pin, SS (own)      55.8 ps                   57.0 ps
Cells synthesized / in the final layout     49,659 / 55,959           49,956 / 56,423
Cell area                                   7,717.8 um2               7,769.7 um2
Die                                         199.476 x 154.440 um      199.476 x 154.440 um
SLVT share (own check)                      12.04%                    9.72%
Scan flops (own check)                      6,938                     6,951
Trunk wires below M5, before / after ECO 1  30 / 0                    24 / 0
Nets rerouted by ECO 1 (frozen check)       41                        41
Power at TT on the workload (estimate)      49.55 mW                  49.66 mW
Static IR drop, worst rail (estimate)       0.70%                     0.70% (VDD; VSS 0.50%)
Stock-rule DRC markers, not judged          21,130                    20,885
=========================================== ========================= =========================

The port-skew miss
------------------

Of the 480 port registers of ``clk``, one is over the limit at SS. Its clock path (SS, from the
run's SPEF, ``report_checks -format full_clock_expanded``) runs through the south-west free
branch with its two balance buffers, a level-3 buffer ``clkbuf_3_6_0_clk_free_0_04050`` at
(39.6, 46.4) um, and two BUFx6f buffers ``wire4159`` and ``wire4186`` that the tree stage's
wire-length repair put beside that buffer, and then about 60 um of wire to the register at
(22.6, 3.2) um. The register drives the write enable of the SRAM in the south-west corner, stands
beside its pin, and is the first flop of scan chain 1, so no clock buffer stands near it. The
four write-enable registers of the luma store are the only registers more than 40 um from their
clock driver (45 to 61 um); the next is 31 um. The port registers' mean arrival rose from
297.5 ps on release-4 to 320.7 ps; the trunk-net split puts one more BUFx12 (about 29 ps at SS)
on the four top-level trunk nets.

One remedy was tried on the tree stage alone and not kept. A step before the distant-sink
buffers moved each ungated register more than 40 um from its clock driver to the nearest leaf net
of the same clock's free branches, when that leaf's driver was nearer. In a scratch folder, on
this build's placement, it moved two of the four (``write_enable[0][2]`` from 60.2 to 53.6 um,
``write_enable[1][2]`` from 44.4 to 42.3 um) and found no nearer leaf for the other two, since no
clock buffer stands in that corner. Measured with placement parasitics at SS (late arrival of
every ``clk`` register against their mean, a scratch script), ``write_enable[0][2]`` went from
+72.1 to +59.1 ps, and two registers of the luma store's edge rows on the leaf that it joined
went from under +36.5 to +52.9 ps. Setup and hold after the tree did not change (+8.24 and
+5.44 ps). The scratch run shared its folder with an earlier, faulty copy of the same step that
was still running; the database measured is the later run's, written last.

A second remedy is kept in the tree stage: a register more than 40 um from the buffer that drives
it is moved to that buffer's input net behind a BUFx4 of its own, placed beside the register, so
that it keeps the tree's depth without the long wire. The same scratch measurement, on the same
placement (a run of its own in a fresh folder):

=========================================== ====================== ======================
Tree stage on release-5's placement         as built (976dc7d)     with the far-sink step
=========================================== ====================== ======================
Registers given a buffer of their own       none                   4 (44 to 62 um away)
``write_enable[0][2]_reg``, SS estimate     +72.1 ps               +27.5 ps
Four far write-enable registers, worst      +72.1 ps               +27.9 ps
Worst ``clk`` register overall              +72.1 ps               +38.0 ps
Worst clock slew at SS, estimate            49.8 ps                49.8 ps
Setup / hold after the tree's repair        +8.24 / +5.44 ps       +8.24 / +5.44 ps
=========================================== ====================== ======================

Arrivals are the late arrival at SS against the mean of all ``clk`` registers, with placement
parasitics, not the port registers' mean that sign-off uses; on this build the sign-off figure
was 57.8 ps where this estimate gave 72.1 ps.

Open
----

- Release 1.3 is not signed off: the port skew of ``write_enable[0][2]_reg`` at SS is the one
  failing item. The far-sink step is judged on the tree stage's estimate only; no full build
  with it has run.
- No release-bar run was made, and the run's recorded figures and views were not kept.
