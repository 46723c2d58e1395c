repro-3: the release build against build B1, and where the routing stage parts
================================================================================

Release-3 (runs/release-3.rst) is the second clean build of the ECO's second form: a fresh clone
of commit 90eb558 with an empty build folder, 8 threads, every OpenROAD run with address-space
randomisation off. Build B1 is the first (a fresh clone of 87747d6, its ECO and views stages at
312a7a2; runs/eco1.rst t24 to t27). The scripts of every stage are the same in both, and each
stage's stored input hash is equal in the two builds. The checkpoints were compared byte for
byte with ``cmp``.

Stage by stage
--------------

======================================== ============================================
Checkpoint                               Release-3 against B1
======================================== ============================================
``synth.v``, kit, floorplan, power grid  equal
``place.odb``, ``cts.odb``               equal
``route.odb``                            differs (below)
release 1.0's ECO rounds and final       differ, as they follow from ``route.odb``
the ECO's passes 1 to 4, branch, final   differ; the same marker counts in passes 1
                                         to 4 (6, 6, 1, 0 new) and mostly the same
                                         markers; the branch's first run left no
                                         marker on release-3 and two on B1
LEF view, SDC views of both modes        equal
Liberty views SS, TT, FF                 differ in the last digits of arcs and pin
                                         capacitances (303 lines at SS, for example
                                         243.70523 against 243.69626 ps); the
                                         signoff command's rebuilt check passed them
======================================== ============================================

So the flow repeats exactly through the clock tree, and the routing stage parts again, as it did
between release-1 and the clean build of release 1.0 (runs/repro-1.rst). The SDC views repeat
even so: the SDC helper's own pick of the ``clk`` reference differed
(``u_corr_array.g_lane[14].u_lane.accumulator_one[4]_reg`` here,
``u_corr_array.g_lane[16].u_lane.accumulator_one[1]_reg`` on B1), and the views' rule, the first
register by name within 1 ps of the mean arrival, named ``u_cand_dist.copy_error_reg`` in both
(0.921 ps from the mean here, 0.924 ps on B1).

The two routed databases
------------------------

``scripts/layout_dump.tcl`` on both ``route.odb`` files: every instance with its master, place and
orientation, fillers included, is equal, and so is every net's guide count; 336 nets differ in
their wires (the wire length of all of them together by 5.9 um). The stage logs are equal line
for line, apart from run times, through pin access, global routing, both repair rounds and their
slack reports, and the detailed router's first iteration up to 70%; at 80% of that iteration
release-3 had 8,796 violations and B1 8,801, and the iterations' counts stay apart from there
(15,853 against 15,840 at the end of the first) until both reach 0.

Where it parts
--------------

The stage was cut before its detailed route and run from release-3's ``cts.odb`` in scratch
folders, with address-space randomisation off. Runs p, q and r used a copy of ``flow/route.tcl``
up to its ``# Detailed route`` line with ``write_db`` and ``write_guides`` added, made by hand;
``scripts/route_cut.sh`` was written afterwards to make the same copy (modes ``flow``,
``repair1`` and ``all1``), and its Tcl equals the hand copies but for the output files' names.
Runs d1 and d2 ran the script itself, with the detailed router's first iteration after the cut:

==== ================================================ =========================================
Run  Threads                                          Database written before detailed routing
==== ================================================ =========================================
p1   8, as the flow                                   59,831,131 bytes
p2   8                                                59,831,079 bytes
p3   8                                                59,831,079 bytes, not equal to p2's
q1   8 for pin access, 1 for global route and repair  59,831,043 bytes
q2   as q1                                            59,831,103 bytes
r1   1 for the whole session, pin access included     59,831,083 bytes
r2   as r1, run at the same time as r1                59,831,083 bytes, equal to r1's
d1   as r1, from ``scripts/route_cut.sh all1``        59,831,063 bytes
     with ``DRT_ITER=0``
d2   as d1, started 20 minutes after it               59,831,063 bytes, equal to d1's
==== ================================================ =========================================

The guides that each run wrote (``write_guides``) are equal byte for byte, and so are text dumps
of p1's and p2's databases: ``scripts/layout_dump.tcl`` (every instance with its place, every net
with its wire and guide figures) and ``scripts/db_order_dump.tcl`` (every instance and net with
its id in the database's own order, each net's terminals in their order, and the preferred
access points of all 194,314 instance pins that have them). The databases
themselves differ from about the middle of the file. At the first three differences of p1 and
p2, a list of 32-bit object ids holds one entry more in p1 (169 against 168, and 10 against 9),
an id that the list already holds; the lists are otherwise equal. The files' sizes differ by 52
bytes, room for 13 such entries; the rest of the file was not walked. Which table of the database these lists belong to was not identified;
the lists of instance pins that share one access point are a candidate that the dumps above do
not show. Pin access alone
(``pin_access`` on 8 threads, then ``write_db``), run twice from the same ``cts.odb``, wrote two
equal databases. q1 and q2 show that the difference does not come from the threads of global
routing and repair alone.

r1 and r2, the session on one thread from its start, wrote equal databases (31 minutes each,
against about 15 for p1), and so did d1 and d2. d1 and d2 then ran the detailed router's first
iteration on 8 threads in the same session, the iteration at whose 80% release-3 and B1 had
parted: both counted 15,850 violations at its end, their logs' counts are equal line for line,
and their databases after it are equal byte for byte. The pairs differ from each other (r1
against d1): they ran in scratch folders whose paths differ in length, with a different script
path and without the timing wrapper of r1 and r2, and which of these moves the result was not
tested. The flow's stages name the build folder by the same relative path in every clone. So the part of the session before the detailed route repeats when pin
access runs on one thread as well, and does not when only global routing and repair do; pin
access on 8 threads leaves something behind that changes what the later steps write, although
its own output database repeated.

The detailed router itself repeated exactly when it read a database from a file (runs/repro-2.rst,
three runs). Taken together: the routing stage's session hands the detailed router a database
that differs from run to run, in lists that none of the flow's figures print, and the router's
result parts from it. With the session on one thread up to the detailed route, the database
before it and after the router's first iteration repeated in the same folder (d1, d2).

The remedy that these runs point to, not applied: run ``flow/route.tcl`` on one thread up to the
detailed route (``set_thread_count 1`` at its start, ``set_thread_count $threads`` before
``detailed_route``), at a cost of about 15 minutes a build. It changes the routing stage, so
every later stage reruns, and whether the whole stage, all router iterations and the fillers,
then repeats between two clean builds in two clones is not shown; those builds did not fit
beside the release run, and release 1.2 is built with the stage as it was.
