eco1: metal-only ECO 1, the clock trunk rerouted on M5 and M6
=============================================================

Release 1.0 failed the clock trunk rule with 30 wires below M5 (M2 5.7 um, M3 40.7 um, M4
96.4 um). The ECO reroutes the 32 trunk nets on release 1.0's final database and changes nothing
else: no cell, place, pin or other net. It is the make stage ``eco1-trunk``
(eco/trunk_reroute.tcl), with its GDS and views after it in ``build/eco1``.

The runs below were made on three starts: release-1's final database (t1 to t5), build A's
(t6 to t18), which is release 1.0 rebuilt from a clean clone (runs/repro-1.rst), and release-2's
release 1.0 database (t19 to t23). Each is a scratch run of the scripts as they stood, on 8
threads. The trunk figures are from scripts/check_rules.tcl with its fault list printed in full.
Release 1.1 (runs/release-2.rst) shipped the method of t15 to t18 with 4 wires left; t19 to t23
led to the method that reaches none.

Causes
------

1. The global router gives the clock layers M5 and M6 only to clock nets none of whose loads is a
   register clock pin, and a clock gate's CLK counts as one. The nets that end at gates therefore
   had guides on M2 to M4, and 24 um of one of them ran on M4 (``net3746``).
2. The detailed router routes every regular net that it is given again, clean or not. The first
   run (t1) started a full route of all 56,464 nets (237,037 vertical wires in track assignment,
   the same as the routing stage).
3. With its guides moved to M5 and M6, the router still ran M3 and M4 where a run on the clock
   layers cost it two more vias, and jogged on M4 between tracks of M5 (t4: 27 wires, M4
   41.3 um). Leaving its guides evidently costs it less than the vias.
4. A driver and a gate whose pins lie 0.64 um apart were joined directly on M3
   (``net3747``), and so were an output and a dummy load 0.95 um apart on M2 (``net3741``).
5. What remains: a stub that starts at its own pin runs on into the reach of another trunk net's
   pin beside it, a buffer's input beside its output or the ring clock's delay cells stacked one
   above the other.
6. The router does not hold a special net's shapes to all of its rules. A full sign-off trial on
   t15's layout found 7 routing violations between trunk nets and held nets (corner spacing on
   M3, end-of-line keep-out on M5) that the router had not reported, and the drc check found 4 of
   them as M3.S.6. The router's own check of the whole layout (``drt::check_drc``) found the
   same: 490 markers on t15 against 478 on its start, 12 new ones on 11 nets.
7. The router keeps the layout it read for the rest of the session. A route run after a check in
   the same session (t16) started from stale data and counted 418,750 violations at 28.7 GB, so
   every route and every check is an OpenROAD run of its own.
8. The router's obstructions are not per net. A window opened at one trunk net's pin is open to
   every trunk net routed in the same run, so a stub from a pin close by could run into it (cause
   5). On release-2's start, ``net3741`` joined ``clkload0/A`` and ``max_length3758/Y``, 0.88 um
   apart, on M2 through the window of ``max_length3758/A``, which belongs to another trunk net.
9. Windows split between two pins of one net that lie almost together leave no room for two via
   stacks: ``clkbuf_2_2_0_net3668/Y`` and ``max_length3763/A`` stand 0.036 um apart, and t19's
   first group ended with a short against the strip between them and one against a held
   neighbour. A direct joint between such pins lies within the rule's reach anyway.
10. The rerouted trunk moves clock arrivals by a few picoseconds. On t21 the core clock reached
    ``u_core_settings.commit_acknowledge_reg`` 2.0 ps earlier than on release 1.0 and the ring
    clock reached ``u_ring_node.u_sync_commit_acknowledge.meta_reg`` 1.3 ps later, and the
    crossing of the commit acknowledge missed hold in ``shift`` at FF by 0.023 ps (sign-off's
    slack check; +3.2 ps on the same start before the ECO). The M5 and M6 routes of the core
    clock's trunk are faster than release 1.0's on M3 and M4, and the ring clock's delay cells now
    each climb to M5 and back.

Method
------

* The trunk nets, as the rule defines them, lose their wires. Their guides are rebuilt: a layer
  below M5 stays only in a routing cell that holds one of the net's pins, every other cell of the
  route gets both M5 and M6, and so do the cells on each side of it.
* Every other net is handed to the router as a special net, its wire copied into special wires
  and the wire itself detached, its pins disconnected and its guides set aside, so that the
  router sees it as fixed metal. Afterwards the wires are attached again, and the script fails
  unless each held net's wire has the same number of elements as before.
* M1 to M4 are blocked over the route and around the pins, except in a window of 0.35 um around
  each pin. Where two pins of one net lie close, their windows stop short of each other.
