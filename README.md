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

The picture is the signal routing of the release with the ECO flow of
`4b734e6` (RTL of `2369a08`), written by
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

The figures of the table below come from the release of commit
`2369a08`'s RTL with the ECO flow of commit `4b734e6`, whose three ECO
passes ran in a copy of an earlier release's build folder (Run Record:
Release of the Three-Pass ECO Flow, sections 14 to 16). A clean checkout
does not rebuild that layout: on this machine kind the route stage routes
in 22 rounds where that release's took 34 (the cause has not been
found), so the ECO passes start from another block. Sign-off of that
release reads SIGNOFF OPEN with 27 checks passed and slack and clocks
open, both listed in `signoff/pending`: setup misses by 11.0 ps in func
at SS on 3 endpoints (bank 3's data SRAM input `wd_in[199]` and the AXI4
master's skid entry gate enables from `axi_rvalid`), hold is met in every
mode and corner (least +7.0 ps), port register skew reads 87.9 ps at SS
with 3 registers over 50 ps (bank 3's reset stage and `binv_request[6]`
and `[7]`), and clock slew at TT passes at 53.7 ps. `make check_final`
(hold cells 9.25% of cell area), `make check_scan_enable`, the staggered
shift simulation, the four-state reset simulation and `make
check_floorplan_final` pass on it.

A clean `make signoff` of commit `779f061`, which holds that flow, reads
SIGNOFF FAIL on slew at SS: 7 pins of bank 2 over the 320 ps limit in
every mode, worst `u_bank_2/_2513_/A1` at 467.1 ps, listed in
`signoff/pending`. Its other figures are not known here.

The flow of this commit differs from `779f061`'s in the ECO steps only.
The decision puts a repeater beside a weak driver of slow near loads
(commit `f92d316`), and the last pass gives each net that it changes and
whose estimate reads slow a repeater beside a weak driver (commit
`431b325`). The port register step predicts each register's offset from
its extracted reading and the change of each edit, refuses an edit that
takes a port register below the changed nets over its start, and tries
stronger clock buffers (commit `fffd0dc`), and the leaf drive step runs in
every pass (commit `a82634c`). The layout of this flow has not been
through sign-off. `make signoff` of commit `a82634c` runs on from the
route stage of the clean build of `8f434d2`, whose synthesis to route
stages have the same inputs and stand as built from an empty build folder.
It has routed its first ECO pass with no violation (7,410 s, three
DRT-1231 stops) and made its second pass's edits (1,911 s), and was
stopped there to end the working session; it resumes at the second pass's
detailed route. On the first pass's routed block (setup -16.93 ps and hold
-36.71 ps in func as the second decision reads it) 6 port registers read
over 50 ps, worst bank 3's `binv_request[7]` at +57.2 ps with the flow's
late derate, against 5 and +70.1 ps on the route stage's block; the second
pass's port register step chose no edit (Run Record: Release of the
Three-Pass ECO Flow, section 18).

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
gives each target against its latest measurement. The release with the
ECO flow of `4b734e6` is the layout of the RTL of `2369a08` described
above.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Fill rate, no bank conflict | at least 128 B/cycle | 128 B/cycle | bench `workload` (`make test`, commit `f1c0ab9`) |
| Hit latency | at most 8 cycles | 6 cycles | bench `workload` |
| Fill rate, all cores in random banks | (follows from the depth) | 98.7 B/cycle | bench `workload` |
| Mutants | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | `make test`, commit `f1c0ab9` |
| Coverage | 90% of lines and branches | 99.5% of lines (614 of 617), 98.8% of branches (255 of 258) | `make test`, commit `f1c0ab9` |
| Instances (synthesis, `RETURN_DEPTH` 2) | about 52,000 (sign-off allows 1.5 times) | 52,850 (sign-off's count) | sign-off size check, release with the ECO flow of `4b734e6` |
| Utilization (cells, taps, macros over core) | 47% at the start | 47.43% at the floorplan, 52.38% routed | `make check_final`, release with the ECO flow of `4b734e6` |
| Setup, all modes, SS and FF, extracted, 5% OCV | closed | func SS -11.0 ps (3 endpoints, 29.3 ps in all); func TT and FF, capture and shift met | sign-off, release with the ECO flow of `4b734e6` |
| Hold, all modes | closed | met in every mode at SS, TT and FF (least +7.0 ps, func and capture FF) | sign-off, release with the ECO flow of `4b734e6` |
| Global-route overflow | none | 175 after 10 rounds, left to the detailed router | `make grt`, clock balance run (the routed repair and ECO stage runs start from it) |
| Detailed-route violations | none | 0 after the route stage and after each ECO pass | release with the ECO flow of `4b734e6` |
| `scan_en` in shift, pin to every pin it reaches (SS, extracted, 5% OCV) | 1.5 ns less setup and 30 ps | latest arrival 976.8 ps, least slack +442.8 ps, 13,482 pins | `make check_scan_enable`, release with the ECO flow of `4b734e6` |
| Port register skew | within 5% of the period (50 ps) | 87.9 ps (func, SS), 3 of 3,876 over; 66.4 ps at TT and 54.4 ps at FF, 1 over each (FAIL) | sign-off, release with the ECO flow of `4b734e6` |
| Clock slew at TT | at most 60 ps | 53.7 ps | sign-off, release with the ECO flow of `4b734e6` |
| Slew, capacitance | within Liberty and SDC limits | pass in the release; 7 pins over at SS in every mode, worst 467.1 ps, from a clean checkout of `779f061` (FAIL) | sign-off, release with the ECO flow of `4b734e6`; `make signoff` of `779f061` from a clean checkout |
| Port buffers | a buffer at each port | pass | sign-off, release with the ECO flow of `4b734e6` |
| DRC, LVS, placement, grid, macros, routing | pass | pass | sign-off, release with the ECO flow of `4b734e6` |
| Equivalence, RTL comparison, structure, gate simulation | pass | pass | sign-off, release with the ECO flow of `4b734e6` |
| SLVT share of instances | at most 28% | 16.53% | `make check_final`, release with the ECO flow of `4b734e6` |
| Hold cells | under 10% of cell area | 9.25% (4,984 named by hold repair and 5,358 other delay cells, 1,004.9 um2) | `make check_final`, release with the ECO flow of `4b734e6` |
| Shift groups (share of 13,284 scan flops) | 25% +/- 2 points, all four banks | 25.27 / 25.43 / 24.71 / 24.59%, all four banks | `make check_floorplan_final`, release with the ECO flow of `4b734e6` |
| Scan chains | 32, 8 per group, within one flop | 32 chains of 419-420, 422-423, 410-411 and 408-409 flops by group | `make check_floorplan_final`, release with the ECO flow of `4b734e6` |
| Staggered shift simulation | one edge per group in four cycles, every chain intact | passes (0 mismatches in 32 chains) | `make scan-shift`, release with the ECO flow of `4b734e6` |
| Four-state reset simulation | no control output unknown | passes | `make reset-four-state`, release with the ECO flow of `4b734e6` |
| Static IR drop, shift workload | at most 2.4% at its power | 0.64% VDD, 0.61% VSS at 38.5 mW | sign-off `l15_icache-shift`, release with the ECO flow of `4b734e6` |
| Static IR drop, functional workload | at most 2.4% at its power | 1.84% VDD, 1.81% VSS at 86.6 mW | sign-off, release with the ECO flow of `4b734e6` |
| Hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode | written | `make views`, release with the ECO flow of `4b734e6` |

## Open items

The open items are listed in `signoff/pending` with their figures. In short:

- Slew: `make signoff` from a clean checkout of `779f061` reads 7 pins of
  bank 2 over 320 ps at SS in every mode (worst 467.1 ps at
  `u_bank_2/_2513_/A1`, which hangs on a hold cell on the route stage's
  block). Which edits slowed them is not known, since that run's
  databases were not read. The repeater beside weak drivers of near loads
  (commit `f92d316`) and the last pass's slew step (commit `431b325`)
  have not yet been through sign-off.
- Setup: -11.0 ps at SS in func on 3 endpoints (29.3 ps in all): bank
  3's data SRAM input `wd_in[199]` behind five hold cells, and the AXI4
  master's skid entry gate enables from `axi_rvalid` (-10.8 and -7.5 ps),
  where the 550 ps input delay leaves about 80 ps to the enable of a gate
  clocked 274 ps ahead of the register that the port delays refer to.
  Sizing, the clock step and the two steps on the port's hold buffer have
  not closed them; the bypass step, which twice made skid entry 1 worse,
  now runs in no pass (-24.5 ps in the release before).
- Port register skew: 87.9 ps at SS in the table's release, 3 registers
  over 50 ps (one at TT and FF), worst bank 3's reset stage, then bank
  3's back-invalidation request registers 6 and 7. On the route stage's
  block of a clean build, before any ECO pass, 5 port registers read over
  50 ps (worst +70.1 ps, the crossbar's bank 3 reset stage), all at the
  east edge, far from the buffers that clock them; the first decision's
  split of slow clock nets put two of them behind a buffer of their own,
  and the port register step then read the upper clock nets that its
  trials touched on their placement estimates, which moved every register
  below them (6 over before that step, 34 after it). The step now
  predicts offsets and the leaf drive step runs in every pass (commits
  `fffd0dc` and `a82634c`); no layout of them has been through sign-off.
  In the build that runs them, the first pass's routed block reads 6
  over 50 ps (worst +57.2 ps, all bank 3 registers of group 0 below the
  two upper nets that took its taps; the step predicted 3, worst +52.5 ps
  among them), and the second pass's step, whose block hold reading the
  trials' estimates move, chose no edit.
  Clock slew at TT passes since the port step's slew test.
- The hold cell step reads removals with placement estimates on the
  joined nets: the second pass read func hold at -32.2 ps after it and put
  176 delay cells back. Capture and shift hold are checked by the ECO
  passes only at scan inputs, in the last pass.
- The ECO steps (`flow/eco_port_clocks.tcl`, `flow/eco_hold_recover.tcl`,
  `flow/eco_scan_hold.tcl`, `flow/eco_leaf_drive.tcl`) have run on the
  releases of this RTL only, and have no test of their own. The leaf
  drive step reads the nets that the port register step changed on their
  estimates, so it reads registers below them late (up to +78.8 ps where
  the port step predicts them within 50 ps); it refuses candidates on
  such leaves, but picks its registers by that reading.
  `flow/eco_slew.tcl` has run once, on the first pass's edits of a clean
  build, and its 210 ps goal for estimated nets rests on one measured
  table of six pins. The ahead step still runs on one branch of one port.
- The second pass put 472 hold cells back (176 in the release before)
  after reading func hold at -35.5 ps on the first pass's block.
- Hold is met with +7.0 ps at the least (func and capture, FF).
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
- Each detailed route, full or after an ECO pass, takes about 37 GB, so
  routes run one at a time; the route stage took 3.1 hours in the release
  of `765f0af`.
- The global-route stage's scripts read the stage constraints, whose port
  delays refer to the register that the clock tree step chose, 14 ps
  before sign-off's reference at SS.
- The clock steps copy a few small procedures of the port clock step
  (arrivals, drivers, cell centres) instead of sharing them,
  `flow/eco_session.tcl` copies the port register search and the session
  set-up of `flow/hold_rebalance.tcl`, an input of the route stage, and
  `flow/eco_leaf_drive.tcl` copies the port step's mean and register set-up.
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
back after each round (`flow/eco_parasitics.tcl`). In the third pass a
failing branch moves ahead of a hold buffer where its hold allows
(`flow/eco_hold_ahead.tcl`). Every pass then replaces the decision's port
register edits by candidates that it tries and times one at a time, latest
register first: another clock net, a buffer of its own on an upper net,
or a stronger master for a buffer of its clock path. Offsets are
predicted from the extracted reading plus the change that each edit
makes, and a candidate is refused if it delays the other loads of its
net, takes a port register below the nets that it changes over 48 ps,
costs hold (and, for a stronger buffer, the block's setup), or takes a
clock pin over its slew limit; a buffer that a kept move leaves without
loads is taken out (`flow/eco_port_clocks.tcl`). Every pass then gives a
port register still over 48 ps late whose leaf buffer stands over 60 um
from its upper net's driver a buffer on that wire, with delay cells at
endpoints that this takes under 10 ps of hold
(`flow/eco_leaf_drive.tcl`). The first pass also takes out hold cells
whose removal func, capture and shift all allow, timed in three sessions
side by side, until the hold cells come down to 9% of cell area
(`flow/eco_hold_recover.tcl`), and the third gives scan inputs under 10 ps
of hold in capture or shift a delay cell (`flow/eco_scan_hold.tcl`).
Last in the third pass, whose routed block no decision reads, a signal
net that the pass changes and whose placement estimate reads over 210 ps
gets a repeater beside a driver weaker than BUFx6f (`flow/eco_slew.tcl`).
These steps share their session set-up (`flow/eco_session.tcl`).
`flow/eco_hold_bypass.tcl`, which put an input port's hold buffer behind
its port buffer on a failing setup path, stays in the tree but runs in no
pass: it ran in the second pass of the releases of `2369a08` and of the
ECO flow of `6498afc` (its wiring in the `Makefile` at commit `6498afc`),
and both times the skid entry 1 gate enable behind the moved buffer
routed worse.

Each own check has a target that runs it on a broken input and passes only
if the check fails there: `make scan-shift-bad`, `check_chains_bad`,
`check_grid_bad`, `check_final_bad`, `check_scan_enable_bad` (a 3 mm
detour on the `scan_en` port net, and a placed database that must be
refused), `reset-four-state-bad` and `views-bad`.

`build/` holds every run and is not committed.
