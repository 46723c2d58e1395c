release-6: release 1.3, signed off
==================================

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of e6d5ac4 with an empty build folder,
8 threads, from 16:44. Against release-5 (976dc7d) the flow adds the tree stage's far-sink step
(ad9f3bf), which gives a register more than 40 um from its clock buffer a BUFx4 of its own,
placed beside it and fed from that buffer's input net, and the ECO stage's mended check of the
trunk rule (3f55a7c). The RTL is release 1.3's (1f6b896).

How it ran
----------

One ``make`` built every stage from the empty folder without a stop. It was ended by hand when
its signoff command started, since the committed views were still release 1.2's and the rebuilt
check would have failed on them. The views were then published from this build and committed
(abc78d7, which changes no input of the flow), the clone was moved to that commit, and ``make
signoff SIGNOFF_FLAGS=--record`` went on in the same folder, where every stage was current. Nothing
else ran beside it but short probes on one or two threads.

========================================== ========== ===================================================
Stage                                      Ended      Note
========================================== ========== ===================================================
synthesis to placement                     16:50      49,956 cells; placement -1.56 ps; ``place.odb`` byte-equal to release-5's
clock tree                                 17:01      4 far sinks, 9 trunk nets split; +8.24 / +5.44 ps; 4,740 hold buffers
routing                                    17:43      global route +7.50 / +8.01 ps after repair; 0 violations after detailed route
the flow's ECO swap rounds                 17:46      setup +16.4 ps, hold -3.1 to -0.7 ps (flow's view, 8 swaps)
ECO 1                                      18:51      five passes, 0 trunk stubs; two hold branches
ECO 1's GDS and views                      18:55      first ``make`` ended at its signoff command
publish views, commit abc78d7              18:56      LEF abstract and pin table unchanged
sign-off and own checks, at abc78d7        19:18      SIGNOFF PASS; every own check passed
release bars, at a190a51                   19:38      SIGNOFF PASS, 31 checks, record 16 of 16
========================================== ========== ===================================================

The flow's own view after the swap rounds left hold at -0.7 ps, on ``scan_in[7]`` into a scan
input of the chroma input buffer at FF in ``shift``. The flow picks one reference register for
the port budgets of both corners, where sign-off picks one at each corner; sign-off's figure for
the same path is +1.8 ps.

The far-sink step
-----------------

Lines of the tree stage's log::

    far sink u_luma_store.write_enable\[0\]\[2\]_reg: 60.2 um from clkbuf_3_6_0_clk_free_0_04050, now behind its own buffer on clknet_0_clk_free_0_04050
    far sink u_luma_store.write_enable\[1\]\[2\]_reg: 44.4 um from clkbuf_3_0_0_clk_free_0_04050, now behind its own buffer on clknet_0_clk_free_0_04050
    far sink u_luma_store.write_enable\[0\]\[0\]_reg: 62.0 um from clkbuf_1_1__f_clk_free_0_14051, now behind its own buffer on clknet_0_clk_free_0_14051
    far sink u_luma_store.write_enable\[1\]\[0\]_reg: 48.2 um from clkbuf_1_1__f_clk_free_0_14051, now behind its own buffer on clknet_0_clk_free_0_14051

These are the four registers that release-5's record names. With them on buffers of their own,
the port register furthest from the mean at SS is now ``u_luma_store.window[170]_reg`` at
27.9 ps, where release-5 had ``write_enable[0][2]_reg`` at 57.8 ps. Setup and hold after the
tree are the same as release-5's.

The ECO stage
-------------

Lines of the stage's log, ``build/eco1/flow/final.log``::

    drc: 557 markers in build/flow/final.odb
    drc: 12 new markers on 7 nets                                 (pass 1)
    drc: 6 new markers on 3 nets                                  (pass 2)
    drc: 2 new markers on 4 nets                                  (pass 3)
    drc: 1 new markers on 2 nets                                  (pass 4)
    drc: 0 new markers on 0 nets                                  (pass 5)
    trunk_eco: pass 5 keeps 0 trunk wires below M5 away from their pins
    trunk_eco: pass 5 accepted in 8 groups, 13 marker lines routed again
    branch: _09883_ wire 0.18 um before, 16.23 um after
    branch: _09881_ wire 0.49 um before, 16.31 um after
    drc: 557 markers in build/eco1/flow/branch.odb

