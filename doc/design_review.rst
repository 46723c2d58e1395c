Staffa-CCALF design review
==========================

Before design work the plan was reviewed against the requirements, and every finding came with
a failing case. The adopted findings are folded into the Staffa-CCALF plan and the Staffa-CCALF
interface. The last column names the bench run (by its plusargs) or the flow run that covers each
case.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 10 34 32 20

   * - No.
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - 1
     - serious
     - The CTU edges were taken as the ALF virtual boundary, so in every CTU 64 rows high chroma
       rows 29 and 30 read luma rows 60 to 62 across the boundary, 128 samples of each block.
     - The CC-ALF offsets of VVC are applied at the boundary between luma rows 59 and 60, except
       in a last CTU row of 56 rows or fewer. Rows -1 and 64 stay clamped as a stated departure,
       since no luma line above or below the CTU is held.
     - ``+test=boundary``, with last CTU rows of 48 rows (as in 4K) and of 64 rows.
   * - 2
     - serious
     - Sums reached the snapshot only when the next block started. After a picture's last Cr
       block with idle inputs (8.8 ms for a 4K60 stream on a 4K120 pipe) the last record waited,
       and at the end of a stream it never left.
     - An end mark travels with a block's last sample. The snapshot is taken in the slot after
       the last add and written to the queue at once.
     - ``+test=boundary``, whose inputs go idle after the last beat.
   * - 3
     - serious
     - One active settings set served luma and chroma a CTU apart. The last CTU of picture P ran
       with the coefficients of P+1, or the luma of P+1 was framed with the size of P, and a late
       commit from 4K to 1080p shifted every later CTU.
     - One commit per picture, and luma waits at a picture start until a commit is pending. Two
       settings sets, a descriptor with each luma half, and chroma settings read through the
       sample's own half. Framing checks on both first flags.
     - ``+test=commit`` (a commit between the two first flags, with a size change) and
       ``+test=framing``.
   * - 4
     - serious
     - Staging registers could be written while the core copied them, which gave mixed bits
       (a width going from 0x780 to 0xF00 copied as 0xF80). A ring reset during a commit and a
       core reset during a status transfer raced in the same way.
     - The core copies the staging registers into its pending register on the synchronized
       request and then acknowledges. Staging writes are refused while busy, with a sticky bit.
       The status word is held until acknowledged.
     - ``+test=commit`` (a staging write in each ring cycle after COMMIT), ``+test=resets`` and
       ``+test=minreset``.
   * - 5
     - serious
     - After a core reset or at power-up the core had no valid settings. A reset value framed the
       next picture wrongly, no reset left ``luma_ready`` unknown, and holding the readies for a
       copy at a first beat deadlocked.
     - Luma waits at a picture start until a commit is pending. The configured status bit is
       cleared by the core reset, and both inputs drop beats up to their next first flag.
     - ``+test=resets``, ``+test=powerup`` and the four-state simulation of the control outputs
       after reset.
   * - 6
     - serious
     - A reset of one domain cut transfers. The DMA could not tell that a record was cut short,
       the upstreams never reached a first flag, an access just after ``ring_rst_n`` rose was
       lost, and a node in reset broke the ring for the other instance.
     - A header marker and word count in every record. Inputs drop beats up to their next first
       flag. The ring's forwarding register has no reset. Each reset's minimum length and the
       ring master's quiet time are specified.
     - ``+test=resets`` (each reset alone in mid-traffic, an access right after it) and
       ``+test=minreset`` (minimum lengths from a random state, in each cycle of a crossing).
   * - 7
     - moderate
     - In an 8x8 corner CTU (a 72x72 picture) a block lasts 32 cycles, and the next block's
       snapshot overwrote the record before the queue had written it.
     - A block waits for the snapshot and a free slot. The check was later moved to the block's
       end (second review, case 2).
     - ``+test=geometry`` (72x72) and ``+test=stalls``.
   * - 8
     - moderate
     - Framing at 16 beats a row broke partial CTU columns. The last CTU of a 720-wide picture is
       16 samples wide and sends four luma beats a row.
     - A CTU ``w`` samples wide sends ``w/4`` luma and ``w/8`` chroma beats a row, counted from
       the picture size.
     - ``+test=geometry`` (720x480).
   * - 9
     - moderate
     - With ``scan_en`` held at 1 in ``shift``, the scan-enable tree (about 8,000 loads) and the
       capture edge went untimed, and so did the lockup hop into the ring chain's tail between
       unrelated clocks.
     - In ``shift`` both clocks come from one tester source and are timed together, and
       ``scan_en`` is left free. ``func`` holds ``scan_en`` at 0.
     - Early sign-off (``signoff run --early``) and the full sign-off run, in mode ``shift``.
   * - 10
     - moderate
     - A loaded ASAP7 full adder at SS is about 80 ps, not 45. The multiply stage with its 22-bit
       carry-propagate add came to about 800 ps of 922, and the candidate shift-and-add with its
       add and clip to about the same.
     - The product register is in carry-save form and the carry-propagate add moved to the
       accumulate stage. The candidate adds are split over two stages, and every budget uses
       80 ps a level.
     - Placed timing at SS (run place-2), whose worst paths end in the M1 product registers at
       -0.12 ps.
   * - 11
     - moderate
     - With MY and R0 in both SRAM rows, the read pins of the south row faced the die edge, about
       86 um from the window.
     - The south row is flipped in y (R180 and MX), so the read pins face the band in both rows.
     - Floorplan check in CI (macro orientation), and the luma read path of the first placed run.
   * - 12
     - not adopted
     - The locked ceiling of 98,000 cells lets synthesis reach 147,000 cells before the size check
       fails, three times the estimate.
     - No change. Synthesis settings alone move the count by half, so the ceiling stays at twice
       the estimate. The outline comes from the first synthesis at 46% and is frozen at RTL
       freeze, and utilization is measured against it.
     - Utilization check in CI, and the die area limit added at RTL freeze.

