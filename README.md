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

The picture is the signal routing of the clock balance run (commit
`a01b573`), written by `make pictures` from its final database: the crossbar
spine runs east to west on M6 (blue) over the four data SRAMs, with the
drops to the north and south bands on M5. `doc/images/congestion.png` is
the global-route congestion map of an earlier placed run.

The specification, the port and register description, the integration notes
and the review table are in `doc/` (reStructuredText). `runs/` records the
implementation runs.

## Status

The design is not signed off. The flow runs from RTL to GDS, and six runs
have been routed with no detailed-route violation. The latest, the clock
balance run (flow variant `bal`, commit `a01b573`, RTL of `e097528`), ran
from the clock tree database of commit `8e68d06` and was read by one whole
sign-off run (`signoff run signoff/l15_icache.toml -D variant=bal
--record`), the shift configuration and the own checks. Sign-off ends
SIGNOFF OPEN: 25 checks pass, among them lock, design, bench, coverage,
mutants, gate simulation, size, equivalence, RTL comparison, structure,
crossings, placement, macros, grid, routing, DRC, LVS, corners, parasitics,
SDC, constrained, goals, power with both workloads, and the IR drop of both
workloads on both rails. Slack, clocks and electrical stay open, as listed
in `signoff/pending`: setup -136 ps, hold -21.9 ps, port skew 76 ps (3
port registers over), clock slew 127 ps at TT (4 pins) and 79 pins over the
slew limit. The figures below name their run, and the run is recorded in
Run Record: Clock Balance at Global Route.

The global-route stage balances the port registers on the mean clock
arrival with the parasitics of its first route (`flow/clock_balance.tcl`),
and the route stage first gives the registers of upper tree nets and each
SRAM clock pin a leaf buffer of their own (`flow/clock_leaves.tcl`). The
run took port skew from 137 to 76 ps and setup from -226 to -136 ps against
the hold rebalance run. `make signoff` builds the current commit; a whole
rebuild from a clean checkout of this commit, through synthesis, has not
been run.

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
| Coverage | 90% of lines and branches | 99.5% of lines, 98.8% of branches | sign-off, clock balance run |
| Instances (synthesis, `RETURN_DEPTH` 2) | about 52,000 | 52,240 | sign-off size, clock balance run |
| Utilization (cells, taps, macros over core) | 47% at the start | 47.27% at the floorplan, 52.12% routed | `make check_final`, clock balance run |
| Setup, all modes, SS and FF, extracted, 5% OCV | closed | func SS -136 ps (246 endpoints, 5.13 ns in all); func TT and FF, capture and shift met | sign-off, clock balance run (hold rebalance run: -226 ps, 421 endpoints, 17.96 ns) |
| Hold, all modes | closed | func and capture FF -21.9 ps (177 endpoints), TT -17.3 ps (27), SS -19.4 ps (26); shift FF -20.4 ps (19), shift TT -4.8 ps (5) | sign-off, clock balance run (hold rebalance run: -23.1 ps) |
| Global-route overflow | none | 175 after 10 rounds, left to the detailed router | `make grt`, clock balance run |
| Detailed-route violations | none | 0 after 8 rounds (route stage 78 minutes, detailed routing on 14 threads) | `make route`, clock balance run |
| Port register skew | within 5% of the period (50 ps) | 76 ps (func, SS), 3 of 3,869 port registers over; 73 ps at TT (2), 71 ps at FF (1) | sign-off, clock balance run (hold rebalance run: 137 ps, 288 over) |
| Clock slew at TT | at most 60 ps | 127 ps at bank 3's arbiter grant epoch registers, 4 of 13,248 clock pins over | sign-off, clock balance run (hold rebalance run: 232 ps, 34 over) |
| Slew, capacitance | within Liberty and SDC limits | 79 pins over 320 ps (func, SS), worst 476 ps at leaf buffers of a return crossbar clock, the rest 335 ps at most | sign-off, clock balance run (hold rebalance run: 48 pins, worst 802 ps) |
| Port buffers | a buffer at each port | pass | sign-off, clock balance run |
| DRC, LVS, placement, grid, macros, routing | pass | pass | sign-off, clock balance run |
| Equivalence, RTL comparison, structure, gate simulation | pass | pass | sign-off, clock balance run |
| SLVT share of instances | at most 28% | 15.60% | `make check_final`, clock balance run |
| Hold cells | under 10% of cell area | 9.44% | `make check_final`, clock balance run |
| Shift groups (share of 13,244 scan flops) | 25% +/- 2 points, all four banks | 25.27 / 25.39 / 24.75 / 24.58%, all four banks | `make check_floorplan_final`, clock balance run |
| Scan chains | 32, 8 per group, within one flop | 32 chains of 418-419, 420-421, 409-410 and 407 flops by group | `make check_floorplan_final`, clock balance run |
| Staggered shift simulation | one edge per group in four cycles, every chain intact | passes (0 mismatches in 32 chains) | `make scan-shift`, clock balance run |
| Four-state reset simulation | no control output unknown | passes | `make reset-four-state`, clock balance run |
| Static IR drop, shift workload | at most 2.4% at its power | 0.64% VDD, 0.61% VSS at 38.3 mW | sign-off `l15_icache-shift`, clock balance run |
| Static IR drop, functional workload | at most 2.4% at its power | 1.85% VDD, 1.81% VSS at 86.2 mW | sign-off, clock balance run |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode | written | `make views`, clock balance run |

