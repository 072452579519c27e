CI run of 069ee3a
=================

``.ci/run`` ran on a clean worktree of ``069ee3a`` with an empty ``HOME`` and a
fresh, empty ``build/``. It took 34 minutes 32 seconds and ended::

    ci: 31 passed, 0 failed

The layout it rebuilt from the checkout matched ``grid_bumps`` exactly: 0 router
violations and 0 unrouted nets, setup +7.3 ps and hold +5.0 ps on the flow's
extraction, and on the final layout 365.6/255.4 ps of insertion, 64.3/53.9 ps of
skew and 35.4/35.5 ps of port spread (slow/fast). The placement-stage setup
slack (-145.9 ps), the slow skew and both port spreads were reported as open and
listed in ``signoff/pending``. The final netlist was proved equal to the RTL.

Later commits change only ``Makefile``'s default number of sign-off jobs, which
CI does not use, and run records.
