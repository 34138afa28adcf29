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

The picture is the signal routing of the release of `765f0af`, written by
`make pictures PICTURE_DB=6_final.odb PICTURE_WIDTH=1200` from its final database: the crossbar spine runs
east to west on M6 (blue) over the four data SRAMs, with the drops to the
north and south bands on M5. `doc/images/congestion.png` is the
global-route congestion map of an earlier placed run.

The specification, the port and register description, the integration notes
and the review table are in `doc/` (reStructuredText). `runs/` records the
implementation runs.

## Status

The design is not signed off. Commit `2369a08` changes the RTL to mend
four faults at the ports: a back-invalidation queued behind a held port
stayed hidden once the core had received 16 or more lines meanwhile, a
second invalidate-all start or parity injection written in the ring cycle
after the first was lost, cores missing on one set could starve the
others, and `axi_arvalid` stayed high for two cycles into `rst_n`. Each
mend has a bench sequence that failed on the RTL before it (L1.5
Instruction Cache Specification, section 10.1). The same commit gives
`scan_en` the 1.0 ns outside share in the shift constraints, and `make
check_scan_enable` (commit `aa9f575`) times `scan_en` on the routed block,
which no sign-off mode does, because each holds it by case analysis.

The release of commit `2369a08` (`make signoff` from an empty build
folder, in a clone brought to commit `e71be1e` for its ECO passes) is the
first layout of the mended RTL through sign-off: SIGNOFF FAIL with 25
checks passed. Setup misses by 11.5 ps in func at SS on 3 endpoints, at
the AXI4 master's skid entry gate enables from `axi_rvalid`; hold is met
in every mode and corner (least +0.15 ps); port register skew reads 72.1 ps
at SS against 50 ps; electrical fails only on a pending row that no longer
has anything under it. `make check_scan_enable` passes on the extracted
final block (+438.7 ps), and `make check_final` fails on the hold cell
share (11.50% against 10%). The release's second ECO pass had first stopped
with a segmentation fault in OpenROAD, since `repair_timing` switches to
detailed-route parasitics on a block whose nets all have wires (commit
`bd605f8` keeps the sizing on placement estimates); its third pass was run
twice, and the first sign-off read -32.6 ps after the second pass's step
for `axi_rvalid`'s hold buffer made one branch worse (Run Record: Release
of the Three-Pass ECO Flow, sections 12 and 13). The layout picture above
is still that of the release of `765f0af`.

The RTL stands at commit `2369a08`. Since the first freeze (commit
`8ce8862`) it has changed twice: commit `e097528` took the constant bank
bits of each bank's back-invalidation line out of registers, after
sign-off's RTL comparison could not match the registers that synthesis
had made constants (Run Record: First Routed Block), and commit `2369a08`
mends the four faults above. A later change needs a reason from a report,
a review or a failing test. The outline, fixed in `flow/floorplan.mk` from
the measured area at 47%, is a die of 300.726 x 152.280 um and a core of
296.406 x 147.960 um (548 rows).

