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

The picture is the signal routing of the second routed block (commit
`08d8ebb`), written by `make pictures` from its final database: the crossbar
spine runs east to west on M6 (blue) over the four data SRAMs, with the
drops to the north and south bands on M5. `doc/images/congestion.png` is the
global-route congestion map of an earlier placed run.

The specification, the port and register description, the integration notes
and the review table are in `doc/` (reStructuredText). `runs/` records the
implementation runs.

## Status

The design is not signed off. The flow runs from RTL to GDS, and two runs
have been routed with no detailed-route violation and read by the sign-off
command in parts. The first (commit `b2f9b36`) found the faults listed in
Run Record: First Routed Block. The second (commit `08d8ebb`, RTL of
`e097528`) carries a fix for each of them except the port register skew,
and passes DRC, LVS, placement, grid, macros, routing, crossings, and power
and IR drop with the shift workload. Its setup misses by 313 ps, its
netlist carries a naming fault from the chain restitch that fails the
netlist checks, and the fix of that fault (commit `4e9639f`) has not
been run through the flow. The figures below name their run.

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
| Utilization (cells, taps, macros over core) | 47% at the start | 47.27% at the floorplan, 52.23% routed | `make check_final`, second routed block |
| Setup, all modes, SS and FF, extracted, 5% OCV | closed | func SS -313 ps (730 endpoints); func TT, FF, capture and shift met | sign-off, second routed block (first: -315 ps) |
| Hold, all modes | closed | func FF -14 ps (33 endpoints), capture SS -10 ps (5), shift met | sign-off, second routed block (first: -167, -736, -970 ps) |
| Global-route overflow | none | 127 after 10 rounds, left to the detailed router | `make grt`, second run |
| Detailed-route violations | none | 0 after 8 rounds (66 minutes on 14 threads) | `make route`, second run |
| Port register skew | within 5% of the period (50 ps) | 140 ps (func, SS), 1,146 of 3,868 port registers over | sign-off, second routed block (first: 431 ps) |
| Clock slew at TT | at most 60 ps | 239 ps on bank 3's arbiter, 24 of 13,248 clock pins over | sign-off, second routed block (first: 147 ps on the rotation counter) |
| Slew, capacitance | within Liberty and SDC limits | 285 pins over 320 ps (func, SS), worst 443 ps on the ring test clock tap | sign-off, second routed block (first: 1,378 pins) |
| DRC | no class beyond a stock block's | passes | sign-off, second routed block (first: 5 V7.M7.EN.1 markers) |
| LVS, placement, grid, macros, routing | pass | pass | sign-off, second routed block |
| Equivalence, RTL comparison, structure, gate simulation | pass | fail on three chain-end nets named as ports; pass on a copy with them renamed | sign-off, second routed block and the probe copy (Run Record: First Routed Block, section 6) |
| SLVT share of instances | at most 28% | 15.63% | `make check_final`, second routed block |
| Hold cells | under 10% of cell area | 10.23% (fails) | `make check_final`, second routed block (first: 7.54%) |
| Shift groups (share of 13,244 scan flops) | 25% +/- 2 points, all four banks | 25.27 / 25.39 / 24.75 / 24.58%, all four banks | `make check_floorplan`, second run |
| Scan chains | 32, 8 per group, within one flop | 32 chains of 418-419, 420-421, 409-410 and 407 flops by group | `make check_floorplan` |
| Staggered shift simulation | one edge per group in four cycles, every chain intact | fails on the second block's netlist (chain 12, the naming fault); passes on the probe copy, also after a capture at `rst_n` low | `make scan-shift` |
| Four-state reset simulation | no control output unknown | passes | `make reset-four-state` |
| Static IR drop, shift workload | at most 2.4% at its power | 1.84% VDD, 1.85% VSS at 38.3 mW | sign-off `l15_icache-shift`, second routed block |
| Static IR drop, functional workload | at most 2.4% at its power | 5.02% VDD (at bank 2's tag SRAM), 5.20% VSS (in the crossbar) at 86.1 mW: fails | sign-off on the renamed copy of the second routed block, since the workload fails on its own netlist |

## Open items

The open items are listed in `signoff/pending` with their figures. In short:

- A run of the current flow: the restitch's naming fix (chain-end nets
  renamed when the port moves) needs a new run from placement, and the
  netlist checks, gate simulation and the shift simulation wait on it.
- Setup: -313 ps at SS in func, on bank 3's arbiter paths, where a gated
  branch of the tree runs 252 ps later than the retry result registers and
  a long net adds 370 ps (Run Record: First Routed Block, section 5). The
  skew between gated and ungated branches and the placement of those
  registers are the next work.
- Hold: 33 endpoints of at most -14 ps at FF after the repair, and hold
  cells at 10.23% of cell area against 10%. Hold repair with global-route
  parasitics took 94 minutes and gave back setup.
- Port register skew: 140 ps at SS on the second block (431 ps on the
  first), with 1,146 port registers beyond 50 ps. The unit branches of the
  tree spread from -80 to +137 ps around the mean, and group 1's tree is
  about 92 ps later than the other three. Closing it needs delay per unit
  branch.
- Clock slew of 239 ps at TT on 24 clock pins of bank 3's arbiter, and
  seven `scan_out` ports driven by a chain-end flop without a buffer.
- Slew: 285 pins over the limit, the worst on the unbuffered wire of the
  ring test clock tap.
- Static IR drop with the functional workload: 5.02% on VDD and 5.20% on
  VSS at 86.1 mW, against 2.4% (read on the renamed copy). The grid and its
  18 bump feed points carry about twice the drop that the plan budgets; the
  shift workload (38.3 mW) passes at 1.85%.
- The locked size limit is twice the planned instance count
  (`limits_cells` in `signoff/pending`).
- Three mutants that survive at the second draw (`--seed 2`, 29 of 30 and 18
  of 20 caught); the specification gives why no port check can catch them.
- `axi_arvalid` may stay high up to two cycles into `rst_n` (a documented
  deviation).
- No post-route ECO stage: the detailed router rerouted the whole block from
  the guides when one was tried on a routed database (1.5 million
  violations at 30% of its first round), so all repair runs before detailed
  routing.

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