Second review
-------------

A second review of the revised plan found six more cases.

.. list-table::
   :header-rows: 1
   :widths: 4 10 34 32 20

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 1
     - serious
     - A core reset near a picture boundary, with luma already into picture N+1, sent each input
       to its next first flag, and the chroma of picture N was paired with the luma of N+1 with
       no error flagged.
     - The first beat of each stream carries a 2-bit picture number (``luma_picture``,
       ``chroma_picture``), and chroma matching drops the picture of whichever stream is older
       (Staffa-CCALF interface, Framing).
     - ``+test=resets`` (a core reset with luma in the next picture) and ``+test=framing``.
   * - 2
     - moderate
     - A 4x4 block could overwrite the previous block's snapshot before the queue had written it.
     - The check moved to the block's end. The last sample of a block is issued only when no
       record is pending in the datapath and the component has a free slot, so full-size blocks
       never wait.
     - ``+test=geometry``, ``+test=stalls`` (8x8 pictures with a throttled DMA) and
       ``+test=queue``.
   * - 3
     - serious
     - The commit handshake deadlocked when the request was high as the core left reset, and the
       status handshake likewise after a ring reset.
     - After its own reset a receiver takes a request that it finds high, since the data has been
       held since the request rose. Only a requester waits for a low acknowledge.
     - ``+test=resets`` (a core reset across the COMMIT write) and ``+test=minreset``.
   * - 4
     - serious
     - A second commit could overwrite pending settings that no picture had used yet.
     - The core copies and acknowledges a commit only when its pending register is empty. The
       second commit stays busy and its staging registers are protected.
     - ``+test=commit`` (a second commit behind a pending one).
   * - 5
     - serious
     - With one ring node in reset, the next node could execute writes addressed to the first.
     - Every node decrements the hop field of a header byte from the byte alone, in reset too, so
       positions hold.
     - ``+test=resets`` (frames of hop 0 and 1 while the node is in reset).
   * - 6
     - serious
     - After an early ``chroma_first``, the stored luma CTUs of the old picture were never
       released and the luma input stalled for good.
     - A ``chroma_first`` that meets a stored CTU without the first-CTU flag discards that CTU and
       waits for the next one.
     - ``+test=framing`` (``chroma_first`` with two CTUs stored).

