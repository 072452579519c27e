# Changsha-RELOC

Changsha-RELOC (`reloc`) is the region relocation engine of a multi-host CXL
type-3 memory controller. It connects four CXL.mem hosts to one pair of DDR5
channels, keeps an ownership directory of which hosts cache which lines (16
SRAM macros, SEC-DED), back-invalidates holders through a tracker, and moves a
host's memory region from one channel to the other while the hosts keep reading
and writing it (a copy engine with four two-port SRAM macros). It is one flat
block on ASAP7 with the metal stack cut at M7, clocked at 1.1 GHz.

![Routed layout](runs/reloc_layout.png)

The picture is the final routed layout of the build of `fa11706` that the whole
sign-off run of this state used (`make picture`), with the standard cells coloured by
unit, the macros in black and the M7 straps in brown. Only 44,027 of its 194,468
cells carry their unit's instance name. Each of the others (synthesis, repair and hold cells)
takes the unit held by most of its neighbours on nets of fewer than 32 pins, round
by round, and the clock tree is grey. The directory's two macro groups stand on
the south edge with the staging macros in the spine between them
(`runs/floorplan_south.rst`); the host ports fill the north band, and the decoders
and the tracker lie below them in the west half. `make picture` also draws the
global router's overflow by gcell into `runs/reloc_congestion.png`.

**State: not signed off.** The whole sign-off run of this state (`make signoff`
on the build of `ee690c9`, RTL of `fa11706`, `runs/signoff_ee690c9.rst`) ends in
`SIGNOFF OPEN` after 3 h 35 min: 26 checks pass, among them power, the timing
audit (clocks, sdc, constrained, exceptions), slack (42 of 42 items, setup
+29.3 ps, hold +5.5 ps), equiv, rtl, lvs, drc, routing, gatesim, bench, coverage
and mutants (26 of 30 and 16 of 20 by `design.json`'s bench alone), and only the
two rows of `signoff/pending` are open: `ir`, a miss at 2.73% (VDD) and 3.40%
(VSS) with the staging macros counted at their Liberty power, three times the
specification's 2 mW, and `goals` (one host's write rate, 0.800). Every project
step of `make signoff` and every hand-off view passes. CI rebuilt the same final
DEF and passed 35 of 35 steps (`runs/ci_97e9052.rst`). Release 1.1 (`624d5d4`,
section below) is the last build with a release run.

A grid denser over the south band, where the drop builds up, passes sign-off's
ir check at 1.86% and 1.77% on its own layout, and its grid, routing, lvs and drc
checks pass too (`runs/ir_south_band.rst`). That layout has no whole sign-off
run, so the change is kept as `runs/grid_south.patch` and is not in this build.

The directory bank keeps a queue of the requests that fail at C2 for anything
but a tracker match, the copy window or capacity: released requests, write-backs,
clean evicts and new requests, with write-backs and released requests ahead of
new ones (specification, bank queue). A head that is then parked on a match, the
window or capacity gives its place up, so every wait at the bank's read is
bounded. The tracker's capacity order stops at a claim: a slot that capacity
refuses opens its requester's claim, the other requests leave it two entries,
and when it ends the order goes to the next open claim, the copy engine's and
the hosts' in turn. A retired-way clear reads and rewrites only its own set, and
a read of a set whose four ways are retired is served without a way after the
back-invalidation. Every ready output is low from the assertion of its domain's
reset, and after a core reset the core takes no APB request until it has seen
the request low.

These rules answer faults that port-level tests found in the RTL of release 1.1
and a review of their first answers (`runs/rtl_mends.rst`,
`runs/capacity_claim.rst`, `doc/design_review.rst` rows R8-1 to R9-6). Each fault
has a run in `tb/runs.txt` that fails on the older RTL and a fault patch under
`tests/cases/bench` that puts it back and is caught; `make bench` passes all 37
runs at `cbe4f80`, and `make test-bench-faults` catches 24 of 24 patches at
`aa2db0f`. Open from the reviews: R9-3 (a host has one capacity claim, so its
other refused slots wait behind its own later requests), R9-6 (a claim taken
where a step of the order left it counts no turn, so the copy engine can wait
behind two host claims and a host behind four, as the specification now states),
R5-4, R8-5 to R8-7 and R8-9.

