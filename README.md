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

The picture is the signal routing of the routed repair run of two passes
(variant `bal3`), written by `make pictures` from its final database: the
crossbar spine runs east to west on M6 (blue) over the four data SRAMs,
with the drops to the north and south bands on M5. `doc/images/congestion.png` is
the global-route congestion map of an earlier placed run.

The specification, the port and register description, the integration notes
and the review table are in `doc/` (reStructuredText). `runs/` records the
implementation runs.

## Status

The design is not signed off. The flow runs from RTL to GDS, and eight runs
have been routed with no detailed-route violation. The latest, the routed
repair run of two passes (flow variant `bal3`, RTL of `e097528`), started
from the routed clock balance run and, twice, extracted the routed block,
repaired it with those parasitics on the database that the route had
started from and routed it again: the first pass with a working tree after
commit `a01b573`, which had no slew step yet, the second with the code of
commit `8641ec3`. One whole sign-off run (`signoff run
signoff/l15_icache.toml -D variant=bal3 --record`), the shift
configuration and the own checks read it. Sign-off ends SIGNOFF OPEN: 25
checks pass, among them lock, design, bench, coverage, mutants, gate
simulation, size, equivalence, RTL comparison, structure, crossings,
placement, macros, grid, routing, DRC, LVS, corners, parasitics, SDC,
constrained, goals, power with both workloads, and the IR drop of both
workloads on both rails. Hold is met in every mode and corner. Slack,
clocks and electrical stay open, as listed in `signoff/pending`: setup
-24.8 ps at SS on 58 endpoints, port skew 81 ps (14 port registers over),
clock slew 131 ps at TT (9 pins) and 32 pins over the slew limit. The
figures below name their run, and the runs are recorded in Run Record:
Repair with Routed Parasitics.

Global routing predicts the routed clock arrivals to about 25 ps only, so
the route stage now extracts each detailed route, decides the repairs
again from those parasitics on the database that the route started from
(`flow/hold_rebalance.tcl`: delay cells off failing setup paths, sizing,
slew, hold cells), applies them with the global route, and routes again
along the same guides. The two passes took setup from -136 to -24.8 ps and
hold from -21.9 ps to met against the clock balance run; port skew rose
from 76 to 81 ps. The committed route stage makes both passes after the
first route. `make signoff` builds the current commit; a whole rebuild from
a clean checkout of this commit, through synthesis, has not been run.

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
| Coverage | 90% of lines and branches | 99.5% of lines, 98.8% of branches | sign-off, routed repair run of two passes |
| Instances (synthesis, `RETURN_DEPTH` 2) | about 52,000 | 52,240 | sign-off size, routed repair run of two passes |
| Utilization (cells, taps, macros over core) | 47% at the start | 47.27% at the floorplan, 52.21% routed | `make check_final`, routed repair run of two passes |
| Setup, all modes, SS and FF, extracted, 5% OCV | closed | func SS -24.8 ps (58 endpoints, 0.50 ns in all); func TT and FF, capture and shift met | sign-off, routed repair run of two passes (one pass: -43.6 ps, 75 endpoints; clock balance run: -136 ps, 246 endpoints) |
| Hold, all modes | closed | met in every mode at SS, TT and FF | sign-off, routed repair run of two passes (one pass: -2.1 ps, 1 endpoint; clock balance run: -21.9 ps, 177 endpoints) |
| Global-route overflow | none | 175 after 10 rounds, left to the detailed router | `make grt`, clock balance run (the routed repair runs start from it) |
| Detailed-route violations | none | 0 after 17 rounds of the third route (64 minutes on 14 threads; the second took 72 minutes in 28 rounds) | routed repair run of two passes |
| Port register skew | within 5% of the period (50 ps) | 81 ps (func, SS), 14 of 3,869 port registers over; 77 ps at TT (2), 75 ps at FF (1) | sign-off, routed repair run of two passes (clock balance run: 76 ps, 3 over) |
| Clock slew at TT | at most 60 ps | 131 ps at bank 3's arbiter grant epoch registers, 9 of 13,248 clock pins over | sign-off, routed repair run of two passes (clock balance run: 127 ps, 4 over) |
| Slew, capacitance | within Liberty and SDC limits | 32 pins over 320 ps (func, SS), worst 508 ps at miss unit registers on long AXI read data nets, then 472 ps at leaf buffers of a return crossbar clock | sign-off, routed repair run of two passes (one pass: 51 pins; clock balance run: 79 pins) |
| Port buffers | a buffer at each port | pass | sign-off, routed repair run of two passes |
| DRC, LVS, placement, grid, macros, routing | pass | pass | sign-off, routed repair run of two passes |
| Equivalence, RTL comparison, structure, gate simulation | pass | pass | sign-off, routed repair run of two passes |
| SLVT share of instances | at most 28% | 15.55% | `make check_final`, routed repair run of two passes |
| Hold cells | under 10% of cell area | 9.78% | `make check_final`, routed repair run of two passes |
| Shift groups (share of 13,244 scan flops) | 25% +/- 2 points, all four banks | 25.27 / 25.39 / 24.75 / 24.58%, all four banks | `make check_floorplan_final`, routed repair run of two passes |
| Scan chains | 32, 8 per group, within one flop | 32 chains of 418-419, 420-421, 409-410 and 407 flops by group | `make check_floorplan_final`, routed repair run of two passes |
| Staggered shift simulation | one edge per group in four cycles, every chain intact | passes (0 mismatches in 32 chains) | `make scan-shift`, routed repair run of two passes |
| Four-state reset simulation | no control output unknown | passes | `make reset-four-state`, routed repair run of two passes |
| Static IR drop, shift workload | at most 2.4% at its power | 0.64% VDD, 0.61% VSS at 38.3 mW | sign-off `l15_icache-shift`, routed repair run of two passes |
| Static IR drop, functional workload | at most 2.4% at its power | 1.85% VDD, 1.81% VSS at 86.3 mW | sign-off, routed repair run of two passes |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode | written | `make views`, routed repair run of two passes |

