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

The design is not signed off. The flow runs from RTL to GDS, and ten runs
have been routed with no detailed-route violation. The latest is the
release of `765f0af`, rebuilt from an empty build folder and read by
sign-off, whose figures the table below gives (next paragraph). The one
before it (flow
variant `eco6`, commit `c0b3595`, RTL of `e097528`) is the new ECO stage,
`make eco`, on the routed block of the routed repair run of two passes
(`bal3`): two passes that each extract the routed block, decide repairs
from those parasitics and apply them to the routed database itself, then
route the changed nets. It ran as `make VARIANT=eco6 eco` and `make
final`, with the earlier stages stamped from `bal3`. One whole sign-off
run (`signoff run signoff/l15_icache.toml -D variant=eco6 --record`), the
shift configuration and the own checks read it. Electrical is clean for
the first time (32 pins over the slew limit in `bal3`); that whole run
reads SIGNOFF FAIL only because `signoff/pending` still held the
electrical row, which has since been removed; a run of that check alone
with the row removed (`--only electrical`) passes, 19 of 19 items. 25
further checks pass,
among them lock, design, bench, coverage, mutants, gate simulation, size,
equivalence, RTL comparison, structure, crossings, placement, macros,
grid, routing, DRC, LVS, corners, parasitics, SDC, constrained,
exceptions, goals, power with both workloads and the IR drop of both
workloads on both rails. Hold is met in every mode and corner. Slack and
clocks stay open, as listed in `signoff/pending`: setup -20.8 ps at SS on
14 endpoints (76 ps in all), one port register 1.6 ps beyond the 50 ps port
skew, and clock slew of 62.1 ps at TT on five clock pins. The figures
below name their run, and the runs are recorded in Run Record: Change on
the Routed Block.

