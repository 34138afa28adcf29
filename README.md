# l15_icache

`l15_icache` is the shared L1.5 instruction cache of one GPU shader cluster.
Eight shader cores, each with a private 1 KB L0, fetch 64-byte lines from it.
It holds 32 KB in four address-interleaved banks of two ways, refills from L2
over one AXI4 read master, and removes the lines it evicts from the L0s by
back-invalidation, so that it stays inclusive. A register ring sets the code
base, starts an invalidate-all and reads the tag parity error counts. The
block is built flat in ASAP7 at 1.0 GHz, with eight SRAM macros, clock gating
throughout and full scan in 32 chains and four shift groups on staggered
shift clocks.

![Routed block](doc/images/routed.png)

The picture is the signal routing of the first routed block (commit
`b2f9b36`), written by `make pictures` from its final database: the crossbar
spine runs east to west on M6 (blue) over the four data SRAMs, with the
drops to the north and south bands on M5. `doc/images/congestion.png` is the
global-route congestion map of an earlier placed run.

The specification, the port and register description, the integration notes
and the review table are in `doc/` (reStructuredText). `runs/` records the
implementation runs.

## Status

The design is not signed off. The flow runs from RTL to GDS: the first
routed block (commit `b2f9b36`, RTL of `8ce8862`) finished detailed routing
with no violation, was streamed to GDS and was read by the sign-off command
in parts. That run found the faults listed in Run Record: First Routed
Block, and commits `e097528` to `08d8ebb` carry a fix for each of them except
the port register skew. The figures below name their run. The run of the
current flow (commit `08d8ebb`) was in hold repair after global routing when
this README was written, so no figure of a routed block from the current
flow exists yet.

The RTL is frozen at commit `e097528`. The only change since the first
freeze (commit `8ce8862`) takes the constant bank bits of each bank's
back-invalidation line out of registers, after sign-off's RTL comparison
could not match the registers that synthesis had made constants (Run
Record: First Routed Block). A later change needs a reason from a report, a
review or a failing test. The outline, fixed in `flow/floorplan.mk` from the
measured area at 47%, is a die of 300.726 x 152.280 um and a core of
296.406 x 147.960 um (548 rows).

The block is flat, so no timing across a hierarchy applies.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Fill rate, no bank conflict | at least 128 B/cycle | 128 B/cycle | bench `workload` (`make test`, commit `e097528`) |
| Hit latency | at most 8 cycles | 6 cycles | bench `workload` |
| Fill rate, all cores in random banks | (follows from the depth) | 98.7 B/cycle | bench `workload` |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | `make test` |
| Coverage | 90% of lines and branches | passes | `make test` |
| Instances (synthesis, `RETURN_DEPTH` 2) | about 52,000 | 52,248 | `make synth`, commit `e097528` (52,315 before the bank-bit change) |
| Utilization (cells, taps, macros over core) | 47% at the start | 47.27% at the floorplan, 51.24% routed | `make check_final` on the first routed block |
| Setup, all modes, SS and FF, extracted, 5% OCV | closed | -315 ps (func, SS, 1,077 endpoints); TT -82 ps; capture and shift met | sign-off on the first routed block |
| Hold, all modes | closed | -159 ps (func, FF), -736 ps (capture, SS), -970 ps (shift, SS) | sign-off on the first routed block |
| Setup with global-route parasitics, flow constraints | closed | -329 ps before repair, -50 ps after setup repair, -309 ps after hold repair | `make grt`, commit `08d8ebb` (Run Record: First Routed Block, section 5) |
| Hold with global-route parasitics | closed | flow constraints -72 ps; capture -16 ps after repair (was -736 ps on the first block); shift +10 ps after repair (was -970 ps) | `make grt`, `make route`, commit `08d8ebb` |
| Global-route overflow | none | 127 after 10 rounds, left to the detailed router | `make grt`, commit `08d8ebb` |
| Detailed-route violations | none | 0 after 8 rounds (52 minutes on 14 threads) | first routed block |
| Port register skew | within 5% of the period (50 ps) | 431 ps (func, SS), 1,502 of 3,870 port registers over | sign-off on the first routed block |
| Slew, capacitance | within Liberty and SDC limits | 1,378 pins over 320 ps (func, SS) | sign-off on the first routed block |
| DRC | no class beyond a stock block's | V7.M7.EN.1, 5 markers in the sampled windows | sign-off on the first routed block |
| LVS, placement, macros, grid, routing, antennas | pass | pass | sign-off on the first routed block |
| Equivalence and RTL comparison | pass | failed on the first routed block; pass on the placed block of commit `e097528` | sign-off `equiv`, `rtl` |
| SLVT share of instances | at most 28% | 17.61% | `make check_final` on the first routed block |
| Hold cells | under 10% of cell area | 7.54% (7,660 cells) | `make check_final` on the first routed block |
| Shift groups (share of 13,244 scan flops) | 25% +/- 2 points, all four banks | 25.27 / 25.39 / 24.75 / 24.58%, all four banks | `make check_floorplan`, commit `08d8ebb` |
| Scan chains | 32, 8 per group, within one flop | 32 chains of 418-419, 420-421, 409-410 and 407 flops by group | `make check_floorplan` |
| Staggered shift simulation | one edge per group in four cycles, every chain intact | passes on the clock tree netlist of commit `6c6d6ec`; not run on a final netlist | `make scan-shift` |
| Four-state reset simulation | no control output unknown | passes | `make reset-four-state` |
| Static IR drop | at most 2.4% at the workload's power | not run on a routed block (the workload failed on its netlist); placed estimate 2.86% VDD, 3.67% VSS at the root clock gates | `make ir-estimate` |

