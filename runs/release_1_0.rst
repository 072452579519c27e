Release 1.0
===========

Release 1.0 is the design of commit ``85771aa`` (RTL ``2108485``, the layout of
``04974bb``) as built by one ``make signoff`` from a clean worktree. The block is
not signed off: both verdicts of the sign-off command on that build are
``SIGNOFF FAIL``, on the items that ``signoff/pending`` lists.

How it was built
----------------

``make signoff`` ran on a clean worktree of ``85771aa`` with an empty build
folder (``FLOW_THREADS=4``, ``SIGNOFF_JOBS=4``). It built the layout to GDS in
about 15 minutes, ran the whole sign-off command for 3 h 19 min, then every
project check and ``make views``, each of which passed (``runs/signoff_85771aa.rst``).

The release verdict then ran in the same worktree on the same build folder,
checked out at ``b40508b``, which differs from ``85771aa`` only in records and
documents, among them ``runs/signoff.csv`` as renewed from the whole run::

    signoff run signoff/reloc.toml --release -j 4 --out build/signoff_release

It ran for 3 h 42 min (wall), with at most 21.8 GB in one process. The 43 input
hashes in its ``report.json`` equal those of the whole run's, so both verdicts
judge the same files. Flow runs and ``--only`` sign-off checks of branch
``candidate`` shared the machine at a lower priority, on at most four threads.

Verdicts
--------

The whole run (``make signoff``, ``85771aa``)::

    SIGNOFF FAIL reloc (not signed off): 25 passed; failed: record; open: power, ir,
    goals; not applicable: frozen, antenna, rebuilt, levels, faults

The release run (``--release``, ``b40508b``), with notes left out::

    signoff 1.6d: reloc (block, asap7); logs in /var/cache/reloc/build_rel3/signoff_release
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 53 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 113 s
    PASS  bench        16 of 16 items passed, 130 s
    PASS  structure    7 of 7 items passed, 132 s
    PASS  design       14 of 14 items passed, 162 s
    PASS  grid         7 of 7 items passed, 171 s
    PASS  coverage     3 of 3 items passed, 308 s
    PASS  crossings    7 of 7 items passed, 368 s
    PASS  equiv        6 of 6 items passed, 420 s
    PASS  lvs          7 of 7 items passed, 1141 s
    PASS  macros       11 of 11 items passed, 1974 s
    PASS  rtl          7 of 7 items passed, 2582 s
    ERROR power        0 of 1 items passed, 2888 s
            error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
    ERROR ir           0 of 1 items passed, 2888 s
    PASS  electrical   13 of 13 items passed, 2931 s
    PASS  parasitics   3 of 3 items passed, 2935 s
    PASS  slack        42 of 42 items passed, 2946 s
    PASS  corners      11 of 11 items passed, 2948 s
    PASS  gatesim      24 of 24 items passed, 4725 s
    PASS  drc          3 of 3 items passed, 6014 s
    PASS  mutants      2 of 2 items passed, 6783 s
    PASS  exceptions   3 of 3 items passed, 13208 s
    PASS  constrained  19 of 19 items passed, 13210 s
    PASS  clocks       16 of 16 items passed, 13210 s
    PASS  sdc          21 of 21 items passed, 13214 s
    PASS  routing      6 of 6 items passed, 13333 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    FAIL  goals        9 of 10 items passed, 0 s
            fail bench_host_beats_per_cycle: 0.8 (at least 1)
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF FAIL reloc (not signed off): 26 passed; failed: power, ir, goals; not
    applicable: frozen, antenna, rebuilt, levels, faults

Under the release bars an open row fails, so ``power``, ``ir`` and ``goals`` fail
where the whole run left them open. ``record`` now passes: the committed figure
file holds the whole run's figures, and the release run gave the same 21.

Figures of the release build
----------------------------

Each figure of the README's table, as this build gave it. The sign-off figures
are from the release run, which equal the whole run's; the project checks and
views are those of ``make signoff`` on the same build (``runs/signoff_85771aa.rst``). No
figure differs from the README's.

============================================ ==========================================
Figure                                       Release build
============================================ ==========================================
bench items, sign-off command                16 of 16
coverage, lines / branches                   99.94% / 99.85%
mutants, all / control                       26 of 30 / 16 of 20
one host, write beats a cycle                0.800 (goal 1.0, fails)
four hosts, media beats a cycle              2.000
unowned copy, cycles a line                  2.000
owned copy ratio                             0.971
BI round trip of the host model              1,108.6 cycles
host port to media port                      8 cycles
tracker entries                              16
synthesized cells                            136,098
die, core, cell area                         57,655 / 55,541 / 31,424 um2
sign-off setup / hold                        +29.2 / +5.0 ps
sign-off clock skew / port-register skew     40.7 / 26.0 ps (worst of the corners)
wire length                                  1,887,721 um
router violations, unrouted nets             0, 0 (``make check-route``)
flow setup / hold after extraction           +19.3 / +12.0 ps
clock slow: insertion / skew / port spread   371.4 / 37.1 / 18.7 ps
clock fast: insertion / skew / port spread   252.9 / 40.3 / 25.4 ps
grid track share, M6 / M7                    12.90% / 16.93%
SLVT share                                   11.6%
shapes on M8, M9, V7, V8                     0
scan chains shifted                          16 of 16
drop estimate, specified macro power         2.18% / 2.12% (estimate)
drop estimate, staging macros at Liberty     2.98% / 3.34% (estimate)
hand-off views                               all built and read back
============================================ ==========================================

The drop figures rest on the typical-only SRAM models and are estimates. The
placement-stage setup (-57.1 ps) and the global-route overflow (1,128) are those
of the flow run inside this build.

What failed or was not run
--------------------------

- ``power`` and ``ir``: the command ends both in an error on the locked 0.0 mW
  for ``fakeregfile_128x64``, as in every run since the lock changed
  (``tool:`` rows in ``signoff/pending``). ``make ir-estimate`` stands in and
  passes at the specification's macro power.
- ``goals``: one host's write rate, 0.800 against 1.0 (``runs/host_rate.rst``).
- Placement-stage setup and global-route overflow stay open (``signoff/pending``,
  ``runs/routing.rst``).
- The sign-off command runs each bench test at one simulator seed, which
  passes. At other seeds ``eviction`` hangs (26 and 57 of 1 to 60) and
  ``core_reset`` fails (7 of 1 to 8) on this RTL (``runs/eviction_hang.rst``).
- A new request of a bank whose channel accepts one line in eight can wait
  without bound while two other hosts stream writes to that bank. The run
  ``new_behind_stream`` of branch ``candidate`` (``c9911b9``), built on a scratch
  copy with this release's RTL, ends in ``BENCH FAIL``: host 0's read waits from
  cycle 4,988 until the run's wait check at cycle 35,840. No run of this release's
  bench aims at it.
- The command's own notes: drc ran on 118 of the die's 589 windows; lvs traces
  metal and vias to the cells' pins with no device extraction; equivalence holds
  scan off; paths through the SRAM macros rest on typical-only timing views.
