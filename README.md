# Staffa-CCALF

Staffa-CCALF is the cross-component ALF statistics engine of a VVC encoder SoC. For every chroma
sample it forms the seven luma differences of the CC-ALF diamond and the chroma residual, sums their
36 correlation terms over each 32x32 chroma block, measures the squared error of each candidate
filter against filter-off, and sends one record per block to the statistics DMA. The block
`ccalf_stats` is closed flat on ASAP7 at 1.05 GHz with ten fakeram_256x64 SRAMs.

![Placed design](runs/place.png)

The picture is the placed design of run place-2: eight luma SRAMs in two rows in the west half,
the two record SRAMs in the east corners, standard cells in between.

## Status

RTL freeze: commit 5821819. Frozen outline: die 199.476 x 154.440 um (30,807 um2), core
195.156 x 150.120 um.

The design is **not signed off**. The RTL, the specification, the bench and the flow through
detailed placement are in place, and the placed design meets the clock within 0.12 ps with ideal
clocks. A first pass of the clock tree and routing (run route-1) routed with no violation, but read
-44.1 ps of setup and -6.7 ps of hold with extracted parasitics, and its ECO stage stopped before a
final database, GDS or hand-off views existed. The full sign-off run has not been made, so every
layout, hold, power and IR target below is open; signoff/pending lists them with their figures.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput | 4,096 cycles per CTU | 4,096 | bench `+test=workload`, bebcda8 |
| Bench runs on the RTL | all pass | 11 of 11 pass, 7 s | signoff bench, bebcda8 and later |
| Mutants | 26 of 30 and 14 of 20 caught | 49 of 50 caught | signoff mutants, 40fe02e and later |
| Coverage | 90% of lines and branches | passed (3 of 3 items) | signoff coverage, 40fe02e |
| Cell count | about 49,000 | 49,669 synthesized, 49,120 placed | synth-cand, place-2, 5821819 |
| Setup at SS, `func` | WNS >= 0 | -0.12 ps placed, ideal clocks (estimate) | place-2, 5821819 |
| Setup at SS, routed | WNS >= 0 | -44.1 ps in the flow's view, extracted (estimate) | route-1 |
| Hold at FF | >= 0 | -6.7 ps in the flow's view, extracted (estimate) | route-1 |
| Starting utilization | 46% | 46.1% of a 195.156 x 150.120 um core | place-2, 5821819 |
| SLVT share | at most 32% of cells | 12.2% | place-2, 5821819 |
| Scan | 16 balanced chains | 16 chains of 433 to 434 flops | place-2, 5821819 |
| Padding | every padded cell legal with one site each side | 13,372 cells, 0 violations (placed) | place-2, 5821819 |
| Reserved M7 tracks | no block wire on them | track grid has none (place-2); wires not reported yet | open |
| Clock trunk on M5 and M6 | no trunk wire below M5 | not reported on a final layout yet | open |
| Static IR drop | 2% per rail | not run | open |
| Sign-off | SIGNOFF PASS | run only for lock, design, bench, coverage, mutants, crossings, structure and the early checks | open |

Figures that rest on the SRAMs' typical-only timing view are estimates.

## Known weaknesses and unchecked items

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
- Flat timing across a hierarchy does not apply: the block is one flat level.

## Using the repository

Tools it needs, all on the machine: the `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout, and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

The test command, which CI runs:

    make ci

It runs `signoff run signoff/ccalf_stats.toml --only lock,design,bench,coverage,mutants`, the unit benches,
the four-state check, the flow through placement with its placed-design and floorplan checks, and
`signoff run --early` on the placed database.

Other targets: `make` (the whole flow to GDS and the hand-off views), `make place` (synthesis through
placement), `make signoff` (the whole flow, then the sign-off command and the project's own checks),
`make picture`, `make early`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `ccalf_stats` |
| `tb/`, `model/` | top-level testbench, reference model, simulation models of the kit's SRAM and clock gate |
| `tests/` | unit benches, the four-state bench, faults that each own check must catch |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | one Tcl script per stage, settings by stage |
| `scripts/` | the project's own checks and helpers of the flow |
| `signoff/` | sign-off configuration with the specification's locked limits |
| `doc/` | plan (specification), interface, design review |
| `runs/` | run table, run records, layout picture |