The layout of this state is a run of the flow from synthesis. No ECO or
metal-change script of an earlier layout is needed by it or kept.

Earlier work that did not reach main is recorded in `runs/candidate.rst` and
`runs/host_rate.rst`: four designs that reach one host's write rate of 1.000 beats
a cycle and were not sound, the lean turn rules for the new-request wait (branches
`candidate_nbs`, `nbs_lean`, `nbs_lean3`, answered here by the bank queue), and the
local placement changes of `overflow3` that took the first global route to 117
tracks. Those branches are not kept in this repository.

## Targets and results

| Target | Goal | Measured | Source | State |
|---|---|---|---|---|
| Testbench, twelve runs and the extra bench's 25 | all pass | 16 of 16 items | whole sign-off run of `ee690c9` (bench) | closed |
| Directed runs of review findings S-1, S-3, S-4, R3-1, R3-5, R5-2 to R5-5, R8-2, of the bank's rules and of the RTL mends | all pass | `make bench` 37 of 37 and 24 of 24 fault patches caught at `aa2db0f` | `make bench`, `make test-bench-faults`, `runs/capacity_claim.rst`, `doc/verification.rst` | closed |
| Coverage, lines / branches | at least 90% | 99.9% / 99.7% by `design.json`'s bench | whole sign-off run of `ee690c9` (coverage), `runs/ci_97e9052.rst` | closed |
| Mutants, all modules | 85% | 26 of 30 (86.7%) by `design.json`'s bench alone | whole sign-off run of `ee690c9` (mutants), `runs/ci_97e9052.rst` | closed |
| Mutants, control logic | 70% | 16 of 20 (80%) by `design.json`'s bench alone | the same | closed |
| One host, write beats a cycle | at least 1.0 | 0.800 (1.000 on four branches, none sound yet) | bench workload, `runs/host_rate.rst` | open |
| Four hosts, media beats a cycle | at least 2.0 | 2.000 | bench workload | closed |
| Unowned copy with the hosts idle, cycles a line | at most 2.0 | 2.000 | bench workload | closed |
| Owned copy, cycles a line x entries / round trip | at most 1.03 | 0.971 | bench workload, `runs/signoff.csv` | closed |
| BI round trip of the host model | at least 1,100 | 1,109 | bench workload | closed |
| Host port to media port | at most 8 cycles | 8 | bench workload | closed |
| Tracker entries | 16 to 72 | 16 | `rtl/reloc_pkg.sv`, `runs/sizing.rst` | closed |
| Cell count | about 84,000 (first estimate); about 136,000 as the specification derives it at 16 entries | 142,337 synthesized | synthesis of `fa11706` | as derived |
| Final netlist equal to the RTL | proved | proved, scan held off | `make equiv` in `runs/ci_97e9052.rst`; equiv and rtl of the whole sign-off run of `ee690c9` | closed |
| Router violations, unrouted nets | none | 0, 0 | `make check-route` in `runs/ci_97e9052.rst` and `make signoff` of `ee690c9` (the same layout) | closed |
| Setup / hold, flow's extraction | at least 0 | +24.1 / +10.4 ps | the same | closed in the flow |
| Insertion delay, slow / fast | at most 380 ps | 330.2 / 221.5 ps | `make clock-report-final` of `make signoff`, `runs/signoff_ee690c9.rst` | closed in the flow |
| Skew, slow / fast | at most 60 ps | 19.9 / 26.7 ps | the same | closed in the flow |
| Port registers around the mean arrival, slow / fast | within 30 ps | 10.8 / 13.0 ps | the same | closed in the flow |
| Grid track share, M6 / M7, routed | at most 15% / 20% | 13.96% / 16.93% | `make grid-share` of `make signoff`, `runs/signoff_ee690c9.rst` | closed |
| No shape on M8, M9, V7, V8 | none | 0 shapes | `make check-gds-layers` of `make signoff`, `runs/signoff_ee690c9.rst` | closed |
| SLVT share | at most 35% | 9.71% | `make vt-report` of `make signoff`, `runs/signoff_ee690c9.rst` | closed |
| Scan chains shift through | 16 chains | 16 of 16 | `make scan-sim` of `make signoff`, `runs/signoff_ee690c9.rst` | closed |
| No control output unknown after reset | none | none | `make xcheck` | closed |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN: 26 pass, open ir (a miss) and goals (host rate), 6 N/A (record written with `--record`) | `runs/signoff_ee690c9.rst` | open (pending rows only) |
| Release run on the same build | SIGNOFF PASS | release 1.1 (`624d5d4`, at `22da298`): SIGNOFF FAIL, 26 pass (record among them), power, ir (tool) and goals fail; control mutants 15 of 20 by the own bench | `runs/release_1_1.rst` | open |
| Sign-off setup / hold, all modes and corners | at least 0 | pass, 42 of 42 items, both modes at the slow, typical and fast corners; +29.3 / +5.5 ps (estimates where paths touch the typical-only SRAM views) | `runs/signoff_ee690c9.rst` | closed |
| Sign-off LVS, equivalence, RTL match, crossings, structure, electrical | pass | pass | `runs/signoff_ee690c9.rst` | closed |
| Sign-off clocks, sdc, constrained, exceptions | pass | pass (16, 21, 19 and 3 items) | `runs/signoff_ee690c9.rst` | closed |
| Sign-off gate simulation of both netlists | pass | pass, 24 of 24 items | `runs/signoff_ee690c9.rst` | closed |
| Ports buffered | every port | every port (`signoff` electrical, 13 of 13) | `runs/signoff_ee690c9.rst` | closed |
| Static IR drop | at most 2.5% | 2.73% / 3.40% with the staging macros at their Liberty power, as the limits count them; `make ir-estimate`: 2.16% / 2.09% at the specification's macro power; 1.86% / 1.77% by sign-off on the layout of `runs/grid_south.patch` | whole sign-off run of `ee690c9` (ir), `runs/ir_signoff.rst`, `runs/ir_south_band.rst` (estimates, typical-only SRAM models) | open |
| Power on the bench workload | computed | 100.71 mW, 80.16 mW of it in the macros | whole sign-off run of `ee690c9` (power), `runs/ir_signoff.rst` (estimate, typical-only SRAM models) | closed |
| DRC | no marker beyond a stock block's | pass (118 of 589 windows) | `runs/signoff_ee690c9.rst`; earlier draws in `runs/drc_v1s2.rst` | closed |
| Placement-stage setup, ideal clocks | at least 0 | +24.1 ps | `make check-place` in `runs/ci_97e9052.rst` | closed |
| Global-route overflow before detailed routing | 0 | 284 tracks on this build (633 on `c611d22`; 117 on branch `overflow3`) | route log, `runs/reloc_congestion.png`, `runs/overflow_merged.rst`, `runs/candidate.rst` | open |
| Hand-off views built and read back | every view | all pass in `make signoff` of `ee690c9`; the resolved SDC reads at most 23.2 ps below the mode's SDC, within the reference register's spread of 44.9 ps, 0 faults | `make views`, `runs/signoff_ee690c9.rst`, `runs/views.rst`, `doc/integration.rst` | closed |
| Outline | 57,000 to 57,700 um2 | 303.75 x 189.81 um, 57,655 um2 | `flow/settings.tcl`, `make check-floorplan` | closed |

