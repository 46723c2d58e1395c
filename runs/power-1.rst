power-1: where release 1.2's hold cells and power go
=====================================================

Release 1.2's layout as release-3 built it (a clean build of 90eb558; the ECO's final database,
``build/eco1/flow/final.odb``), measured before any change for release 2.0. The hold cells were
counted with ``scripts/hold_census.sh`` on the parasitics that the signoff release run extracted
(``build/signoff/release/parasitics``), one OpenROAD session for each mode and corner. The power
split is ``scripts/power_split.py`` on the signoff release run's own power table at TT on the
workload (``power/instances.tsv`` and ``report.json``) and the layout's DEF.

::

  CENSUS_BUILD=<release-3 build> scripts/hold_census.sh        9 min on 3 x 4 threads
  python3 scripts/power_split.py --power <run>/power/instances.tsv --report <run>/report.json \
    --def <release-3 build>/eco1/flow/final.def --sram-mw 3.0

The census's worst hold slack in each scene equals the signoff command's slack check on the same
layout (+14.96, +7.78 and +2.43 ps at SS, TT and FF, the same in both modes). The split's groups
add up to the command's 49.548 mW; the script fails when they do not.

Hold cells
----------

All 5,079 hold cells are BUFx2_ASAP7_75t_R (0.0729 um2 each, 370.26 um2 in all). Each is
classed by the pins that it reaches through hold cells only. A cell is needed by the scene in
which its worst hold path, less the delay of every hold cell on that path, is most negative, and
is surplus where that figure is not negative in any scene.

=============== ====== ======== ======= ====== ========
Class           Cells  um2      Needed  FF     Surplus
=============== ====== ======== ======= ====== ========
scan input      3,564  259.82   1,157   1,062  2,407
logic           665    48.48    345     304    320
scan and logic  607    44.25    388     374    219
register D      152    11.08    8       8      144
SRAM input      90     6.56     90      90     0
scan enable     1      0.07     1       0      0
all             5,079  370.26   1,989   1,838  3,090
=============== ====== ======== ======= ====== ========

- 4,987 cells came from the clock tree stage and 92 from the routing stage's repair; the ECO
  rounds and the metal-only ECO added none.
- 1,984 of the 1,989 needed cells are needed in both modes (a scan input is timed for hold in
  ``func`` too), 5 in ``shift`` alone. By corner: 1,838 at FF, 64 at TT, 87 at SS.
- Surplus cells sit in the flow's 8 ps repair margin over the specification's 8 ps: the median
  surplus scan-input cell has 4.5 ps of slack without its hold cells. The 144 surplus register
  cells have 22 to 25 ps, so the clock tree stage's placement estimate misread them.
- SRAM pins (wd 68 cells, addr 17, ce 5): the SRAM's clock arrives 49 ps (median) after the
  launching register's, and each pin needs 30 to 40 ps more data delay, two to three BUFx2.

Needed cells in their scene, quartiles in ps:

=============== ================ ===================== =====================
Class           Skew             Data delay without    Slack without
=============== ================ ===================== =====================
scan input      31.1 34.2 39.3   28.7 29.7 31.5        -11.9 -5.4 -1.9
logic           33.7 40.2 47.2   41.4 57.1 64.2        -39.8 -26.6 -18.3
scan and logic  28.5 31.0 36.1   27.7 28.8 30.1        -6.9 -2.8 -1.3
SRAM input      41.2 48.7 50.2   56.2 58.6 62.0        -39.2 -34.8 -29.7
=============== ================ ===================== =====================

Scan hops: ``flow/scan_reorder.tcl``, run on release 1.2's ``cts.odb`` alone, counted 5,007
hops between flops on different clock nets, and 1,037 once each chain is grouped by clock net. A
one-off parse of the final DEF (not kept) found that none of the 1,901 hops between flops on one
clock net had a hold cell, against 4,144 cells on the 4,982 hops across nets.

Power
-----

At TT on the workload, 49.548 mW, of which 30 mW is the limits' 3 mW for each active SRAM:

========== ======= ========= ======== ======== =======
Group      Cells   Switching Internal Leakage  Total
========== ======= ========= ======== ======== =======
SRAMs      10      0.019     3.029    1.289    34.337
clock      784     1.702     1.514    0.005    3.221
registers  6,939   0.240     4.256    0.019    4.515
logic      43,157  3.720     3.576    0.093    7.389
hold cells 5,079   0.036     0.051    0.0005   0.087
all                5.716     12.426   1.406    49.548
========== ======= ========= ======== ======== =======

(mW; the SRAM total holds the 30 mW. The clock group is every cell that drives a clock net, and
the clock gates; the registers' clock-pin power is theirs.)

========= ====== ====== ============
Vt        Cells  Share  Leakage, mW
========= ====== ====== ============
LVT       11,930 21.32% 0.0306
RVT       37,294 66.65% 0.0038
SLVT      6,735  12.04% 0.0829
========= ====== ====== ============

- The hold cells draw 0.087 mW. Halving them gives back about 185 um2 of area but almost no
  power.
- Leakage of the standard cells is 0.117 mW at TT, so threshold-voltage recovery saves little
  leakage there. In this kit's tables a logic cell's internal energy falls as its threshold
  rises (XNOR2x2 at the first table point: SLVT 0.198, LVT 0.145, RVT 0.134), and the SLVT cells
  draw 1.41 mW of internal power. The scan flop is the exception (SDFHx1 clock pin: LVT 28.1,
  RVT 37.8, SLVT 23.2), so registers keep LVT.
- Repair buffers draw about 2.7 mW: 2,279 ``load_slew`` buffers 1.45 mW, 1,174 ``wire``
  buffers 0.75 mW, the rest 0.5 mW.

Fixes taken into the release 2.0 base
-------------------------------------

- Scan chains re-ordered by clock net inside the clock tree stage, after the tree builder and
  before the distant-sink buffers and any hold repair (``flow/scan_reorder.tcl``).
- Hold repair leaves the clock tree stage and runs only at global route, on routed estimates.
- The kit's delay cells HB1xp67 to HB4xp67 are freed for hold repair alone. HB4xp67 gives
  about 34 ps at FF for 0.102 um2, where the logic and SRAM classes need 20 to 40 ps.
- Logic cells off the critical paths go to a higher threshold voltage after the route (SLVT to
  RVT or LVT, LVT to RVT), where setup at SS keeps the recovery slack; registers, the clock
  network, hold cells and spares stay as built.

Not changed on these figures: the SRAM clock. Its 90 hold cells are 6.6 um2, and an earlier SRAM
clock would take setup time from every SRAM input path to save them. The repair margin stays
8 ps at global route until the routing stage's change to the extracted layout is measured on
the new base.
