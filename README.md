# l15_icache

`l15_icache` is the shared L1.5 instruction cache of one GPU shader cluster.
Eight shader cores, each with a private 1 KB L0, fetch 64-byte lines from it.
It holds 32 KB in four address-interleaved banks of two ways, refills from L2
over one AXI4 read master, and removes the lines it evicts from the L0s by
back-invalidation, so that it stays inclusive. A register ring sets the code
base, starts an invalidate-all and reads the tag parity error counts. The
block is built flat in ASAP7 at 1.0 GHz, with eight SRAM macros, clock gating
throughout and scan in four shift groups on staggered shift clocks.

![Placed block](doc/images/placed.png)

The picture is the placed block of the last run, written by `make pictures`
and scaled down; `doc/images/congestion.png` is its global-route congestion
map from `make grt`.

The specification, the port and register description and the review table
are in `doc/` (reStructuredText). `runs/` records the implementation runs.

## Status

The figures below come from the runs named in each row, on the RTL of commit
`8ce8862`. The design is not signed off: only the trial netlist stage is
done (RTL, testbench, models, constraints, placement). Clock tree, routing,
scan stitching and the full sign-off run are open.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Fill rate, no bank conflict | at least 128 B/cycle | 128 B/cycle | bench `workload` |
| Hit latency | at most 8 cycles | 6 cycles | bench `workload` |
| Fill rate, all cores in random banks | (follows from the depth) | 98.7 B/cycle | bench `workload` |
| Instances (synthesis, `RETURN_DEPTH` 2) | about 52,000 | 52,315 | `make synth` |
| Utilization (cells, taps, macros over core) | 47% at the start | 47.26% at the floorplan, 48.16% placed | `make place` |
| Setup after placement (slow corner, flow SDC) | WNS no worse than -50 ps | 0 ps (worst slack +52 ps) with placement parasitics; -279 ps with global-route parasitics, on nets that global routing detoured | `make place`, `make grt` |
| Global-route overflow | none | 0 | `make grt` |
| SLVT share of instances | at most 28% | 18.7% placed | `make place` |
| Shift groups (share of 13,244 scan flops) | 25% +/- 2 points, all four banks | 25.27 / 25.39 / 24.75 / 24.58%, all four banks | `make check_floorplan` |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | `make test` |
| Coverage | 90% of lines and branches | passes | `make test` |
| Setup and hold, all modes, SS and FF, 5% OCV | closed | not run: no routed database | |
| Hold buffers | under 10% of cell area | not run: no routed database | |
| Static IR drop | at most 2.4% at the workload's power | estimate on the placed database of the density 0.42 run: 2.86% VDD, 3.67% VSS at the root clock gates; 1.89% and 2.05% with their power spread as a tree will | `make ir-estimate` |
| Scan chains, 8 per group, balanced | within one flop | not stitched yet | |

With global-route parasitics the worst paths end on two nets in bank 3 that
global routing detoured after placement had repaired them: the bank's reset
net (-279 ps) and an error-count enable. The grant stage and the beat parity,
which were the worst paths before, were restructured and now keep positive
slack (runs/grant_stage.rst).

## Open items

The open items are listed in `signoff/pending` with their figures. In short:

- Clock tree, routing, antennas, GDS and every layout and timing check of the
  sign-off command.
- Scan chain stitching, the chain and group map, and the staggered shift
  simulation on the final netlist.
- Static IR drop at the root clock gates, which stand together between bank
  3's SRAMs and miss the estimate until a clock tree spreads their power.
- Setup with global-route parasitics, 279 ps short on detoured nets in bank
  3: repair after global route and a smaller reset fanout per register set.
- Three mutants that survive at the second draw (`--seed 2`, 29 of 30 and 18
  of 20 caught); the specification gives why no port check can catch them.

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the
ASAP7 platform, Verilator, Icarus Verilog 13 for `make reset-four-state`, and
the Debian package `rumur` for `make model`.

## Use

| Command | What it does |
|---|---|
| `make test` | The test command: sign-off's lock, design, bench, coverage and mutants checks |
| `make ci` | `make test`, the flow through placement with its checks (`make ci-flow`), and sign-off's early run on the placed database |
| `make synth`, `make floorplan`, `make place` | Flow stages; each is redone only when its inputs' content changes |
| `make grt` | Global route of the placed block, with a congestion picture |
| `make model` | The Murphi models (outside CI, about 13 minutes) |
| `make ir-estimate` | Static IR drop estimate on the placed database |
| `make reset-four-state` | Icarus four-state simulation: no control output unknown after reset |

`build/` holds every run and is not committed.
