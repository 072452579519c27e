CI runs of ``1d62b73`` and ``f94d491``
=====================================

``.ci/run`` ran on a clean worktree of ``1d62b73`` (main after the records of the
whole run) with an empty HOME and an empty build folder: 34 of 34 steps passed in
31 minutes 57 seconds, beside testbench and flow jobs of branches at a lower
priority, at a peak of 4.9 GB. The run of ``f94d491`` (main with branch
``candidate`` just merged) had passed 34 of 34 in 37 minutes 43 seconds, at a
lower priority beside the whole sign-off run of ``624d5d4``. Both final DEFs
equal that of the whole run's build byte
for byte. The flow's checks read the candidate's figures again:

======================================== ===========
Flow check                               Value
======================================== ===========
``flow_place_setup_slack_ns``            +0.0166
``flow_place_hold_slack_ns``             +0.0087
global-route overflow (tracks)           305
``flow_route_router_violations``         0
``flow_route_setup_slack_ns``            +0.0258
``flow_route_hold_slack_ns``             +0.0120
``flow_clock_final_slow_insertion_ns``   0.3617
``flow_clock_final_slow_skew_ns``        0.0275
``flow_clock_final_slow_port_spread_ns`` 0.0189
======================================== ===========

The expected ``FAIL`` lines inside the ``test-*`` steps are those of their bad
inputs. The last CI run before the merge, of ``9d8eb8f``, passed 34 of 34 in 33
minutes 57 seconds and rebuilt the release build of ``85771aa`` byte for byte.

Later commits change only run records, the notes and the README.
