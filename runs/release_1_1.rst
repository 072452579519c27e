Release 1.1
===========

Release 1.1 is the design of commit ``624d5d4`` (RTL ``bb9f40b``, branch
``candidate`` merged into main at ``fe0f414``) as built by one ``make signoff``
from a clean worktree (``runs/signoff.rst``). Main's design files are those of
``624d5d4``. The block is not signed off: the release verdict is ``SIGNOFF
FAIL``, on the three items that ``signoff/pending`` lists.

How it was built
----------------

``make signoff`` ran on a clean worktree of ``624d5d4`` with an empty build folder
(``FLOW_THREADS=4``, ``SIGNOFF_JOBS=4``) in 3 h 22 min (``runs/signoff.rst``). The
release verdict then ran in the same worktree on the same build folder, checked
out at ``22da298``, which differs from ``624d5d4`` only in records, documents and
the reasons of ``signoff/pending``, among them ``runs/signoff.csv`` as written from
the whole run::

    signoff run signoff/reloc.toml --release -j 4 --out build/signoff_release

It ran from 21:18 to 00:01, 2 h 43 min of wall time, with at most 17.3 GB in one
process. The 43 input hashes of its ``report.json`` equal those of the whole run,
so both verdicts judge the same files. Four branch tasks shared the machine at a
lower priority, each on at most four threads.

Verdict
-------

The command's lines, with notes left out and the pending reasons cut::

    signoff 1.6d: reloc (block, asap7); logs in /var/cache/reloc/build_crel/signoff_release
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 36 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 93 s
    PASS  placement    4 of 4 items passed, 95 s
    PASS  bench        16 of 16 items passed, 125 s
    PASS  design       14 of 14 items passed, 139 s
    PASS  grid         7 of 7 items passed, 151 s
    PASS  coverage     3 of 3 items passed, 283 s
    PASS  crossings    7 of 7 items passed, 295 s
    PASS  equiv        6 of 6 items passed, 481 s
    PASS  lvs          7 of 7 items passed, 689 s
    PASS  macros       11 of 11 items passed, 1273 s
    PASS  rtl          7 of 7 items passed, 1385 s
    PASS  electrical   13 of 13 items passed, 1794 s
    PASS  parasitics   3 of 3 items passed, 1798 s
    ERROR power        0 of 1 items passed, 1802 s
            error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero [open: tool: ...]
    ERROR ir           0 of 1 items passed, 1802 s
            error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero [open: tool: ...]
    PASS  slack        42 of 42 items passed, 1807 s
    PASS  corners      11 of 11 items passed, 1807 s
    PASS  gatesim      24 of 24 items passed, 4413 s
    PASS  drc          3 of 3 items passed, 5023 s
    PASS  mutants      2 of 2 items passed, 5897 s
    PASS  exceptions   3 of 3 items passed, 9334 s
    PASS  constrained  19 of 19 items passed, 9336 s
    PASS  clocks       16 of 16 items passed, 9337 s
    PASS  sdc          21 of 21 items passed, 9340 s
    PASS  routing      6 of 6 items passed, 9740 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        9 of 10 items passed, 0 s
            fail bench_host_beats_per_cycle: 0.8 (at least 1) [open: 0.800 (goal 1.0): ...]
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL reloc (not signed off): 26 passed; failed: power, ir, goals; not
    applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars an open row fails, so ``power``, ``ir`` and ``goals`` fail
where the whole run left them open. ``record`` passes on the figure file written
from the whole run. Of the 23 figures, two differ from the whole run's and
neither is recorded: the RTL simulation time (14.2 against 20.2 s) and the control
mutant share, 75.0% (15 of 20) against 80.0%. At a release only the bench of
``design.json`` counts, and it leaves mutant 104 (the join order of bank 6's queue
of held-back released requests) to the directed run ``released_order`` of the
extra bench, as the whole run's note said (86.7% and 75.0% by that bench alone).
The bar is 70%. The four survivors of all modules and the other four of control
logic are the rows of the table in ``doc/verification.rst``.

Figures of the release build
----------------------------

The sign-off figures are those of the release run, equal to the whole run's but
for the two above. The project checks and views are those of ``make signoff`` on
the same build (``runs/signoff.rst``).

============================================ ==========================================
Figure                                       Release build
============================================ ==========================================
bench items, sign-off command                16 of 16
coverage, lines / branches                   99.94% / 99.85%
mutants, all / control (own bench)           26 of 30 / 15 of 20
one host, write beats a cycle                0.800 (goal 1.0, fails)
four hosts, media beats a cycle              2.000
unowned copy, cycles a line                  2.000
owned copy ratio                             0.971
BI round trip of the host model              1,108.6 cycles
host port to media port                      8 cycles
tracker entries                              16
synthesized cells                            141,126
die, core, cell area                         57,655 / 55,541 / 31,389 um2
sign-off setup / hold                        +26.8 / +6.4 ps
wire length                                  1,859,003 um
router violations, unrouted nets             0, 0 (``make check-route``)
flow setup / hold after extraction           +25.8 / +12.0 ps
clock slow: insertion / skew / port spread   361.7 / 27.5 / 18.9 ps
clock fast: insertion / skew / port spread   235.5 / 27.2 / 13.3 ps
grid track share, M6 / M7                    13.96% / 16.93%
SLVT share                                   9.5%
scan chains shifted                          16 of 16
drop estimate, specified macro power         2.13% / 2.08% (estimate)
drop estimate, staging macros at Liberty     3.21% / 3.61% (estimate)
hand-off views                               all built and read back
============================================ ==========================================

The drop figures rest on the typical-only SRAM models and are estimates. The
global-route overflow handed to detailed routing is that of the flow run inside
this build (305 tracks on the first route).

What failed or was not run
--------------------------

- ``power`` and ``ir``: the command, tried again, still ends both in an error on
  the locked 0.0 mW for ``fakeregfile_128x64`` (``tool:`` rows in
  ``signoff/pending``). ``make ir-estimate`` stands in and passes at the
  specification's macro power.
- ``goals``: one host's write rate, 0.800 against 1.0 (``runs/host_rate.rst``).
- Global-route overflow, 305 tracks before detailed routing against none
  (``runs/overflow_merged.rst``); detailed routing ends with no violation.
- Liveness: a new request refused for issue-queue room can wait without bound
  while two other hosts stream writes to its bank (``new_behind_stream``, a listed
  miss), and among one host's released requests of one bank the bound grows with
  the host's later releases (row R5-4). Both are in the known weaknesses of
  ``doc/verification.rst``.
- The command's own notes: drc ran on 118 of the die's 589 windows; lvs traces
  metal and vias to the cells' pins with no device extraction; equivalence holds
  scan off, and 8 of its 133,563 compare points rest on 20,000 random cycles;
  paths through the SRAM macros rest on typical-only timing views.
