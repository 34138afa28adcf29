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
folder) is the first layout of the mended RTL and the first to route the
ECO steps of commits `db19074` and `5a46ece`. Its route stage ended with
no detailed-route violation, and its first ECO pass routed 7 ps better
than it predicted, the first pass to do so: the second pass read the block
at setup -12.58 ps (TNS 33.69 ps) and hold +4.18 ps, against -17.7 ps in
the latest sign-off. The second pass's decision session then stopped
twice, at the same sizing move, with a segmentation fault in the global
router's database callback (Run Record: Release of the Three-Pass ECO
Flow, section 12), so the release has not reached sign-off. The layout
figures in the table below are therefore those of the release of
`765f0af`, with the RTL of `e097528`, the latest one through sign-off:
SIGNOFF FAIL with 26 checks passed, setup -17.7 ps at SS on 7 endpoints,
slew over the limit at SS on six pins, hold met in every mode and corner.
The release of `1e63e2f`, with the same RTL and the flow files of
`3e082f6`, repeated the earlier releases' figures to the digit through the
first ECO pass's edits and was lost with its machine during that pass's
route. The releases are recorded in Run Record: Release of the Three-Pass
ECO Flow, and the ECO steps in Run Record: Change on the Routed Block.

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
release of `765f0af` or the ECO stage run (`eco6`) measure the RTL of
`e097528`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Fill rate, no bank conflict | at least 128 B/cycle | 128 B/cycle | bench `workload` (`make test`, commit `f1c0ab9`) |
| Hit latency | at most 8 cycles | 6 cycles | bench `workload` |
| Fill rate, all cores in random banks | (follows from the depth) | 98.7 B/cycle | bench `workload` |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | `make test`, commit `f1c0ab9` |
| Coverage | 90% of lines and branches | 99.5% of lines (614 of 617), 98.8% of branches (255 of 258) | `make test`, commit `f1c0ab9` |
| Instances (synthesis, `RETURN_DEPTH` 2) | about 52,000 | 52,858 | synthesis report, release of `2369a08` |
| Utilization (cells, taps, macros over core) | 47% at the start | 47.27% at the floorplan, 52.24% routed | `make check_final`, ECO stage run |
| Setup, all modes, SS and FF, extracted, 5% OCV | closed | func SS -17.7 ps (7 endpoints, 74 ps in all); func TT and FF, capture and shift met | sign-off, release of `765f0af` (ECO stage run `eco6`: -20.8 ps, 14 endpoints; release of `2369a08` after its first ECO pass, flow extraction, func SS: -12.58 ps, TNS 33.69 ps) |
| Hold, all modes | closed | met in every mode at SS, TT and FF (worst +8.3 ps) | sign-off, release of `765f0af` (ECO stage run `eco6`: +7.6 ps; release of `2369a08` after its first ECO pass, flow extraction: +4.18 ps) |
| Global-route overflow | none | 175 after 10 rounds, left to the detailed router | `make grt`, clock balance run (the routed repair and ECO stage runs start from it) |
| Detailed-route violations | none | 0 after each ECO pass (8 rounds in 19.5 minutes, then 5 in 16 minutes, on 14 threads) | ECO stage run (the route of `bal3` it started from: 0 after 17 rounds); release of `2369a08`: 0 after 34 rounds of the route stage and after its first ECO pass |
| `scan_en` in shift, pin to every pin it reaches (SS, extracted, 5% OCV) | 1.5 ns less setup and 30 ps | not yet run on a routed block; on the placed block of `2369a08` with placement estimates, latest arrival 691.3 ps, slack +721.3 ps on 13,482 pins | `make check_scan_enable` |
| Port register skew | within 5% of the period (50 ps) | 37.2 ps (func, SS), none over | sign-off, release of `765f0af` (ECO stage run `eco6`: 51.6 ps, 1 over) |
| Clock slew at TT | at most 60 ps | 51.8 ps (bank 2's arbiter grant tag registers), none over | sign-off, release of `765f0af` (ECO stage run `eco6`: 62.1 ps, 5 over) |
| Slew, capacitance | within Liberty and SDC limits | slew at SS: 6 pins over, worst 345 ps (limit 320) at the third ECO pass's repeaters in bank 2; capacitance passes | sign-off, release of `765f0af` (ECO stage run `eco6`: no pin over) |
| Port buffers | a buffer at each port | pass | sign-off, ECO stage run |
| DRC, LVS, placement, grid, macros, routing | pass | pass | sign-off, ECO stage run |
| Equivalence, RTL comparison, structure, gate simulation | pass | pass | sign-off, ECO stage run |
| SLVT share of instances | at most 28% | 15.54% | `make check_final`, ECO stage run |
| Hold cells | under 10% of cell area | 9.80% | `make check_final`, ECO stage run |
| Shift groups (share of 13,244 scan flops) | 25% +/- 2 points, all four banks | 25.27 / 25.39 / 24.75 / 24.58%, all four banks | `make check_floorplan_final`, ECO stage run |
| Scan chains | 32, 8 per group, within one flop | 32 chains of 418-419, 420-421, 409-410 and 407 flops by group | `make check_floorplan_final`, ECO stage run |
| Staggered shift simulation | one edge per group in four cycles, every chain intact | passes (0 mismatches in 32 chains) | `make scan-shift`, ECO stage run |
| Four-state reset simulation | no control output unknown | passes | `make reset-four-state`, ECO stage run |
| Static IR drop, shift workload | at most 2.4% at its power | 0.64% VDD, 0.61% VSS at 38.3 mW | sign-off `l15_icache-shift`, ECO stage run |
| Static IR drop, functional workload | at most 2.4% at its power | 1.85% VDD, 1.81% VSS at 86.2 mW | sign-off, ECO stage run |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode | written | `make views`, ECO stage run |

## Open items

The open items are listed in `signoff/pending` with their figures. In short:

- Setup: -17.7 ps at SS in func on 7 endpoints (74 ps in all) in the
  release of `765f0af`. The worst path runs from request queue 7's
  `issue[0]` to bank 0's arbiter `route[7].tag[11]`, across the block,
  and every ECO pass routes it worse than its decision predicts.
- Slew at SS on six pins, up to 345 ps against 320 ps, at the repeaters
  that the release's third ECO pass put in bank 2. A last pass has no
  later pass to read its own routed result, and the estimates of its new
  nets read 20 to 50% short. Since commit `5a46ece` such repeaters sit
  beside their register or hold buffer drivers; not yet routed.
- No layout of the mended RTL of `2369a08` has been through sign-off
  yet. Its release stopped in the second ECO pass's decision session with
  a segmentation fault in OpenROAD (`grt::GlobalRouter::addDirtyNet` from
  a cell swap of `repair_timing`), twice at the same move, after that
  session had taken one hold buffer off the worst path with
  `remove_buffers`. The stages to the first pass's route are stamped in
  its build folder.
- DRT-1231 stops the first ECO pass's route at scan enable pins of
  untouched nets, 10 to 46 minutes into an attempt; the stage's loop
  unroutes the pin's net and routes again. The cause read in the router's
  source is a pin whose kept wiring ends away from its access points,
  cut off by a worker's edge; it has not been shown on the block.
- Until `5a46ece` each ECO pass routed 16 to 21 ps worse than its
  decision predicted, because the nets of resized cells got placement
  estimates. The decision now reads their extracted networks back, and
  replays of the release's second and third passes read within 1 ps of
  the routed and sign-off figures. New nets (delay cells, clock buffers,
  repeaters) are still estimated.
- The later clock rule of commit `db19074` and the kept networks have not
  yet been routed; the release of `2369a08` is the first to route them.
- Hold cells stand at 9.80% of cell area, 0.20 points under the limit.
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
- `make check_scan_enable` has run only on a placed database with
  placement estimates and, for its extraction, on the platform's routed
  `gcd`; it has not yet read a routed block of this design.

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
