release-4: release 1.3, the mended settings-set choice laid out by release 1.2's flow
======================================================================================

Release 1.3 carries one RTL change: a picture start takes the settings set that no stored or
draining CTU holds, where it used to alternate between the two sets. After an early
``luma_first`` cut a picture's only CTU short, the next picture was given the set that an older
stored CTU still carried while the other set was unused, so the luma input held one CTU instead
of two until the chroma caught up. The bench's new run ``freeset`` drives that case (commits of
128x16, 64x24, 64x16 and 64x16; luma of the first picture, 1, 200 or 383 beats of the second,
then the third and fourth; chroma of the first CTU only). At b662487 each of its three passes
fails::

    picture 1 cut after 1 beats: luma stalls after 515 of 769 beats (2 of picture 2's 256)
    while CTU 1 of picture 0 waits for its chroma, with a CTU store and a settings set free

and at 1f6b896 luma takes all 256 beats of the third picture and 2 of the fourth, and the run
passes. The same commit makes the flow take every kit file from ``$FLOW_HOME``.

First build: the new netlist missed the A1 stage
------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 1f6b896 (8 threads) was stopped in its
routing stage at 06:35, after global routing and the first repair round::

    worst slack max -83.93                     (placement)
    worst slack max -76.39                     (clock tree)
    worst slack max -100.45                    (global route, before repair)
    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max -94.39                     (global route, after the first round)

Every violating endpoint after the tree was an accumulator of the correlation lanes (67 at the
slow corner in ``func``). Synthesis of the new RTL, with the same tools and scripts, mapped the A1
stage about 190 ps slower than release 1.2's netlist: at synthesis, without wires, the
accumulators of every lane had 144 to 162 ps of slack against 293 to 311 ps for 42ddda8's
netlist, with 22 levels of mostly OR and OA gates where there had been 20 (the worst overall was
144 against 152 ps, so only these paths moved). The RTL of the lanes did not change; the flat
mapping of the whole design moved with the edit elsewhere. On the placed design 118 to 147 ps of
each such path went to the buffer tree from the one select register of the correlation array to
its 614 loads, which spread over the east half of the core, and repair could not recover it.

Two ways of synthesizing the lanes apart were tried on the netlist alone and not kept: Yosys's
``keep_hierarchy`` on ``accumulate_adder`` or ``corr_lane`` matched nothing, since the design is
flattened as read, and ``read_slang --keep-hierarchy`` with ABC run module by module gave 161 ps
on every lane, 134.7 ps worst overall, and 57,157 cells (8% more area).

The fix: the placement stage copies each of the two select registers once per region of a 4x4
grid that holds at least 8 of its loads (``flow/register_copies.tcl``, 94ef6c2), beside those
loads, before the scan stitch. In a trial from the same synthesis the placement stage's worst
setup slack went from -83.93 to -0.69 ps (TNS -2,774 to -1.2 ps). The signoff command's
structure, crossings, equiv and rtl checks passed on that placed database.

Second build: in one folder, at four commits
--------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 94ef6c2 with an empty build folder,
8 threads, from 06:38. Nothing else ran beside it but CI (on 5 cores) and short probes. It
stopped twice on faults of scripts that release 1.2's build had never reached, and each time the
clone was moved to the commit that mended the script and ``make`` went on in the same folder,
where every earlier stage was current by its content hash:

========================================== ========== ===================================================
Stage                                      Ended      Note
========================================== ========== ===================================================
synthesis to placement                     06:46      placement -0.69 ps setup, 14 register copies
clock tree                                 07:01      +7.6 ps setup, -2.1 ps hold; 5,131 hold buffers
routing                                    08:03      global route -1.78 / +8.08 ps after repair
swap round 1 of release 1.0's ECO          08:05      stopped: ``invalid command name "NULL"``
swap rounds again, at 08f1773              08:12      setup +6.2 ps, hold -0.04 to +2.8 ps (flow's view)
ECO 1, pass 1                              08:27      stopped after pass 1's check (2 new markers)
ECO 1 again, at a8fb0e8                    09:51      three passes, two hold branches
ECO 1's GDS and views (``make eco1-views``) 09:56
========================================== ========== ===================================================

The swap round had kept each path's cells by name and looked them up with ``findInst``, which
misses the escaped brackets of a bus register; the hold endpoint at -0.04 ps was one
(08f1773 takes the cells as database instances). The trunk passes listed a pass's stub file
that only a pass without new markers writes, and ``set -e`` ended the stage (a8fb0e8). Lines of
the ECO stage's log::

    drc: 586 markers in build/flow/final.odb
    drc: 2 new markers on 4 nets                                  (pass 1)
    drc: 1 new markers on 2 nets                                  (pass 2)
    drc: 0 new markers on 0 nets                                  (pass 3)
    trunk_eco: pass 3 keeps 0 trunk wires below M5 away from their pins
    trunk_eco: pass 3 accepted in 7 groups, 2 marker lines routed again
    branch: _09883_ wire 0.49 um before, 16.46 um after
    branch: _09881_ wire 0.81 um before, 16.09 um after
    drc: 0 new markers on 0 nets                                  (branches)

The outline and pins were not the frozen ones
---------------------------------------------

Publishing the views showed the die of the abstract at 199.854 x 154.710 um, against the frozen
199.476 x 154.440 um, and 455 changed lines in the pin table: the west, east and north data pins
stood elsewhere. The floorplan derived the core from the netlist's area at 46% and left the bus
pins to the pin placer, so both moved with the netlist; every earlier build had the same netlist
and so the same outline and pins. The views were not published, and the layout is not a
hand-off candidate. The floorplan now takes the die and every signal pin's shape from release
1.2's abstract (6085175). On the current netlist each pin box in the floorplan equals the
abstract's, the floorplan check passes, and placement reads -1.56 ps of setup. No full build with
the frozen outline and pins has run.

Sign-off of the layout as built
-------------------------------

``make signoff`` (without ``--record``) ran on the layout from 09:57, with release 1.2's views and
figures committed, as a probe of what a build at the frozen outline will meet::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    FAIL  goals        2 of 3 items passed
            fail die_area_um2/max: 30919 (at most 30808)
    ERROR faults       9 of 11 items passed
            error netlist_growth: the command fails without the fault: own checks: FAIL ( utilization )
            error clock_buffer_shrink_SS: the command fails without the fault: clock slew: FAIL 13 clock-tree pins over 60.0 ps in func at SS
    SIGNOFF FAIL ccalf_stats_eco1 (not signed off): 28 passed; failed: goals, faults; open: rebuilt; not applicable: lock, antenna, levels
    rule trunk: 0 wires below M5 away from the nets' pins
    utilization: FAIL die of 199.854 x 154.710 um is not the frozen 199.476 x 154.440 um
    clock slew func SS: 8701 pins on 741 clock nets, worst 69.2 ps, 13 over 60 ps

The record check passed (16 of 16 within 2% of release 1.2's figures). Figures against release
1.2 (release-3), the signoff command's unless named:

=========================================== ========================= =========================
Figure                                      release 1.2 (release-3)   this layout (release-4)
=========================================== ========================= =========================
Setup at SS / TT / FF, ``func``             +14.3 / +130.1 / +188.3   +6.2 / +121.7 / +174.8 ps
Hold, worst                                 +2.4 ps (FF, SRAM pin)    +4.6 ps (FF, flop to flop)
Setup at SS, ``shift``                      +483.4 ps                 +488.4 ps
Cells synthesized                           49,659                    49,956
Cell area                                   7,717.8 um2               7,789.4 um2
Die                                         199.476 x 154.440 um      199.854 x 154.710 um
Power at TT on the workload (estimate)      49.55 mW                  49.62 mW
SLVT share (own check)                      12.04%                    9.93%
Scan flops (own check)                      6,938                     6,951
Trunk wires below M5 away from the pins     0                         0
Clock slew at every tree pin, SS (own)      55.8 ps                   69.2 ps, 13 pins over 60
=========================================== ========================= =========================

The worst setup path runs from ``u_stats_queue.fetch_word[0]_reg`` to ``stage_data[49]_reg``; the
accumulators are no longer among the worst. The worst hold path runs from
``u_diamond_unit.operand_differences[54]_reg`` into ``u_cand_dist``. The pins over 60 ps are the
clock inputs of the correlation array's and the Cr queue's gates and two free-branch buffers
(``clk_free_3_0``, ``clk_free_2_0``), on the trunk nets of the east half.

Open
----

- No build at the frozen outline and pins has run to the end; the next ``make signoff`` is
  release 1.3's first. A trial of the current flow (6085175) through the tree stage, in a scratch
  folder, read +2.74 ps of setup and -1.94 ps of hold after the tree's repair (5,292 hold buffers),
  against +7.63 and -2.05 ps (5,131) on this build.
- Clock slew at the tree pins missed 60 ps at SS on this layout. Release 1.2's tree stage has no
  step that splits a heavy trunk net; the release 2.0 base's has one (``clock_split_slew``), not
  tried here.
- The views were not published, so the committed views stay release 1.2's and the rebuilt check
  stays listed in signoff/pending.