No release from a clean checkout has yet passed sign-off (Run Record:
Release of the Three-Pass ECO Flow). The latest one through sign-off, of
commit `765f0af` (with the documents of `d62d1e6`), ran from an empty
build folder on a machine whose stages take 2.4 to 2.9 times as long as
before: 4.6 hours to the end of the route stage, whose first detailed
route took 2 h 39 min on 14 threads and left no violation, and 2.4 hours
for the first ECO pass, whose detailed route stopped twice with DRT-1231
and routed clean at the third attempt. That pass took the block from
setup -166.01 ps and hold -21.47 ps to -37.92 ps and -6.01 ps, and the
second pass predicted -14.98 ps and +10.01 ps. The second pass routed at
the first attempt in 53 minutes (setup -31.29 ps, hold +5.06 ps, no port
register over 50 ps), and the third decided 40 edits for -15.06 ps. Each
pass routes 16 to 21 ps worse than it predicts, because the resizer gives
the nets of every cell it resizes a placement estimate, which reads the
path across the block to bank 0's arbiter 111 ps short (Run Record:
Change on the Routed Block, section 8). The third pass routed at the first attempt, the final stage wrote the GDS, and sign-off read the release (`make signoff`, commit `d62d1e6`'s files) as SIGNOFF FAIL with 26 checks passed: setup -17.7 ps at SS on 7 endpoints (open), slew at SS on six pins of the third pass's repeaters in bank 2 (failed), and clocks failing only because its pending row was still listed, with port skew 37.2 ps and clock slew 51.8 ps at TT now within their limits. The own checks and the views passed. Each ECO pass
is two stages, its edits and its route, that a later run resumes from.

The later clock step of the ECO script now takes a clock gate whose
registers would lose hold, when each of their short pins has a place for a
delay cell (commit `db19074`). On the release's first routed pass it put
one buffer at each of five miss entry gates and predicted setup +0.40 ps
and hold +10.00 ps, against -14.98 ps under the old rule. It has not been
routed; the release of `765f0af` ran the old rule.

Commit `5a46ece` gives the ECO decision session the extracted networks of
every net whose pins are unchanged after each resizing step, in place of
the placement estimates that the resizer leaves on them, repeats the
sizing in rounds keeping the best, and puts the repeater of a net driven
by a register or hold buffer beside its driver (Run Record: Change on the
Routed Block, section 9). Replaying the release's second-pass edits, it
read setup -30.29 ps where the routed result read -31.29 ps and the
decision had predicted -14.98 ps. On a copy of the release's first routed
pass, its decision session predicted setup -2.37 ps (one clock gate
enable) and hold +10.00 ps; on the second, a session before the sizing
kept its best round predicted +0.13 ps and +10.01 ps. None of this has
been routed yet.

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
| Coverage | 90% of lines and branches | 99.5% of lines, 98.8% of branches | sign-off, ECO stage run |
| Instances (synthesis, `RETURN_DEPTH` 2) | about 52,000 | 52,240 | sign-off size, ECO stage run |
| Utilization (cells, taps, macros over core) | 47% at the start | 47.27% at the floorplan, 52.24% routed | `make check_final`, ECO stage run |
| Setup, all modes, SS and FF, extracted, 5% OCV | closed | func SS -17.7 ps (7 endpoints, 74 ps in all); func TT and FF, capture and shift met | sign-off, release of `765f0af` (ECO stage run `eco6`: -20.8 ps, 14 endpoints) |
| Hold, all modes | closed | met in every mode at SS, TT and FF (worst +8.3 ps) | sign-off, release of `765f0af` (ECO stage run `eco6`: +7.6 ps) |
| Global-route overflow | none | 175 after 10 rounds, left to the detailed router | `make grt`, clock balance run (the routed repair and ECO stage runs start from it) |
| Detailed-route violations | none | 0 after each ECO pass (8 rounds in 19.5 minutes, then 5 in 16 minutes, on 14 threads) | ECO stage run (the route of `bal3` it started from: 0 after 17 rounds) |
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
- Port register skew (37.2 ps) and clock slew at TT (51.8 ps) now pass in
  the release, so their pending row was removed.
- The release of commit `3e082f6` reached the first ECO pass's route
  and was lost with its machine. The release of commit `1e63e2f`, with
  the same flow files, started again from an empty build folder and
  repeated its figures to the digit (Run Record: Release of the
  Three-Pass ECO Flow, sections 10 and 11): route stage in 9,073 s with
  no violation, first-pass edits decided for setup -2.35 ps and hold
  +10.01 ps (1,201 edits). Its first pass's route ran after the two nets
  on which the earlier release's route had stopped (DRT-1231) were
  unrouted by hand with the stage's own script, and stopped on a third
  scan enable pin about 50 minutes in; the loop's next attempt runs. It
  continues from its
  stamps; on the present machine a release takes about 10 hours, longer
  than a working session. The release of `765f0af` is the latest one
  through sign-off.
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
  yet been routed; the release of `1e63e2f` is the first to route them.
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
| `make flow-tests` | Tests of the flow's helper scripts (`tests/spef_subset/run`: `flow/spef_subset.py` on a hand-written SPEF, and two bad inputs that must fail) |
| `make ci` | `make test`, `make flow-tests`, the flow through placement with its checks (`make ci-flow`), and sign-off's early run on the placed database; `.ci/run` runs the same, with the test command and the flow tests beside the flow and the three checks of the placed block side by side, each logged under `build/ci` |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final` | Flow stages to GDS; each is redone only when its inputs' content changes (`eco` is the three passes `eco-first`, `eco-second` and `eco-third`, each two stages: the edits, kept as `5_4_eco_PASS.odb`, and their detailed route) |
| `make signoff` | Every stage to GDS, then side by side `signoff run` on both configurations (the second gives power and IR drop with the shift workload), the own checks and the views |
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
take the wires off their nets.

Each own check has a target that runs it on a broken input and passes only
if the check fails there: `make scan-shift-bad`, `check_chains_bad`,
`check_grid_bad`, `check_final_bad`, `reset-four-state-bad` and
`views-bad`.

`build/` holds every run and is not committed.
