eco1: metal-only ECO 1, the clock trunk rerouted on M5 and M6
=============================================================

Release 1.0 failed the clock trunk rule with 30 wires below M5 (M2 5.7 um, M3 40.7 um, M4
96.4 um). The ECO reroutes the 32 trunk nets on release 1.0's final database and changes nothing
else: no cell, place, pin or other net. It is the make stage ``eco1-trunk``
(eco/trunk_reroute.tcl), with its GDS and views after it in ``build/eco1``.

The runs below were made on two starts, release-1's final database (t1 to t5) and build A's
(t6 to t18), which is release 1.0 rebuilt from a clean clone (runs/repro-1.rst). Each is a scratch
run of the script as it stood, on 4 to 8 threads. The trunk figures are from
scripts/check_rules.tcl with its fault list printed in full.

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
* Each pass starts from release 1.0's database and is checked as a whole with the router's own
  design-rule check. A held net that a marker absent from the start names is routed again with
  the trunk in the next pass, as a regular net with windows in the fence at its pins; at most
  four passes (eco/trunk_eco.sh).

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