* The router is limited to M6, so M7 with the top's reserved tracks gets no new wire. Where the
  fenced route leaves violations, a fence of 0.42 um and then the guides alone follow.
* The trunk nets are routed in groups, one OpenROAD run a group, each with windows at its own
  pins only (cause 8). Two trunk nets go into different groups when any of their pins lie less
  than 0.9 um apart, twice the widest window and a strip; the groups are colored greedily in the
  order of the nets' names. A group routed earlier is held like every other net; the nets of
  later groups have no wire and no connection meanwhile.
* Two pins of one net whose direct joint would lie within 0.45 um of one of them keep their
  windows whole (cause 9).
* Each pass starts from release 1.0's database and is checked as a whole with the router's own
  design-rule check. A held net that a marker absent from the start names is routed again in
  the next pass, with the group of the trunk net that the same marker names (the first group if
  none), as a regular net with windows in the fence at its pins; at most four passes
  (eco/trunk_eco.sh).
* Hold branches (cause 10; eco/hold_branch.tcl): the two data nets into the ring node's commit
  acknowledge and status request synchronizers each get an open branch of about 14 um on M2 to
  M4. The router draws it to a temporary port pin on a free M3 track, which a wire of the pin's
  shape then replaces, and the result is checked with the router's whole-layout check like a
  pass. A metal-only ECO adds no cell; the branch's capacitance slows the gate that drives the
  net. Neither net is timed in ``func``, where the two clocks are asynchronous.

Attempts
--------

======= ================================================== =========== ============================== =======================
Run     Change                                              Start       Router                         Trunk wires below M5
======= ================================================== =========== ============================== =======================
t1      guides rebuilt, wires of the trunk destroyed       release-1   full route of every net        stopped
t2      other nets special                                 release-1   DRT-0218 on their guides       stopped
t3      their wires as special wires, guides set aside     release-1   DRT-0300 at the end            stopped
t4      their pins disconnected                            release-1   clean, held wires lost         27 (M4 41.3 um)
t5      wires detached, guides widened, 1,596 neighbours   release-1   4,057 violations, then clean   12
        routed again
t6      guides widened, no neighbour                       build A     clean                          13
t7      M1 to M4 fenced, windows 0.45 um                   build A     clean                          7
t8      windows split between any two close pins           build A     47 violations, stopped         n/a
t9      windows split between pins of one net, 0.42 um     build A     clean                          6
t10     strips between close pins of different cells,      build A     367 violations, stopped        n/a
        on M1 too
t11     strips between pins of one net only                build A     1 violation left, stopped      n/a
t12     windows 0.28 um                                    build A     1 short left at the end        n/a
t13     windows 0.35 um                                    build A     clean                          4
t14     as t13, ``-top_routing_layer M6``                  build A     DRT-0510                       stopped
t15     as t13, ``set_routing_layers -signal M2-M6``       build A     clean                          4
t16     passes and checks in one session                   build A     418,750 violations, stopped    n/a
t17     each pass and check a run of its own               build A     stopped by the memory limit    n/a
t18     one pass with two neighbours routed again          build A     clean, 34 nets routed          not checked
t19     groups of nets with pins 1 um apart or more:       release-2   group 1 of 8: 2 violations     n/a
        8 groups                                                       (cause 9), stopped
t20     groups at 0.9 um (7), close pins of one net        release-2   every group clean              0
        joined within reach
t21     second pass: 3 markers' held nets with their       release-2   every group clean              0
        trunk net's group
t22     t21 and hold branches of 8.5 um                    release-2   clean                          0
t23     t21 and hold branches of 14 um                     release-2   clean                          0
t24     the stage at 87747d6 on its first clean build      build B1    passes 1 to 3 clean; pass 3's  n/a
                                                                       marker came back, stopped
t25     the stage at 4e96e0b: a marker that came back is   build B1    pass 4 clean, 0 new markers;   0 (pass 4)
        blocked in the next pass                                       hold branches: 2 new markers
t26     hold branches again with those 2 markers blocked   build B1    clean, 0 new markers           0
t27     the stage at 312a7a2 (branch runs with blocks)     build B1    4 passes, 2 branch runs,       0
                                                                       layout equal to t26's
======= ================================================== =========== ============================== =======================

In t2 and the first form of t3 the router did not see the held nets' wires at all (M2 shapes in
its region query: 65,525, the same as with no wires), so held nets became special wires as well.
In t4 the router rewrote the wire of every net it had read, and the held nets came back without
wires; t4's figure is read from its trunk nets alone. t5 detaches the held wires first and
attaches them again afterwards. A run of t4's guides with detached wires was stopped unfinished
when t5 was started. t14 stopped at once: ``-top_routing_layer`` is no longer accepted
(DRT-0510), and ``set_routing_layers`` serves instead. t17's first check of the whole layout took
28.5 GB beside the release run's detailed route, and the system's memory limit stopped it; the
release run's ECO stage is its first complete run (runs/release-2.rst).