Closure reading of route-5
--------------------------

Route-5 passed sign-off with thin margins and two of the project's own checks open, so its
records, scripts, constraints and layout picture were read once more. The last column names the
run that covers each finding. Release-1 is the clean ``make signoff`` of the rebuilt tree; where
it has not reached the check yet, its record says so. The runs are described in runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 10 34 32 20

   * - No.
     - Severity
     - Finding
     - Fix, or reason for none
     - Covered by
   * - 1
     - serious
     - The clock tree caused both open checks and the thin margins. The gated trees of the
       correlation array arrived about 100 ps before the free branches at SS. Its ICGx1 gates sat
       by their enable logic and drove long wires to their trees (96 ps of slew at SS). The tree
       builder padded the early branches with delay buffers a few microns apart on the trunk,
       whose nets routed on M2 to M4 (30 wires, 86 um). The tree stage added 6,590 hold buffers,
       and setup was met only by moving the phase selects' clock pins in the ECO.
     - The tree is built from the register groups (Staffa-CCALF plan, Clock structure). Each
       register gate is moved to its registers and cloned per region, and sized for its load.
       The delay chains on the trunk are replaced by buffers below the gates they fed, so no
       trunk net is short enough to route locally. No useful skew is needed. The before and
       after figures are in the record of release-1. The clock-slew check passes. The trunk rule
       stays open: the global router treats a net that ends at a gate's clock pin as a leaf, and
       the detailed router leaves M3 and M4 jogs beside via stacks (signoff/pending).
     - release-1: the trunk rule and the clock-slew check, scripts/clock_report.tcl at SS, TT
       and FF; route-6 for the tree variants.
   * - 2
     - moderate
     - The worst hold was +5.7 ps at FF on a luma input, short of the ECO's 10 ps margin.
     - The ECO read the SDC before the extracted parasitics. The port budgets count from the
       register nearest the mean clock arrival, and without parasitics the SDC chose another
       register (``u_diamond_unit.operand_alf[0]`` against sign-off's
       ``u_cand_dist.g_lane[0].u_lane.filter_sum_q[13]``). On route-5's final layout this alone
       moves the luma input's hold at FF from +6.2 to +2.0 ps. Every stage now reads the SDC
       after its parasitics, as sign-off does. The flow still picks one reference register for
       both corners, where sign-off picks one at each.
     - release-1, hold of the port paths in the flow's ECO report against sign-off's.
   * - 3
     - moderate
     - The flow timed ``scan_en`` in ``func`` as a free input with a five-period bound, while
       sign-off holds it at 0 in ``func`` and times ``shift`` on its own, so the flow's figures
       and sign-off's disagreed.
     - Every OpenROAD stage defines sign-off's two modes at both corners and reads each mode's
       own SDC. Repair sees every path of both modes.
     - release-1, the ECO report's slack against sign-off's.
   * - 4
     - moderate
     - Port skew was 46.9 ps against a limit of 47.6 ps.
     - Rebuilt with the tree. The port registers' spread is reported against the limit.
     - release-1, sign-off's clocks check.
   * - 5
     - moderate
     - The ECO rounds of route-5 ran in a scratch folder and were installed under the stage's
       content hash, so the signed-off database did not come from ``make``.
     - Each ECO round is a make stage of its own (``eco1``, ``eco2``) with its own checkpoint,
       and release-1 ran from a clean checkout with an empty build folder.
     - release-1.
   * - 6
     - minor
     - The README's "0 DRC beyond stock classes" did not say what was checked.
     - The README now says what the drc check read and found: the kit's deck on a sample of the
       die's windows, the GDS against the database, and the markers of the classes that stock
       blocks also break, which the check does not judge.
     - route-5, sign-off's drc check as the README reports it.
   * - 7
     - serious
     - The hand-off views were timed without wires. The views stage extracted the parasitics
       and wrote the SPEF but never read it back, so the Liberty models and the SDC views were
       computed on unwired nets (clock-to-output off by up to 230 ps on ``scan_out[15]``).
     - The views stage reads the SPEF back before it writes the models and the SDC.
     - release-1, sign-off's rebuilt check on the committed views.
   * - 8
     - serious
     - With sign-off's two modes in one session, a second read of an SDC left that mode's clocks
       ideal, because the port-budget helper propagates the clocks of the command scene, which
       set_mode does not move. The first tree run then repaired hold against ideal clocks and
       added hold buffers that cost 300 ps of setup on ``stats_ready``.
     - The timing set-up moves the command scene to the mode before each read.
     - route-6, release-1.