## Open items

The open items are listed in `signoff/pending` with their figures. In short:

- Setup: -24.8 ps at SS in func on 58 endpoints (0.50 ns in all): bank
  0's arbiter route tags from request queue 7, the beat stages of return
  buffers 0 and 4 from the return crossbar's `out_valid[3]`, and bank 3's
  error counts and result registers, whose compare path has 1.05 ns of
  logic through OR4x1, OR5x1 and AND3x1 cells. Each routed pass predicts
  its result to within 13 to 22 ps of setup (Run Record: Repair with Routed
  Parasitics, sections 4 and 5).
- Port register skew of 81 ps at SS, 14 port registers beyond 50 ps (3 in
  the clock balance run): the later routes changed the wiring of clock nets
  or beside them, and no routed pass edits the clock tree.
- Clock slew of 131 ps at TT on 9 clock pins, the worst at bank 3's
  `grant_epoch` registers, which sit about 98 um from their leaf buffer
  with no leaf net of their gating domain nearer.
- 32 pins over the slew limit at SS: the miss units' `line_beat` registers
  of banks 2 and 3 on AXI read data nets that run about 170 um from one
  BUFx6f (up to 508 ps), which need a repeater that the routed pass does
  not place, and the inputs of seven leaf buffers of the return crossbar's
  bank 1 payload clock (up to 472 ps), on a clock net of 6.4 kohm and 49 fF
  from one BUFx8.
- Hold cells stand at 9.78% of cell area, 0.22 points under the limit.
  The routed passes added 767 HB1 cells and took 46 delay cells out.
- The route stage repairs with extracted parasitics before routing again,
  not on the routed block itself: on the routed block read back, an
  incremental global route stops with GRT-0703 (Run Record: Hold
  Rebalance and Clock Trunk Layers, section 2). Each pass costs a full
  detailed route (64 to 72 minutes on 14 threads, about 37 GB), so the
  route stage takes about four hours.
- The global-route stage's scripts read the stage constraints, whose port
  delays refer to the register that the clock tree step chose, 14 ps
  before sign-off's reference at SS.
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
delay on short branches instead (`flow/hold_rebalance.tcl`). After the
first detailed route it extracts the block (`flow/extract.tcl`), decides
the same repairs, with sizing and slew, from those parasitics on the
database that the route started from, writes them to an edit file, applies
them with the global route in another session and routes again. Two such
passes follow the first route.

Each own check has a target that runs it on a broken input and passes only
if the check fails there: `make scan-shift-bad`, `check_chains_bad`,
`check_grid_bad`, `check_final_bad`, `reset-four-state-bad` and
`views-bad`.

`build/` holds every run and is not committed.