The misses that CI and `make signoff` tolerate are listed with their figures in
`signoff/pending`. What each of them is, plainly:

- `ir` is a miss: 2.73% (VDD) and 3.40% (VSS) against 2.5% in the whole run of
  `ee690c9`. The limits count each staging macro at its Liberty power, 6.04 mW
  on the bench workload, three times the specification's 2 mW, and the drop
  builds up on the M7 straps under the pads over the south centre, where those
  macros and the crossbar queues stand. At the specification's macro power
  `make ir-estimate` gives 2.16% and 2.09%. The south-band grid of
  `runs/grid_south.patch` passes the check at 1.86% and 1.77% on its own
  layout, which has no whole sign-off run yet.
- `goals`, one host's write rate, is a target that four different designs have
  missed as sound designs: each reaches 1.000 beats a cycle in the bench, and
  each broke a liveness property or, for write completion at the ordering point,
  lost a completed write on a core reset (`runs/host_rate.rst`). The best sound figure is main's 0.800, limited by
  the writes that park at C2 on a same-set write of the other channel in C4
  (37.5% of one host's writes).
- Outside `signoff/pending`, the global-route overflow target (none before
  detailed routing) is missed after four attempts: the south-edge floorplan,
  routability-driven placement, annealing and the local fixes of branch
  `overflow3`, whose 117 tracks are the best figure. The router counts overflow
  over the capacity that its layer adjustments keep back and ends its rounds on
  its own estimate; detailed routing ends with no violation in every case.
- Liveness points listed in `doc/verification.rst` and `doc/design_review.rst`:
  a host has one capacity claim, so its other slots that capacity refuses wait
  behind its own later requests (R9-3), several first-group requests of one host
  in one bank take the host's place in the order of its retries (R5-4), a claim
  taken where a step of the capacity order left it counts no turn, so the copy
  engine can wait behind two host claims and a host behind four (R9-6, stated
  so in the specification), and the text points R8-5 to R8-7 and R8-9.
- The cycle model checks liveness only cut down, with host 1 starting one
  request (2,213,457 states, 73 s at `82e5497`), because the verifier's liveness
  pass does not end within the five-minute limit at full size. The full-size run
  checks safety and the covers (10,311,120 states, 65 s), and `make model` passes
  (`doc/models.rst`).

## Release 1.1

Release 1.1 is commit `624d5d4` (RTL `bb9f40b`), whose design files are main's,
built by `make signoff` from a clean worktree (`runs/signoff.rst`), with `signoff
run signoff/reloc.toml --release` run on the same build at `22da298`, which
differs only in records, documents and pending reasons. The 43 input hashes of
both verdicts are equal. Its state:

- Not signed off. The release verdict (2 h 43 min) is `SIGNOFF FAIL` on `power`,
  `ir` and `goals` alone; `record` passes on the figure file of the whole run.
- Every other check of the sign-off command passes, as do every project check
  and every hand-off view (`make views`). At a release only the bench of
  `design.json` counts for mutants: 26 of 30 and 15 of 20 (bars 85% and 70%),
  since mutant 104 is caught by the extra bench's `released_order`.
- Open: the `tool:` rows `power` and `ir` (`make ir-estimate` stands in: 2.13% /
  2.08%, estimates on the typical-only SRAM models), one host's write rate (0.800
  against 1.0), global-route overflow (305 tracks; detailed routing ends clean),
  and two liveness weaknesses, `new_behind_stream` and row R5-4.