## Open items

The open items are listed in `signoff/pending` with their figures. In short:

- Setup: -136 ps at SS in func on 246 endpoints (5.13 ns in all). The
  worst paths run from `axi_rvalid`, through an HB4 hold cell of 156 ps on
  its input, to the enables of the AXI read master's skid clock gates, which
  sit on a net clocked 256 ps before the mean register arrival. No step
  bounds the clock of a gate whose enable comes from a port (Run Record:
  Clock Balance at Global Route, section 5). The rest are bank results and
  SRAM inputs. Bank 3's compare path from the arbiter grant to the result
  registers, the worst of the hold rebalance run, has 1.05 ns of logic
  through OR4x1, OR5x1 and AND3x1 cells.
- Hold: -21.9 ps at FF on 177 endpoints, mostly the AXI read data into bank
  1's miss unit, -17.3 ps at TT and -19.4 ps at SS, and -20.4 ps in shift
  at FF on 19 scan and data paths of back-invalidation queue 4. The flow
  repairs hold at FF only.
- Port register skew of 76 ps at SS, 3 port registers beyond 50 ps: single
  late registers whose leaf nets have no earlier neighbour within 80 um.
- Clock slew of 127 ps at TT on 4 clock pins, the worst at bank 3's
  `grant_epoch` registers. On the globally routed database of commit
  `8e68d06` these sat 98 um from their leaf buffer, with no leaf net of
  their gating domain nearer.
- 79 pins over the slew limit at SS: the inputs of seven leaf buffers of
  the return crossbar's bank 1 payload clock (up to 476 ps), and signal
  pins of the crossbar and bank 3's miss unit up to 335 ps.
- No repair after detailed routing: on the routed block read back, an
  incremental global route stops with GRT-0703, a resized cell crashes the
  router's change tracking, and a fresh global route makes the detailed
  router route the whole block again (Run Record: Hold Rebalance and Clock
  Trunk Layers, section 2).
- The clock steps copy a few small procedures of the port clock step
  (arrivals, drivers, cell centres) instead of sharing them.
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

The global-route stage moves unit clock gates and port registers onto the
mean clock arrival with the parasitics of its first route, and repairs in
a session of its own (`flow/clock_balance.tcl`, `flow/grt.tcl`). The route
stage first gives the registers of upper tree nets and each SRAM clock pin
a leaf buffer of their own (`flow/clock_leaves.tcl`), and then repairs hold
in capture and in shift from those modes' own
constraints with global-route parasitics (`flow/mode_repair.tcl`), because
the flow constraints leave `test_mode` and `scan_en` free. It first reads
the functional constraints and leaves every net with less than 150 ps of
functional setup slack untouched in the test modes. It reads run-time
copies of the sequential libraries in which the ICG clock arc has no `when`
condition, as sign-off reads them. Before detailed routing it takes delay
cells off failing functional setup paths where hold allows, and puts hold
delay on short branches instead (`flow/hold_rebalance.tcl`).

Each own check has a target that runs it on a broken input and passes only
if the check fails there: `make scan-shift-bad`, `check_chains_bad`,
`check_grid_bad`, `check_final_bad`, `reset-four-state-bad` and
`views-bad`.

`build/` holds every run and is not committed.
