DRC: V1 corner spacing at the full adders' pins
===============================================

The whole sign-off run of the ``grid_bumps`` layout (``runs/signoff_868385e.rst``)
failed ``drc`` on one rule, V1.S.2, with 446 markers in the 118 of 589 windows
that the deck ran on. The router's own check read 0, because the technology LEF
has no such rule.

What the rule measures
----------------------

The platform's KLayout deck takes the V1 cut edges that have at least 5 nm of
M2 beyond them (an end cap) and flags two such edges closer than 23 nm, after
removing the area between cuts that face each other within 27 nm. Two cuts on
neighbouring M2 tracks (18 nm apart) that are exactly aligned leave nothing
behind. Two cuts that overlap by only part of their width leave two thin
slivers at the corners, and each sliver is a marker. The 446 markers are 223
such pairs of cuts.

Cause
-----

Every one of the 223 pairs is a full adder (``FAx1``) with a via of the router
beside the cell's own V1 cut. The cell draws cuts on pins A and CON under its M2
pin shapes, 8 nm (A) or 9 nm (CON) off the centre of the M1 stub below. The
router enters the same pin on that stub with the technology's ``VIA12`` on the
next M2 track, 18 nm from the cell's cut and offset by those 8 or 9 nm. Both cuts
are on the pin's own net. The cell's M2 pin shape and the M2 enclosure of
``VIA12`` give both cuts their 5 nm end caps.

We located each marker against the final DEF and the cells' LEF with a script
in the build folder, which was not kept.

================================ ===== ==========================================
Class (pairs of cuts)            Pairs Example, um
================================ ===== ==========================================
``FAx1`` pin A                   135   (150.35, 133.75), ``_149805_``, ``_056586_``
``FAx1`` pin CON                 88    (150.42, 133.82), ``_149805_``, ``_056589_``
scan flops and clock gates       0
reset bypass and other masters   0
supply rails and via arrays      0
clock nets                       0
================================ ===== ==========================================

Pin A had 87, 36 and 12 pairs on the R, L and SL flavours, and CON had 26, 37
and 25. Every pair is on a signal net. The scan flops and clock gates also draw
their own V1 cuts, but none of them had a router via in this arrangement. Since the
pairs explain every marker, we did not look further at pins where global
routing overflowed. We did not find why stock blocks show no such marker.

Fix
---

The router gets the rule alone, beside the derived technology, which stays as
it is (``flow/route_rules.lef``, read by ``tools/route_rules.tcl`` before
detailed routing). V1 cuts that overlap by at most 17 nm keep 23 nm, and exactly
aligned cuts keep the technology's 18 nm, so the rail via arrays are unaffected.
This is stricter than the deck, which asks for 23 nm only between cuts that both
have end caps. The rule is stored in the database, so the ECO stage and
``make check-route`` keep it.

Before routing again, we read the rule into the old final database and ran the
router's check on it. It reported 918 violations, all of type
``Lef58CutSpacingTable`` at the same full adder pins, and every one of the 446
sign-off markers lies on one of them. The script's count of the same
arrangement over the whole die was also 918 (503 on pin A, 415 on CON).
``make test-route-rules`` checks one such via from ``tests/cases/route_rules``.
It fails when the rule is weakened to 18 nm.

Only detailed routing and the stages after it depend on the rule (``5_2_route``,
``6_1_eco``, ``6_final`` and the GDS). ``4_1_cts`` and ``5_1_route_global``
also ran in this build, because their stamps held ``flow/settings.tcl`` from
before a change that touched only its comments. Their databases came out
byte for byte the same as before.

Result
------

The layout was routed again from the unchanged global routes (``make final
gds``, four threads, 9 minutes). We call it ``drc_v1s2``. The router ended
detailed routing and the ECO stage with 0 violations, and ``make check-route``
passed:

::

    pass flow_route_router_violations: 0
    pass flow_route_setup_slack_ns: 0.0061
    pass flow_route_hold_slack_ns: 0.005

Sign-off ``drc`` ran twice on it, on the default draw of windows and on
``--seed 2``:

::

    FAIL  drc          3 of 4 items passed, 1607 s
            fail pending/rule/V1.S.2: nothing fails under the pending row reloc:drc:rule/V1.S.2: remove the row
    PASS  drc          3 of 3 items passed, 1673 s
            note: 89456 markers lie in 15 rules that stock blocks break too, and are not judged

The first run failed only on the ``signoff/pending`` row, which we then removed.

===================================== ================ ================
Figure                                ``grid_bumps``   ``drc_v1s2``
===================================== ================ ================
V1.S.2 markers, default windows       446 (223 pairs)  0
V1.S.2 markers, ``--seed 2`` windows  not run          0
other rules beyond a stock block's    0                0
stock markers, default windows        89,692           89,676
router check with the V1 rule, die    918              0
router violations (check-route)       0                0
flow setup / hold, extracted          +7.3 / +5.0 ps   +6.1 / +5.0 ps
sign-off setup func SS / hold FF      +17.3 / +4.6 ps  +17.3 / +4.6 ps
clock skew slow / fast (final)        64.3 / 53.9 ps   64.2 / 53.6 ps
insertion slow / fast (final)         365.6 / 255.4 ps 365.6 / 255.1 ps
grid track share M6 / M7              12.9% / 16.9%    12.9% / 16.9%
===================================== ================ ================

The ``grid_bumps`` column comes from the whole sign-off run of ``868385e``
and the flow's logs of that layout. The sign-off timing of ``drc_v1s2`` comes
from ``signoff run --only slack,electrical`` (both passed, 27 minutes). Its
clock figures come from ``make clock-report-final``. ``make check-gds-layers``
(0 shapes on M8, M9, V7 and V8), ``make grid-share`` and ``make
check-power-sources`` passed on it.

Not run
-------

- Each drc run checks 118 of the 589 windows, so the two runs together
  checked at most about two fifths of the die, less any windows that both
  draws took. The router's check with the rule and the script's count
  covered the whole die and found none.
- The other sign-off checks (``lvs``, ``routing``, ``antenna``, ``ir``,
  ``parasitics``, ``clocks`` and the rest) were not run on ``drc_v1s2``, nor
  were ``make equiv``, ``make scan-sim`` or a clean-checkout CI run.
- The skew and port-spread misses in ``signoff/pending`` are unchanged, and the
  ``ir`` miss was not measured again.