Clean build of release 1.0 and metal-only ECO 1
-----------------------------------------------

A ``make signoff`` of release 1.0 from a fresh clone with an empty build folder reached the same
layout in every main figure but failed the rebuilt check, and two builds were compared stage by
stage to find why. The metal-only ECO that followed was read against a sign-off trial of its
first form.

.. list-table::
   :header-rows: 1
   :widths: 4 10 34 32 20

   * - No.
     - Severity
     - Finding
     - Fix, or reason for none
     - Covered by
   * - 9
     - serious
     - The SDC views of a clean build differed from the committed ones in every port line. The
       port budgets name the register nearest the mean clock arrival as ``-reference_pin``, and
       two registers a fraction of a picosecond apart traded that place between the builds
       (``g_lane[11].u_lane.accumulator_one[11]`` and ``g_lane[14].u_lane.accumulator_one[8]``).
     - The views stage names its own reference: the first register by name within 1 ps of the
       mean, or the nearest one where none is that close (Staffa-CCALF plan, Modes). On release-1
       and on a second clean build it picked ``u_cand_dist.stage_last[3]_reg`` in both modes,
       0.85 and 0.83 ps from the mean, 0.15 ps from the edge of the band, and the four SDC views
       were equal.
     - repro-1 (runs/repro-1.rst); release-2, whose rebuilt check failed against views from
       another build (runs/release-2.rst); release-3 against build B1, two clean builds of
       release 1.2's scripts, whose LEF and SDC views were equal byte for byte (the helper's own
       pick differed, the views' was ``u_cand_dist.copy_error_reg`` in both) and whose rebuilt
       check passed (runs/repro-3.rst).
   * - 10
     - moderate
     - Two clean builds at 8 threads were not exact repeats (wire length and hold differed in the
       last digits).
     - Found, not pinned. Between release-1 and a second clean build, synthesis, floorplan,
       power grid, placement and the clock tree gave identical checkpoints, and the routing
       stage's log is identical up to detailed routing. The detailed router's first iteration
       then counted 15,859 and 15,857 violations, and 421 of 56,464 nets end with other wires.
       A third build (release-2) parted already in the clock tree stage, whose detailed placer
       mirrored one flop fewer. A single-threaded route would take several hours (not run), so
       the flow keeps 8 threads. The SDC views no longer depend on sub-picosecond differences,
       but the Liberty views' port capacitances follow the routes, so committed views equal
       only a build that routed the port nets alike. Later: release-3 and build B1 parted in
       the routing stage again (336 nets); the stage's part before the detailed route repeats
       only with pin access on one thread too (finding 17). The Liberty views of the two builds
       differed only in digits that the rebuilt check does not count, and it passed.
     - repro-1 (runs/repro-1.rst); repro-3 (runs/repro-3.rst).
   * - 11
     - serious
     - The first form of metal-only ECO 1 held every other net as a special net so that the
       router would route the trunk alone. A sign-off trial on its layout failed routing (7
       violations, corner spacing on M3 and end-of-line keep-out on M5) and drc (4 of M3.S.6)
       between trunk nets and held nets, which the router had not reported.
     - The router does not hold special nets' shapes to those rules. Each ECO pass is now checked
       as a whole by the router's own design-rule check against the start's markers, and a held
       net that a new marker names is routed again with the trunk as a regular net. Each route
       and each check runs in a session of its own, since a route after a check in one session
       worked on stale data.
     - eco1 (runs/eco1.rst, t15 to t18); release-2, sign-off's routing and drc checks.


