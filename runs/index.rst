Runs
====

One row for each run that decided something. Timing is at the slow corner (SS, 0.63 V, 100 C)
in mode ``func`` with ideal clocks before the clock tree, from the flow's own report at the end of
its stage. Area is the standard-cell area of the netlist or database, SRAMs excluded.

========== ===================== =========== ======== ======== ========= ======== === ========================
Run        Design                Stage       WNS (ps) TNS (ps) Hold (ps) Overflow DRC Cells, area
========== ===================== =========== ======== ======== ========= ======== === ========================
synth-cand 4, 3 and 2 candidates synthesis   n/a      n/a      n/a       n/a      n/a 57,018 / 53,257 / 49,669
place-1    ``CAND_FILTERS`` = 4  placement   -0.34    -0.72    not run   n/a      n/a 56,050 placed
place-2    ``CAND_FILTERS`` = 2  placement   -0.12    -0.32    not run   n/a      n/a 49,120 placed, 7,160 um2
route-1    as place-2            routed, ECO -44.1    -246     -6.7      not kept 0   53,779, 7,617 um2
route-2    48449cd               final       -19.0    -199     +0.2      0        0   58,208, 7,846 um2
route-3    961444e               final       +2.2     0        -4.6      0        0   58,573, 7,873 um2
route-4    961444e, no resizing  final       +6.2     0        -5.6      0        0   58,209, 7,846 um2
route-5    4816605               final       +6.7     0        +5.7      0        0   58,880, 7,895 um2
route-6    tree variants, e1-e6  routed (e1) +4.8     n/a      -5.9      0        0   54,966 routed (e1)
release-1  806c7c4 to 8191ff3     final       +14.3    0        +3.5      0        0   55,959, 7,718 um2
repro-1    06c72e5, build A      final       +14.3    n/a      0.0       0        0   55,959 (flow's own view)
eco1       ECO attempts t1-t27   ECO         +14.6    n/a      +2.4      n/a      0   55,959 (t26 trial)
release-2  807f1b3 to b592146    ECO final   +8.1     0        +0.16     n/a      0   55,957, 7,718 um2
repro-2    router and stage      n/a         n/a      n/a      n/a       n/a      n/a repeats byte for byte
           repeats
release-3  90eb558, one make     ECO final   +14.3    0        +2.4      n/a      0   55,959, 7,718 um2
repro-3    release-3 against B1  routing     n/a      n/a      n/a       n/a      n/a parts in detailed route
power-1    release 1.2 measured  ECO final   n/a      n/a      +2.4      n/a      n/a 5,079 hold cells, 49.55 mW
base-1     c514046 to 880800e    final       +5.3     0        -0.36     0        0   52,095, 7,470 um2
base-2     880800e, margin 12    final       +2.6     0        +4.1      0        0   7,507 um2
release-4  1f6b896 to a8fb0e8    ECO views   +6.2     0        +4.6      0        0   7,789 um2, wrong outline
release-5  976dc7d to d1ffd7e    ECO final   +11.4    0        +2.3      0        0   56,423, 7,770 um2, port skew
release-6  e6d5ac4 to a190a51    ECO final   +15.8    0        +1.8      0        0   56,433, 7,772 um2
========== ===================== =========== ======== ======== ========= ======== === ========================

Records: `synth-cand <synth-cand.rst>`_, `place-2 <place-2.rst>`_, `route-1 <route-1.rst>`_,
`route-2 <route-2.rst>`_, `route-3 <route-3.rst>`_,
`route-4 <route-4.rst>`_, `route-5 <route-5.rst>`_ (SIGNOFF PASS), `route-6 <route-6.rst>`_,
`release-1 <release-1.rst>`_ (SIGNOFF PASS, trunk rule open), `repro-1 <repro-1.rst>`_,
`eco1 <eco1.rst>`_, `release-2 <release-2.rst>`_ (release 1.1; trunk rule open),
`repro-2 <repro-2.rst>`_, `release-3 <release-3.rst>`_ (release 1.2, SIGNOFF PASS, every own
check passing), `repro-3 <repro-3.rst>`_, `power-1 <power-1.rst>`_ (hold cells by class and
power by group on release 1.2), `base-1 <base-1.rst>`_ (first builds of the release 2.0 base,
SIGNOFF FAIL on one hold miss), `release-4 <release-4.rst>`_ (release 1.3's RTL through ECO 1;
not at the frozen outline and pins, so not a hand-off), `release-5 <release-5.rst>`_ (release
1.3 at the frozen outline and pins; SIGNOFF FAIL on the port skew of one register),
`release-6 <release-6.rst>`_ (release 1.3 with the tree stage's far-sink step; SIGNOFF PASS,
every own check passing).

Route-6's timing is the flow's own view of both modes on extracted parasitics of e1's routed
layout; release-1's is the signoff command's (SIGNOFF PASS). Repro-1's is the flow's own report
of its final layout after the ECO stages' swaps; eco1's is the signoff command's slack check
on attempt t26 alone; release-2's to release-6's are the signoff command's on
the ECO's level. Route-1's timing is with parasitics extracted from the routed wires, in the flow's own view (hold
at the fast corner), before its ECO stopped. Route-2's and later runs' are the signoff command's, on the final
layout, worst over the corners for hold.
