release-3: release 1.2, release 1.0 and metal-only ECO 1 in its second form from one clean make
================================================================================================

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit 90eb558 with an empty build
folder, 8 threads, every OpenROAD run with address-space randomisation off. It builds release
1.0's database, runs metal-only ECO 1 on it and signs off the ECO's level, ``ccalf_stats_eco1``,
with the project's own checks on the ECO's layout. The committed views at 90eb558 are those of
build B1, the first clean build of the ECO's second form (runs/eco1.rst t27), so this run's
rebuilt check compares two clean builds.

How it ran
----------

One uninterrupted ``make``, from 11:23 to 14:51 (3 h 28 min), at one commit; nothing else was
changed in the clone while it ran. For its first 22 minutes CI ran in another clone beside it,
and from the routing stage on, the scratch runs of runs/repro-3.rst (one at a time, 1 to 2 GB
and mostly one thread each).

========================================== ========== ==========
Stages                                     Ended      Took
========================================== ========== ==========
synthesis to placement                     11:29      6 min
clock tree                                 11:42      13 min
routing (pin access to detailed route)     12:39      57 min
release 1.0's ECO rounds, final, GDS       12:42      3 min
ECO 1 (``eco/trunk_eco.sh``)               14:18      1 h 37 min
ECO 1's GDS and views                      14:25      7 min
sign-off and own checks                    14:51      26 min
========================================== ========== ==========

The ECO stage
-------------

Lines from the stage's own log, ``build/eco1/flow/final.log``, which now survives (the GDS stage
after it logs to ``final_gds.log``)::

    drc: 475 markers in build/flow/final.odb
    trunk_eco: pass 1 group 3 with fence 0.35 left violations
    drc: 481 markers in build/eco1/flow/pass1.odb
    drc: 6 new markers on 8 nets
    trunk_eco: pass 2 group 3 with fence 0.35 left violations
    drc: 477 markers in build/eco1/flow/pass2.odb
    drc: 6 new markers on 7 nets
    trunk_eco: pass 3 group 3 with fence 0.35 left violations
    drc: 472 markers in build/eco1/flow/pass3.odb
    drc: 1 new markers on 2 nets
    {Corner Spacing} {net:clknet_3_6__leaf_u_corr_array.accumulate_zero_clk_2_1 net:net3471} {(136.4990, 111.7080) - (136.5070, 111.7260) on Layer M2}
    trunk_eco: pass 4 group 3 with fence 0.35 left violations
    drc: 471 markers in build/eco1/flow/pass4.odb
    drc: 0 new markers on 0 nets
    trunk_eco: pass 4 accepted in 7 groups, 12 marker lines routed again
    branch: _09885_ wire 1.03 um before, 16.82 um after
    branch: _09883_ wire 0.99 um before, 16.61 um after
    drc: 473 markers in build/eco1/flow/branch.odb
    drc: 2 new markers on 3 nets
    branch: 2 markers of earlier runs blocked
    branch: _09885_ wire 1.03 um before, 17.11 um after
    branch: _09883_ wire 0.99 um before, 16.61 um after
    drc: 471 markers in build/eco1/flow/branch.odb
    drc: 0 new markers on 0 nets
    trunk_eco: done

("group 3 with fence 0.35 left violations" is followed in each pass by a run of that group at
0.42, which routed clean.) The passes went as on build B1: new markers 6, 6, 1 and 0, the third
pass's one marker the same corner spacing as there, blocked in the fourth pass; the branches'
first run left two corner spacings, and the second, with them blocked, none.

Verdicts
--------

``make signoff`` ended::

    SIGNOFF PASS ccalf_stats_eco1: 30 passed; not applicable: lock, antenna, levels, record
    rules: PASS (tracks trunk padding)
    make signoff: passed, pending: none

The rebuilt check passed on the views committed from build B1: the LEF and both SDC views are
equal byte for byte, and the three Liberty views, whose last digits differ (runs/repro-3.rst),
have 0 entries that differ in the check's terms. The record check was not applicable, since the
run wrote runs/signoff.csv; that file was committed as written (commit 42ddda8).

