# Staffa-CCALF

Staffa-CCALF is the cross-component ALF statistics engine of a VVC encoder SoC. For every chroma
sample it forms the seven luma differences of the CC-ALF diamond and the chroma residual, sums
their 36 correlation terms over each 32x32 chroma block, measures the squared error of each
candidate filter against filter-off, and sends one record per block to the statistics DMA. The
block `ccalf_stats` is closed flat on ASAP7 at 1.05 GHz with ten fakeram_256x64 SRAMs.

![Final layout](runs/final.png)

The picture is the hand-off layout of run release-2, release 1.1 (`make picture-final`): eight
luma SRAMs in two rows in the west half, the two record SRAMs in the east corners, signal routing
on M2 to M4 in blue and on M5 and M6 in orange.

## Targets and results

RTL freeze: commit 5821819. Frozen outline: die 199.476 x 154.440 um (30,807 um2), core 195.156 x
150.120 um.

The block is handed off as release 1.1: release 1.0's final database with its clock trunk rerouted
by metal-only ECO 1 (level `ccalf_stats_eco1`). All figures are from run release-2
(runs/release-2.rst) on that level: `make signoff SIGNOFF_FLAGS=--record` in a fresh clone with an
empty build folder, which built release 1.0 at commit 807f1b3 and, stopped before its ECO stage
and fast-forwarded to commit b592146 (ECO scripts and documents only), ran the ECO and the
sign-off in the same folder. The signoff command gave SIGNOFF FAIL in that run on the rebuilt
check alone, because the committed views came from another build; with the views published from
release-2, `signoff run --release` gave **SIGNOFF PASS** (31 checks; not applicable: lock,
antenna, levels), but the project's clock trunk rule still fails on 4 short wires, so the block is
**not fully signed off**.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Sustained throughput | 4,096 cycles per CTU | 4,096 | signoff goals |
| Bench runs on the RTL | all pass | 15 of 15 items | signoff bench |
| Gate-level runs | synthesized and final netlist | 22 of 22 | signoff gatesim |
| Mutants | 85% of 30 and 70% of 20 more | 96.7% and 100% caught | signoff mutants |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.1% of branches | signoff coverage |
| Cell count | about 49,000 | 49,659 synthesized, 55,957 placed (45,487 logic cells) | signoff size |
| Setup at SS, `func` | >= 0 | +8.1 ps (TT +130.8, FF +190.4) | signoff slack (estimate through SRAMs) |
| Hold, all corners and modes | >= 0 | +0.16 ps worst (FF, `shift`, commit handshake crossing) | signoff slack |
| Setup at SS, `shift` (200 MHz) | >= 0 | +483.2 ps | signoff slack |
| Port skew | 5% of the period from the mean | 21.9 of 47.6 ps (SS) | signoff clocks |
| Clock-pin slew, registers and SRAMs, TT | 60 ps | 39.2 ps | signoff clocks |
| Clock slew at every tree pin, SS / TT / FF | 60 ps | 55.7 / 46.5 / 43.6 ps | own check |
| Utilization of the frozen core | 46% at the start | 50.3% final with tree and repair | own check |
| SLVT share | at most 32% of cells | 12.03% | own check |
| Scan | 16 chains flushed at 200 MHz | 6,938 of 6,938 flops, pass | own check |
| Four-state outputs after reset | none unknown | 0 of 438 samples | own check |
| Reserved M7 tracks | no block wire on them | 0 of 2,259 M7 shapes | own check |
| Clock trunk on M5 and M6 | no trunk wire below M5 | 4 wires away from the pins (2.4 um); 33.0 um below M5 in all, pin stacks included, of 1,177 um (release-1: 30 wires, 142.8 um), **open** | own check |
| Padding | every padded cell legal with one site each side | 13,392 cells, 0 violations | own check |
| Metal-only ECO | netlist, places, clock tree, pins, outline and layers from V7 up unchanged | 0 cells added, removed, resized or moved; 32 nets rerouted | signoff frozen |
| Routing, DRC, LVS | clean | 0 router violations; drc and lvs pass (below) | signoff routing, drc, lvs |
| Power | reported | 49.6 mW at TT on the workload, clock 3.3 mW (estimate) | signoff power |
| Static IR drop | 2% per rail | 0.70% (estimate) | signoff ir |
| Registered faults of the own checks | each caught | 10 of 10 | signoff faults |

