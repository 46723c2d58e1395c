# Staffa-CCALF

Staffa-CCALF is the cross-component ALF statistics engine of a VVC encoder SoC. For every chroma
sample it forms the seven luma differences of the CC-ALF diamond and the chroma residual, sums
their 36 correlation terms over each 32x32 chroma block, measures the squared error of each
candidate filter against filter-off, and sends one record per block to the statistics DMA. The
block `ccalf_stats` is closed flat on ASAP7 at 1.05 GHz with ten fakeram_256x64 SRAMs.

![Final layout](runs/final.png)

The picture is the hand-off layout of run release-6, release 1.3 (`make picture-final`): eight
luma SRAMs in two rows in the west half, the two record SRAMs in the east corners, signal routing
on M2 to M4 in blue and on M5 and M6 in orange.

## Targets and results

RTL freeze: commit 5821819. The RTL has changed once since, at 1f6b896, where a picture start
takes the settings set that no stored or draining CTU holds (the Staffa-CCALF plan, Settings).
Frozen outline: die 199.476 x 154.440 um (30,807 um2), core 195.156 x 150.120 um, and the 250
signal pins of release 1.2's abstract.

The block is handed off as release 1.3: the RTL of 1f6b896 laid out by the flow, with its clock
trunk rerouted by metal-only ECO 1 (level `ccalf_stats_eco1`). All figures are from run
release-6 (runs/release-6.rst) on that level. `make signoff SIGNOFF_FLAGS=--record` in a fresh
clone of commit e6d5ac4 with an empty build folder built the layout and the ECO and was ended at
the start of its sign-off, since the committed views were still release 1.2's. The views were
published from that build (commit abc78d7), and `make signoff SIGNOFF_FLAGS=--record` at that
commit, in the same folder with every stage current, gave **SIGNOFF PASS** (30 checks; not
applicable: lock, antenna, levels, record), with every one of the project's own checks passing
on the ECO's layout, the three manufacturability rules included. The release bars, `signoff run signoff/ccalf_stats_eco1.toml
--release` on the same build at commit a190a51, gave **SIGNOFF PASS** (31 checks, record 16 of 16;
not applicable: lock, antenna, levels). The block is signed off at release 1.3.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Sustained throughput | 4,096 cycles per CTU | 4,096 | signoff goals |
| Bench runs on the RTL | all pass | 16 of 16 items | signoff bench |
| Gate-level runs | synthesized and final netlist | 24 of 24 | signoff gatesim |
| Mutants | 85% of 30 and 70% of 20 more | 96.7% and 100% caught | signoff mutants |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.1% of branches | signoff coverage |
| Cell count | about 49,000 | 49,956 synthesized, 56,433 (45,718 logic cells) in the final layout | signoff size |
| Setup at SS, `func` | >= 0 | +15.8 ps (TT +128.0, FF +184.3) | signoff slack (estimate through SRAMs) |
| Hold, all corners and modes | >= 0 | +1.8 ps worst (FF, `scan_in[7]` into a flop's scan input) | signoff slack |
| Setup at SS, `shift` (200 MHz) | >= 0 | +457.8 ps | signoff slack |
| Port skew | 5% of the period from the mean | 27.9 of 47.6 ps (SS) | signoff clocks |
| Clock-pin slew, registers and SRAMs, TT | 60 ps | 47.1 ps | signoff clocks |
| Clock slew at every tree pin, SS / TT / FF | 60 ps | 57.8 / 47.1 / 43.1 ps | own check |
| Utilization of the frozen core | 46% at the start | 50.5% final with tree and repair | own check |
| SLVT share | at most 32% of cells | 9.05% | own check |
| Scan | 16 chains flushed at 200 MHz | 6,951 of 6,951 flops, pass | own check |
| Four-state outputs after reset | none unknown | 0 of 438 samples | own check |
| Reserved M7 tracks | no block wire on them | 0 of 2,278 M7 shapes | own check |
| Clock trunk on M5 and M6 | no trunk wire below M5 | 0 wires away from the pins; 30.7 um below M5 in all, pin stacks included, of 1,262.7 um (before the ECO: 33 wires, 101.5 um) | own check |
| Padding | every padded cell legal with one site each side | 13,572 cells, 0 violations | own check |
| Metal-only ECO | netlist, places, clock tree, pins, outline and layers from V7 up unchanged | 0 cells added, removed, resized or moved; 45 nets rerouted | signoff frozen |
| Routing, DRC, LVS | clean | 0 router violations; drc and lvs pass (below) | signoff routing, drc, lvs |
| Power | reported | 49.7 mW at TT on the workload (estimate) | signoff power |
| Static IR drop | 2% per rail | 0.70% on VDD, 0.50% on VSS (estimate) | signoff ir |
| Registered faults of the own checks | each caught | 11 of 11 | signoff faults |

Figures that rest on the SRAMs' typical-only timing view are estimates: timing of paths through
the SRAMs, power and IR drop.

What the drc and lvs checks read: the GDS written by the ECO's GDS stage, with each SRAM as an
empty cell taken as its LEF pins (the kit has no SRAM layout). The drc check first compares the
GDS with the database (no wire, via, pin or cell missing or different), then runs the kit's deck
of 258 rules on 64 of the die's 320 windows. It found 20,887 markers in 14 rules that the kit's
stock blocks also break (GATE.ACTIVE.S.4, LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M1.S.6, M4.S.3, M4.S.4,
M4.S.5, M5.S.5, V0.S.1, V1.S.4, V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2), which it counts but does
not judge, and no marker in any other rule. The kit has no LVS deck, so the lvs check traces the
GDS's metal and vias to the cells' pins and checks for shorts, opens, unlabelled ports, n-wells
without a tap and drawings over the cells; no device is extracted.

Flat timing across a hierarchy does not apply: the block is one flat level.

## Release 1.3

Release 1.3 is commit a190a51. Against release 1.2 it carries the RTL of 1f6b896 (the bench's run
`freeset` fails without it) and four changes of the flow, each described in the Staffa-CCALF plan:

- Placement copies the two accumulator select registers of the correlation array beside their
  loads (`flow/register_copies.tcl`), because synthesis of the new RTL mapped the correlation
  lanes' A1 stage about 190 ps slower, and setup missed by 94 ps at global route without them.
- The floorplan takes the die and every signal pin from release 1.2's abstract
  (`flow/frozen_pins.tcl`, written by `scripts/frozen_pins.py`), so the outline and pins stay the
  frozen ones whatever the netlist's area.
- The tree stage splits a clock trunk net whose loads slew over 50 ps at SS on the placement
  estimate (the Staffa-CCALF plan, Clock structure).
- The tree stage gives a register more than 40 um from its clock buffer a buffer of its own
  beside it, fed one level up, which holds the port skew of the luma store's write-enable
  registers at the south and north edges.

ECO 1 runs as in release 1.2, its hold branches included, so every ECO and metal-change script
in the tree is used by `make signoff`. The runs that found these changes are release-4 and
release-5 (runs/). Commits after a190a51 change documents, comments and configuration headers
only; a stage hashes its scripts' whole text, so a build folder of a190a51 runs ECO 1 and the
stages after it again at a later commit. Figures of the two releases, the signoff command's unless named:

| Figure | Release 1.2 (release-3) | Release 1.3 (release-6) |
|---|---|---|
| Setup at SS / TT / FF, `func` | +14.3 / +130.1 / +188.3 ps | +15.8 / +128.0 / +184.3 ps |
| Hold, worst | +2.4 ps (FF, into an SRAM's write enable; an estimate) | +1.8 ps (FF, `scan_in[7]` into a flop's scan input) |
| Setup at SS, `shift` | +483.4 ps | +457.8 ps |
| Port skew of `clk`, SS / TT / FF (limit 47.6 ps) | 19.8 / 16.9 / 15.4 ps | 27.9 / 23.7 / 21.7 ps |
| `clk` insertion delay, SS / TT / FF | 306 / 228 / 184 ps | 321 / 239 / 193 ps |
| Clock slew at every tree pin, SS / TT / FF (own check) | 55.8 / 46.6 / 43.7 ps | 57.8 / 47.1 / 43.1 ps |
| Cells synthesized; in the final layout | 49,659; 55,959 | 49,956; 56,433 (45,718 logic cells) |
| Cell area | 7,717.8 um2 | 7,771.6 um2 |
| Utilization of the frozen core (own check) | 50.3% | 50.5% |
| SLVT share (own check) | 12.04% | 9.05% |
| Scan flops flushed (own check) | 6,938 | 6,951 |
| Trunk wires below M5 away from the pins (own check): before ECO 1 / after | 30 / 0 | 33 / 0 |
| Power at TT on the workload; static IR drop, VDD (estimates) | 49.5 mW; 0.70% | 49.7 mW; 0.70% |
| LEF abstract (outline, pins, obstructions) | frozen at release 1.2 | equal to release 1.2's |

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
outputs, SLVT share and utilization. At release 1.2, signoff/pending listed only release 1.0's
trunk rule, which the hand-off level does not carry.

## Release 1.1

Release 1.1 is commit 938fc37 (runs/release-2.rst). Its ECO routed all trunk nets in one run and
left 4 trunk wires below M5 away from the pins, stubs that ran into the window of another trunk
net's pin; its hold margin was +0.16 ps. Its release run built release 1.0 at 807f1b3 and ran the
ECO and the sign-off at b592146 in the same folder; that sign-off failed the rebuilt check against
views from another build, and the release bars, with the views published from it, gave SIGNOFF
PASS with the trunk rule in signoff/pending. `make` at later commits builds their own ECO in its
place, since the ECO scripts differ; release 1.2 replaced it.

## Release 1.0

Release 1.0 is commit e650df8. Its layout is release-1's, and `make signoff-release1` at that
commit signs it off alone with signoff/ccalf_stats.toml, with its trunk rule (30 wires) in
signoff/pending. Release-1 ran `make signoff` at commit 806c7c4 and, after
its first ECO stage stopped, continued in the same folder at commit 8191ff3; the release bars
(`signoff run --release`) passed at commit 91a4ed2 on that build with 30 checks. A clean build of
release 1.0 at e650df8 reproduced its layout in every main figure but failed sign-off's rebuilt
check on the SDC views, which named another reference register (runs/repro-1.rst); the views now
name theirs by a rule that does not depend on sub-picosecond differences (Staffa-CCALF plan,
Modes). The committed views are the hand-off level's, so the configuration of release 1.0's
level does not list them.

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

## Known weaknesses and unchecked items

- The clock trunk rule is met only after metal-only ECO 1. The flow's own final layout breaks it
  (33 wires in release-6, listed in signoff/pending under the base level `ccalf_stats`), and so
  did release 1.0's (30) and release 1.1's ECO (4 stubs).
- The hold margin is thin: +1.8 ps on release 1.3 (FF, from `scan_in[7]` into a scan input of
  the chroma input buffer, whose minimum budget is 0 ps from the mean clock arrival), +2.4 ps on
  release 1.2 (FF, into an SRAM with a typical view only, so an estimate), +0.16 ps on
  release 1.1 and +3.5 ps on release 1.0. A metal-only ECO adds no cell, so ECO 1's hold
  branches, open wires added for their capacitance, give the commit handshake's crossing its
  margin, with a length (about 14 um) chosen on one layout, not computed from each build's slack.
  The incremental detailed route of the flow's timing ECO (`flow/eco.tcl`) stopped on flop pins
  without access points (DRT-1231), so that ECO mends hold by threshold-voltage swaps alone and
  routes nothing unless `ECO_ROUTE=1`.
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
  large may run beside the ECO stage. The stage took 1 h 37 min on release-3 (four passes of
  seven group runs each, and two branch runs) and 1 h 05 min on release-6 (five passes of eight).
- The committed views of release 1.3 come from the build that was signed off (run release-6), so
  its rebuilt check compared that build with its own views. A second clean build of 796bcc3
  through `make eco1-views` (runs/release-6.rst) passed `signoff run --only rebuilt` against them,
  with equal LEF and SDC views, although its routed database differed from release-6's. Only the
  rebuilt check ran on that build. For release 1.2 the views came from another
  clean build (B1) and the check passed on them, with equal LEF and SDC views and Liberty views
  that differed only in digits the check does not count (runs/repro-3.rst); release-2 had failed
  it on the port capacitances and the SDC reference. The `clk` reference of release 1.3's SDC
  views, `u_cand_dist.g_lane[1].u_lane.error[0]_reg/CLK`, lies 0.83 ps inside the 1 ps band that
  picks it (0.17 ps from the mean; run release-6's views stage log, runs/release-6.rst; 0.72 ps
  on the second clean build). The `ring_clk` reference is simply the register nearest the mean,
  so a change in the tree's arrivals that brings another ring-clock register nearer changes the
  SDC views' text.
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
- Until the switch, the base's stage scripts in `flow/r2/` repeat most of the flow's own
  (`flow/place.tcl`, `flow/cts.tcl`, `flow/route.tcl`, `flow/views.tcl`); the switch retires the
  older copies.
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
  stage does not check. Release-5 went on so once (runs/release-5.rst); release-6 ran without it.
- The far-sink distance of the tree stage (40 um) was set on one placement, release-5's, where
  the four write-enable registers it catches stood 44 to 62 um from their clock buffers and the
  next register 31 um. Another placement can leave a register just under the distance with a
  long wire.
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
| `make` | the flow to its final layout and views, then metal-only ECO 1 with its GDS and views |
| `make views` | the flow's final layout and views alone, before ECO 1, under `build/flow` |
| `make eco1-trunk`, `eco1-final`, `eco1-views` | the ECO on the flow's final database, its GDS, its views, under `build/eco1/flow` |
| `make signoff` | the flow and the ECO, then the signoff command on `ccalf_stats_eco1` and the project's own checks on the ECO's layout (`flow/signoff.sh`); fails on any failure that signoff/pending does not list; about 2 h 35 min on 8 threads in release-6 (2 h 11 min to the sign-off, 22 min of sign-off and own checks); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make signoff-release1` | the same for the flow's final layout before ECO 1 alone (signoff/ccalf_stats.toml, the level of release 1.0), whose trunk rule signoff/pending lists |
| `make publish-views` | copies the ECO's LEF, Liberty and SDC views into `views/` and renews doc/pins.rst |
| `make place`, `make early` | the flow through placement, and `signoff run --early` on it |
| `make picture`, `make picture-final` | pictures of the placed and of the hand-off layout |
| `make signoff-r2` | the release 2.0 base in `build/r2`, the signoff command on `ccalf_stats_r2` and the own checks with the spare-cell check |
| `make r2-place`, `r2-cts`, `r2-route`, `r2-eco`, `r2-trunk`, `r2-final`, `r2-views` | the base's stages one by one |

