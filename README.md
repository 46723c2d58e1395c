# Staffa-CCALF

Staffa-CCALF is the cross-component ALF statistics engine of a VVC encoder SoC. For every chroma
sample it forms the seven luma differences of the CC-ALF diamond and the chroma residual, sums their
36 correlation terms over each 32x32 chroma block, measures the squared error of each candidate
filter against filter-off, and sends one record per block to the statistics DMA. The block
`ccalf_stats` is closed flat on ASAP7 at 1.05 GHz with ten fakeram_256x64 SRAMs.

![Final layout](runs/final.png)

The picture is the final layout of run route-5 (`make picture-final`): eight luma SRAMs in two
rows in the west half, the two record SRAMs in the east corners, signal routing on M2 to M4 in
blue and on M5 and M6 in orange.

## Status

RTL freeze: commit 5821819. Frozen outline: die 199.476 x 154.440 um (30,807 um2), core
195.156 x 150.120 um.

The signoff command gives **SIGNOFF PASS** on the final layout of run route-5 (figures below are
from that run, at commit 4816605 with the bench and scripts of that commit): function, logic,
timing in `func` and `shift` at SS, TT and FF, layout, DRC and LVS, the registered faults and the
goals. Two of the project's own checks still fail and stand in signoff/pending: the clock trunk
rule (30 short wires below M5 on the tree builder's delay-buffer nets) and the clock-slew check at
every tree pin (the correlation array's clock gates slew at up to 96 ps at SS and 64 ps at TT).
So `make signoff` passes with those two items open, and the block is not fully closed.

Flat timing across a hierarchy does not apply: the block is one flat level.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput | 4,096 cycles per CTU | 4,096 | signoff goals, route-5 |
| Bench runs on the RTL | all pass | 11 of 11 (15 items) | signoff bench, route-5 |
| Gate-level runs | synthesized and final netlist, random starts and all ones | 22 of 22 | signoff gatesim, route-5 |
| Mutants | 85% of 30 and 70% of 20 more | 29 of 30 and 20 of 20 caught | signoff mutants, route-5 |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.1% of branches | signoff coverage, route-5 |
| Cell count | about 49,000 | 49,659 synthesized, 58,880 placed (45,487 logic cells) | route-5 |
| Setup at SS, `func` | >= 0 | +6.7 ps (TT +148.6, FF +200.9) | signoff slack, route-5 (estimate through SRAMs) |
| Hold, all corners and modes | >= 0 | +5.7 ps worst (FF) | signoff slack, route-5 |
| Setup at SS, `shift` (200 MHz) | >= 0 | +407.6 ps | signoff slack, route-5 |
| Port skew | 5% of the period from the mean | 46.9 of 47.6 ps | signoff clocks, route-5 |
| Clock-pin slew, registers and SRAMs, TT | 60 ps | 41.1 ps | signoff clocks, route-5 |
| Clock slew at every tree pin, SS / TT / FF | 60 ps | 96.0 / 64.1 / 57.0 ps | own check, route-5, **open** |
| Starting utilization | 46% | 46.1% placed (place-2); 50.9% final with tree and repair | place-2, route-5 |
| SLVT share | at most 32% of cells | 11.86% | own check, route-5 |
| Scan | 16 balanced chains, flushed at 200 MHz | 16 chains of 433 to 434 flops, 0 wrong bits | own check, route-5 |
| Four-state outputs after reset | none unknown | 0 of 438 samples | own check, route-5 |
| Reserved M7 tracks | no block wire on them | 0 of 2,293 M7 shapes | own check, route-5 |
| Clock trunk on M5 and M6 | no trunk wire below M5 | 30 wires, 86 um of 1,441 um | own check, route-5, **open** |
| Padding | every padded cell legal with one site each side | 13,373 cells, 0 violations | own check, route-5 |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC beyond stock classes, LVS pass | signoff, route-5 |
| Power | reported | 49.6 mW at TT on the workload, 34.3 mW of it SRAMs (estimate) | signoff power, route-5 |
| Static IR drop | 2% per rail | 0.70% VDD, 0.50% VSS (estimate) | signoff ir, route-5 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | route-5 |

Figures that rest on the SRAMs' typical-only timing view are estimates: timing of paths through
the SRAMs, power and IR drop.

## Known weaknesses and unchecked items

- The clock-slew check fails at SS and TT (signoff/pending). The correlation array's ICGx1 gates
  sit by their enable logic, far from the first buffer of their trees. ICGx4 gates fixed the slew
  in route-3 but moved their trees 15 to 30 ps earlier and broke the port skew; a buffer halfway
  along each gate's output net was started as an ECO and not finished.
- The clock trunk rule fails (signoff/pending). The tree builder's latency-balancing delay buffers
  sit a few microns apart, and the router joins them on M2 to M4.
- The tree builder balances the gated branches poorly against the free ones, whose leaves arrive
  about 100 ps later at SS. The ECO moves the clock pins of the correlation array's two phase
  selects up their free branch (useful skew) to meet setup, and the tree stage adds 6,590 hold
  buffers, about 11% of the cells.
- Hold (+5.7 ps) and the port skew (46.9 of 47.6 ps) have little margin.
- The ECO rounds of route-5 ran in a scratch build folder and were installed under the stage's
  content hash; a fresh `make signoff` rebuilds them but has not been run from a clean checkout
  since.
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
- The flow times `scan_en` as a free input with a five-period bound, while sign-off's `func` mode
  holds it at 0, so the flow's own slack figures differ from sign-off's.
- The flow has no metal fill: the kit's flow defines none for ASAP7, and the signoff DRC passed
  without it.
- Every stage hashes the whole settings file, so a change to any setting reruns synthesis and
  everything after it.

## Using the repository

Tools it needs, all on the machine: the `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

The test command, which CI runs:

    make ci

It runs `signoff run signoff/ccalf_stats.toml --only lock,design,bench,coverage,mutants`, the unit benches,
the four-state check, the flow through placement with its placed-design and floorplan checks, and
`signoff run --early` on the placed database.

`make` builds the whole flow to GDS and the hand-off views under `build/flow/views/` (LEF
abstract, Liberty for SS, TT and FF, netlist, SPEF, SDC of each mode; the GDS is
`build/flow/final.gds`). `make signoff` does the same from a clean checkout and then runs the
signoff command and the project's own checks (`flow/signoff.sh`); it fails on any failure that
signoff/pending does not list. It takes about three hours on 8 threads, and
`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. Other targets: `make place`, `make early`,
`make picture` (placed design), `make picture-final` (routed design). doc/integration.rst is for
the chip integrator.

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
| `doc/` | plan (specification), interface, integration notes, design review |
| `runs/` | run table, run records, layout pictures, recorded sign-off figures |
