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

The picture is the signal routing of the hold rebalance run (commit
`0e891d5`), written by `make pictures` from its final database: the crossbar
spine runs east to west on M6 (blue) over the four data SRAMs, with the
drops to the north and south bands on M5. `doc/images/congestion.png` is
the global-route congestion map of an earlier placed run.

The specification, the port and register description, the integration notes
and the review table are in `doc/` (reStructuredText). `runs/` records the
implementation runs.

## Status

The design is not signed off. The flow runs from RTL to GDS, and five runs
have been routed with no detailed-route violation. The latest, the hold
rebalance run (flow variant `halo`, commit `0e891d5`, RTL of `e097528`),
was read by one whole sign-off run (`signoff run signoff/l15_icache.toml -D
variant=halo --record`) and by the shift configuration and the own checks.
It passes lock, design, bench, coverage, mutants, gate simulation, size,
equivalence, RTL comparison, structure, crossings, placement, macros, grid,
routing, DRC, LVS, corners, parasitics, SDC, constrained, exceptions,
goals, power with both workloads, and the IR drop of both workloads on
both rails. It misses setup (-226 ps), hold (-23.1 ps), port skew, clock
slew and pin slew. Sign-off's IR check also fails because the pending row
for the IR drop, which this run closed, was still listed; that row is now
removed. The figures below name their run, and the run is recorded in Run
Record: Hold Rebalance and Clock Trunk Layers.

After that run the route stage runs the rebalance before the test-mode
hold repairs and gives SRAM pins a hold goal of 30 ps. Two clock steps
with global-route parasitics were then added (Run Record: Clock Balance at
Global Route): the global-route stage balances the port registers on the
mean clock arrival (`flow/clock_balance.tcl`), and the route stage first
gives the registers of upper tree nets and each SRAM clock pin a leaf
buffer of their own (`flow/clock_leaves.tcl`). Both were run on the tree
and globally routed databases of commit `8e68d06`; the block of commit
`a01b573` (flow variant `bal`) has not yet been routed. `make signoff`
builds the current commit.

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
| Coverage | 90% of lines and branches | 99.5% of lines, 98.8% of branches | sign-off, hold rebalance run |
| Instances (synthesis, `RETURN_DEPTH` 2) | about 52,000 | 52,240 | sign-off size, hold rebalance run |
| Utilization (cells, taps, macros over core) | 47% at the start | 47.27% at the floorplan, 52.03% routed | `make check_final`, hold rebalance run |
| Setup, all modes, SS and FF, extracted, 5% OCV | closed | func SS -226 ps (421 endpoints, 17.96 ns in all), func TT -53 ps (8); func FF, capture and shift met | sign-off, hold rebalance run (hold repair run: -276 ps, 1,005 endpoints, 84.2 ns) |
| Hold, all modes | closed | func and capture FF -23.1 ps (140 and 144 endpoints), every mode at TT -6.7 ps (1), shift FF -17.1 ps (8); SS met | sign-off, hold rebalance run (hold repair run: -29.4 ps) |
| Global-route overflow | none | 175 after 10 rounds, left to the detailed router | `make grt`, hold rebalance run |
| Detailed-route violations | none | 0 after 9 rounds (route stage 63 minutes on 13 threads) | `make route`, hold rebalance run |
| Port register skew | within 5% of the period (50 ps) | 137 ps (func, SS), 288 of 3,869 port registers over; 111 ps at TT, 97 ps at FF | sign-off, hold rebalance run (hold repair run: 279 ps, 675 over) |
| Clock slew at TT | at most 60 ps | 232 ps at bank 2's arbiter grant epoch register, 34 of 13,248 clock pins over | sign-off, hold rebalance run (hold repair run: 157 ps, 32 over) |
| Slew, capacitance | within Liberty and SDC limits | 48 pins over 320 ps (func, SS), worst 802 ps in the return crossbar | sign-off, hold rebalance run (hold repair run: 76 pins) |
| Port buffers | a buffer at each port | pass | sign-off, hold rebalance run |
| DRC, LVS, placement, grid, macros, routing | pass | pass | sign-off, hold rebalance run |
| Equivalence, RTL comparison, structure, gate simulation | pass | pass | sign-off, hold rebalance run |
| SLVT share of instances | at most 28% | 15.97% | `make check_final`, hold rebalance run |
| Hold cells | under 10% of cell area | 8.85% | `make check_final`, hold rebalance run |
| Shift groups (share of 13,244 scan flops) | 25% +/- 2 points, all four banks | 25.27 / 25.39 / 24.75 / 24.58%, all four banks | `make check_floorplan_final`, hold rebalance run |
| Scan chains | 32, 8 per group, within one flop | 32 chains of 418-419, 420-421, 409-410 and 407 flops by group | `make check_floorplan_final`, hold rebalance run |
| Staggered shift simulation | one edge per group in four cycles, every chain intact | passes (0 mismatches in 32 chains) | `make scan-shift`, hold rebalance run |
| Four-state reset simulation | no control output unknown | passes | `make reset-four-state`, hold rebalance run |
| Static IR drop, shift workload | at most 2.4% at its power | 0.64% VDD, 0.61% VSS at 38.3 mW | sign-off `l15_icache-shift`, hold rebalance run |
| Static IR drop, functional workload | at most 2.4% at its power | 1.85% VDD, 1.81% VSS at 86.2 mW | sign-off, hold rebalance run (hold repair run: 1.85% / 2.84%) |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode | written | `make views`, hold rebalance run |

## Open items

The open items are listed in `signoff/pending` with their figures. In short:

- Setup: -226 ps at SS in func on 421 endpoints (17.96 ns in all), and
  -53 ps at TT on 8. The worst path runs from bank 3's arbiter grant to its
  result registers, launched from group 3's register tree 167 ps after the
  capture from group 0's. The route stage now takes delay cells off failing
  setup paths before detailed routing (`flow/hold_rebalance.tcl`), which
  took the total from 84.2 ns to 17.96 ns. Setup falls from -24 ps after
  the tree to -282 ps at global route.
- Hold: -23.1 ps at FF on 140 endpoints, mostly bank 0's tag SRAM write
  address, and -17.1 ps in shift at FF on 8 scan paths of back-invalidation
  queue 4. The rebalance puts delay on the short branch of a hold path only
  where a pin on it has 90 ps of setup slack.
- Port register skew of 137 ps at SS, 288 port registers beyond 50 ps, on
  the hold rebalance run. The port clock step after the tree balances them
  with placement parasitics, and global routing spreads them again (300
  over 50 ps on the tree database of commit `8e68d06`). The balance at
  global route brought that database to 4 over, up to 76 ps late, which is
  not yet measured on a routed block.
- Clock slew of 232 ps at TT on 34 clock pins, and 48 pins over the slew
  limit, the worst in the return crossbar. With global-route parasitics
  the leaf step took the register clock pins over 80 ps at SS from 50 to
  4; bank 2's two `grant_epoch` registers keep 317 ps, since their gating
  domain has no leaf net near them.
- No repair after detailed routing: on the routed block read back, an
  incremental global route stops with GRT-0703, a resized cell crashes the
  router's change tracking, and a fresh global route makes the detailed
  router route the whole block again (section 2 of that record).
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
