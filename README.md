# Changsha-RELOC

Changsha-RELOC (`reloc`) is the region relocation engine of a multi-host CXL
type-3 memory controller. It connects four CXL.mem hosts to one pair of DDR5
channels, keeps an ownership directory of which hosts cache which lines (16
SRAM macros, SEC-DED), back-invalidates holders through a tracker, and moves a
host's memory region from one channel to the other while the hosts keep reading
and writing it (a copy engine with four two-port SRAM macros). It is one flat
block on ASAP7 with the metal stack cut at M7, clocked at 1.1 GHz.

![Routed layout](runs/reloc_layout.png)

The picture is the final routed layout of the whole sign-off run's build of
`624d5d4` (`make picture`), with the standard cells coloured by unit, the macros
in black and the M7 straps in brown. Only 43,946 of its 196,778 cells carry their
unit's instance name. Each of the others (synthesis, repair and hold cells) takes
the unit held by most of its neighbours on nets of fewer than 32 pins, round by
round, and the clock tree is grey. The directory's two macro groups stand on the
south edge with the staging macros in the spine between them
(`runs/floorplan_south.rst`); the host ports fill the north band, and the
decoders and the tracker lie below them in the west half. `make picture` also
draws the global router's overflow by gcell into `runs/reloc_congestion.png`.