Release 1.1 and the ECO's second form
-------------------------------------

Release 1.1 passed the signoff command with the trunk rule open and hold at +0.16 ps, and its
release run was not one ``make`` at one commit. Its records and scripts were read again, and the
ECO was tried on release 1.1's own start (runs/eco1.rst, t19 to t23).

.. list-table::
   :header-rows: 1
   :widths: 4 10 34 32 20

   * - No.
     - Severity
     - Finding
     - Fix, or reason for none
     - Covered by
   * - 12
     - serious
     - Release 1.1 left 4 trunk wires below M5 away from the pins. The router's obstructions are
       not per net: a window opened at one trunk net's pin let another trunk net, routed in the
       same run, run through it beyond its own pin's reach (``net3741`` through the window of
       ``max_length3758/A``).
     - The ECO routes the trunk in groups of nets whose pins lie at least 0.9 um apart, one run a
       group, with windows at its own group's pins only; two pins of one net that a direct joint
       would join within 0.45 um keep their windows whole.
     - eco1 t20 and t21 (0 wires); the trunk rule on the release build, once it has run.
   * - 13
     - serious
     - The rerouted trunk brought the core clock about 2 ps earlier to the commit handshake's
       launch register and the ring clock about 1 ps later to the ring node's synchronizer. Hold
       of that crossing in ``shift`` at FF was +0.16 ps on release 1.1 and -0.023 ps on t21.
     - The ECO gives the data nets into the commit acknowledge and status request synchronizers
       an open branch of about 14 um, drawn by the router to a temporary port pin and checked
       like a pass. A metal-only ECO adds no cell; the two nets are not timed in ``func``.
     - eco1 t22 and t23 (+5.2 ps on the crossing); release-3, where the crossing is no longer
       the worst hold path and the worst is +2.4 ps, into an SRAM (runs/release-3.rst).
   * - 14
     - moderate
     - The ECO's driver deleted its own stage log as it started (``rm -f final.*``).
     - It now deletes only the checkpoint, DEF, netlist and report it writes. Not enough: the
       GDS stage after it wrote its log under the same name (``final.log``, from
       ``final.gds``) and overwrote it; the logs of each pass and branch run remain. The GDS
       stage now logs to ``final_gds.log``: scripts/stage.sh takes the log's name from
       STAGE_LOG, which is not part of the stage's hash, so no stage reruns for it.
     - build B1 (runs/eco1.rst t27), whose ECO stage log was overwritten so; release-3, whose
       ECO stage log survived (runs/release-3.rst).
   * - 15
     - moderate
     - On the first clean build of the second form, the router's check of the whole layout found
       a corner spacing between two nets that one run had routed together and that the router
       had reported clean; with every run repeating, the next pass would have repeated it.
     - A marker that comes back after its nets were routed together is blocked in the next pass
       by an obstruction over its box, in its nets' group's run; at most six passes.
     - eco1 t24 and t25 (pass 4 added no marker).
   * - 16
     - moderate
     - The hold branches' first run added two corner spacings against held nets, which the router
       does not hold to that rule.
     - The branch runs repeat, up to four times, with the earlier runs' markers blocked.
     - eco1 t26 (no marker added) and t27; release-3, whose first branch run left two markers
       and the second none (runs/release-3.rst).
   * - 17
     - moderate
     - The routing stage does not repeat between clean builds on 8 threads. Release-3 and build
       B1, from byte-equal clock-tree checkpoints, parted at 80% of the detailed router's first
       iteration and ended with other wires on 336 nets. The stage cut before its detailed
       route wrote a different database in each of five runs (8 threads; or 8 for pin access
       and 1 after it): equal guides, places and terminal order, but lists of object ids with
       one entry more or less.
     - Found, not pinned. With the whole session on one thread, pin access included, two pairs
       of runs wrote equal databases, and one pair then also equal databases after the detailed
       router's first iteration on 8 threads; pin access alone on 8 threads repeated its own
       output. The two pairs, run in scratch folders of other path lengths and from other
       command lines, differ from each other, and which of these moves the result is not known. Running
       the stage on one thread up to its detailed route is the remedy these runs point to, at
       about 15 minutes a build; it changes the routing stage and every stage after it, and
       needs two clean builds to show, so release 1.2 keeps the stage as it was.
     - repro-3 (runs/repro-3.rst).

