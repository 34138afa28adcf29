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

![Placed block](doc/images/placed.png)

The picture is the placed block of an earlier run, written by `make
pictures` and scaled down; `doc/images/congestion.png` is its global-route
congestion map from `make congestion`.

The specification, the port and register description, the integration notes
and the review table are in `doc/` (reStructuredText). `runs/` records the
implementation runs.

## Status

The figures below come from the runs named in each row, on commit `6c6d6ec`
and later (RTL of commit `8ce8862`) unless a row says otherwise. The design
is not signed off. The flow is written from RTL to GDS and has been run
through global routing, with scan stitched, a clock tree and repair at both
corners, and the own checks pass on the clock tree database. Global routing
leaves overflow in the crossbar spine, and detailed routing of the run was
stopped before it finished, so no GDS exists and no sign-off layout, timing,
deck or netlist check has run on a routed block yet.

The RTL is frozen at commit `8ce8862`: the RTL and its package are unchanged
since, and a later change needs a reason from a report, a review or a failing
test. The outline, fixed in
`flow/floorplan.mk` from the measured area at 47%, is a die of 300.726 x
152.280 um and a core of 296.406 x 147.960 um (548 rows).

The block is flat, so no timing across a hierarchy applies.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Fill rate, no bank conflict | at least 128 B/cycle | 128 B/cycle | bench `workload` (`make test`) |
| Hit latency | at most 8 cycles | 6 cycles | bench `workload` |
| Fill rate, all cores in random banks | (follows from the depth) | 98.7 B/cycle | bench `workload` |
| Mutants | 85% of 30, 70% of 20 | 30 of 30, 20 of 20 | `make test` |
| Coverage | 90% of lines and branches | passes | `make test` |
| Instances (synthesis, `RETURN_DEPTH` 2) | about 52,000 | 52,315 | `make synth` |
| Utilization (cells, taps, macros over core) | 47% at the start | 47.26% at the floorplan, 48.19% placed, 51.24% after the clock tree | `make place`, `make cts`, `make check_final` on `4_cts.odb` |
| Setup, flow constraints, slow corner | closed | -16 ps after the clock tree (placement parasitics) | `make cts` |
| Hold, flow constraints, fast corner | closed | -12 ps after the clock tree | `make cts` |
| Setup and hold, all modes, SS and FF, 5% OCV, extracted | closed | not run: no routed database; with global-route parasitics the flow reads -304 ps setup and -165 ps hold | `make grt` |
| Global-route overflow | none | 172 after 30 rounds, left to the detailed router | `make grt` (runs: First Global Route) |
| SLVT share of instances | at most 28% | 17.61% after the clock tree | `make check_final` on `4_cts.odb` |
| Hold cells | under 10% of cell area | 7.54% after the clock tree (7,660 cells) | `make check_final` on `4_cts.odb` |
| Shift groups (share of 13,244 scan flops) | 25% +/- 2 points, all four banks | 25.27 / 25.39 / 24.75 / 24.58%, all four banks | `make check_floorplan` |
| Scan chains | 32, 8 per group, within one flop | 32 chains of 418-419, 420-421, 409-410 and 407 flops by group | `make check_floorplan` |
| Staggered shift simulation | one edge per group in four cycles, every chain intact | passes on the clock tree netlist, also after a capture at `rst_n` low | `make scan-shift` on `4_cts.odb`'s netlist |
| Four-state reset simulation | no control output unknown | passes | `make reset-four-state` |
| Static IR drop | at most 2.4% at the workload's power | estimate on the placed database of an earlier run: 2.86% VDD, 3.67% VSS at the root clock gates | `make ir-estimate` |


## Open items

The open items are listed in `signoff/pending` with their figures. In short:

- Detailed routing, GDS and every check of the sign-off command that needs
  them: gate simulation, equivalence, crossings (no `[[crossing]]` entries
  yet), timing in func, capture and shift at SS and FF, layout, DRC and LVS,
  power and IR drop in both configurations. `make signoff` has not been run
  to its end.
- Global-route overflow in the crossbar spine south of the middle (272 after
  10 rounds, 172 after 30), left to the detailed router, whose first three
  rounds ended at 24,863, 7,492 and 6,528 violations
  (runs/routing.rst). More room for the spine needs a new placement.
- Timing: setup -16 ps and hold -12 ps after the clock tree with the flow
  constraints, -304 ps and -165 ps with global-route parasitics, with no
  repair after global routing yet. The capture and shift modes are not
  repaired by the flow, which reads its own constraints only.
- Port register skew against sign-off's 30 ps is not measured, and the
  register branches behind clock gates still trail or lead the ungated ones
  by up to 120 ps (runs/clock_tree.rst).
- Static IR drop at the root clock gates, estimated over the bar on an
  earlier placed database.
- The staggered shift simulation and the hold-cell share are measured on the
  clock tree database, not on a final one.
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
| `make model` | The Murphi models (outside CI, about 13 minutes) |
| `make ir-estimate` | Static IR drop estimate on the placed database |

Each own check has a target that runs it on a broken input and passes only
if the check fails there: `make scan-shift-bad`, `check_chains_bad`,
`check_final_bad`, `reset-four-state-bad` and `views-bad`.

`build/` holds every run and is not committed.
