Whole sign-off run of ``85771aa``
=================================

``make signoff`` ran on a clean worktree with an empty build folder
(``FLOW_THREADS=4``, ``SIGNOFF_JOBS=4``). It built the layout to GDS from commit
``863368f`` in about 15 minutes; the sign-off step was then stopped, because that
commit had dropped the ``reloc:power`` row on a guess, and ``make signoff`` was
started again in the same worktree at ``85771aa``, which differs only in
``signoff/pending``. The content stamps left the layout as built. It is the layout
of ``04974bb`` (the ECO stage's 12 ps hold margin). The sign-off command ran for
11,961 s (3 h 19 min) and the project's checks and ``make views`` followed. Other
flow and bench runs of branches shared the machine, each with at most four
threads and a lower priority. The command's lines, with notes left out::

    signoff 1.6d: reloc (block, asap7); logs in /var/cache/reloc/build_rel3/signoff/reloc
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 49 s
    PASS  design       14 of 14 items passed, 72 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 115 s
    PASS  placement    4 of 4 items passed, 145 s
    PASS  bench        16 of 16 items passed, 213 s
    PASS  grid         7 of 7 items passed, 222 s
    PASS  coverage     3 of 3 items passed, 382 s
    PASS  crossings    7 of 7 items passed, 388 s
    PASS  equiv        6 of 6 items passed, 868 s
    PASS  lvs          7 of 7 items passed, 1219 s
    PASS  rtl          7 of 7 items passed, 2446 s
    OPEN  power        0 of 1 items passed, 2467 s
    OPEN  ir           0 of 1 items passed, 2467 s
    PASS  electrical   13 of 13 items passed, 3014 s
    PASS  parasitics   3 of 3 items passed, 3018 s
    PASS  slack        42 of 42 items passed, 3027 s
    PASS  corners      11 of 11 items passed, 3027 s
    PASS  macros       11 of 11 items passed, 3140 s
    PASS  gatesim      24 of 24 items passed, 3980 s
    PASS  drc          3 of 3 items passed, 5320 s
    PASS  mutants      2 of 2 items passed, 6253 s
    PASS  exceptions   3 of 3 items passed, 11656 s
    PASS  clocks       16 of 16 items passed, 11657 s
    PASS  constrained  19 of 19 items passed, 11658 s
    PASS  sdc          21 of 21 items passed, 11666 s
    PASS  routing      6 of 6 items passed, 11961 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        9 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       17 of 19 items passed, 0 s
    SIGNOFF FAIL reloc (not signed off): 25 passed; failed: record; open: power, ir,
    goals; not applicable: frozen, antenna, rebuilt, levels, faults

Every design check passed. Setup is +29.2 ps (slow corner, ``h3_birsp_valid`` to
``u_host3.birsp_out[11]``) and hold +5.0 ps (fast corner, a scan shift link into a
host 1 line buffer), so the hold miss of ``da051bc`` is mended by the ECO margin.
Port-register skew reads 18.8 ps at the slow corner against 45.5 ps allowed. The
timing audit behind ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` took
about 3 h 10 min in each mode and finished within the time limit of ``patience``
5. Coverage is 99.94% of lines and 99.85% of branches, mutants 26 of 30 and 16 of
20, gate simulation 24 of 24 from four start states.

Misses
------

- ``record``: ``runs/signoff.csv`` was the file of ``da051bc``, whose audit had not
  ended, so 4 of this run's main figures were missing from it and it held 60
  figures that the command no longer records. The file is now written from this
  run's ``report.json``, one row for each of the 21 figures that the report marks
  as recorded, which is what ``--record`` would have written; the old file is
  ``runs/signoff_da051bc.csv``. The next whole run judges it.
- ``power``, ``ir`` (open, ``tool:`` rows): the command refuses the locked 0.0 mW
  for ``fakeregfile_128x64`` after its activity run. ``make ir-estimate`` stands in.
- ``goals`` (open): one host's write rate, 0.800 against 1.0 (``runs/host_rate.rst``).

Project checks and views
------------------------

``make signoff`` then ran the project's checks; each passed. They were also run
first on a byte copy of the build, with the same results:

================================== ========================================== ======
Step                               Figure                                     Result
================================== ========================================== ======
``ir-estimate``                    2.18% VDD, 2.12% VSS at the specification's pass
                                   macro power; 2.98% and 3.34% with the
                                   staging macros at their Liberty power
``check-route``                    0 violations, 0 unrouted nets, 0 name      pass
                                   clashes
``clock-report-final``             slow 371.4 / 37.1 / 18.7 ps, fast 252.9 /  pass
                                   40.3 / 25.4 ps (insertion, skew, port
                                   spread)
``grid-share``                     M6 12.90%, M7 16.93%                       pass
``vt-report``                      SLVT 11.6%                                 pass
``check-gds-layers``               0 shapes on M8, M9, V7, V8                 pass
``scan-sim``                       16 of 16 chains                            pass
``xcheck``                         no control output unknown after reset      pass
``check-power-sources``            72 feed points a rail                      pass
``views``                          GDS, LEF (4,468 pins), Liberty (slow and   pass
                                   fast, 8,874 port checks each), SDC (read
                                   back at most 28.9 ps below, 50.7 ps
                                   allowed), netlist (equivalent), SPEF
================================== ========================================== ======

Not run: ``signoff run --release``. It is to follow on this same build.