**State: not signed off.** Main holds the design of branch `candidate` (merged
at `fe0f414`, RTL `bb9f40b`): the directory bank's reviewed rule for released
requests (design review rows R5-1 to R5-7), the south-edge floorplan with the
subtree clock balance, the testbench's decoder-map rotations and directed runs of
the bank's rules (`runs/candidate.rst`). One `make signoff` from a clean worktree
of `624d5d4`, whose design files are those of main, ended in `SIGNOFF FAIL` with
25 checks passing (`runs/signoff.rst`): `record` failed on the figure file of the
older design, since written from this run, and `power`, `ir` (`tool:` rows) and
`goals` (one host's write rate) stay open as `signoff/pending` lists them. Every
project check of `make signoff` and every hand-off view passed on that build.
Every figure below is that of this build unless a row names another source.

The run passed slack in every mode and corner (setup +26.8 ps, hold +6.4 ps), the
timing audit (`clocks`, `sdc`, `constrained`, `exceptions`), drc, lvs, gatesim,
mutants, equiv, electrical and routing. The CI run of `5353b21` passed 34 of 34
steps in 34 minutes and rebuilt that build's layout byte for byte, as the runs of
`1d62b73` and of `f94d491`, the merge itself, had (`runs/ci_5353b21.rst`,
`runs/ci_1d62b73.rst`). The release run on
the same build makes it release 1.1 (section below): `SIGNOFF FAIL` with 26
checks passing, `record` among them, and `power`, `ir` and `goals` failing as
the release bars fail every open row.

The merged bank reads released requests ahead of new ones and holds a refused
one's place until it passes, so the `eviction` run passes at simulator seeds 1
to 60 and every testbench run at seeds 1 to 8; on the frozen RTL `eviction` hung
at seeds 26 and 57 (`runs/eviction_hang.rst`, `runs/released_queue.rst`). Two
liveness points stay open (`doc/verification.rst`, known weaknesses). A new
request of a bank whose channel accepts one line in eight can wait without bound
while two other hosts stream writes to that bank (`new_behind_stream`, a listed
miss), and among several released requests of one host in one bank the bound
grows with the host's later releases (row R5-4).

Work that waits on branches (`runs/candidate.rst`):

- The new-request wait. Branch `candidate_nbs` gives a new request refused for
  issue-queue room a turn over the bank's marked places; after its review (rows
  R6-1 to R6-7) `candidate_nbs_fix` and `candidate_nbs2` answer every finding
  but add about 18,000 cells, place at -47.9 ps and fail the floorplan's
  utilization check (0.774 against 0.750). The leaner rule of `nbs_lean` keeps
  one waiting bit a requester and a turn for each issue queue and the age order
  of each host's refused slots at its port: `new_behind_stream` passes, `make
  bench` 25 of 25, 147,404 cells (+6,258), placement -44.0 ps on host 0's
  reverse decode. Its independent review found five serious faults, a deadlock
  among them (rows R7-1 to R7-5), and `nbs_lean_tb` adds five directed runs
  written from its specification. Branch `nbs_lean3` carries the answers into
  the RTL: `make bench` 31 of 31, 19 of 19 fault patches caught, placement
  +23.7 ps, but 156,780 cells and a starting utilization of 0.766 that fails
  the floorplan check (0.750). None of these has been routed.
- Global-route overflow. The router ends its rounds on its own estimate of what
  detailed routing can fill and counts overflow over the capacity that the layer
  adjustments keep back (`runs/overflow_merged.rst`). Branch `overflow3` moved
  the logic that crowded the hot columns (host 3's DRS registers under its own
  pin span, hosts 0 and 1's write-data repeaters off the top rows, density caps
  at the staging macros' pin channels): 117 tracks on the first route against
  305, routed with no violation at +8.1 / +11.0 ps in the flow and +21.4 / +7.5
  ps in sign-off slack; sign-off electrical, routing, drc, lvs and gatesim pass on
  it, and the timing audit has not run.
- One host's write rate. Four designs reach 1.000 beats a cycle in the bench and
  none is sound yet: the same-set bypass with its copy hold (`goals2`), with marked
  retries (`integrate`, review rows R4-1 to R4-5), with a spacing rule and a
  least-recently-served bank order (`v3`, a lone request starves and the eviction
  run hangs at some simulator seeds), and write completion at the ordering point
  (`cmp`, a core reset can lose a completed write, no review yet)
  (`runs/host_rate.rst`). They are built on the frozen RTL.
- The decoder logic as trees (`decoder`; merged with the bypass it places at
  -0.1 ps).

## Targets and results

| Target | Goal | Measured | Source | State |
|---|---|---|---|---|
| Testbench, twelve runs | all pass | 12 of 12 | `runs/signoff.rst`, `signoff --only bench` | closed |
| Directed runs of review findings S-1, S-3, S-4, R3-1, R3-5, R5-2 to R5-5 and of the bank's rules | all pass | 12 of 12, each seen to fail on its fault patch (12 of 12 patches caught); `make bench` 24 of 24 | `make bench`, `make test-bench-faults` on branch `candidate`, `runs/released_load.rst`, `doc/verification.rst` | closed |
| Coverage, lines / branches | at least 90% | 99.94% / 99.85% (1,698 of 1,699, 684 of 685) | `runs/signoff.rst` | closed |
| Mutants, all modules | 26 of 30 | 26 of 30 | `runs/signoff.rst` | closed |
| Mutants, control logic | 14 of 20 | 16 of 20 | `runs/signoff.rst` | closed |
| One host, write beats a cycle | at least 1.0 | 0.800 (1.000 on four branches, none sound yet) | bench workload, `runs/host_rate.rst` | open |
| Four hosts, media beats a cycle | at least 2.0 | 2.000 | bench workload | closed |
| Unowned copy with the hosts idle, cycles a line | at most 2.0 | 2.000 | bench workload | closed |
| Owned copy, cycles a line x entries / round trip | at most 1.03 | 0.971 | bench workload, `runs/signoff.csv` | closed |
| BI round trip of the host model | at least 1,100 | 1,109 | bench workload | closed |
| Host port to media port | at most 8 cycles | 8 | bench workload | closed |
| Tracker entries | 16 to 72 | 16 | `rtl/reloc_pkg.sv`, `runs/sizing.rst` | closed |
| Cell count | about 84,000 (first estimate); about 136,000 as the specification derives it at 16 entries | 141,126 synthesized (136,098 before the bank's rule for released requests) | `runs/signoff.rst` (size) | as derived |
| Final netlist equal to the RTL | proved | proved, scan held off | `make equiv` | closed |
| Router violations, unrouted nets | none | 0, 0 | `make check-route` | closed |
| Setup / hold, flow's extraction | at least 0 | +25.8 / +12.0 ps | `make check-route` | closed in the flow |
| Insertion delay, slow / fast | at most 380 ps | 361.7 / 235.5 ps | `make clock-report-final`, `runs/clock_trunk.rst`, `runs/floorplan_south_main.rst` | closed in the flow |
| Skew, slow / fast | at most 60 ps | 27.5 / 27.2 ps | the same | closed in the flow |
| Port registers around the mean arrival, slow / fast | within 30 ps | 18.9 / 13.3 ps | the same | closed in the flow |
| Grid track share, M6 / M7, routed | at most 15% / 20% | 13.96% / 16.93% | `make grid-share` | closed |
| No shape on M8, M9, V7, V8 | none | 0 shapes | `make check-gds-layers` | closed |
| SLVT share | at most 35% | 9.5% | `make vt-report` | closed |
| Scan chains shift through | 16 chains | 16 of 16 | `make scan-sim` | closed |
| No control output unknown after reset | none | none | `make xcheck` | closed |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL on `624d5d4`: 25 pass; record fails on the figure file of `85771aa` (since written from this run); power, ir, goals open | `runs/signoff.rst`, `runs/signoff.csv` | open |
| Release run on the same build | SIGNOFF PASS | release 1.1 (`624d5d4`, at `22da298`): SIGNOFF FAIL, 26 pass (record among them), power, ir (tool) and goals fail; control mutants 15 of 20 by the own bench | `runs/release_1_1.rst` | open |
| Sign-off setup / hold, all modes and corners | at least 0 | +26.8 / +6.4 ps | `runs/signoff.rst` | closed |
| Sign-off LVS, equivalence, RTL match, crossings, structure, electrical, mutants, routing | pass | pass | `runs/signoff.rst` | closed |
| Sign-off clocks, sdc, constrained, exceptions | pass | pass (audit 2 h 12 min, both modes side by side) | `runs/signoff.rst` | closed |
| Sign-off gate simulation of both netlists | pass | pass, 24 of 24 items | `runs/signoff.rst` | closed |
| Ports buffered | every port | every port (`signoff` electrical, 13 of 13) | `runs/signoff.rst` | closed |
| Static IR drop | at most 2.5% | sign-off cannot run (`tool:` rows); estimate 2.13% / 2.08% at the specification's macro power, 3.21% / 3.61% with the staging macros at their Liberty power | `make ir-estimate`, `runs/signoff.rst` (estimates, typical-only SRAM models) | open (tool) |
| DRC | no marker beyond a stock block's | pass (118 of 589 windows); also on the whole run of `85771aa` and two draws of `drc_v1s2` | `runs/signoff.rst`, `runs/drc_v1s2.rst` | closed |
| Placement-stage setup, ideal clocks | at least 0 | +16.6 ps (-57.1 ps on the frozen RTL) | `make place-report`, `runs/ci_1d62b73.rst`, `runs/candidate.rst`, `runs/placement_timing.rst` | closed |
| Global-route overflow before detailed routing | 0 | 305 (117 on branch `overflow3`, 227 on `candidate_grt`, 294 on `overflow2`) | route log, `runs/overflow_merged.rst`, `runs/candidate.rst`, `runs/floorplan_south.rst`, `runs/reloc_congestion.png` | open |
| Hand-off views built and read back | every view | all pass; the resolved SDC reads at most 36.8 ps below the mode's SDC, within the reference register's spread of 50.1 ps | `make views`, `runs/signoff.rst`, `runs/views.rst`, `doc/integration.rst` | closed |
| Outline | 57,000 to 57,700 um2 | 303.75 x 189.81 um, 57,655 um2 | `flow/settings.tcl`, `make check-floorplan` | closed |

The misses that CI and `make signoff` tolerate are listed with their figures in
`signoff/pending`. What each of them is, plainly:

- `power` and `ir` are `tool:` rows. The command refuses the locked 0.0 mW for
  `fakeregfile_128x64` in every run, the release run of 1.1 among them, so it
  computes no power and no drop. The project's stand-in, `make ir-estimate`,
  passes in `make signoff`: 2.13% and 2.08% at the specification's macro power
  (estimates on the typical-only SRAM models).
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
- Two liveness weaknesses stay listed in `doc/verification.rst`: the new-request
  wait behind a write stream (`new_behind_stream`, answered on branch
  `nbs_lean` and its review, not yet merged) and row R5-4.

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
checks of what the command does not measure, with `make ir-estimate` in place of
the command's drop check. `make views` writes the hand-off views from the final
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
protocol outside CI (Debian package rumur).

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