Figures that rest on the SRAMs' typical-only timing view are estimates: timing of paths through
the SRAMs, power and IR drop.

What the drc and lvs checks read: the GDS written by the ECO's GDS stage, with each SRAM as an
empty cell taken as its LEF pins (the kit has no SRAM layout). The drc check first compares the
GDS with the database (no wire, via, pin or cell missing or different), then runs the kit's deck
of 258 rules on 64 of the die's 320 windows. It found 21,124 markers in 14 rules that the kit's
stock blocks also break (GATE.ACTIVE.S.4, LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M1.S.6, M4.S.3, M4.S.4,
M4.S.5, M5.S.5, V0.S.1, V1.S.4, V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2), which it counts but does
not judge, and no marker in any other rule. The kit has no LVS deck, so the lvs check traces the
GDS's metal and vias to the cells' pins and checks for shorts, opens, unlabelled ports, n-wells
without a tap and drawings over the cells; no device is extracted.

Flat timing across a hierarchy does not apply: the block is one flat level.

## After release 1.1: the ECO's second form, not yet released

The committed scripts after release 1.1 (commits 767df6e to 312a7a2) change metal-only ECO 1: the
trunk nets are routed in groups whose pins lie at least 0.9 um apart, each run with windows at
its own pins only; a marker of the router's whole-layout check that comes back after its nets
were routed together is blocked in the next pass; the two handshake nets into the ring node's
synchronizers get an open branch of about 14 um for hold, run again with new markers blocked;
and every OpenROAD run goes with address-space randomisation off (runs/eco1.rst, t19 to t27).

On the first clean build of this form (build B1), the ECO's passes reached the trunk rule with 0
wires below M5 away from the pins, and with the branch's two markers blocked (t26, run by hand on
that build's last pass) the layout passed the three rule reports and sign-off's frozen, routing,
drc, lvs, slack, clocks, electrical and parasitics checks run alone (not a full run): 0 cells
changed, setup +14.6 ps at SS, hold +2.4 ps worst (an estimate through an SRAM), port skew 19.8 ps.
The ECO's make stage, run again on B1 with the committed scripts, wrote that same layout byte for
byte (t27). A full sign-off and the release bars have not run on it, so it is not released.
Until it is, the hand-off is release 1.1. The committed views are now the second form's, as
build B1 wrote them (its ECO and views stages at 312a7a2, whose scripts these commits keep), so a
clean `make signoff` passes its rebuilt check only if it repeats B1; release 1.1's views are in
the history at 938fc37. The stages through the clock tree and the ECO's
passes repeated exactly in a second run (runs/repro-2.rst); the routing stage was not repeated.
The trunk rule's row for the ECO's level has left signoff/pending and its fault is registered.

## Release 1.1

Release 1.1 is commit 938fc37, at which the release bars ran. Commits up to 5f3761b change
documents only; later ones change the ECO (the section above).
It keeps every cell, place, pin and connection of release 1.0 and reroutes the 32 nets of the
clock trunk (eco/trunk_eco.sh, runs/eco1.rst). Their guides are rebuilt on M5 and M6, M1 to M4 are
blocked around them except near their pins, every other net is held as fixed metal, and each pass
is checked with the router's own design-rule check against release 1.0's markers, so that a
neighbour that the held metal hid from the router is routed again. On release-2 the first pass
left four new markers against two held neighbours, and the second pass, which routed them again
with the trunk, left none. The trunk went from 30 wires below M5 to 4, and the wire on M2 to M4
from 142.8 to 33.0 um.

