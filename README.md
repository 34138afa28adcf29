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

The picture is the signal routing of the hold repair run (commit `26bb5fc`),
written by `make pictures` from its final database: the crossbar spine runs
east to west on M6 (blue) over the four data SRAMs, with the drops to the
north and south bands on M5. `doc/images/congestion.png` is the global-route
congestion map of an earlier placed run.

The specification, the port and register description, the integration notes
and the review table are in `doc/` (reStructuredText). `runs/` records the
implementation runs.

## Status

The design is not signed off. The flow runs from RTL to GDS, and four runs
have been routed with no detailed-route violation. The latest, the hold
repair run (flow variant `base`, commit `26bb5fc`, RTL of `e097528`), was
read by one whole sign-off run (`signoff run signoff/l15_icache.toml
--record`) and by the shift configuration and the own checks. It passes
lock, design, bench, coverage, mutants, gate simulation, size, equivalence,
RTL comparison, structure, crossings, placement, macros, grid, routing,
DRC, LVS, corners, parasitics, SDC, constrained, exceptions, goals, power
with both workloads, the IR drop of the shift workload and the functional
IR drop on VDD. It misses setup (-276 ps), hold (-29.4 ps), port skew,
clock slew, pin slew and the functional IR drop on VSS (2.84%). The figures
below name their run, and the run is recorded in Run Record: Hold Repair
and Setup Slack.

After that run the macro grid got a halo one row narrower, for the VSS
drop, and the slew margin of the global-route and test-mode repairs moved
from `flow/route.mk`, which every stage reads, into those two scripts.
This flow has been run to the floorplan only. `make signoff` builds the
current commit.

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
| Coverage | 90% of lines and branches | 99.5% of lines, 98.8% of branches | sign-off, hold repair run |
| Instances (synthesis, `RETURN_DEPTH` 2) | about 52,000 | 52,240 | sign-off size, hold repair run |
| Utilization (cells, taps, macros over core) | 47% at the start | 47.27% at the floorplan, 52.19% routed | `make check_final`, hold repair run |
| Setup, all modes, SS and FF, extracted, 5% OCV | closed | func SS -276 ps (1,005 endpoints); func TT and FF, capture and shift met | sign-off, hold repair run (port clock run: -817 ps) |
| Hold, all modes | closed | func and capture FF -29.4 ps (115 endpoints), func and capture SS -14.9 ps (4), shift FF -3.0 ps (6) | sign-off, hold repair run (port clock run: -13.5 ps) |
| Global-route overflow | none | 152 after 10 rounds, left to the detailed router | `make grt`, hold repair run |
| Detailed-route violations | none | 0 after 9 rounds (route stage 71 minutes on 13 threads) | `make route`, hold repair run |
| Port register skew | within 5% of the period (50 ps) | 279 ps (func, SS), 675 of 3,868 port registers over | sign-off, hold repair run (port clock run: 180 ps, 23 over) |
| Clock slew at TT | at most 60 ps | 157 ps on bank 2's arbiter reset stage, 32 of 13,248 clock pins over | sign-off, hold repair run (port clock run: 206 ps, 59 over) |
| Slew, capacitance | within Liberty and SDC limits | 76 pins over 320 ps (func, SS), worst 824 ps in the return crossbar | sign-off, hold repair run (port clock run: 298 pins) |
| Port buffers | a buffer at each port | pass | sign-off, hold repair run |
| DRC, LVS, placement, grid, macros, routing | pass | pass | sign-off, hold repair run |
| Equivalence, RTL comparison, structure, gate simulation | pass | pass | sign-off, hold repair run |
| SLVT share of instances | at most 28% | 16.19% | `make check_final`, hold repair run |
| Hold cells | under 10% of cell area | 9.28% | `make check_final`, hold repair run |
| Shift groups (share of 13,244 scan flops) | 25% +/- 2 points, all four banks | 25.27 / 25.39 / 24.75 / 24.58%, all four banks | `make check_floorplan_final`, hold repair run |
| Scan chains | 32, 8 per group, within one flop | 32 chains of 418-419, 420-421, 409-410 and 407 flops by group | `make check_floorplan_final`, hold repair run |
| Staggered shift simulation | one edge per group in four cycles, every chain intact | passes (0 mismatches in 32 chains) | `make scan-shift`, hold repair run |
| Four-state reset simulation | no control output unknown | passes | `make reset-four-state`, hold repair run |
| Static IR drop, shift workload | at most 2.4% at its power | 0.64% VDD, 0.69% VSS at 38.4 mW | sign-off `l15_icache-shift`, hold repair run |
| Static IR drop, functional workload | at most 2.4% at its power | 1.85% VDD (passes), 2.84% VSS (fails) at 86.3 mW | sign-off, hold repair run (port clock run: 3.99% / 3.87%) |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode | written | `make views`, hold repair run |

## Open items

The open items are listed in `signoff/pending` with their figures. In short:

- Setup: -276 ps at SS in func, from bank 2's arbiter to its miss entry
  clock gate enables, and 1,005 endpoints in all. Setup fell from -25 ps
  after the tree to -408 ps at global route, where weak crossbar and bank
  cells drive detoured wires, and the repair there recovers to -195 ps.
- Hold: -29.4 ps at FF on 115 endpoints, mostly tag SRAM read addresses,
  whose setup paths are critical too. Hold repair now keeps setup slack, so
  these need delay on the short branch alone. Hold repair at global route
  takes about an hour.
- Port register skew of 279 ps, 675 port registers beyond 50 ps, where the
  flow read 81 after the tree. The fill port registers of cores 2 and 3
  give 530 of them: their branches arrive 59 ps early on the routed block
  and 21 ps early in the placement estimate that the port clock step uses.
- Clock slew of 157 ps at TT on 32 clock pins, and 76 pins over the slew
  limit. A tree with buffers every 60 um and clusters of 40 um brought the
  clock buffer inputs under the limit at global route but lost setup and
  hold there.
- Static IR drop with the functional workload on VSS: 2.84%, in the row
  below bank 1's data SRAM, whose rail lay on the edge of the macro grid's
  halo and had no via stacks across the SRAM's width. The rest of the block
  reads at most 1.8%, and VDD 1.85%. The flow now gives the macro grid a
  halo one row narrower (Run Record: Hold Repair and Setup Slack, section
  3); that grid has been checked at the floorplan only.
- No repair after detailed routing: `repair_timing` on the routed database
  stopped with RSZ-0074, and without the global route with a segmentation
  fault (Run Record: Hold Repair and Setup Slack, section 7).
- The locked size limit is twice the planned instance count
  (`limits_cells` in `signoff/pending`).
- Three mutants that survive at the second draw (`--seed 2`, 29 of 30 and 18
  of 20 caught); the specification gives why no port check can catch them.
- `axi_arvalid` may stay high up to two cycles into `rst_n` (a documented
  deviation).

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
| `VARIANT=name` | With any target above: a flow variant in its own results folder, judged by sign-off through `-D variant=name` |

The route stage repairs hold in capture and in shift from those modes' own
constraints with global-route parasitics (`flow/mode_repair.tcl`), because
the flow constraints leave `test_mode` and `scan_en` free. It first reads
the functional constraints and leaves every net with less than 150 ps of
functional setup slack untouched in the test modes. It reads run-time
copies of the sequential libraries in which the ICG clock arc has no `when`
condition, as sign-off reads them.

Each own check has a target that runs it on a broken input and passes only
if the check fails there: `make scan-shift-bad`, `check_chains_bad`,
`check_grid_bad`, `check_final_bad`, `reset-four-state-bad` and
`views-bad`.

`build/` holds every run and is not committed.