`runs/release_1_1.rst` holds the verdict's lines, the build's figures and what
failed or was not run.

## Release 1.0

Release 1.0 is commit `85771aa` (RTL `2108485`), built by `make signoff` from a
clean worktree, with `signoff run signoff/reloc.toml --release` run on the same
build at `b40508b`, which differs only in records and documents. Its state:

- Not signed off. Both verdicts are `SIGNOFF FAIL`: the whole run on the stale
  figure file and three open rows, the release run (3 h 42 min) on `power`, `ir`
  and `goals` alone.
- Every other check of the sign-off command passes, as do every project check
  and every hand-off view (`make views`).
- Open: the `tool:` rows `power` and `ir` (`make ir-estimate` stands in: 2.18% /
  2.12%, estimates on the typical-only SRAM models), one host's write rate
  (0.800 against 1.0), placement-stage setup (-57.1 ps), global-route overflow
  (1,128), and two liveness weaknesses: `eviction` hangs at simulator seeds 26
  and 57 and `core_reset` fails at seed 7 while the sign-off command's seed
  passes (`runs/eviction_hang.rst`), and the new-request wait behind a write
  stream (`new_behind_stream` fails on its RTL).

`runs/release_1_0.rst` holds both verdicts' lines, the build's figures and what
failed or was not run.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It runs
the sign-off command's lock, design, bench, coverage and mutants checks; every
run of the project testbench (`make bench`, `tb/runs.txt`); synthesis and the layout flow at full size through placement, the clock tree,
global and detailed routing, the ECO stage and the final views; the flow checks
of the placed and of the routed design (unconstrained endpoints, illegal macros,
unconnected supplies, placement, unrouted nets, router violations, slack); the
proof that the final netlist equals the RTL; the clock report after the tree and
on the final layout; the GDS merge and its check for shapes on M8, M9, V7 and V8;
the grid track shares, the SLVT share and the scan shift simulation on the final
layout; `signoff run --early` on the placed DEF; the floorplan and scan target
check; the unit tests; the four-state check after reset; and the tests that show
each of the project's own checks failing on a bad input. Its last line counts
the passed and failed steps.

