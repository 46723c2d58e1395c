repro-1: two clean builds of release 1.0 compared stage by stage
================================================================

A clean ``make signoff`` of release 1.0 (commit e650df8, fresh clone, empty build folder, 8
threads) failed sign-off's rebuilt check on both SDC views. Its layout matched release-1 in
every main figure, but not exactly: 57 against 54 signal shapes on M7, hold +3.484 against
+3.531 ps. We built release 1.0 once more the same way (build A, commit 06c72e5, which only adds
a locked limits file) through the final stage, and compared it with release-1's build.

Where the builds part
---------------------

``scripts/layout_dump.tcl`` writes every instance with its master, place and orientation, and
every net with its wire length, via count and guide count. Dumps of the two builds:

============ ================================= ====================================================
Checkpoint   Instances                         Nets
============ ================================= ====================================================
synthesis    netlists identical                n/a
floorplan    49,060, identical                 46,287, identical
pdn          49,060, identical                 46,289, identical
place        52,676, identical                 49,905, identical
cts          59,130, identical                 56,064, identical
route        518,478, identical                421 of 56,464 differ in wire length or vias
final        518,478, identical                the same 421 differ
============ ================================= ====================================================

The routing stage's logs are identical, times and memory aside, through global routing, both
repair rounds, pin access and track assignment. The first iteration of detailed routing then
ends with different counts::

    release-1:  [INFO DRT-0199]   Number of violations = 15859.
    build A:    [INFO DRT-0199]   Number of violations = 15857.

Both routes end with no violation. The two ECO stages then read the same slack (setup +14.3 ps,
hold -0.9 ps in the flow's view) and swap the same six cells, so the final layouts differ only in
the wires of those 421 nets (336,551 against 336,555 um of wire by the dump's measure).

The detailed router therefore does not repeat exactly on 8 threads, although its input is
identical.

A third build, release-2's (runs/release-2.rst), was compared with build A the same way. It
parts one stage earlier: its clock tree stage mirrored one flop fewer in the detailed placer's
last step::

    build A:    [INFO DPL-0020] Mirrored 18433 instances
    release-2:  [INFO DPL-0020] Mirrored 18432 instances

(``u_corr_array.g_lane[0].u_lane.accumulator_one[8]_reg`` is R180 in A and MX in release-2.)
From there the global router's counts differ in the last digits, the route stage's repair ends
with 167 instances placed otherwise, fillers mostly, and the final layout has 55,957 cells against
55,959. So the clock tree stage does not repeat exactly either, though it did between release-1
and build A. We did not pin it. A single-threaded route would take several hours on this block
(not run), and we found no router option for it in the installed documentation. The flow stays at 8
threads. The checkpoints up to placement repeated in all three builds.

SDC views
---------

The port budgets name the register nearest the mean clock arrival as ``-reference_pin``. In the
clean build of e650df8 that was ``g_lane[14].u_lane.accumulator_one[8]``, in release-1 and in
build A ``g_lane[11].u_lane.accumulator_one[11]``: registers a fraction of a picosecond apart
trade the place between builds. The views stage now names the first register by name within
1 ps of the mean (Staffa-CCALF plan, Modes). On both layouts it names
``u_cand_dist.stage_last[3]_reg/CLK``::

    release-1:  views: clk reference u_cand_dist.stage_last[3]_reg/CLK, 0.847 ps from the mean, 0.153 ps from a change of choice, ...
    build A:    views: clk reference u_cand_dist.stage_last[3]_reg/CLK, 0.833 ps from the mean, 0.167 ps from a change of choice, ...

The register's offset moved by 0.014 ps between the builds, against 0.15 ps to the band's edge.
The ``func`` and ``shift`` SDC views of the two builds are equal byte for byte, and apart from the
reference pin they equal the committed views of release 1.0. The ring clock keeps its nearest
register, ``u_ring_node.staging_height[7]_reg/CLK``, 3.6 ps from its mean in both builds.

Not run: the Liberty and LEF views of build A (the clean build of e650df8 had already found them
equal to the committed ones).
