# Staffa-CCALF

Staffa-CCALF is the cross-component ALF statistics engine of a VVC encoder SoC. For every chroma
sample it forms the seven luma differences of the CC-ALF diamond and the chroma residual, sums their
36 correlation terms over each 32x32 chroma block, measures the squared error of each candidate
filter against filter-off, and sends one record per block to the statistics DMA. The block
`ccalf_stats` is closed flat on ASAP7 at 1.05 GHz with ten fakeram_256x64 SRAMs.

![Final layout](runs/final.png)

The picture is the final layout of run release-1 (`make picture-final`): eight luma SRAMs in two
rows in the west half, the two record SRAMs in the east corners, signal routing on M2 to M4 in
blue and on M5 and M6 in orange.

## Targets and results

RTL freeze: commit 5821819. Frozen outline: die 199.476 x 154.440 um (30,807 um2), core
195.156 x 150.120 um.

All figures are from run release-1 (runs/release-1.rst): `make signoff SIGNOFF_FLAGS=--record`
in a fresh clone with an empty build folder, started at commit 806c7c4 and, after its first ECO
stage stopped, continued in the same folder at commit 8191ff3, which changed only the ECO script,
so every earlier stage was current. The signoff command gave **SIGNOFF PASS** (28 checks), but
the project's clock trunk rule fails, so the block is **not fully signed off**.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Sustained throughput | 4,096 cycles per CTU | 4,096 | signoff goals |
| Bench runs on the RTL | all pass | 15 of 15 items | signoff bench |
| Gate-level runs | synthesized and final netlist | 22 of 22 | signoff gatesim |
| Mutants | 85% of 30 and 70% of 20 more | 96.7% and 100% caught | signoff mutants |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.1% of branches | signoff coverage |
| Cell count | about 49,000 | 49,659 synthesized, 55,959 placed (45,487 logic cells) | signoff size |
| Setup at SS, `func` | >= 0 | +14.3 ps (TT +127.4, FF +186.9) | signoff slack (estimate through SRAMs) |
| Hold, all corners and modes | >= 0 | +3.5 ps worst (FF, `shift`, commit handshake crossing) | signoff slack |
| Setup at SS, `shift` (200 MHz) | >= 0 | +484.1 ps | signoff slack |
| Port skew | 5% of the period from the mean | 18.6 of 47.6 ps (SS) | signoff clocks |
| Clock-pin slew, registers and SRAMs, TT | 60 ps | 39.1 ps | signoff clocks |
| Clock slew at every tree pin, SS / TT / FF | 60 ps | 55.7 / 48.7 / 49.1 ps | own check |
| Utilization of the frozen core | 46% at the start | 50.3% final with tree and repair | own check |
| SLVT share | at most 32% of cells | 12.04% | own check |
| Scan | 16 chains flushed at 200 MHz | 6,938 of 6,938 flops, pass | own check |
| Four-state outputs after reset | none unknown | 0 of 438 samples | own check |
| Reserved M7 tracks | no block wire on them | 0 of 2,274 M7 shapes | own check |
| Clock trunk on M5 and M6 | no trunk wire below M5 | 30 wires, 142.8 um of 1,171 um, **open** | own check |
| Padding | every padded cell legal with one site each side | 13,392 cells, 0 violations | own check |
| Routing, DRC, LVS | clean | 0 router violations; drc and lvs pass (below) | signoff routing, drc, lvs |
| Power | reported | 49.5 mW at TT on the workload, clock 3.3 mW (estimate) | signoff power |
| Static IR drop | 2% per rail | 0.70% (estimate) | signoff ir |
| Registered faults of the own checks | each caught | 10 of 10 | signoff faults |

Figures that rest on the SRAMs' typical-only timing view are estimates: timing of paths through
the SRAMs, power and IR drop.

What the drc and lvs checks read: the GDS written by the final stage, with each SRAM as an empty
cell taken as its LEF pins (the kit has no SRAM layout). The drc check first compares the GDS
with the database (no wire, via, pin or cell missing or different), then runs the kit's deck of
258 rules on 64 of the die's 320 windows. It found 21,107 markers in 14 rules that the kit's
stock blocks also break (GATE.ACTIVE.S.4, LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M1.S.6, M4.S.3,
M4.S.4, M4.S.5, M5.S.5, V0.S.1, V1.S.4, V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2), which it counts
but does not judge, and no marker in any other rule. The kit has no LVS deck, so the lvs check
traces the GDS's metal and vias to the cells' pins and checks for shorts, opens, unlabelled
ports, n-wells without a tap and drawings over the cells; no device is extracted.