| Figure | Release 1.0 (release-1) | Release 1.1 (release-2) |
|---|---|---|
| Trunk wires below M5 away from the pins | 30 (M2 5.7, M3 40.7, M4 96.4 um in all) | 4 (M2 4.1, M3 15.5, M4 13.4 um in all) |
| Trunk wire on M5 and M6 | 1,029 um | 1,144 um |
| Cells added, removed, resized or moved | n/a | 0 |
| Nets routed again | n/a | 32 trunk nets and 2 neighbours; 32 nets changed by the frozen check's count |
| Setup at SS, `func` | +14.3 ps | +8.1 ps |
| Hold, worst | +3.5 ps | +0.16 ps |
| Port skew, SS | 18.6 ps | 21.9 ps |
| Clock slew at every tree pin, SS / TT / FF | 55.7 / 48.7 / 49.1 ps | 55.7 / 46.5 / 43.6 ps |
| `clk` insertion delay, SS / TT / FF | 305 / 227 / 183 ps | 307 / 228 / 184 ps |

Signed off by the signoff command on the ECO's level: function, coverage and mutants, equivalence,
crossings, the frozen table, timing in `func` and `shift` at SS, TT and FF with port budgets, skew
and slew, electrical limits, placement, routing, power grid, IR drop, DRC and LVS as described
above, the committed views and the registered faults. The project's own checks pass for the
reserved M7 tracks, padding, clock slew at every tree pin, scan flush, four-state outputs, SLVT
share and utilization, all on the ECO's layout.

Open, so the block is not fully signed off:

- The trunk rule (pending for the ECO's level until the second form): 4 clock trunk wires below M5 away from the
  nets' pins, stubs of 0.3 to 1.0 um that start at a trunk pin and run into the reach of another
  trunk net's pin beside it (a buffer's input beside its output, the ring clock's stacked delay
  cells). This was the fourth attempt, and the first that left the tree as it was and changed the
  route (runs/eco1.rst).
- The release run was not one make at one commit (runs/release-2.rst): it built release 1.0 at
  807f1b3 and ran the ECO and sign-off at b592146, after the ECO's scripts had changed. Its
  sign-off failed the rebuilt check against views committed from another build; the views were
  then published from it.
- The hold margin of release 1.1 is +0.16 ps, on the crossing of the commit handshake in `shift`
  at FF.
- tb/pending: none.

## Release 1.0

Release 1.0 is commit e650df8. Its layout is release-1's, and `make signoff-release1` signs it off
alone with signoff/ccalf_stats.toml; its trunk rule stays in signoff/pending
(`ccalf_stats.check_rules`, 30 wires). Release-1 ran `make signoff` at commit 806c7c4 and, after
its first ECO stage stopped, continued in the same folder at commit 8191ff3; the release bars
(`signoff run --release`) passed at commit 91a4ed2 on that build with 30 checks. A clean build of
release 1.0 at e650df8 reproduced its layout in every main figure but failed sign-off's rebuilt
check on the SDC views, which named another reference register (runs/repro-1.rst); the views now
name theirs by a rule that does not depend on sub-picosecond differences (Staffa-CCALF plan,
Modes). The committed views are release 1.1's, so release 1.0's configuration no longer lists
them.

## Known weaknesses and unchecked items

- The clock trunk rule is open on release 1.0 (signoff/pending) and on release 1.1, where four
  stubs of 0.3 to 1.0 um below M5 remain, each from a trunk pin into the reach of another trunk
  net's pin beside it (runs/eco1.rst). The ECO's second form meets it, but is not released.
- The hold margin is thin: +3.5 ps on release 1.0 and +0.16 ps on release 1.1, whose new trunk
  moves the clock arrival at some gates by a few picoseconds. A metal-only ECO adds no cell; the
  second form's hold branches, open wires added for their capacitance, gave the commit
  handshake's crossing its margin back on its trial runs, with a length (14 um) chosen on one
  layout, not computed from each build's slack. The incremental detailed route of release 1.0's timing ECO stopped on flop
  pins without access points (DRT-1231), so that ECO mends hold by threshold-voltage swaps alone
  and routes nothing unless `ECO_ROUTE=1`.