The clone was then fast-forwarded to commit 42ddda8, which adds that runs/signoff.csv and this
run's repeat record to 90eb558 and changes no script, view or configuration, and
``signoff run signoff/ccalf_stats_eco1.toml --release --out build/signoff/release`` ran on the
same build from 14:52 to 15:14::

    PASS  rebuilt      6 of 6 items passed, 0 s
    PASS  frozen       12 of 12 items passed, 312 s
    PASS  routing      6 of 6 items passed, 868 s
    PASS  drc          3 of 3 items passed, 976 s
    PASS  faults       11 of 11 items passed, 119 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ccalf_stats_eco1: 31 passed; not applicable: lock, antenna, levels

The lock check had nothing to compare with in the clone, so it was not applicable. The project's
own checks are not part of the release bars; they passed in the ``make signoff`` above.

Figures
-------

Release 1.0's column is this build's own release 1.0 layout: the signoff command's slack and
clocks checks (``signoff run signoff/ccalf_stats.toml --only slack,clocks``) and the trunk rule
(``scripts/check_rules.tcl`` with ``CHECK_RULES=trunk``) on ``build/flow/final.odb``.

=========================================== ========================= =========================
Figure                                      release 1.0, this build   release 1.2 (ECO)
=========================================== ========================= =========================
Trunk wires below M5 away from the pins     30                        0
Trunk wire on M2 / M3 / M4, um              5.7 / 40.6 / 96.9         2.4 / 14.6 / 14.3
Trunk wire on M5 / M6, um                   523.3 / 504.9             551.2 / 595.2
Setup at SS, ``func``                       +14.3 ps                  +14.3 ps
Setup at TT / FF, ``func``                  +128.0 / +187.6 ps        +130.1 / +188.3 ps
Hold, worst                                 +3.5 ps (FF, ``shift``)   +2.4 ps (FF)
Hold at SS / TT / FF, ``func``              +14.6 / +7.2 / +4.1 ps    +15.0 / +7.8 / +2.4 ps
Hold at FF, ``shift``                       +3.5 ps                   +2.4 ps
Setup at SS, ``shift``                      +484.1 ps                 +483.4 ps
Port skew, ``clk``, SS / TT / FF            18.7 / 15.5 / 13.7 ps     19.8 / 16.9 / 15.4 ps
``clk`` insertion delay, SS / TT / FF       305 / 227 / 183 ps        306 / 228 / 184 ps
``ring_clk`` insertion delay, SS / TT / FF  323 / 239 / 190 ps        326 / 240 / 191 ps
Clock-pin slew at TT                        39.1 ps                   39.1 ps
Clock slew at every tree pin, SS / TT / FF  not run                   55.8 / 46.6 / 43.7 ps
Cells added, removed, resized or moved      n/a                       0 / 0 / 0 / 0
Nets rerouted (frozen check)                n/a                       41
Router violations                           0                         0
Reserved M7 tracks, padding                 not run                   clean
=========================================== ========================= =========================

Hold paths: on release 1.0 the worst is the commit handshake's crossing,
``u_core_settings.commit_acknowledge_reg`` into ``u_ring_node.u_sync_commit_acknowledge.meta_reg``,
in ``shift`` at FF; on release 1.2 its branch gives it margin, and the worst is
``u_luma_store.write_enable[1][0]_reg`` into the write enable of SRAM
``u_luma_store.u_bank_h1_p0.u_ram`` at FF in both modes, +2.4 ps, an estimate, since the SRAM has
a typical view only. Setup at SS is the same path in both, ``u_cand_dist.record_best[1]_reg`` to
``record_best[2]_reg``. The frozen check counts 41 nets rerouted: the 32 trunk nets, the two
branch nets, and held neighbours that markers named and the passes routed again with their trunk
net's group (not listed one by one here).

Other figures of the run: 49,659 cells synthesized, 55,959 in the final layout (45,487 logic
cells), utilization 50.31% of the frozen core, SLVT 12.04%, all 16 scan chains (6,938 flops)
flushed, 0 of 438 control-output samples unknown after reset, 2,271 M7 shapes with 0 on a
reserved track, 13,392 padded cells legal, wire 328,437 um, power 49.55 mW at TT on the workload
and static IR drop 0.70% on VDD (both estimates), bench 11 runs, gate-level runs 22 of 22,
mutants 29 of 30 and 20 of 20, coverage 99.49% of lines and 99.14% of branches, 11 of 11
registered faults caught. The drc check's deck found 21,130 markers in the 14 rules that the
kit's stock blocks also break, and none in any other rule.
