Whole sign-off run of ``ee690c9``
=================================

``make signoff SIGNOFF_CONFIG="signoff/reloc.toml --record"`` ran on the build of
``ee690c9`` (RTL of ``fa11706``, ``SIGNOFF_JOBS=4``). The build was that of the
whole run of ``d20a94b``: no input of the flow changed, so the flow rebuilt
nothing, and the final DEF is the one CI rebuilt from a clean clone (md5
``9b4e2cadf80cbcfd996827f222923644``, ``runs/ci_97e9052.rst``). Over ``d20a94b``
this commit copies the limits file that gives ``fakeregfile_128x64`` no macro
power of its own, so sign-off counts the staging macros at their Liberty power,
and the ``reloc:power`` row is gone. The command ran from 16:57:30 UTC for
3 h 35 min, beside the CI run for 42 minutes and beside the power, ir, grid,
routing, lvs and drc checks of another layout (``runs/ir_south_band.rst``) for
37 minutes.

The command ended in ``SIGNOFF OPEN``: every check passed or had nothing to
judge, except the two rows of ``signoff/pending``. The power check ran for the
first time in a whole run and passed. The timing audit behind ``clocks``,
``sdc``, ``constrained`` and ``exceptions`` ran in two single-thread processes,
one a mode, from about 17:49 to 20:31. Its lines::

    signoff 1.6d: reloc (block, asap7); logs in /var/cache/reloc/build/signoff/reloc
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 38 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 77 s
    PASS  design       14 of 14 items passed, 82 s
    PASS  grid         7 of 7 items passed, 196 s
    PASS  equiv        6 of 6 items passed, 254 s
    PASS  crossings    7 of 7 items passed, 298 s
    PASS  placement    4 of 4 items passed, 827 s
    PASS  lvs          7 of 7 items passed, 882 s
    PASS  coverage     3 of 3 items passed, 945 s
    PASS  macros       11 of 11 items passed, 1122 s
    PASS  bench        16 of 16 items passed, 1589 s
    PASS  rtl          7 of 7 items passed, 1738 s
    PASS  power        4 of 4 items passed, 1794 s
    PASS  electrical   13 of 13 items passed, 2430 s
    PASS  parasitics   3 of 3 items passed, 2433 s
    PASS  slack        42 of 42 items passed, 2440 s
    PASS  corners      11 of 11 items passed, 2440 s
    OPEN  ir           0 of 2 items passed, 2620 s
    PASS  gatesim      24 of 24 items passed, 3838 s
    PASS  drc          3 of 3 items passed, 4772 s
    PASS  mutants      2 of 2 items passed, 5918 s
    PASS  exceptions   3 of 3 items passed, 12807 s
    PASS  clocks       16 of 16 items passed, 12808 s
    PASS  constrained  19 of 19 items passed, 12808 s
    PASS  sdc          21 of 21 items passed, 12817 s
    PASS  routing      6 of 6 items passed, 12925 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        9 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN reloc (not signed off): 26 passed; open: ir, goals; not
    applicable: frozen, antenna, rebuilt, levels, faults, record

Figures
-------

========================================= ==================================================
Figure                                    ``ee690c9``
========================================= ==================================================
Setup, worst of every mode and corner     +29.3 ps (func, slow corner)
Hold, worst                               +5.5 ps (fast corner, both modes)
Clock latency, skew, port-register skew   292.7 ps, 26.0 ps, 11.1 ps (slow)
Clock slew, worst, typical (limit 60 ps)  41.5 ps
Cells counted by ``size``                 142,317 (43,298 registers)
Placed cells, wire length                 194,468, 1.826 m, 2,192,098 vias
Timed endpoints, excepted endpoints       180,856, 10,006
Coverage, lines / branches                99.94% / 99.72%
Mutants, all / control                    26 of 30 (86.7%), 16 of 20 (80.0%) by ``design.json``'s bench alone
Router and DRC violations                 0, 0 (93,339 stock markers)
Power, bench workload (40.08 us)          100.71 mW, 80.16 mW of it in the macros
Static drop, VDD / VSS (limit 2.5%)       2.73% (19.1 mV) / 3.40% (23.8 mV)
Host write rate (goal 1.0)                0.800 beats a cycle
Owned copy ratio (at most 1.03)           0.971
========================================= ==================================================

Every figure but power and the drop equals that of the whole run of
``d20a94b``. The slack, power and drop rest on the typical-only timing and power
views of the staging and directory macros, so they are estimates.

Open rows
---------

- ``ir``: a miss, 2.73% on VDD at staging macro 1 and 3.40% on VSS at staging
  macro 2, with each staging macro at its Liberty power of 6.04 mW. Where the
  drop builds up is in ``runs/ir_signoff.rst``. The south-band grid of
  ``runs/grid_south.patch`` passes this check on its own layout
  (``runs/ir_south_band.rst``); this build does not carry it.
- ``goals``: one host's write rate, 0.800 beats a cycle against 1.0
  (``runs/host_rate.rst``).
- ``record``: the run was started with ``--record``, since the figure set now
  holds ``power_mw``. It wrote 22 figures to ``runs/signoff.csv`` and compared
  none.

The project's checks
--------------------

``make signoff`` then ran its own steps on the same build, and all 12 passed
(``signoff: 12 passed, 0 failed``, the command's step among them), with the
figures of the whole run of ``d20a94b``:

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

No release run was made on this build.