The result of t15, the script as committed, against release 1.0 on the same start:

================================== ============================== ==============================
Figure                             build A (release 1.0)          t15 (ECO 1)
================================== ============================== ==============================
Trunk wires below M5, away         30                             4
Wire per layer, um                 M2 5.7, M3 40.7, M4 96.4,      M2 3.8, M3 15.0, M4 13.3,
                                   M5 523.3, M6 505.3, M7 0.2     M5 549.9, M6 593.8
Router violations                  0                              0
Nets routed again                  n/a                            32 trunk nets
Reserved M7 tracks, padding        clean                          clean
================================== ============================== ==============================

The four wires that remain on t15::

    net3741: M2 (57.204 50.256) to (58.158 50.274)   clkload0/A and max_length3758/Y
    net3752: M4 (89.760 149.904) to (90.093 149.928)  beside ring_clk_delay_0/Y
    net3752: M3 (90.072 149.907) to (90.090 150.444)  from ring_clk_delay_0/Y
    net3757: M3 (90.000 150.030) to (90.018 150.588)  beside ring_clk_delay_4/A

Each starts at its own pin and ends within the fence's window of a pin of the other net on the
same cell or the cell beside it. Blocked strips between such pins (t10) left violations that the
router could not clear, so the rule stays in signoff/pending for this level with the release
run's figure.

A trial of sign-off's frozen, slack and clocks checks on t9's layout (``signoff run --only``,
not a full run) read 0 cells added, removed, resized or moved, 30 nets rerouted, setup +14.3 ps
at SS and hold +0.8 ps worst at FF in ``shift``, against +3.5 ps on release-1; port skew 21.1 ps
of 47.6 ps at SS. The hold margin is therefore thinner after the ECO; the new trunk moves the
clock arrival at some gates by a few picoseconds. Its frozen check failed on that trial because the
configuration then held M1 to M7; the ECO's configuration now holds the layers from V6 up.

The second series: groups and hold branches
-------------------------------------------

t19 to t23 start from release-2's release 1.0 database (the start of release 1.1), on which the
method of t15 to t18 had left the four stubs above.

* t19 colored the 32 trunk nets into 8 groups at a distance of 1 um. The first group's route
  stopped at 2 violations after 64 iterations: a short of ``clknet_2_2_0_net3668`` against the
  strip between two of its own pins 0.036 um apart (cause 9) and one against the held net
  ``net2488`` beside them.
* t20 colored at 0.9 um (7 groups: 12, 10, 6 nets and four groups of one, the ring clock's
  stacked delay cells) and kept the windows of close pins of one net whole. Every group routed
  clean, 14 minutes in all. Trunk rule: 0 wires below M5 away from the pins; wire per layer M2
  2.6, M3 14.9, M4 13.8, M5 552.0, M6 593.0 um. The router's check of the whole layout found 5
  markers absent from the start, on 6 nets: three end-of-line keep-outs on M5 between
  ``net2082`` and ``net3739``, and corner spacings on M3 between ``net3350`` and ``net3740`` and
  between ``clknet_3_6__leaf_u_corr_array.accumulate_zero_clk_2_1`` and ``net3748``, each a
  held net against a trunk net (cause 6).
* t21 ran the second pass: the three held nets with the group of the trunk net on their marker.
  Every group clean; trunk rule 0 wires (M2 2.4, M3 14.7, M4 14.1, M5 550.1, M6 594.4 um). Its
  whole-layout check was not run. Sign-off's slack check on it failed on one endpoint of 21,411:
  hold in ``shift`` at FF, -0.023 ps, from ``u_core_settings.commit_acknowledge_reg`` to
  ``u_ring_node.u_sync_commit_acknowledge.meta_reg`` (cause 10). The status request's crossing
  had +2.4 ps.
* t22 added hold branches of 8.5 um (9.55 and 10.81 um of wire after, against 1.03 and 1.01):
  the commit acknowledge's hold went to +2.7 ps and the status request's to +7.1 ps.
* t23 made the branches 14 um (16.77 and 16.46 um of wire). Sign-off's frozen, routing, drc, lvs,
  slack, clocks, electrical and parasitics checks, run alone on it
  (``signoff run --only ...``, not a full run): all passed. 0 cells added, removed, resized or
  moved, 36 nets rerouted; 0 router violations; drc 0 violations in the judged rules; setup
  +8.1 ps at SS in ``func``, hold +3.2 ps worst (FF, from
  ``u_luma_store.write_enable[1][0]_reg`` into an SRAM; the same start read +3.2 ps worst before
  the ECO, runs/release-2.rst), the commit acknowledge's crossing +5.2 ps; port skew of ``clk``
  19.5 ps of 47.6 ps at SS.