Hand-off views of release 1.3, with the stage that builds each:

| View | Path | Stage |
|---|---|---|
| Routed database | `build/eco1/flow/final.odb` | `eco1-trunk` (eco/trunk_eco.sh) |
| GDS | `build/eco1/flow/final.gds` | `eco1-final` |
| Netlist | `build/eco1/flow/views/ccalf_stats.v` | `eco1-views` (flow/abstract.tcl) |
| SPEF, SS / TT / FF | `build/eco1/flow/views/ccalf_stats_{SS,TT,FF}.spef` | `eco1-views` (flow/views.tcl) |
| Liberty, SS / TT / FF | `build/eco1/flow/views/ccalf_stats_{SS,TT,FF}.lib`, committed in `views/` | `eco1-views` (flow/views.tcl) |
| LEF abstract | `build/eco1/flow/views/ccalf_stats.lef`, committed in `views/` | `eco1-views` (flow/abstract.tcl) |
| SDC, `func` and `shift` | `build/eco1/flow/views/ccalf_stats_{func,shift}.sdc`, committed in `views/` | `eco1-views` (flow/views.tcl) |
| Rule reports | `build/eco1/signoff/rules.rpt`, excerpt in runs/release-6.rst | `signoff` (scripts/check_rules.tcl) |

`views/` holds the views of run release-6, copied by `make publish-views` from the build that was
signed off; sign-off holds each committed view equal to the one just built. scripts/route_cut.sh
and scripts/db_order_dump.tcl cut the routing stage before its detailed route and dump a database
in its own order, for the repeat tests of runs/repro-3.rst. doc/integration.rst is for the chip
integrator.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `ccalf_stats` |
| `tb/`, `model/` | top-level testbench, reference model, simulation models of the kit's SRAM and clock gate |
| `tests/` | unit benches, the four-state bench, faults that each own check must catch |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | one Tcl script per stage, settings by stage |
| `eco/` | metal-only ECO 1 on the flow's final database |
| `scripts/` | the project's own checks and helpers of the flow |
| `signoff/` | sign-off configuration with the specification's locked limits, pending items |
| `views/` | the committed LEF abstract, Liberty models and SDC of release 1.3 |
| `doc/` | plan (specification), interface, integration notes with the pin table, design review |
| `runs/` | run table, run records, layout pictures, recorded sign-off figures |
