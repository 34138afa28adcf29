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

The picture is the signal routing of the port clock run (commit `8724238`),
written by `make pictures` from its final database: the crossbar spine runs
east to west on M6 (blue) over the four data SRAMs, with the drops to the
north and south bands on M5. `doc/images/congestion.png` is the global-route
congestion map of an earlier placed run.

The specification, the port and register description, the integration notes
and the review table are in `doc/` (reStructuredText). `runs/` records the
implementation runs.

## Status

The design is not signed off. The flow runs from RTL to GDS, and three runs
have been routed with no detailed-route violation. The latest, the port
clock run (flow variant `balanced`, commit `8724238`, RTL of `e097528`), was
read by one whole sign-off run (`signoff run signoff/l15_icache.toml -D
variant=balanced --record`, from a checkout of that commit) and by the shift
configuration and the own checks. It passes lock, design, bench, coverage,
mutants, gate simulation, size, equivalence, RTL comparison, structure,
crossings, placement, macros, grid, routing, DRC, LVS, corners, parasitics,
SDC, constrained, exceptions, goals, power with both workloads and the IR
drop of the shift workload. It misses setup (-817 ps), hold (-13.5 ps),
port skew and clock slew, pin slew, and the functional IR drop (3.99%). The
figures below name their run.

Commit `29e930b` carries a stronger grid for the functional IR drop, whose
early estimate reads 1.83% on VDD. Its run was stopped in detailed routing
and has not been signed off, and the later commits, which add the run
records and a refinement of the port clock step, have not been run through
the flow either. `make signoff` builds the current commit.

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
| Coverage | 90% of lines and branches | 99.5% of lines, 98.8% of branches | sign-off, port clock run |
| Instances (synthesis, `RETURN_DEPTH` 2) | about 52,000 | 52,240 | sign-off size, port clock run |
| Utilization (cells, taps, macros over core) | 47% at the start | 47.27% at the floorplan, 51.98% routed | `make check_final`, port clock run |
| Setup, all modes, SS and FF, extracted, 5% OCV | closed | func SS -817 ps (744 endpoints), TT -292 ps, FF -19 ps; capture and shift met | sign-off, port clock run (second block: -313 ps) |
| Hold, all modes | closed | func and capture FF -13.5 ps (39 endpoints), shift FF -0.24 ps (1) | sign-off, port clock run (second block: -14, -10 ps, met) |
| Global-route overflow | none | 142 after 10 rounds, left to the detailed router | `make grt`, port clock run |
| Detailed-route violations | none | 0 after 8 rounds (89 minutes on 7 threads) | `make route`, port clock run |
| Port register skew | within 5% of the period (50 ps) | 180 ps (func, SS), 23 of 3,867 port registers over | sign-off, port clock run (second block: 140 ps, 1,146 over) |
| Clock slew at TT | at most 60 ps | 206 ps on bank 3's arbiter, 59 of 13,248 clock pins over | sign-off, port clock run |
| Slew, capacitance | within Liberty and SDC limits | 298 pins over 320 ps (func, SS), worst 456 ps at group 0 leaf buffer inputs | sign-off, port clock run |
| Port buffers | a buffer at each port | pass (seven `scan_out` ports lacked one on the second block) | sign-off, port clock run |
| DRC, LVS, placement, grid, macros, routing | pass | pass | sign-off, port clock run |
| Equivalence, RTL comparison, structure, gate simulation | pass | pass | sign-off, port clock run |
| SLVT share of instances | at most 28% | 15.87% | `make check_final`, port clock run |
| Hold cells | under 10% of cell area | 9.25% | `make check_final`, port clock run (second block: 10.23%) |
| Shift groups (share of 13,244 scan flops) | 25% +/- 2 points, all four banks | 25.27 / 25.39 / 24.75 / 24.58%, all four banks | `make check_floorplan_final`, port clock run |
| Scan chains | 32, 8 per group, within one flop | 32 chains of 418-419, 420-421, 409-410 and 407 flops by group | `make check_floorplan_final`, port clock run |
| Staggered shift simulation | one edge per group in four cycles, every chain intact | passes (8,430 cycles, 0 mismatches, 0 root gate edge errors) | `make scan-shift`, port clock run |
| Four-state reset simulation | no control output unknown | passes | `make reset-four-state` |
| Static IR drop, shift workload | at most 2.4% at its power | 1.39% VDD, 1.29% VSS at 38.3 mW | sign-off `l15_icache-shift`, port clock run |
| Static IR drop, functional workload | at most 2.4% at its power | 3.99% VDD (at bank 2's tag SRAM), 3.87% VSS at 86.2 mW: fails; 1.83% / 1.73% estimated on the grid of `29e930b` | sign-off, port clock run; `make ir-estimate` (Run Record: Power Grid) |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode | written | `make views`, port clock run |

## Open items

The open items are listed in `signoff/pending` with their figures. In short:

- Setup: -817 ps at SS in func on bank 3's arbiter paths into its tag SRAM
  and retry result. The route stage's hold repair in capture mode inserted
  delay cells on paths that functional setup needs (Run Record: Port Clock
  Balancing, section 4), after the global-route repair had stopped at
  -118.8 ps of hold on bank 3's tag SRAM inputs. The test-mode repair must
  keep functional setup, and the SRAM clock pin's late leaf is the cause of
  that hold need.
- Hold: 39 endpoints of at most -13.5 ps at FF (AXI4 R data into bank 1's
  miss unit). Hold repair with global-route parasitics takes over an hour.
- Port register skew: 23 port registers beyond 50 ps, the worst 180 ps late
  (`u_bank_3/binv_request[2]`).
- Clock slew of 206 ps at TT on 59 clock pins of bank 3's arbiter, and 298
  pins over the slew limit, the worst at leaf buffer inputs of group 0.
- Static IR drop with the functional workload: 3.99% on VDD and 3.87% on
  VSS with the earlier grid. The grid of commit `29e930b` estimates 1.83%
  and 1.73%; its run reached detailed routing with 191 global-route
  overflows (142 before) and setup of -337 ps after global-route repair
  (-169 ps before), and was stopped.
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
| `VARIANT=name` | With any target above: a flow variant in its own results folder, judged by sign-off through `-D variant=name` |

The route stage repairs hold in capture and in shift from those modes' own
constraints with global-route parasitics (`flow/mode_repair.tcl`), because
the flow constraints leave `test_mode` and `scan_en` free. It reads run-time
copies of the sequential libraries in which the ICG clock arc has no `when`
condition, as sign-off reads them.

Each own check has a target that runs it on a broken input and passes only
if the check fails there: `make scan-shift-bad`, `check_chains_bad`,
`check_final_bad`, `reset-four-state-bad` and `views-bad`.

`build/` holds every run and is not committed.