Flat timing across a hierarchy does not apply: the block is one flat level.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its layout is release-1's. It differs from commit
8191ff3, at which release-1 finished, in views, records, documents, the sign-off configuration
and one corrected comment in flow/eco.tcl; because the stages hash their scripts' contents, `make`
at the release commit runs the two ECO stages and those after them again, while every earlier
stage input is the same. On that build, at commit 91a4ed2, which holds the same views and
sign-off configuration, `signoff run signoff/ccalf_stats.toml --release` gave **SIGNOFF PASS** with 30 checks passed
(rebuilt and record among them; not applicable: lock, frozen, antenna, levels).

Signed off by the signoff command: function, coverage and mutants, equivalence, crossings, timing
in `func` and `shift` at SS, TT and FF with port budgets, skew and slew, electrical limits,
placement, routing, power grid, IR drop, DRC and LVS as described above, the committed views and
the registered faults. The project's own checks pass for the reserved M7 tracks, padding, clock
slew at every tree pin, scan flush, four-state outputs, SLVT share and utilization.

Open, so the block is not fully signed off:

- signoff/pending, `check_rules`: 30 clock trunk wires below M5 (M2 5.7 um, M3 40.7 um, M4
  96.4 um against 1,029 um on M5 and M6). The global router keeps a clock net on M5 and M6 only
  when none of its loads is a register clock pin, and a clock gate's CLK counts as one, so the
  nets that end at the gates route partly on M3 and M4; the detailed router adds short M3 and M4
  jogs beside the via stacks. Three attempts missed (route-5 with the router's clock layers,
  release-1 with the delay chains taken off the trunk, route-6 e6 with a buffer in front of
  every gate).
- tb/pending: none.

## Known weaknesses and unchecked items

- The clock trunk rule is open (signoff/pending). The global router keeps a clock net on M5
  and M6 only when none of its loads is a register clock pin, and a clock gate's CLK counts as
  one, so the nets that end at the gates route partly on M3 and M4; the detailed router adds short
  M3 and M4 jogs beside the via stacks. Three attempts missed (runs/route-6.rst, release-1).
- The incremental detailed route of an ECO stopped on flop pins without access points (DRT-1231)
  and took 15 to 30 minutes a try, so the ECO now mends hold by threshold-voltage swaps alone and
  routes nothing unless `ECO_ROUTE=1`. On release-1 the swaps left -0.9 ps at 0.0 ps in the flow's
  view, and sign-off read +3.5 ps; the hold margin is thin.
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
- A commit that the core had acknowledged just before a core reset is lost (the specification
  says so, and the configured bit shows it). The bench's reset sweep sees it at 35 of 84 offsets.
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
| `make` or `make views` | the flow to the final layout and every hand-off view |
| `make signoff` | the same, then the signoff command and the project's own checks (`flow/signoff.sh`); fails on any failure that signoff/pending does not list; about three hours on 8 threads; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv |
| `make publish-views` | copies the LEF, Liberty and SDC views into `views/` and renews doc/pins.rst |
| `make place`, `make early` | the flow through placement, and `signoff run --early` on it |
| `make picture`, `make picture-final` | pictures of the placed and of the final layout |

Hand-off views, with the stage that builds each:

| View | Path | Stage |
|---|---|---|
| Routed database | `build/flow/final.odb` | `final` |
| GDS | `build/flow/final.gds` | `final` |
| Netlist | `build/flow/views/ccalf_stats.v` | `views` (flow/abstract.tcl) |
| SPEF, SS / TT / FF | `build/flow/views/ccalf_stats_{SS,TT,FF}.spef` | `views` (flow/views.tcl) |
| Liberty, SS / TT / FF | `build/flow/views/ccalf_stats_{SS,TT,FF}.lib`, committed in `views/` | `views` (flow/views.tcl) |
| LEF abstract | `build/flow/views/ccalf_stats.lef`, committed in `views/` | `views` (flow/abstract.tcl) |
| SDC, `func` and `shift` | `build/flow/views/ccalf_stats_{func,shift}.sdc`, committed in `views/` | `views` (flow/views.tcl) |
| Rule reports | `build/signoff/rules.rpt`, excerpt in runs/release-1.rst | `signoff` (scripts/check_rules.tcl) |

`views/` holds the views of release-1, copied by `make publish-views`; sign-off holds each
committed view equal to the one just built.
doc/integration.rst is for the chip integrator.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `ccalf_stats` |
| `tb/`, `model/` | top-level testbench, reference model, simulation models of the kit's SRAM and clock gate |
| `tests/` | unit benches, the four-state bench, faults that each own check must catch |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | one Tcl script per stage, settings by stage |
| `scripts/` | the project's own checks and helpers of the flow |
| `signoff/` | sign-off configuration with the specification's locked limits, pending items |
| `views/` | the committed LEF abstract, Liberty models and SDC of release-1 |
| `doc/` | plan (specification), interface, integration notes with the pin table, design review |
| `runs/` | run table, run records, layout pictures, recorded sign-off figures |