On the first clean build of the second form
-------------------------------------------

Build B1 is a clean clone of commit 87747d6 with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--record`` on 8 threads from 05:10 (runs/repro-2.rst). Its release 1.0, the ECO's
start, read 30 trunk wires below M5 (M2 5.7, M3 40.6, M4 96.9 um), and sign-off's slack and
clocks checks on it (``signoff run signoff/ccalf_stats.toml --only slack,clocks``) gave setup
+14.7 ps at SS and hold +3.5 ps worst. The router's check of it found 472 markers.

* t24: pass 1 left 6 new markers on 8 nets (the same three kinds as t20, and a corner spacing
  between ``clknet_2_1_0_net3668`` and a clock leaf), pass 2 6 on 7 nets (neighbours of the
  nets that pass 2 had routed again), pass 3 one: a corner spacing on M2 between
  ``clknet_3_6__leaf_u_corr_array.accumulate_zero_clk_2_1`` and the scan-enable net
  ``net3471`` at a flop's SE pin. Pass 2 had routed both nets in one run, and the router had
  reported that run clean. Every run repeats, so a fourth pass would have repeated the third;
  the make was stopped in it.
* t25 (commit 4e96e0b): such a marker is blocked in the next pass, in its nets' group's run, by
  an obstruction over its box widened by 0.036 um. ``make signoff`` ran again in the same folder;
  release 1.0's stages were current, and the ECO's passes 1 to 3 gave the same blockage counts,
  marker counts and marker lists, line for line, as t24's. Pass 4 added no marker (468 against
  the start's 472). The hold branches then added two corner spacings against held nets
  (``_00067_`` on M2 and ``_45435_`` on M3, both beside ``_09885_``), and the stage failed.
* t26: the hold branches run by hand on t25's pass 4 with those two markers blocked: clean, and
  the router's check found no marker absent from the start. On that layout: the three rule
  reports pass (trunk: 0 wires below M5 away from the pins; wire per layer M2 2.4, M3 14.6, M4
  14.3, M5 551.2, M6 595.2 um; 0 of 2,274 M7 shapes on a reserved track; 13,392 padded cells
  legal), and sign-off's frozen, routing, drc, lvs, slack, clocks, electrical and parasitics
  checks, run alone on it (``signoff run --only ...``, not a full run), all passed: 0 cells
  added, removed, resized or moved, 41 nets rerouted; 0 router violations; drc 0 violations in
  the judged rules; setup +14.6 ps at SS in ``func`` (+14.7 ps on B1's release 1.0); hold +2.4 ps
  worst, at FF from ``u_luma_store.write_enable[1][0]_reg`` into an SRAM (an estimate through the
  SRAM's typical view; +3.5 ps worst on B1's release 1.0), the status request's crossing +7.8 ps
  and the commit acknowledge's not among the ten worst; port skew of ``clk`` 19.8 ps of 47.6 ps
  at SS; clock-pin slew 39.1 ps at TT.
* t27 (commit 312a7a2): the branch runs repeat, up to four times, with the earlier runs' markers
  blocked, and ``make signoff`` ran again in B1's folder from the start of the ECO stage at 09:12.
  The stage ended at 10:49: passes 1 to 4 as in t25, the first branch run with the same two
  markers, the second with none. Its ``final.odb`` and DEF equal t26's byte for byte. The GDS and
  view stages followed. That make was stopped at the end of a session while it wrote the
  ``func`` SDC view; ``make eco1-views`` in the same folder then wrote both SDC views again (the
  LEF and Liberty views were current by their hash). These views were published as the committed
  ones (commit 90eb558). Their LEF and both SDC views equal release 1.1's byte for byte; the three
  Liberty views differ in the input pins' capacitances. The SDC views' ``clk`` reference is
  ``u_cand_dist.copy_error_reg/CLK``, 0.924 ps from the mean arrival, 0.076 ps inside the 1 ps
  band (the views log's line ``0.076 ps from a change of choice``), so a change of a tenth of a
  picosecond in that register's arrival would name another; the ``ring_clk`` reference is the
  register nearest the mean (3.6 ps from it), since none lies within 1 ps.

So the ECO stage as committed writes t26's layout, on which the checks above passed. The full
sign-off and the release bars then ran on release-3, a second clean build, whose ECO stage ran
the same scripts on its own release 1.0 layout (runs/release-3.rst: four passes with 6, 6, 1 and
0 new markers, two branch runs, SIGNOFF PASS and every own check passing).