## Open items

The open items are listed in `signoff/pending` with their figures. In short:

- The run of the current flow to GDS, and every sign-off check on it: the
  fixes of Run Record: First Routed Block are in the flow but have not been
  read on a routed block.
- Timing: on the first routed block setup missed by 315 ps and hold by 159,
  736 and 970 ps in func, capture and shift. The current flow repairs with
  global-route parasitics and repairs hold in capture and shift from their
  own constraints before detailed routing. In the current run setup reached
  -50 ps and then fell back to -309 ps in the hold repair, which took 94
  minutes: bank 3's arbiter runs on a gated branch 252 ps later than its
  retry result registers, and a long net there adds 370 ps.
- Port register skew: the unit branches of the tree spread from -80 to
  +137 ps around the mean at SS, and group 1's tree is about 92 ps later
  than the other three. Closing it needs delay per unit branch.
- Static IR drop and power in both configurations have not run on a routed
  block.
- The staggered shift simulation has not run on a final netlist.
- The locked size limit is twice the planned instance count
  (`limits_cells` in `signoff/pending`).
- Three mutants that survive at the second draw (`--seed 2`, 29 of 30 and 18
  of 20 caught); the specification gives why no port check can catch them.
- `axi_arvalid` may stay high up to two cycles into `rst_n` (a documented
  deviation).
- A post-route ECO stage is not in the flow: the detailed router of this
  OpenROAD rerouted the whole block from the guides when one was tried on
  the routed database (1.5 million violations at 30% of its first round),
  so repair is done before detailed routing.

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the
ASAP7 platform, Verilator for `make scan-shift`, Icarus Verilog 13 for `make
reset-four-state`, and the Debian package `rumur` for `make model`.

## Use

| Command | What it does |
|---|---|
| `make test` | The test command: sign-off's lock, design, bench, coverage and mutants checks |
| `make ci` | `make test`, the flow through placement with its checks (`make ci-flow`), and sign-off's early run on the placed database |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | Flow stages to GDS; each is redone only when its inputs' content changes |
| `make signoff` | Every stage to GDS, `signoff run` on both configurations (the second gives power and IR drop with the shift workload), the own checks and the views |
| `make scan-shift` | Staggered shift simulation of the final netlist through every chain |
| `make check_floorplan_final`, `make check_final` | Groups, chains, utilization, SLVT share and hold-cell share of the final block |
| `make reset-four-state` | Icarus four-state simulation: no control output unknown after reset |
| `make views` | Hand-off views in `build/views`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode, chain map |
| `make pictures` | Layout, routing and grid pictures of a stage's database (`PICTURE_DB`) |
| `make model` | The Murphi models (outside CI, about 13 minutes) |
| `make ir-estimate` | Static IR drop estimate on the placed database |

The route stage repairs hold in capture and in shift from those modes' own
constraints with global-route parasitics (`flow/mode_repair.tcl`), because
the flow constraints leave `test_mode` and `scan_en` free. It reads run-time
copies of the sequential libraries in which the ICG clock arc has no `when`
condition, as sign-off reads them.

Each own check has a target that runs it on a broken input and passes only
if the check fails there: `make scan-shift-bad`, `check_chains_bad`,
`check_final_bad`, `reset-four-state-bad` and `views-bad`.

`build/` holds every run and is not committed.
