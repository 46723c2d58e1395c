route-6: the clock tree rebuilt on route-5's placement
=======================================================

Scratch runs of the tree stage, and of routing and the ECO for the first variant, on the placed
database of route-5 with the scripts as they were being changed, 3 to 8 threads each. They
decided the clock structure of commit 806c7c4 (Staffa-CCALF plan, Clock structure). None of them
is a release database.

Route-5's tree had three faults with one cause. The correlation array's ICGx1 gates sat by their
enable logic, up to 40 um from the middle of their 576 registers, and drove a long wire to the
first buffer of their trees (96 ps of slew at SS). The gated trees arrived about 100 ps before
the free branches, and the tree builder balanced them with 28 delay buffers a few microns apart
on the trunk, whose short nets routed on M2 to M4.

Variants
--------

All variants move each register gate to the middle of its registers and clone it per region of
the 4 x 2 grid that the free branches use (27 gates and 20 copies), and size it by its load
after the tree (all but four stay ICGx1, with 21 to 38 ps at GCLK on placement estimates).

* e1: gates moved and cloned, and the SRAM gates moved beside their SRAM's clock pin.
* e2: as e1 with ``-balance_levels`` and two buffers in front of each SRAM.
* e3: as e1 with ``-delay_buffer_derate 0``. It still inserted 11 delay buffers, so the option
  does not act on the balancing of gated branches, and the run was stopped.
* e4: as e1, and the delay chains on the trunk replaced by as many buffers below each gate or
  branch buffer that a chain fed (11 delay buffers out, 68 in).
* e5: as e4 with the SRAM gates left by their enable logic.

Figures at the end of the tree stage, on placement estimates, SS for setup and FF for hold in
the flow's view of both modes. The insertion delay and the port registers' spread are from
scripts/clock_report.tcl with clock wires estimated on M5.

=================================== =========== ======== ======== ======== ======== ========
Figure                              route-5     e1       e2       e4       e5       release-1
=================================== =========== ======== ======== ======== ======== ========
Delay buffers on the trunk          28          11       10       0        0        0
Setup after repair                  -2.9 ps     +3.4 ps  +10.0 ps +6.0 ps  +6.2 ps  +2.6 ps
Hold after repair                   -2.1 ps     -1.3 ps  -1.7 ps  -2.2 ps  -1.7 ps  -0.7 ps
Hold buffers of the tree stage      6,590       4,241    5,063    5,976    5,976    1,278
Cells after the tree stage          56,686      54,462   55,292   56,280   56,280   55,323
Mean insertion delay, SS / FF       n/a         337/215  n/a      352/228  352/228  see below
Port registers around the mean, SS  n/a         -23/-1   n/a      0/+35    +1/+34   see below
Worst tree-pin slew, SS             n/a         154 ps   n/a      317 ps   315 ps   see below
=================================== =========== ======== ======== ======== ======== ========

The worst tree-pin slew of e1, e4 and e5 is at the clock input of an SRAM gate. Without the
delay chains a leaf buffer of the top tree drives gates up to 80 um away, and moving the SRAM
gates back to their logic (e5) did not change that. ``repair_clock_nets`` at 60 um, added to the
tree stage for release-1, took the SRAM gates' clock inputs from 168 to 40 ps on M5 estimates,
and the worst tree pin to 62 ps at the ring tree's root, which gets the same repair after its
delay chain.

Route-5's figures in this table come from its own tree stage, which read the functional SDC
alone with ``scan_en`` freed. The first e1 run read the two modes in one session and, on the
second read of the SDC, left the func clocks ideal; it repaired hold against ideal clocks (-372
ps) and lost 300 ps of setup on ``stats_ready``. The tree stage now moves the command scene to
each mode before its SDC is read, and the runs above are after that fix.

Routing and ECO of e1
---------------------

e1 went on through global routing, repair and detailed routing (49 minutes of detailed routing,
with other runs beside it). On extracted parasitics it read +4.8 ps of setup and -5.9 ps of
hold in the flow's view. The trunk rule found 32 wires below M5 on 29 trunk nets (M2 4.8 um,
M3 18.0 um, M4 116.3 um against 1,292 um on M5 and M6)::

    delaynet_5_clk: M4 (151.872 55.536) to (175.377 55.560)
    rule trunk: 32 wires below M5 away from the nets' pins

The 23.5 um M4 wire on ``delaynet_5_clk`` is no short-net artefact. The nets that feed a gate's
clock input routed on M2 to M4 in part, while the nets above them that feed only buffers stayed
on M5 and M6 apart from their pin stubs. The global router keeps a clock net on the clock layers
only when none of its loads is a register clock pin, and a clock gate's CLK is one. Taking the
delay chains out therefore cannot close the rule alone: the last trunk net before each gate must
end at a buffer.

Its ECO was stopped by the system's memory limit while three detailed routers ran at once, and
was not repeated.

A buffer in front of every gate (e6)
------------------------------------

To keep the trunk nets that end at the gates on the clock layers, e6 put a BUFx4 beside each of
the 47 gates, driving its CLK, as a first ECO round on e1's routed database, with the incremental
router rerouting the 606 touched nets. The nets above the new buffers now feed buffers only.
The trunk's wire below M5 fell from 139 to 97 um, but the count of wires away from the pins rose
from 32 to 40::

    eco: 47 clock gates share their clock net
    eco repaired: setup 3.2 ps, hold 3.0 ps, 0 slew and capacitance violations
    rule trunk: 76 trunk nets to 47 gate pins, wire per layer in um: M2 10.9, M3 30.9, M4 55.1, M5 675.6, M6 685.6, M7 4.0
    rule trunk: 40 wires below M5 away from the nets' pins
      delaynet_4_clk: M4 (105.441 63.696) to (107.736 63.720)

The remaining wires are the detailed router's own: M3 and M4 jogs of 0.1 to 2.3 um beside the
via stacks of nets whose global route lies on M5 and M6, and the new stubs between each buffer
and its gate. The change did not close the rule and was not kept.