- Two clean builds of release 1.0 on 8 threads had identical checkpoints through the clock tree
  and differed in the wires of 421 nets after routing (runs/repro-1.rst). The router alone
  repeated exactly on one database with and without address randomisation (runs/repro-2.rst), so
  the cause was not found. Every OpenROAD run now goes with randomisation off; since then the
  stages through the clock tree and the ECO's passes repeated byte for byte, but the routing
  stage has not been repeated.
- The router holds the ECO's fixed nets, which it sees as special nets, to fewer rules than
  regular ones, and reported one marker between two nets that it had routed together as clean,
  so the ECO checks every pass with the router's own design-rule check, routes the named
  neighbours again and blocks a marker that comes back. That check takes about 28 GB, so nothing
  large may run beside the ECO stage, and the second form's stage took about 90 minutes on build
  B1 (four passes of seven group runs each).
- The ECO stage's own log (`build/eco1/flow/final.log`) did not survive up to release 1.1 and
  build B1: in release 1.1 eco/trunk_eco.sh cleared `final.*` as it started, and on B1 the GDS
  stage after it wrote its log under the same name. The GDS stage now logs to
  `build/eco1/flow/final_gds.log` (scripts/stage.sh takes STAGE_LOG; the log's name is not part
  of a stage's hash, so no stage reruns for it).
- The committed views equal a rebuild only when the flow repeats: release-2 failed the rebuilt
  check against views from another build, on port capacitances and the SDC reference
  (runs/release-2.rst). Whether the second form's views repeat between clean builds is not yet
  shown. On build B1 the `clk` reference of the SDC views lies 0.076 ps inside the 1 ps band
  that picks it, and the `ring_clk` reference is simply the register nearest the mean, so a
  tenth of a picosecond in the tree's arrivals can change the SDC views' text (runs/eco1.rst,
  t27).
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
| `make signoff` | the flow and the ECO, then the signoff command on `ccalf_stats_eco1` and the project's own checks on the ECO's layout (`flow/signoff.sh`); fails on any failure that signoff/pending does not list; about three and a half hours on 8 threads; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make signoff-release1` | the same for release 1.0's final layout alone (signoff/ccalf_stats.toml) |
| `make publish-views` | copies the ECO's LEF, Liberty and SDC views into `views/` and renews doc/pins.rst |
| `make place`, `make early` | the flow through placement, and `signoff run --early` on it |
| `make picture`, `make picture-final` | pictures of the placed and of the hand-off layout |

Hand-off views of release 1.1, with the stage that builds each:

| View | Path | Stage |
|---|---|---|
| Routed database | `build/eco1/flow/final.odb` | `eco1-trunk` (eco/trunk_eco.sh) |
| GDS | `build/eco1/flow/final.gds` | `eco1-final` |
| Netlist | `build/eco1/flow/views/ccalf_stats.v` | `eco1-views` (flow/abstract.tcl) |
| SPEF, SS / TT / FF | `build/eco1/flow/views/ccalf_stats_{SS,TT,FF}.spef` | `eco1-views` (flow/views.tcl) |
| Liberty, SS / TT / FF | `build/eco1/flow/views/ccalf_stats_{SS,TT,FF}.lib`, committed in `views/` | `eco1-views` (flow/views.tcl) |
| LEF abstract | `build/eco1/flow/views/ccalf_stats.lef`, committed in `views/` | `eco1-views` (flow/abstract.tcl) |
| SDC, `func` and `shift` | `build/eco1/flow/views/ccalf_stats_{func,shift}.sdc`, committed in `views/` | `eco1-views` (flow/views.tcl) |
| Rule reports | `build/eco1/signoff/rules.rpt`, excerpt in runs/release-2.rst | `signoff` (scripts/check_rules.tcl) |

`views/` holds the views of release-2, copied by `make publish-views`; sign-off holds each
committed view equal to the one just built. doc/integration.rst is for the chip integrator.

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
| `views/` | the committed LEF abstract, Liberty models and SDC of release 1.1 |
| `doc/` | plan (specification), interface, integration notes with the pin table, design review |
| `runs/` | run table, run records, layout pictures, recorded sign-off figures |
