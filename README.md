# Staffa-CCALF

Staffa-CCALF is the cross-component ALF statistics engine of a VVC encoder SoC. For every chroma
sample it forms the seven luma differences of the CC-ALF diamond and the chroma residual, sums
their 36 correlation terms over each 32x32 chroma block, measures the squared error of each
candidate filter against filter-off, and sends one record per block to the statistics DMA. The
block `ccalf_stats` is closed flat on ASAP7 at 1.05 GHz with ten fakeram_256x64 SRAMs.

![Final layout](runs/final.png)

The picture is the hand-off layout of run release-3, release 1.2 (`make picture-final`): eight
luma SRAMs in two rows in the west half, the two record SRAMs in the east corners, signal routing
on M2 to M4 in blue and on M5 and M6 in orange.

## Targets and results

RTL freeze: commit 5821819, which release 1.2 carries; the RTL has changed once since, at 1f6b896
(release 1.3, below). Frozen outline: die 199.476 x 154.440 um (30,807 um2), core 195.156 x
150.120 um.

The block is handed off as release 1.2: release 1.0's final database with its clock trunk rerouted
by metal-only ECO 1 (level `ccalf_stats_eco1`) in its second form. All figures are from run
release-3 (runs/release-3.rst) on that level: one uninterrupted `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone of commit 90eb558 with an empty build folder, which built
release 1.0 and the ECO and ended with **SIGNOFF PASS** (30 checks; not applicable: lock, antenna,
levels, record) and every one of the project's own checks passing on the ECO's layout, the three
manufacturability rules included. The release bars, `signoff run signoff/ccalf_stats_eco1.toml
--release` on the same build at commit 42ddda8, gave **SIGNOFF PASS** (31 checks, record 16 of 16;
not applicable: lock, antenna, levels). The block is signed off at release 1.2.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Sustained throughput | 4,096 cycles per CTU | 4,096 | signoff goals |
| Bench runs on the RTL | all pass | 15 of 15 items | signoff bench |
| Gate-level runs | synthesized and final netlist | 22 of 22 | signoff gatesim |
| Mutants | 85% of 30 and 70% of 20 more | 96.7% and 100% caught | signoff mutants |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.1% of branches | signoff coverage |
| Cell count | about 49,000 | 49,659 synthesized, 55,959 in the final layout (45,487 logic cells) | signoff size |
| Setup at SS, `func` | >= 0 | +14.3 ps (TT +130.1, FF +188.3) | signoff slack (estimate through SRAMs) |
| Hold, all corners and modes | >= 0 | +2.4 ps worst (FF, into an SRAM's write enable; an estimate) | signoff slack |
| Setup at SS, `shift` (200 MHz) | >= 0 | +483.4 ps | signoff slack |
| Port skew | 5% of the period from the mean | 19.8 of 47.6 ps (SS) | signoff clocks |
| Clock-pin slew, registers and SRAMs, TT | 60 ps | 39.1 ps | signoff clocks |
| Clock slew at every tree pin, SS / TT / FF | 60 ps | 55.8 / 46.6 / 43.7 ps | own check |
| Utilization of the frozen core | 46% at the start | 50.3% final with tree and repair | own check |
| SLVT share | at most 32% of cells | 12.04% | own check |
| Scan | 16 chains flushed at 200 MHz | 6,938 of 6,938 flops, pass | own check |
| Four-state outputs after reset | none unknown | 0 of 438 samples | own check |
| Reserved M7 tracks | no block wire on them | 0 of 2,271 M7 shapes | own check |
| Clock trunk on M5 and M6 | no trunk wire below M5 | 0 wires away from the pins; 31.3 um below M5 in all, pin stacks included, of 1,177.7 um (release 1.0: 30 wires, 143.2 um) | own check |
| Padding | every padded cell legal with one site each side | 13,392 cells, 0 violations | own check |
| Metal-only ECO | netlist, places, clock tree, pins, outline and layers from V7 up unchanged | 0 cells added, removed, resized or moved; 41 nets rerouted | signoff frozen |
| Routing, DRC, LVS | clean | 0 router violations; drc and lvs pass (below) | signoff routing, drc, lvs |
| Power | reported | 49.5 mW at TT on the workload (estimate) | signoff power |
| Static IR drop | 2% per rail | 0.70% (estimate) | signoff ir |
| Registered faults of the own checks | each caught | 11 of 11 | signoff faults |

Figures that rest on the SRAMs' typical-only timing view are estimates: timing of paths through
the SRAMs, power and IR drop.

What the drc and lvs checks read: the GDS written by the ECO's GDS stage, with each SRAM as an
empty cell taken as its LEF pins (the kit has no SRAM layout). The drc check first compares the
GDS with the database (no wire, via, pin or cell missing or different), then runs the kit's deck
of 258 rules on 64 of the die's 320 windows. It found 21,130 markers in 14 rules that the kit's
stock blocks also break (GATE.ACTIVE.S.4, LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M1.S.6, M4.S.3, M4.S.4,
M4.S.5, M5.S.5, V0.S.1, V1.S.4, V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2), which it counts but does
not judge, and no marker in any other rule. The kit has no LVS deck, so the lvs check traces the
GDS's metal and vias to the cells' pins and checks for shorts, opens, unlabelled ports, n-wells
without a tap and drawings over the cells; no device is extracted.

Flat timing across a hierarchy does not apply: the block is one flat level.

## Release 1.3, not yet signed off

Release 1.3 is to hand off the RTL of commit 1f6b896, where a picture start takes the settings
set that no stored or draining CTU holds (the Staffa-CCALF plan, Settings; the bench's run
`freeset` fails without it), laid out by release 1.2's flow and metal-only ECO 1 with three
changes of the flow:

- Placement copies the two accumulator select registers of the correlation array beside their
  loads (`flow/register_copies.tcl`): synthesis of the new RTL mapped the correlation lanes' A1
  stage about 190 ps slower, and without the copies setup missed by 94 ps at global route
  (runs/release-4.rst).
- The floorplan takes the die and every signal pin from release 1.2's abstract
  (`flow/frozen_pins.tcl`, written by `scripts/frozen_pins.py`), so the outline and pins stay the
  frozen ones whatever the netlist's area.
- The tree stage splits a clock trunk net whose loads slew over 50 ps at SS on the placement
  estimate (the Staffa-CCALF plan, Clock structure); without it, the new RTL's first layout
  failed the clock-slew check at SS with 69.2 ps.

ECO 1 runs as in release 1.2, its hold branches included, so every ECO and metal-change script
in the tree is used by `make signoff`.

Run release-5 (runs/release-5.rst, picture runs/release-5.png) built it at commit 976dc7d, from a
fresh clone with an empty build folder, and continued its ECO stage at 3f55a7c after a script
fault. The signoff command gave **SIGNOFF FAIL**: 29 checks passed and the clocks check failed on
one item, the port skew of `clk`
at SS in `func`, where one port register (`u_luma_store.write_enable[0][2]_reg`, beside its SRAM's
write enable at the south edge) is clocked 57.8 ps after the port registers' mean against a limit
of 47.6 ps (TT 46.0, FF 40.0 ps pass). Every other check passed, the rebuilt check on views
published from the same build among them, and so did every own check on the ECO's layout. Its
figures against release 1.2, the signoff command's unless named:

| Figure | Release 1.2 (release-3) | Release-5 |
|---|---|---|
| Setup at SS / TT / FF, `func` | +14.3 / +130.1 / +188.3 ps | +11.4 / +134.5 / +189.8 ps |
| Hold, worst | +2.4 ps (FF, into an SRAM's write enable; an estimate) | +2.3 ps (FF, `scan_in[7]` into a flop's scan input) |
| Setup at SS, `shift` | +483.4 ps | +465.5 ps |
| Port skew of `clk`, SS / TT / FF (limit 47.6 ps) | 19.8 / 16.9 / 15.4 ps | **57.8** / 46.0 / 40.0 ps |
| `clk` insertion delay, SS / TT / FF | 306 / 228 / 184 ps | 321 / 239 / 192 ps |
| Clock slew at every tree pin, SS / TT / FF (own check) | 55.8 / 46.6 / 43.7 ps | 57.0 / 46.1 / 42.6 ps |
| Cells synthesized; in the final layout | 49,659; 55,959 | 49,956; 56,423 |
| Cell area | 7,717.8 um2 | 7,769.7 um2 |
| Utilization of the frozen core (own check) | 50.3% | 50.5% |
| SLVT share (own check) | 12.04% | 9.72% |
| Scan flops flushed (own check) | 6,938 | 6,951 |
| Trunk wires below M5 away from the pins (own check): before ECO 1 / after | 30 / 0 | 24 / 0 |
| Power at TT on the workload; static IR drop, VDD (estimates) | 49.5 mW; 0.70% | 49.7 mW; 0.70% |
| LEF abstract (outline, pins, obstructions) | | equal to release 1.2's |

So release 1.2 stays the hand-off: the target table above, the committed views, runs/signoff.csv
and the integration notes are release 1.2's, and signoff/pending lists the port skew and the
rebuilt check. The tree stage had hung that register about 60 um from its driver, behind two
wire-repair buffers that stand beside the driver; the register sits in the south-west corner
beside its SRAM, where no clock buffer stands, and is the first flop of scan chain 1.
The tree stage now gives a register more than 40 um from its clock buffer a buffer of its own
beside it, fed one level up (the Staffa-CCALF plan, Clock structure). On release-5's placement,
in the tree stage alone, that register's estimated arrival at SS went from 72.1 to 27.5 ps after
the registers' mean, with setup and hold after the tree unchanged (runs/release-5.rst); no full
build with it has run, so the item stays open until the next `make signoff` passes.

## Release 2.0 base, in development

Release 2.0 is to rebuild the base layers with the same outline and pins, with fewer hold cells,
less area and power, the trunk rule and hold met inside the flow, spare cells for metal-only ECOs,
and a routing stage that repeats. Its flow (`flow/r2/`, `flow/spare_cells.tcl`,
`flow/scan_reorder.tcl`) builds in `build/r2` with `make signoff-r2` and is signed off on the level
`ccalf_stats_r2`; it is not part of `make signoff` or CI, and no build of it has passed. What the
base changes and why is in the Staffa-CCALF plan (Release 2.0 base), from the measurements of
release 1.2 in runs/power-1.rst. Base-1 and base-2 were built from the RTL before the settings-set
change (1f6b896), and the base's placement script (`flow/r2/place.tcl`) does not make the
accumulator select copies that release 1.3 needed to meet setup, so `make signoff-r2` on the
current RTL has not been run and may miss setup.

The first build, base-1 (runs/base-1.rst), ran through sign-off: SIGNOFF FAIL on one hold miss
(-0.36 ps at FF into an SRAM's write enable, an estimate) and on fault and record items that follow
from it or from a development run; the trunk rule (4 stubs) and clock slew at the tree pins (84.7
ps at SS) fail among the own checks. Its figures against release 1.2:

| Figure | Release 1.2 | Base-1 | Base-2 | Target of release 2.0 |
|---|---|---|---|---|
| Hold cells | 5,079 | 669 | 1,044 | at most 2,540 |
| Hold-cell area | 370.3 um2 | 68.2 um2 | 106.5 um2 | at most 185.1 um2 |
| Cell area, spares included | 7,717.81 um2 | 7,469.70 um2 | 7,507.4 um2 | below 7,717.81 um2 |
| Power at TT on the workload (estimate) | 49.55 mW | 49.48 mW | 49.48 mW | at most 49.0 mW |
| SLVT share | 12.04% | 7.62% | 7.33% | below 12.04% |
| Setup at SS / hold, worst | +14.3 / +2.4 ps | +5.3 / -0.36 ps | +2.6 / +4.1 ps | not negative |

Base-2, a second build with the hold repair margin at global route raised to 12 ps, passed the
slack check (SIGNOFF FAIL on fault and record items only). Open on the base:
the trunk net that slews at 84.7 ps (the tree stage now splits heavy trunk nets; on base-3 the
placement estimate fell to 47.8 ps, and base-3 has not been routed through), the trunk passes' 4 stubs (the passes now block what the rule's report
names in the next pass; no such pass has run yet), power 0.48 mW
above its target (the spare flops add 0.07 mW; no fix found yet), and two clean builds writing
equal final databases and views, which no run has shown yet (synthesis, placement and the clock
tree repeated byte for byte in a second checkout).

## Release 1.2

Release 1.2 is commit 42ddda8, and `make signoff` there rebuilds it as released, with the RTL
before the settings-set change. Its scripts, views and configurations are those of commit
90eb558, at which release-3's `make signoff` ran; 42ddda8 adds the figures that run recorded
(runs/signoff.csv), and the release bars ran there on the same build. Release 1.3 runs the same
ECO on the new RTL, after the changes of the flow named above.

Release 1.2 keeps every cell, place, pin and connection of release 1.0 and reroutes the 32 nets of
the clock trunk (eco/trunk_eco.sh, runs/eco1.rst). Their guides are rebuilt on M5 and M6, M1 to M4
are blocked around them except in a window at each pin, and every other net is held as fixed
metal. New against release 1.1: the trunk nets are routed in seven groups, one OpenROAD run a
group, so that no two nets routed together have pins within 0.9 um of each other, and each run
opens windows only at its own group's pins; each pass is checked with the router's own
design-rule check against release 1.0's markers, a held neighbour that a new marker names is
routed again with its trunk net's group, and a marker that comes back after its nets were routed
together is blocked in the next pass; the data nets into the ring node's commit acknowledge and
status request synchronizers get an open branch of about 14 um of wire for hold
(eco/hold_branch.tcl), drawn by the router and checked like a pass; and every OpenROAD run goes
with address-space randomisation off. On release-3 the ECO took four passes and two branch runs
(1 h 37 min).

| Figure | Release 1.0 (same build) | Release 1.1 (release-2) | Release 1.2 (release-3) |
|---|---|---|---|
| Trunk wires below M5 away from the pins | 30 | 4 | 0 |
| Trunk wire on M2 / M3 / M4 | 5.7 / 40.6 / 96.9 um | 4.1 / 15.5 / 13.4 um | 2.4 / 14.6 / 14.3 um |
| Trunk wire on M5 and M6 | 828.2 um | 1,144 um | 1,146 um |
| Cells added, removed, resized or moved | n/a | 0 | 0 |
| Nets rerouted (frozen check) | n/a | 32 | 41 |
| Setup at SS, `func` | +14.3 ps | +8.1 ps | +14.3 ps |
| Hold, worst | +3.5 ps | +0.16 ps | +2.4 ps (estimate) |
| Port skew, `clk`, SS | 18.7 ps | 21.9 ps | 19.8 ps |
| Clock slew at every tree pin, SS / TT / FF | not run | 55.7 / 46.5 / 43.6 ps | 55.8 / 46.6 / 43.7 ps |
| `clk` insertion delay, SS / TT / FF | 305 / 227 / 183 ps | 307 / 228 / 184 ps | 306 / 228 / 184 ps |

Release 1.0's column is release-3's own release 1.0 layout (its slack and clocks checks and the
trunk rule, runs/release-3.rst); release 1.1's is release-2's build.

Signed off by the signoff command on the ECO's level: function, coverage and mutants, equivalence,
crossings, the frozen table, timing in `func` and `shift` at SS, TT and FF with port budgets, skew
and slew, electrical limits, placement, routing, power grid, IR drop, DRC and LVS as described
above, the committed views (rebuilt, against views from another clean build) and the registered
faults. The project's own checks pass on the ECO's layout: the three manufacturability rules
(reserved M7 tracks, clock trunk, padding), clock slew at every tree pin, scan flush, four-state
outputs, SLVT share and utilization. signoff/pending lists only release 1.0's trunk rule, which
the hand-off level does not carry.

Open:

- The hold margin is +2.4 ps (FF, a path into an SRAM whose timing view is typical only, so an
  estimate); the commit handshake's crossing, the worst on release 1.0 and 1.1, has its margin
  from a branch of fixed length (below).
- The routing stage does not repeat between clean builds (runs/repro-3.rst); the rebuilt check
  passed, but the layouts of two builds differ in the wires of a few hundred nets.
- tb/pending: none.

## Release 1.1

Release 1.1 is commit 938fc37 (runs/release-2.rst). Its ECO routed all trunk nets in one run and
left 4 trunk wires below M5 away from the pins, stubs that ran into the window of another trunk
net's pin; its hold margin was +0.16 ps. Its release run built release 1.0 at 807f1b3 and ran the
ECO and the sign-off at b592146 in the same folder; that sign-off failed the rebuilt check against
views from another build, and the release bars, with the views published from it, gave SIGNOFF
PASS with the trunk rule in signoff/pending. `make` at later commits builds release 1.2's ECO
in its place, since their ECO scripts differ; release 1.2 replaces it.

## Release 1.0

Release 1.0 is commit e650df8. Its layout is release-1's, and `make signoff-release1` signs it off
alone with signoff/ccalf_stats.toml; its trunk rule stays in signoff/pending
(`ccalf_stats.check_rules`, 30 wires). Release-1 ran `make signoff` at commit 806c7c4 and, after
its first ECO stage stopped, continued in the same folder at commit 8191ff3; the release bars
(`signoff run --release`) passed at commit 91a4ed2 on that build with 30 checks. A clean build of
release 1.0 at e650df8 reproduced its layout in every main figure but failed sign-off's rebuilt
check on the SDC views, which named another reference register (runs/repro-1.rst); the views now
name theirs by a rule that does not depend on sub-picosecond differences (Staffa-CCALF plan,
Modes). The committed views are the hand-off level's (release 1.2's), so release 1.0's
configuration does not list them.

## Known weaknesses and unchecked items

- The clock trunk rule is open on release 1.0 (signoff/pending, 30 wires) and was on release 1.1
  (4 stubs); release 1.2 meets it (runs/release-3.rst).
- The hold margin is thin: +3.5 ps on release 1.0, +0.16 ps on release 1.1, +2.4 ps on
  release 1.2 (FF, into an SRAM with a typical view only, so an estimate), and +2.3 ps on
  release-5's layout of release 1.3 (FF, from `scan_in[7]`). A metal-only ECO adds
  no cell; release 1.2's hold branches, open wires added for their capacitance, give the commit
  handshake's crossing its margin, with a length (14 um) chosen on one layout, not computed from
  each build's slack. The incremental detailed route of release 1.0's timing ECO stopped on flop
  pins without access points (DRT-1231), so that ECO mends hold by threshold-voltage swaps alone
  and routes nothing unless `ECO_ROUTE=1`.
- The routing stage does not repeat between clean builds on 8 threads. Release-3 and build B1
  had byte-equal checkpoints through the clock tree and equal stage logs up to 70% of the
  detailed router's first iteration, then differed in the wires of 336 nets (runs/repro-3.rst;
  repro-1 found 421 for release 1.0). The stage's part before the detailed route, cut off and
  repeated, wrote a different database each time on 8 threads, and on one thread for global
  routing and repair alone, but equal databases with the whole session on one thread, pin access
  included, and then, in two such runs, equal databases after the detailed router's first
  iteration on 8 threads as well. Running the stage on one thread up to its detailed route is the
  remedy these runs point to; it is not applied, and whether the whole stage then repeats
  between two clones is not shown. Address randomisation is off in
  every OpenROAD run.
- The router holds the ECO's fixed nets, which it sees as special nets, to fewer rules than
  regular ones, and reported one marker between two nets that it had routed together as clean,
  so the ECO checks every pass with the router's own design-rule check, routes the named
  neighbours again and blocks a marker that comes back. That check takes about 28 GB, so nothing
  large may run beside the ECO stage, and the stage took 1 h 37 min on release-3 (four passes of
  seven group runs each, and two branch runs).
- The ECO stage's own log (`build/eco1/flow/final.log`) did not survive in release 1.1 and on
  build B1, where the GDS stage after it wrote its log under the same name. Since commit 90eb558
  the GDS stage logs to `build/eco1/flow/final_gds.log`, and release-3's ECO log survived.
- The committed views come from another clean build (B1) than the release run, and the rebuilt
  check passed on them: the LEF and SDC views are equal, the Liberty views differ only in digits
  that the check does not count (runs/repro-3.rst). Release-2 had failed that check on the port
  capacitances and the SDC reference. The `clk` reference of the SDC views lies 0.08 ps inside
  the 1 ps band that picks it, and the `ring_clk` reference is simply the register nearest the
  mean, so a tenth of a picosecond in the tree's arrivals can change the SDC views' text
  (runs/eco1.rst, t27).
- The flow picks one register as the port budgets' reference for both corners, where sign-off
  picks one at each corner, so the flow's hold on the input ports can differ from sign-off's by a
  few picoseconds.
- One mutant of signoff's draw survives: the reset value of the Cr slot-free flag in the
  statistics queue stuck at 1. It changes no port, because the flag is reloaded on the first edge
  after the reset ends, before any block can end. A throwaway trace of every output over all
  eleven runs, and over a reset with the Cr queue full, showed no difference.
- Two cases of the specification cannot be driven on purpose from the ports and are not tested: a
  sticky STATUS bit set and cleared in the same ring cycle, and a STATUS read in the cycle the
  status word is renewed.
- A commit that the core had acknowledged just before a core reset is lost (the specification says
  so, and the configured bit shows it). The bench's reset sweep sees it at 35 of 84 offsets.
- After a framing error that discards the CTU to the left, column -1 of the next CTU is undefined,
  and the bench compares only the headers of such records. No run produces the case.
- The pins of a bus are not in bit order along the edge (doc/pins.rst), since the pin placer did
  not keep it; the frozen pins were left as they are.
- The flow has no metal fill: the kit's flow defines none for ASAP7, and the drc check passed
  without it.
- Every stage hashes the whole settings file, so a change to any setting reruns synthesis and
  everything after it.
- Until the switch, the base's stage scripts in `flow/r2/` repeat most of release 1.2's
  (`flow/place.tcl`, `flow/cts.tcl`, `flow/route.tcl`, `flow/views.tcl`), which stay as they were
  built; the switch retires the older copies.
- Synthesis maps the flat design in one ABC run, so an edit anywhere can move the mapping of
  unrelated logic: the settings-set change left the correlation lanes' A1 stage about 190 ps
  slower at synthesis (runs/release-4.rst). The accumulator select copies at placement gave the
  margin back on that build; the next RTL edit can move another path in the same way.
- The bench's run `freeset` judges that luma has stopped by 2,000 quiet core cycles, so a stall
  that ends later is not told apart from a stop; the set that a picture takes shows only through
  its records (count and coefficients); and it runs one seed with fixed picture shapes.
- The bench models the ring reset window more strictly than the Staffa-CCALF interface states
  (headers at ring edges 1 to 3 after `ring_rst_n` rises not executed, edge 4 either, where the
  interface gives edge 1 not executed, edge 2 either and edge 3 on executed). No run places a
  header at edges 2 to 4, so neither the bench's model nor the interface's statement of those
  edges is tested.
- Code repeated across scripts: `flow/register_copies.tcl` repeats the 12 lines of the small-region
  merge of `flow/cts.tcl`, and the trunk-net split of `flow/cts.tcl` is a copy of the release 2.0
  base's in `flow/r2/cts.tcl`.
- ECO 1's stage can go on after a stop at a pass's design-rule check (`ECO_RESUME_PASS`), keeping
  the earlier passes' files; that is sound only while the passes' inputs are unchanged, which the
  stage does not check. Release-5 went on so once (runs/release-5.rst).
- The spare-cell check allows 10% fewer clusters than the share gives, for the logic cells that
  repair adds, so it would pass a layout that lost up to five whole clusters from the end of the
  numbering; one cell removed fails it.

## Using the repository

Tools it needs, all on the machine: the `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