The trunk rule on the flow's final layout, before the ECO (``CHECK_DB=build/flow/final.odb
CHECK_RULES=trunk``), found 33 wires below M5 away from the pins (M2 5.0, M3 19.7, M4 76.8 um);
the ECO's layout has none.

Sign-off
--------

Lines of the second ``make``'s log::

    PASS  slack        36 of 36 items passed, 171 s
    PASS  clocks       16 of 16 items passed, 730 s
    PASS  drc          3 of 3 items passed, 784 s
            note: 20887 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  faults       11 of 11 items passed, 82 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ccalf_stats_eco1: 30 passed; not applicable: lock, antenna, levels, record
    rule tracks: 2278 M7 shapes (signal 58, supply 2146, pin 74), reserved tracks every 0.192 um from 0.016 um, 0 on a reserved track
    rule trunk: 37 trunk nets to 47 gate pins, wire per layer in um: M2 1.8, M3 14.2, M4 14.7, M5 607.7, M6 624.3
    rule trunk: 0 wires below M5 away from the nets' pins
    rule padding: 13572 padded cells, 0 not legally placed, 0 neighbours within one site
    chains: 6951 of 6951 scan flops
    four-state: 438 samples of 6 control outputs after reset, 0 unknown
    slvt: 56433 cells in build/eco1/flow/final.odb, LVT 11931, RVT 39394, SLVT 5108 (9.05%, limit 32%)
    utilization: 50.50% of a 29296.8 um2 core (56433 cells 7771.6 um2, 10 SRAMs 7022.4 um2), allowed 45.5% to 52.0%
    clock slew func SS: 8752 pins on 767 clock nets, worst 57.8 ps, 0 over 60 ps
    make signoff: passed, pending: none

The recorded figures were committed as runs/signoff.csv (a190a51), and ``signoff run
signoff/ccalf_stats_eco1.toml --release`` ran at that commit on the same build::

    PASS  faults       11 of 11 items passed, 86 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ccalf_stats_eco1: 31 passed; not applicable: lock, antenna, levels

CI (``.ci/run`` in a fresh clone of 2527c34, which adds only documents to a190a51, with an empty
HOME) passed from 19:41 to 19:58.
It passed again in a fresh clone of a56381c, which changes comments, configuration headers and
documents only, in 1,090 s.

Figures
-------

The signoff command's figures unless named. Timing through the SRAMs, power and IR drop rest on
the SRAMs' typical-only view and are estimates.

========================================== ========================== ============================ ============================
Figure                                     release 1.2 (release-3)    release-5                    release 1.3 (release-6)
========================================== ========================== ============================ ============================
Setup at SS / TT / FF, ``func``            +14.3 / +130.1 / +188.3 ps +11.4 / +134.5 / +189.8 ps   +15.8 / +128.0 / +184.3 ps
Hold, worst                                +2.4 ps (FF, into an SRAM) +2.3 ps (FF, ``scan_in[7]``) +1.8 ps (FF, ``scan_in[7]``)
Setup at SS, ``shift``                     +483.4 ps                  +465.5 ps                    +457.8 ps
Port skew of ``clk``, SS / TT / FF         19.8 / 16.9 / 15.4 ps      57.8 / 46.0 / 40.0 ps        27.9 / 23.7 / 21.7 ps
Port skew of ``ring_clk``, SS / TT / FF    11.3 / 7.6 / 5.7 ps        not recorded                 11.3 / 7.8 / 5.9 ps
``clk`` insertion delay, SS / TT / FF      306 / 228 / 184 ps         321 / 239 / 192 ps           321 / 239 / 193 ps
``ring_clk`` insertion delay, SS / TT / FF 326 / 240 / 191 ps         348 / 257 / 204 ps           348 / 257 / 204 ps
Clock-pin slew at TT (clocks check)        39.1 ps                    not recorded                 47.1 ps
Clock slew at every tree pin, SS / TT / FF 55.8 / 46.6 / 43.7 ps      57.0 / 46.1 / 42.6 ps        57.8 / 47.1 / 43.1 ps
Cells synthesized / in the final layout    49,659 / 55,959            49,956 / 56,423              49,956 / 56,433
Cell area                                  7,717.8 um2                7,769.7 um2                  7,771.6 um2
Utilization (own check)                    50.3%                      50.49%                       50.50%
SLVT share (own check)                     12.04%                     9.72%                        9.05%
Scan flops (own check)                     6,938                      6,951                        6,951
Trunk wires below M5, before / after ECO 1 30 / 0                     24 / 0                       33 / 0
Nets rerouted by ECO 1 (frozen check)      41                         41                           45
Power at TT on the workload                49.55 mW                   49.66 mW                     49.65 mW
Static IR drop, VDD / VSS                  0.70%                      0.70% / 0.50%                0.70% / 0.50%
Stock-rule DRC markers, not judged         21,130                     20,885                       20,887
LEF abstract and pin table                 release 1.2's              equal to release 1.2's       equal to release 1.2's
========================================== ========================== ============================ ============================