`make signoff` rebuilds the layout from a clean checkout to GDS, runs the whole
sign-off command (`signoff run signoff/reloc.toml`) and then the project's own
checks of what the command does not measure, with `make ir-estimate` giving the
drop at the specification's macro power beside the command's. `make views` writes the hand-off views from the final
database into `build/reloc/views` and reads each one back: the GDS with the SRAM
cells built from their abstracts, a LEF abstract that the router reads on a
one-instance test top and that is compared pin for pin with the routed DEF,
Liberty models for the slow and fast corners compared port by port with the
block's own timing, the netlist that `make equiv` proved, SPEF for each corner,
and SDC by mode and corner with the port budgets resolved into numbers. It fails
when a view is wrong. `make test-views`, part of `make ci`, shows each of these
checks failing on a bad input (`runs/views.rst`).

Other targets: `make lint`, `make bench`, `make unit`, `make xcheck`, `make synth`,
`make place`, `make cts`, `make route`, `make final`, `make gds`, `make equiv`,
`make clock-report-final`, `make scan-sim`, `make grid-share`, `make vt-report`,
`make ir-estimate` (the flow's drop analysis, outside CI),
`make picture` (with `make test-picture`, part of `make ci`), and `make model`, which runs the two Murphi models of the
protocol outside CI, each at two sizes (Debian package rumur).

The project needs the installed ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`), Verilator, Yosys, KLayout's Python module, the
sign-off command `signoff`, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), with their
versions. Nothing else is fetched. `build/` holds every generated file.

## Where things are

| Path | Contents |
|---|---|
| `doc/specification.rst` | the specification: pipeline, units, floorplan and clocking |
| `doc/interface.rst` | ports, opcodes, rules on the hosts, ordering outcomes, registers, resets |
| `doc/design_review.rst` | review findings with their fixes and covering tests |
| `doc/models.rst` | the protocol models, their runs and findings |
| `doc/verification.rst` | the testbench runs, coverage, mutants and their survivors |
| `doc/integration.rst` | notes for the controller's top level |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench and its reference model |
| `tests/` | unit tests, the four-state and scan checks, and the bad inputs of the project's checks |
| `model/` | Murphi models |
| `constraints/` | SDC by mode, clock and interface |
| `flow/` | technology derivation and the layout flow, one script a stage |
| `flow/tech/README.rst` | what the technology derivation removes and checks, and how to run it alone |
| `scripts/` | the project's own checks, the GDS merge and the picture |
| `tools/` | tool command lines and the synthesis script |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | run records and the table of runs |