The test command, which CI runs:

    make ci

It runs `signoff run signoff/ccalf_stats.toml --only lock,design,bench,coverage,mutants`, the unit
benches, the four-state check, the flow through placement with its placed-design and floorplan
checks, and `signoff run --early` on the placed database.

| Target | Builds |
|---|---|
| `make` | release 1.0's flow to its final layout and views, then metal-only ECO 1 with its GDS and views |
| `make views` | release 1.0's flow and views alone, under `build/flow` |
| `make eco1-trunk`, `eco1-final`, `eco1-views` | the ECO on release 1.0's final database, its GDS, its views, under `build/eco1/flow` |
| `make signoff` | the flow and the ECO, then the signoff command on `ccalf_stats_eco1` and the project's own checks on the ECO's layout (`flow/signoff.sh`); fails on any failure that signoff/pending does not list; 3 h 28 min on 8 threads in release-3; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make signoff-release1` | the same for release 1.0's final layout alone (signoff/ccalf_stats.toml) |
| `make publish-views` | copies the ECO's LEF, Liberty and SDC views into `views/` and renews doc/pins.rst |
| `make place`, `make early` | the flow through placement, and `signoff run --early` on it |
| `make picture`, `make picture-final` | pictures of the placed and of the hand-off layout |
| `make signoff-r2` | the release 2.0 base in `build/r2`, the signoff command on `ccalf_stats_r2` and the own checks with the spare-cell check |
| `make r2-place`, `r2-cts`, `r2-route`, `r2-eco`, `r2-trunk`, `r2-final`, `r2-views` | the base's stages one by one |

Hand-off views of release 1.2, with the stage that builds each:

| View | Path | Stage |
|---|---|---|
| Routed database | `build/eco1/flow/final.odb` | `eco1-trunk` (eco/trunk_eco.sh) |
| GDS | `build/eco1/flow/final.gds` | `eco1-final` |
| Netlist | `build/eco1/flow/views/ccalf_stats.v` | `eco1-views` (flow/abstract.tcl) |
| SPEF, SS / TT / FF | `build/eco1/flow/views/ccalf_stats_{SS,TT,FF}.spef` | `eco1-views` (flow/views.tcl) |
| Liberty, SS / TT / FF | `build/eco1/flow/views/ccalf_stats_{SS,TT,FF}.lib`, committed in `views/` | `eco1-views` (flow/views.tcl) |
| LEF abstract | `build/eco1/flow/views/ccalf_stats.lef`, committed in `views/` | `eco1-views` (flow/abstract.tcl) |
| SDC, `func` and `shift` | `build/eco1/flow/views/ccalf_stats_{func,shift}.sdc`, committed in `views/` | `eco1-views` (flow/views.tcl) |
| Rule reports | `build/eco1/signoff/rules.rpt`, excerpt in runs/release-3.rst | `signoff` (scripts/check_rules.tcl) |

`views/` holds the views of build B1, the first clean build of release 1.2's scripts, copied by
`make publish-views`; sign-off holds each committed view equal to the one just built, and
release-3, a second clean build, passed that check. New scripts: scripts/route_cut.sh and
scripts/db_order_dump.tcl cut the routing stage before its detailed route and dump a database in
its own order, for the repeat tests of runs/repro-3.rst. doc/integration.rst is for the chip integrator.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `ccalf_stats` |
| `tb/`, `model/` | top-level testbench, reference model, simulation models of the kit's SRAM and clock gate |
| `tests/` | unit benches, the four-state bench, faults that each own check must catch |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | one Tcl script per stage, settings by stage |
| `eco/` | metal-only ECO 1 on release 1.0's final database |
| `scripts/` | the project's own checks and helpers of the flow |
| `signoff/` | sign-off configuration with the specification's locked limits, pending items |
| `views/` | the committed LEF abstract, Liberty models and SDC of release 1.2 |
| `doc/` | plan (specification), interface, integration notes with the pin table, design review |
| `runs/` | run table, run records, layout pictures, recorded sign-off figures |
