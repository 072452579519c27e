CI run of ``dbc19db``
=====================

``.ci/run`` ran on a clean worktree of ``dbc19db`` with an empty HOME and an
empty build folder: 34 of 34 steps passed in 37 minutes 30 seconds (the new step
is ``test-picture``). The final DEF equals that of the main build, which is the
layout of ``04974bb`` behind the README, byte for byte. The expected ``FAIL``
lines inside ``test-clock-report`` and the other ``test-*`` steps are those of
their bad inputs.

Later commits change only run records and the README.