Release 2.0 base
----------------

The plan for release 2.0 was read against release 1.2's records and runs/power-1.rst before its
flow was written, and the first builds of the base were read after it.

.. list-table::
   :header-rows: 1
   :widths: 4 10 34 32 20

   * - No.
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - 18
     - serious
     - Two levels in one make: a ``make signoff`` that built release 1.2 and the new base would
       take seven to eight hours, more than a working session, so neither would ever be signed
       off from one clean run.
     - The base has its own settings (``flow/r2/settings.tcl``), build folder (``build/r2``),
       stage scripts and target (``make signoff-r2``). ``make signoff`` builds release 1.2 until
       one commit makes it build the base alone.
     - base-1, base-2 (runs/base-1.rst).
   * - 19
     - serious
     - The trunk routed first: the detailed router reroutes every regular net that it reads, and
       FIXED wires and dont_touch do not stop it, so a trunk routed ahead of the other nets does
       not stay on M5 and M6.
     - The routing stage ends with ECO 1's trunk passes on the routed and swapped database, each
       pass checked as a whole against the start's markers.
     - base-1.
   * - 20
     - moderate
     - The chain re-order: CI's floorplan check traces the chains on the placed database, and the
       tree stage's distant-sink step buffers the lockup latch's clock from the net of the flop
       ahead of it. A re-order at placement would leave the tree to be built on a stitch that
       does not follow it; one after the distant-sink step, or one that moves the flop ahead of
       the latch, would leave the latch clocked from another leaf.
     - The re-order runs in the tree stage after the tree builder and before the distant-sink
       step and any hold repair, and keeps both ends of each chain, the last core flop ahead of
       the latch, the latch and the ring tail. The stitch at placement stays.
     - base-1: floorplan check 32 of 32 on the placed database, 4,984 hops across clock nets
       cut to 1,029.
   * - 21
     - serious
     - The spares against the tree and scan checks: a dont_touch flop stops the tree builder
       (ODB-0370), a scan flop would join a chain and every scan check counts it, and a flop with
       no clock is an unclocked register to the placed-design check. On base-1 the trunk passes
       also stopped on a dont_touch spare, since they disconnect the pins of every held net.
     - The spare flop is a plain DFFHQNx1, inserted after the stitch, clocked from ``clk`` and
       left free; the combinational spares are dont_touch. The trunk passes lift dont_touch for
       their run and set it again before they write.
     - base-1: placed check in both modes, floorplan check, tree stage and spare check passing.
   * - 22
     - moderate
     - Bounded goals against the release bars: power, cell area and hold cells written as goals
       with bounds would fail ``signoff run --release`` on a near miss and block a release that
       is better than release 1.2 on every figure.
     - Power and cell area stand as goals without bounds in signoff/ccalf_stats_r2.toml, so the
       command records them; the hold cells are counted by scripts/hold_census.sh. The README
       judges the targets.
     - base-1's sign-off run.
   * - 23
     - moderate
     - On base-1 the extracted route lost 27 ps of setup on one 57-load net of the statistics
       queue (-17.7 ps at SS), and release 1.0's ECO round stopped on an endpoint whose name has
       brackets.
     - The base's own swap round takes setup misses first, to a faster threshold, and keeps
       database objects instead of names.
     - base-1: setup -17.7 to +5.2 ps with 7 swaps.
   * - 24
     - moderate
     - On base-1 an SRAM write enable fell from at least +4.4 ps at global route to -7.0 ps on
       the extracted route, and swaps left it at -1.7 ps.
     - The hold repair margin at global route is the measured change, 12 ps.
     - base-2: hold +4.1 ps in sign-off, with 1,044 hold cells against base-1's 669.
