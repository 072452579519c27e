Whole sign-off run of ``d20a94b``
=================================

``make signoff SIGNOFF_CONFIG="signoff/reloc.toml --record"`` ran on a checkout of
``d20a94b`` (RTL of ``fa11706``) with an empty build folder (``FLOW_THREADS=4``,
``SIGNOFF_JOBS=4``). The flow rebuilt the layout to GDS in 18 minutes with the
same final DEF as CI (md5 ``9b4e2cadf80cbcfd996827f222923644``,
``runs/ci_d20a94b.rst``), and the sign-off command ran from 10:35:40 UTC, beside
that CI run for its first 38 minutes. A byte copy of the build ran the project's
steps of ``make signoff`` from 11:52 to 11:59 beside it, with the same results as
the steps below.

The command ended after 4 h 46 min in ``SIGNOFF OPEN``: every check passed or had
nothing to judge, except the three rows of ``signoff/pending``. The timing audit
behind ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` ran in two
single-thread processes, one a mode, from 11:27 to about 15:20, within the
time-out that ``patience`` 5 gives. Its lines::

    signoff 1.6d: reloc (block, asap7); logs in /var/cache/reloc/build/signoff/reloc
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 41 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 94 s
    PASS  design       14 of 14 items passed, 96 s
    PASS  placement    4 of 4 items passed, 106 s
    PASS  grid         7 of 7 items passed, 185 s
    PASS  crossings    7 of 7 items passed, 330 s
    PASS  bench        16 of 16 items passed, 418 s
    PASS  lvs          7 of 7 items passed, 538 s
    PASS  equiv        6 of 6 items passed, 650 s
    PASS  coverage     3 of 3 items passed, 798 s
    PASS  rtl          7 of 7 items passed, 1171 s
    PASS  macros       11 of 11 items passed, 1750 s
    OPEN  power        0 of 1 items passed, 2848 s
    OPEN  ir           0 of 1 items passed, 2848 s
    PASS  electrical   13 of 13 items passed, 2975 s
    PASS  parasitics   3 of 3 items passed, 2981 s
    PASS  slack        42 of 42 items passed, 2995 s
    PASS  corners      11 of 11 items passed, 2998 s
    PASS  gatesim      24 of 24 items passed, 5478 s
    PASS  drc          3 of 3 items passed, 6586 s
    PASS  mutants      2 of 2 items passed, 8013 s
    PASS  exceptions   3 of 3 items passed, 17071 s
    PASS  clocks       16 of 16 items passed, 17073 s
    PASS  constrained  19 of 19 items passed, 17073 s
    PASS  sdc          21 of 21 items passed, 17076 s
    PASS  routing      6 of 6 items passed, 17157 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        9 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN reloc (not signed off): 25 passed; open: power, ir, goals; not
    applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

========================================= ==================================================
Figure                                    ``d20a94b``
========================================= ==================================================
Setup, worst of every mode and corner     +29.3 ps (func, slow corner)
Hold, worst                               +5.5 ps (fast corner, both modes)
Clock latency, skew, port-register skew   292.7 ps, 26.0 ps, 11.1 ps (slow)
Clock slew, worst, typical (limit 60 ps)  41.5 ps
Cells counted by ``size``                 142,317 (43,298 registers)
Placed cells, wire length                 194,468, 1.826 m, 2,192,098 vias
Timed endpoints, excepted endpoints       180,856, 10,006
Coverage, lines / branches                99.94% / 99.72% (1,735 of 1,736, 704 of 706)
Mutants, all / control                    26 of 30 (86.7%), 16 of 20 (80.0%) by ``design.json``'s bench alone
Router and DRC violations                 0, 0 (118 of 589 windows, 93,339 stock markers)
Host write rate (goal 1.0)                0.800 beats a cycle
Owned copy ratio (at most 1.03)           0.971
========================================= ==================================================

The slack check reads the staging and directory macros through their
typical-only timing views, so the paths that touch them are estimates, as is the
drop below. The mutant survivors are 15, 18, 22 and 23 among all modules and 98,
102, 106 and 108 in control logic, those of ``doc/verification.rst``. The
``rtl`` check notes that 10 of its 133,803 compare points (tracker occupancy
bits) rest on 20,000 random cycles rather than a proof.

Open rows
---------

- ``power`` and ``ir`` (``tool:`` rows): the command again ends the power check
  in an error, ``power.macro_mw: fakeregfile_128x64 must be a macro of the
  layout, with a power above zero``, after computing the activity, so no power
  and no drop are computed.
- ``goals``: one host's write rate, 0.800 beats a cycle against 1.0
  (``runs/host_rate.rst``).
- ``record``: the run was started with ``--record``, so it wrote its 21 figures
  to ``runs/signoff.csv`` and compared none. The next whole run judges them.

The project's checks
--------------------

``make signoff`` then ran its own steps on the same build, and all 12 passed
(``signoff: 12 passed, 0 failed``, the command's step among them):

============================= ==================================================== ======
Step                          Result                                               State
============================= ==================================================== ======
``ir-estimate``               2.16% VDD, 2.09% VSS at the specification's macro    pass
                              power (84.5 mW); 3.02% / 3.55% with the staging
                              macros at their Liberty power (100.7 mW), reported
``test-ir-estimate``          fails at four times the power (4.14% / 4.63%)        pass
``check-route``               0 unrouted nets, 0 router violations, setup          pass
                              +24.1 ps, hold +10.4 ps (flow's extraction)
``clock-report-final``        slow 330.2 / 19.9 / 10.8 ps, fast 221.5 / 26.7 /     pass
                              13.0 ps (insertion, skew, port spread)
``grid-share``                M6 13.96%, M7 16.93%                                 pass
``vt-report``                 SLVT 9.71% of cells                                  pass
``check-gds-layers``          0 shapes on M8, M9, V7 and V8                        pass
``scan-sim``                  16 of 16 chains                                      pass
``xcheck``                    1 of 1                                               pass
``check-power-sources``       72 feed points on VDD and on VSS                     pass
``views``                     every view written and read back, 0 faults; SDC      pass
                              at most 23.2 ps below the mode's, Liberty at most
                              2.0 ps optimistic
============================= ==================================================== ======

An earlier attempt
------------------

The same run was started on the build of ``a894e22`` (the same design files and
final DEF) at 05:26 UTC on another machine of this kind, which was shut down
after about 4 h 40 min. By then lock, size, design, structure, placement, grid,
bench, crossings, equiv, coverage, lvs, rtl, electrical, parasitics, slack,
corners, macros, gatesim, drc and mutants had passed, and power and ir were open
on their ``tool:`` rows. Its timing audit had started at 06:24 and had checked
the ports after 2,869 and 3,140 of 4,439 in its two modes. Each check that had
reported took 1.0 to 2.9 times as long there as in this run. None of its results
is used here.