Open
----

- The hold margin is +1.8 ps, at FF on ``scan_in[7]`` into a scan input of the chroma input
  buffer. The minimum input budget is 0 ps from the mean arrival of ``clk``, so the margin
  rests on the two hold buffers that the flow put on that input.
- The committed views come from this build, so the release's rebuilt check compared the build
  with its own views. A second clean build (below) repeated them.

A second clean build
--------------------

``make eco1-views`` in another fresh clone, of 796bcc3 (documents only since a190a51), with an
empty build folder, 8 threads, from 20:04 to 22:12, then ``signoff run
signoff/ccalf_stats_eco1.toml --only rebuilt`` against the committed views::

    PASS  rebuilt      6 of 6 items passed, 0 s

Its ``synth.v``, ``floorplan.odb``, ``pdn.odb``, ``place.odb`` and ``cts.odb`` are byte-equal to
release-6's. ``route.odb`` differs, as in runs/repro-3.rst, with the same global-route figures
(+7.50 / +8.01 ps) and the same flow's ECO view (+16.4 / -0.7 ps). ECO 1 again took five passes.
The LEF abstract and both SDC views are byte-equal to the committed ones, and the Liberty views
differ within the check's tolerance. No other check ran on this build.

Reference register of the SDC views
-----------------------------------

The views stage's lines for the two SDC views, equal in ``func`` and ``shift``, read from
``build/eco1/flow/views/ccalf_stats_func.log`` and ``ccalf_stats_shift.log`` of release-6::

    views: ring_clk reference u_ring_node.staging_coeff[105]_reg/CLK, 3.948 ps from the mean, 0.000 ps from a change of choice, in place of u_ring_node.staging_coeff[105]_reg/CLK
    views: clk reference u_cand_dist.g_lane[1].u_lane.error[0]_reg/CLK, 0.170 ps from the mean, 0.830 ps from a change of choice, in place of u_corr_array.g_lane[3].u_lane.accumulator_zero[9]_reg/CLK

and of the second clean build::

    views: ring_clk reference u_ring_node.staging_coeff[105]_reg/CLK, 3.948 ps from the mean, 0.000 ps from a change of choice, in place of u_ring_node.staging_coeff[105]_reg/CLK
    views: clk reference u_cand_dist.g_lane[1].u_lane.error[0]_reg/CLK, 0.284 ps from the mean, 0.716 ps from a change of choice, in place of u_corr_array.g_lane[10].u_lane.sum_zero[15]_reg/CLK

The register that the SDC's helper names moved between the builds; the views' reference did
not. The ``ring_clk`` reference is the register nearest the mean, so its printed margin is 0 by
construction.

M7 on the trunk nets before ECO 1
---------------------------------

The 37 trunk nets of release-6, walked as ``eco/trunk_reroute.tcl`` walks them (from each clock
port through buffers to the nets that end at a clock gate's CLK) on ``build/flow/final.odb``,
were looked up in the two DEF files that the signoff command's frozen check wrote. One, net4138,
has an M7 wire of 1.15 um in the flow's final layout (``NEW M7 ( 27920 2384 ) ( * 3536 )``, at
1,000 units a micron), and none has one after ECO 1. The look-up was a one-off script and is not
in the tree.
