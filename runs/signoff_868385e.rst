Whole sign-off run
==================

``signoff run signoff/reloc.toml -j 4 --record`` ran on the final layout of
``grid_bumps`` (commit ``868385e``, RTL of ``2108485``), built by ``make final
gds`` on 4 threads. It took 185 minutes and peaked at about 30 GB of memory in use (sampled each minute); it ended with
``SIGNOFF FAIL``, and wrote its figures to ``runs/signoff.csv`` (now ``runs/signoff_868385e.csv``). The lines below
are the command's own, in the order in which the checks ended, with the notes
left out::

    signoff 1.6d: reloc (block, asap7); logs in /var/cache/reloc/build/signoff/reloc
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 48 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 108 s
    PASS  bench        16 of 16 items passed, 125 s
    PASS  structure    7 of 7 items passed, 125 s
    PASS  design       14 of 14 items passed, 140 s
    PASS  grid         7 of 7 items passed, 160 s
    PASS  coverage     3 of 3 items passed, 294 s
    PASS  crossings    7 of 7 items passed, 384 s
    PASS  equiv        6 of 6 items passed, 518 s
    PASS  rtl          7 of 7 items passed, 1624 s
    PASS  lvs          7 of 7 items passed, 2091 s
    PASS  macros       11 of 11 items passed, 2656 s
    PASS  power        4 of 4 items passed, 2660 s
    PASS  electrical   13 of 13 items passed, 2749 s
    PASS  parasitics   3 of 3 items passed, 2753 s
    PASS  slack        42 of 42 items passed, 2763 s
    PASS  corners      11 of 11 items passed, 2763 s
    OPEN  ir           0 of 2 items passed, 3425 s
    PASS  gatesim      24 of 24 items passed, 4189 s
    FAIL  drc          3 of 4 items passed, 5268 s
    PASS  mutants      2 of 2 items passed, 6201 s
    PASS  exceptions   3 of 3 items passed, 10896 s
    PASS  constrained  19 of 19 items passed, 10898 s
    PASS  clocks       16 of 16 items passed, 10898 s
    PASS  sdc          21 of 21 items passed, 10903 s
    PASS  routing      6 of 6 items passed, 11081 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        7 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL reloc (not signed off): 25 passed; failed: drc; open: ir, goals;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's own timing, with its extraction and 5% OCV, reads these worst slacks
(``timing/MODE/CORNER/sta.tsv``)::

    func  SS setup +17.3 ps
    func  FF hold   +4.6 ps
    shift SS hold  +21.1 ps
    shift FF hold   +4.6 ps

Misses
------

- ``drc``, ``rule/V1.S.2``: 446 markers of the deck's corner-to-corner rule for
  two V1 cuts with 5 nm M2 end caps (23 nm), for example at (150.35, 133.75) um,
  in the 118 windows of 589 that the deck ran on. The router's technology LEF has
  no such rule, so the router's own check and sign-off's ``routing`` check read 0.
  The cause was not diagnosed in this session. The earlier layout had the same
  class (550 markers in the windows that had ended). The row
  ``reloc:drc:rule/V1.S.2`` was added to ``signoff/pending`` after this run
  started, so the run counted the rule as failed, not open. Another 89,692
  markers lie in 15 rules that stock blocks also break and are not judged.
- ``ir`` (open): VDD 4.06% (28.4 mV) and VSS 4.56% (31.9 mV), both at the staging
  macros, against 2.5%. The check draws each macro's Liberty power plus the
  locked ``power.macro_mw``; see ``runs/ir_grid.rst``.
- ``goals`` (open): one host's write rate, 0.800 beats a cycle against 1.0.

Every miss stands in ``signoff/pending`` with its figure. Against the earlier run
of ``route_clean`` (``df5fb8e``, not finished, 3 h 35 min at two jobs), the port
buffer miss of ``electrical`` is gone (every input is buffered at the resize
stage and its net kept), IR drop fell from 6.36%/7.29%, and ``clocks``, ``sdc``,
``constrained``, ``exceptions``, ``mutants`` and ``goals`` now ended.

The project's own checks on the same layout: ``make check-route``,
``make clock-report-final`` (insertion met; slow skew 64.3 ps and port spread
35.4/35.5 ps open), ``make grid-share`` (M6 12.9%, M7 16.9%), ``make vt-report``
(SLVT 12.5%), ``make check-gds-layers``, ``make scan-sim`` (16 of 16 chains),
``make xcheck`` and ``make check-power-sources`` were run one by one, not as
``make signoff``.