The block is flat, so no timing across a hierarchy applies. The table
gives each target against its latest measurement. Rows that name the
ECO stage run (`eco6`) measure the RTL of `e097528`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Fill rate, no bank conflict | at least 128 B/cycle | 128 B/cycle | bench `workload` (`make test`, commit `f1c0ab9`) |
| Hit latency | at most 8 cycles | 6 cycles | bench `workload` |
| Fill rate, all cores in random banks | (follows from the depth) | 98.7 B/cycle | bench `workload` |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | `make test`, commit `f1c0ab9` |
| Coverage | 90% of lines and branches | 99.5% of lines (614 of 617), 98.8% of branches (255 of 258) | `make test`, commit `f1c0ab9` |
| Instances (synthesis, `RETURN_DEPTH` 2) | about 52,000 | 52,858 | synthesis report, release of `2369a08` |
| Utilization (cells, taps, macros over core) | 47% at the start | 47.43% at the floorplan, 53.00% routed | `make check_final`, release of `2369a08` |
| Setup, all modes, SS and FF, extracted, 5% OCV | closed | func SS -11.5 ps (3 endpoints, 21.2 ps in all); func TT and FF, capture and shift met | sign-off, release of `2369a08` (first sign-off of that release, before the third pass ran again: -32.6 ps) |
| Hold, all modes | closed | met in every mode at SS, TT and FF (least +0.15 ps, capture FF) | sign-off, release of `2369a08` |
| Global-route overflow | none | 175 after 10 rounds, left to the detailed router | `make grt`, clock balance run (the routed repair and ECO stage runs start from it) |
| Detailed-route violations | none | 0 after the route stage (34 rounds) and after each ECO pass | release of `2369a08` |
| `scan_en` in shift, pin to every pin it reaches (SS, extracted, 5% OCV) | 1.5 ns less setup and 30 ps | latest arrival 980.0 ps, least slack +438.7 ps, 13,482 pins | `make check_scan_enable`, release of `2369a08` |
| Port register skew | within 5% of the period (50 ps) | 72.1 ps (func, SS), 8 over; 65.0 ps at TT and 61.1 ps at FF, 5 over | sign-off, release of `2369a08` |
| Clock slew at TT | at most 60 ps | passes | sign-off, release of `2369a08` |
| Slew, capacitance | within Liberty and SDC limits | pass | sign-off, release of `2369a08` |
| Port buffers | a buffer at each port | pass | sign-off, release of `2369a08` |
| DRC, LVS, placement, grid, macros, routing | pass | pass | sign-off, release of `2369a08` |
| Equivalence, RTL comparison, structure, gate simulation | pass | pass | sign-off, release of `2369a08` |
| SLVT share of instances | at most 28% | 15.95% | `make check_final`, release of `2369a08` |
| Hold cells | under 10% of cell area | 11.50% (FAIL) | `make check_final`, release of `2369a08` |
| Shift groups (share of 13,284 scan flops) | 25% +/- 2 points, all four banks | 25.27 / 25.43 / 24.71 / 24.59%, all four banks | `make check_floorplan_final`, release of `2369a08` |
| Scan chains | 32, 8 per group, within one flop | 32 chains of 419-420, 422-423, 410-411 and 408-409 flops by group | `make check_floorplan_final`, release of `2369a08` |
| Staggered shift simulation | one edge per group in four cycles, every chain intact | passes (0 mismatches in 32 chains) | `make scan-shift`, release of `2369a08` |
| Four-state reset simulation | no control output unknown | passes | `make reset-four-state`, release of `2369a08` |
| Static IR drop, shift workload | at most 2.4% at its power | 0.64% VDD, 0.61% VSS at 38.3 mW | sign-off `l15_icache-shift`, ECO stage run |
| Static IR drop, functional workload | at most 2.4% at its power | 1.85% VDD, 1.81% VSS at 86.2 mW | sign-off, ECO stage run |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode | written | `make views`, ECO stage run |

## Open items

The open items are listed in `signoff/pending` with their figures. In short:

- Setup: -11.5 ps at SS in func on 3 endpoints (21.2 ps in all), the
  AXI4 master's skid entry gate enables from `axi_rvalid`: the 550 ps
  input delay leaves about 80 ps to the enable of a gate clocked 274 ps
  ahead of the register that the port delays refer to. Sizing, the clock
  step and two steps on the port's hold buffer have not closed it.
- Port register skew: 72.1 ps at SS (8 of 3,876 over 50 ps); the ECO
  passes' port register step did not bring them back.
- Hold cells: 11.50% of cell area against 10% (`make check_final`), after
  232 delay cells of the second and third ECO passes.
- The second ECO pass's bypass step for `axi_rvalid` made skid entry 1's
  enable 23 ps worse; the third pass's step moved that branch back ahead
  of the hold buffer. Both steps read one routed block each; neither has
  a test of its own.
- Hold is met with +0.15 ps at the least (capture, FF).
- DRT-1231 stops the first ECO pass's route at scan enable pins of
  untouched nets, 10 to 46 minutes into an attempt; the stage's loop
  unroutes the pin's net and routes again. The cause read in the router's
  source is a pin whose kept wiring ends away from its access points,
  cut off by a worker's edge; it has not been shown on the block.
- Until `5a46ece` each ECO pass routed 16 to 21 ps worse than its
  decision predicted, because the nets of resized cells got placement
  estimates. The decision now reads their extracted networks back. New
  nets (delay cells, clock buffers, repeaters) and moved pins are still
  estimated.
- The release of `2369a08` routed the later clock rule of commit
  `db19074` and the kept networks; its first ECO pass routed 7 ps better
  than predicted, its second 20 ps worse (the bypass step above).
