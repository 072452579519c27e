CI run of 58c0450
=================

``.ci/run`` on a clean worktree of ``58c0450`` with an empty HOME, four threads,
took 37 minutes and ended ``ci: 30 passed, 1 failed``. Its RTL is that of
``2108485``, the frozen RTL. Every stage of the layout rebuilt the figures of
``route_clean`` exactly. The one failed step was the placement check's setup
slack, which the next commit lists in ``signoff/pending`` (the routed design
meets setup); no other file that CI reads changed after this run.

Sign-off function checks (``signoff run --only lock,design,bench,coverage,mutants``)::

    PASS  bench        16 of 16 items passed, 35 s
    PASS  coverage     3 of 3 items passed, 52 s
            lines 99.94 % (1659 of 1660), branches 99.849 % (662 of 663)
    PASS  mutants      2 of 2 items passed, 390 s
            all 26 of 30 caught, control 16 of 20 caught

Flow checks, placed and routed::

    FAIL flow_place_setup_slack_ns: -0.0523
    pass flow_route_unrouted_nets: 0
    pass flow_route_router_violations: 0
    pass flow_route_setup_slack_ns: 0.0318
    pass flow_route_hold_slack_ns: 0.0055

Clock on the final layout (open items, listed)::

    open flow_clock_final_slow_insertion_ns: 0.3951, listed in signoff/pending
    open flow_clock_final_slow_skew_ns: 0.0615, listed in signoff/pending
    open flow_clock_final_slow_port_spread_ns: 0.0393, listed in signoff/pending
    open flow_clock_final_fast_port_spread_ns: 0.0344, listed in signoff/pending

Proof, GDS and layout checks::

    equiv: EQUIVALENT (exit 0) ... scan_en=0, test_mode=0; golden_x: dont_care; control_rule: off
    check gds_upper_layer_shapes 0
    check grid_share_M6 0.1291
    check grid_share_M7 0.1616
    check slvt_share 0.1679
    scan_sim: 16 chains passed, 0 failed

Each ``test-*`` step failed on its bad input as it must. ``signoff run --early``
on the placed DEF and the floorplan and scan target check passed. Not run in CI:
the whole sign-off command (``runs/signoff_868385e.rst``), gate simulation, power, IR,
DRC and LVS.