- Each detailed route, full or after an ECO pass, takes about 37 GB, so
  routes run one at a time; the route stage took 3.1 hours in the release
  of `765f0af`.
- The global-route stage's scripts read the stage constraints, whose port
  delays refer to the register that the clock tree step chose, 14 ps
  before sign-off's reference at SS.
- The clock steps copy a few small procedures of the port clock step
  (arrivals, drivers, cell centres) instead of sharing them.
- The locked size limit is twice the planned instance count
  (`limits_cells` in `signoff/pending`).
- Three mutants that survive at the second draw (`--seed 2`, 29 of 30 and 18
  of 20 caught); the specification gives why no port check can catch them.
- The four bench sequences of the port faults share the twelfth bench
  run, because the sign-off allows twelve, so a failure in one hides
  those after it.
- Two mutants of the default draw survive: the reset taken off bank 1's
  arbiter and off the crossbar's bank 0 output stage. Both hold only
  grants and beats in flight, which drain during the three or more reset
  edges that the interface now requires; with one-edge pulses the bench
  caught both.
- `flow/eco_hold_ahead.tcl` repeats the session set-up of
  `flow/eco_hold_bypass.tcl` and `flow/hold_rebalance.tcl`, which are
  inputs of stages that the release has run.

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the
ASAP7 platform, Verilator for `make scan-shift`, Icarus Verilog 13 for `make
reset-four-state`, and the Debian package `rumur` for `make model`.

## Use

| Command | What it does |
|---|---|
| `make test` | The test command: sign-off's lock, design, bench, coverage and mutants checks |
| `make flow-tests` | Tests of the flow's helper scripts (`tests/spef_subset/run`: `flow/spef_subset.py` on a hand-written SPEF, and two bad inputs that must fail) |
| `make ci` | `make test`, `make flow-tests`, the flow through placement with its checks (`make ci-flow`), and sign-off's early run on the placed database; `.ci/run` runs the same, with the test command and the flow tests beside the flow and the three checks of the placed block side by side, each logged under `build/ci` |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | Flow stages to GDS; each is redone only when its inputs' content changes (`eco` is the three passes `eco-first`, `eco-second` and `eco-third`, each two stages: the edits, kept as `5_4_eco_PASS.odb`, and their detailed route) |
| `make signoff` | Every stage to GDS, then side by side `signoff run` on both configurations (the second gives power and IR drop with the shift workload), the own checks and the views |
| `make scan-shift` | Staggered shift simulation of the final netlist through every chain |
| `make check_floorplan_final`, `make check_final` | Groups, chains, utilization, SLVT share and hold-cell share of the final block |
| `make check_scan_enable` | `scan_en` in shift against its 1.5 ns on the extracted final block at SS (`SCAN_ENABLE_PARASITICS=placement` times a placed database with placement estimates) |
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
delay on short branches instead (`flow/hold_rebalance.tcl`). The stage
ends with the first detailed route.

The stage `make eco` then changes the routed block itself, in three
passes. Each pass extracts the routed block (`flow/extract.tcl`), decides
the repairs from those parasitics and applies them to the routed database
with the wiring of every untouched net kept, then routes the changed nets
(`flow/hold_rebalance.tcl`, `flow/eco_unroute.tcl`). The repairs are hold
delay, sizing and threshold swaps for setup, a later clock at failing
registers and gate enables where their launch and hold slack allow, a
second buffer or a stronger driver on slow clock nets, port registers
moved onto clock nets nearer the mean arrival or given a leaf buffer of
their own, stronger drivers and repeaters on slow signal nets. Threshold
swaps are made after the incremental global route, which would otherwise
take the wires off their nets. The sizing runs `repair_timing` with
placement estimates on the resized nets and reads their extracted networks
back after each round (`flow/eco_parasitics.tcl`). In the second and third
passes, a failing path from an input port whose port buffer sits behind a
hold buffer gets the two buffers swapped, with only the loads whose hold
needs the delay left behind it (`flow/eco_hold_bypass.tcl`).

Each own check has a target that runs it on a broken input and passes only
if the check fails there: `make scan-shift-bad`, `check_chains_bad`,
`check_grid_bad`, `check_final_bad`, `check_scan_enable_bad` (a 3 mm
detour on the `scan_en` port net, and a placed database that must be
refused), `reset-four-state-bad` and `views-bad`.

`build/` holds every run and is not committed.
